source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/shift_hold.tcl
source $::env(FLOW_DIR)/tree_report.tcl

# SETTINGS
set top           $::env(TOP)
set out           $::env(STAGE_DIR)
set cell_padding  1
set max_slew      0.75            ;# ns, as in placement
set max_fanout    8               ;# Liberty default, which binds the tree too
set tree_buffers  {sg13g2_buf_4 sg13g2_buf_8}  ;# see below
set sink_cluster  8               ;# sinks under one leaf buffer, the fanout limit
set sink_diameter 60              ;# um across one leaf cluster
set buffer_pitch  [expr {[info exists ::env(BUFFER_PITCH)] ? $::env(BUFFER_PITCH) : 150}]  ;# um between buffers on long tree wires
set clock_wire_max 500            ;# um of clock wire behind one driver after the tree
set balance_levels [expr {[info exists ::env(BALANCE_LEVELS)] ? $::env(BALANCE_LEVELS) : 1}]
set tree_only     [expr {[info exists ::env(TREE_ONLY)] ? $::env(TREE_ONLY) : 0}]
set setup_margin  0.2             ;# ns, for the longer wires that global routing finds
set hold_margin   0.05            ;# ns, at both corners
set hold_setup_margin 0.6         ;# ns of setup that hold cells leave free, the step to global-route parasitics
set hold_buffer_percent 15        ;# of the instances, before repair gives up

read_db $::env(INPUT_DB)
set_wire_model
read_sdc $::env(SDC)
set_dont_use $dont_use
set_max_transition $max_slew [current_design]
set_max_fanout $max_fanout [current_design]

# CLOCK TREE
# Each root gate of the clock cluster drives its own unit's subtree, and every leaf gate its own
# leaf tree below that, since the builder starts a tree at each gate output.
# The tree keeps default width and spacing. Its upper levels cross the macro rows through the
# 40 um gaps and over the SRAMs on Metal5 between the grid's straps, where a double-width rule
# finds no room. The global router then drops the rule from one net per 30 congestion
# iterations (GRT-0273), which held route_10 for over 90 minutes and tree_06 for over 100.
set tree_args [list -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $sink_cluster -sink_clustering_max_diameter $sink_diameter \
  -distance_between_buffers $buffer_pitch -obstruction_aware -repair_clock_nets -apply_ndr none]
if {$balance_levels} {
  lappend tree_args -balance_levels
}
# With sg13g2_buf_16 in the list the builder took 1,809 of them (82,000 um2 in route_19), which kept
# utilization over 53%. Without them the tree was 21,800 um2 smaller with the same worst clock-pin
# slew, and setup at the tree improved (cts_19b). The builder's trunk levels take the root buffer,
# 810 sg13g2_buf_16 in grt_21a. With sg13g2_buf_8 there the same scan database had 20,500 um2 less
# at global route, but the clock controller's enables from the ADC's hop event register ended at
# -0.378 ns (grt_21d against grt_21g's -0.002 ns), so the root buffer stays.

# The builder clones a clock cell whose loads lie far apart and moves each copy to its loads,
# unless the cell is fixed. A copy of the host test mux (route_21) split scan chain 3 between
# two branches with no lockup latch at the link, so every clock cell of the clock and reset unit
# is held in place while the tree is built (the unit's flops too, which the builder never clones).
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_core.u_clkrst.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}
puts "clock cells held during the tree: [llength $held_cells]"
clock_tree_synthesis {*}$tree_args
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
set clones [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clone_*]
puts "clock cells cloned by the tree builder: [llength $clones] $clones"

# ROOT GATE DRIVERS
# A root gate (sg13g2_slgcp_1) in the cluster drives the gated wire down to its unit's tree, several
# hundred um away, which gave 1.3 ns of slew at the gate. Each gets a strong buffer beside it, and
# the long clock wires are then split.
foreach gate [get_cells u_core.u_clkrst.g_unit_gate*.u_gate.u_cell] {
  set gate_name [get_full_name $gate]
  set gclk_net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  regsub -all {[^A-Za-z0-9]+} [string map {u_core.u_clkrst. {}} $gate_name] _ tag
  insert_buffer -buffer_cell sg13g2_buf_16 -net $gclk_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkroot_$tag -net_name clkroot_net_$tag
}
repair_clock_nets -max_wire_length $clock_wire_max

# CLUSTER TREES
# The builder takes sg13g2_buf_16 for a tree's root, and the root gates get one beside them. Three
# trees end inside the clock cluster and toggle in every cycle of their state: the ungated trunk
# (master gate and a dozen registers within 80 um), the master gate's tree to the root gates, and
# the ADC root's tree to the divider and the ADC's leaf gates. With receive disabled six
# sg13g2_buf_16 on the trunk drew 0.14 mW (cts_10). Every sg13g2_buf_16 and sg13g2_buf_8 on these
# trees, down to the next gate or register, is made an sg13g2_buf_4.
proc shrink_tree_buffers {driver_pin} {
  set resized 0
  set nets [list [get_nets -of_objects [get_pins $driver_pin]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      if {$master in {sg13g2_buf_16 sg13g2_buf_8}} {
        replace_cell $cell sg13g2_buf_4
        incr resized
      }
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $resized
}
set cluster_buffers 0
foreach driver_pin {u_core.u_clkrst.u_core_mux.u_cell/X u_core.u_clkrst.u_master_gate.u_cell/GCLK
                    u_core.u_clkrst.g_unit_gate\[0\].u_gate.u_cell/GCLK} {
  incr cluster_buffers [shrink_tree_buffers $driver_pin]
}
puts "cluster tree buffers made smaller: $cluster_buffers"

# CLOCK FANOUT
# The builder left two tree nets with 16 loads (the SPI and power-unit roots in route_04) against
# the fanout limit of 8. Their loads are split by position under buffers of their own.
# One buffer at the centre of a group of loads, each load given as {x y pin}.
proc buffer_load_group {loads buffer name} {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load x y pin
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $loads])}]] \
    [ord::dbu_to_microns [expr {round($sum_y / [llength $loads])}]]]
  insert_buffer -buffer_cell $buffer -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
}

proc split_clock_fanout {max_fanout buffer} {
  set split 0
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ne "CLOCK"} {
      continue
    }
    set net [get_nets [$db_net getName]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend loads [list $x $y $pin]
    }
    if {[llength $loads] <= $max_fanout} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      buffer_load_group [lrange $loads $first [expr {$first + $size - 1}]] $buffer clksplit_${split}_$first
    }
    incr split
  }
  return $split
}
puts "clock nets split for fanout: [split_clock_fanout $max_fanout sg13g2_buf_8]"

# FAR LEAVES
# The builder can leave a leaf buffer of a small gated tree several hundred um from its sinks, and
# the routed wire then gave up to 640 ps of clock-pin slew at the typical corner (route_04). Every
# leaf net with a sink farther than the limit gets a buffer beside each group of its sinks. Repeaters
# on every clock wire over 200 um did the same for 2 ns more latency (route_05 tree). Leaf nets with
# a dummy load of the builder were skipped until route_05e, where one of them (a register-file
# control clock, 260 um from its buffer) gave the worst clock-pin slew, 388 ps.
proc pin_location {pin} {
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
}

proc buffer_far_leaves {max_distance group_size buffer} {
  set leaf_nets [dict create]
  foreach clock_pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet -hierarchical */GATE_N]] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net]} {
      dict set leaf_nets [get_full_name $net] $net
    }
  }
  set limit [ord::microns_to_dbu $max_distance]
  set step [ord::microns_to_dbu $group_size]
  set buffered 0
  dict for {name net} $leaf_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    # The builder's dummy loads (an inverter whose output net has no load) stay on the leaf net.
    # Their output still has a net, so a test for a connected output skipped the register-file
    # leaves whose sinks stand 300 um from their buffer (418 ps of clock-pin slew in route_07).
    set loads {}
    set leaf 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend loads $pin
        continue
      }
      foreach output_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
        if {[llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        break
      }
    }
    if {!$leaf || ![llength $loads]} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set far 0
    set groups [dict create]
    foreach pin $loads {
      lassign [pin_location $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        set far 1
      }
      dict lappend groups [list [expr {$x / $step}] [expr {$y / $step}]] [list $x $y $pin]
    }
    if {!$far} {
      continue
    }
    set index 0
    dict for {key members} $groups {
      buffer_load_group $members $buffer clkleaf_${buffered}_$index
      incr index
    }
    incr buffered
  }
  return $buffered
}
puts "leaf nets buffered for distance: [buffer_far_leaves 150 100 sg13g2_buf_8]"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC measures the registers' mean clock arrival once the tree exists, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_max_transition $max_slew [current_design]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

report_clock_skew -digits 3 > $out/skew_tree.rpt

# Register clock arrival by unit at the slow corner, to see how far the unit trees are apart.
proc report_unit_latency {file_name} {
  set by_unit [dict create]
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    error "no register latencies found for clk"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set parts [split [get_full_name [$pin instance]] .]
    set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [join [lrange $parts 0 1] .] : [lindex $parts 0]}]
    regsub {\[\d+\]} $unit {} unit
    if {[string match _* $unit] || [string match core_* $unit]} {
      set unit "(top level)"
    }
    set time [expr {[lindex $corners 1] * 1e9}]
    dict lappend by_unit $unit $time
  }
  set report [open $file_name w]
  puts $report [format "%-36s %7s %8s %8s %8s" unit regs min_ns mean_ns max_ns]
  foreach unit [lsort [dict keys $by_unit]] {
    set times [dict get $by_unit $unit]
    set sum 0.0
    foreach time $times {
      set sum [expr {$sum + $time}]
    }
    puts $report [format "%-36s %7d %8.3f %8.3f %8.3f" $unit [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  close $report
}
report_unit_latency $out/unit_latency_tree.rpt

# SRAM CLOCK BRANCHES
# The memory wrappers hang on the core clock ahead of the root gates, so their branches come out
# about 2 ns earlier than the unit trees that drive and read the macros. Delay cells in front of each
# wrapper's gates set three arrivals, at the slow corner:
# - The macro clock goes to its address registers' mean arrival less the lead that covers the
#   macro's input hold, and no later than the earliest register on any data, mask or enable pin less
#   a smaller lead. Timed to the address registers alone, H3's clock came 1.2 ns after the sample
#   writer's and its data pins missed hold by 0.44 ns (route_07).
# - The read registers go to a little before the latest register they feed, since timed to their
#   mean the datapath side took hold cells that the register file's read path then had to cross
#   (route_04). They are held earlier where a path behind them has less setup slack than the delay
#   would take: H1's read register, timed to its latest consumer at 6.08 ns, missed setup by
#   1.73 ns into the BIST fail flags across the chip (route_07).
# - The read-enable register goes to the read gate's arrival.
set sram_lead   0.8               ;# ns, macro clock ahead of its address registers
set input_lead  0.3               ;# ns, macro clock ahead of the earliest register on its inputs
set read_lead   0.3               ;# ns, read registers ahead of the latest register they feed
set read_margin 1.0               ;# ns of setup slack left behind the read registers, for routing
set input_margin 0.3              ;# ns of setup slack kept on the macro's read path into them
set skew_window 0.12              ;# ns, stop when this close to the target
set delay_steps {{0.65 sg13g2_dlygate4sd3_1} {0.3 sg13g2_dlygate4sd1_1} {0.12 sg13g2_buf_2}}
set delay_count 0

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc latest_clock_arrival {cells} {
  set latest {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      set arrival [pin_arrival $clock_pin]
      if {$latest eq {} || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  if {$latest eq {}} {
    error "no register clock pins among [llength $cells] cells"
  }
  return $latest
}

proc mean_pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc earliest_clock_arrival {cells} {
  set earliest {}
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      set arrival [pin_arrival $clock_pin]
      if {$earliest eq {} || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq {}} {
    error "no register clock pins among [llength $cells] cells"
  }
  return $earliest
}

# Worst setup slack through the given register pins (outputs for the paths behind, D for the paths in).
proc worst_pin_slack {cells direction} {
  set worst {}
  foreach cell $cells {
    set name [get_full_name $cell]
    set pins [expr {$direction eq "output" ? [get_pins -of_objects $cell -filter "direction == output"] \
      : [get_pins -quiet $name/D]}]
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq {}} {
    error "no timed $direction pins among [llength $cells] registers"
  }
  return $worst
}

proc mean_clock_arrival {cells} {
  set total 0.0
  set count 0
  foreach cell $cells {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      set total [expr {$total + [pin_arrival $clock_pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pins among [llength $cells] cells"
  }
  return [expr {$total / $count}]
}

# Delay cells go in front of the gate pins until the measured pin is within the window of its target.
proc delay_branch {gate_pins measure target tag} {
  global delay_steps skew_window delay_count
  for {set step 0} {$step < 16} {incr step} {
    set shortfall [expr {$target - [eval $measure]}]
    puts "branch $tag step $step: [format %.3f $shortfall] ns short"
    if {$shortfall < $skew_window} {
      return $shortfall
    }
    set cell [lindex $delay_steps end 1]
    foreach entry $delay_steps {
      if {$shortfall >= [lindex $entry 0]} {
        set cell [lindex $entry 1]
        break
      }
    }
    incr delay_count
    insert_buffer -buffer_cell $cell -load_pins $gate_pins \
      -buffer_name clkdly_${tag}_$step -net_name clkdly_net_${tag}_$step
  }
  return $shortfall
}

set branch_report [open $out/sram_branches.rpt w]
puts $branch_report [format "%-34s %-6s %9s %9s %9s" wrapper branch before_ns target_ns after_ns]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set macro_name [get_full_name $macro]
  regsub {\.u_macro$} $macro_name {} wrapper
  regsub -all {[^A-Za-z0-9]+} [string map {u_core. {}} $wrapper] _ tag

  # Read branch: the read gate of port A on the core clock.
  set read_gate_pin [get_pins -quiet [list $wrapper.u_read_gate.u_cell/CLK $wrapper.u_a_read_gate.u_cell/CLK]]
  set pending_pin [get_pins -quiet [list $wrapper.read_pending_reg/CLK $wrapper.a_read_pending_reg/CLK]]
  if {[llength $read_gate_pin] != 1 || [llength $pending_pin] != 1} {
    error "$wrapper: read gate or read enable register not found"
  }
  puts "branch $tag: [clock format [clock seconds] -format %T]"
  set read_registers [get_fanout -from [get_pins $macro_name/A_DOUT*] -endpoints_only -only_cells]
  set consumers [get_fanout -from [get_pins -of_objects $read_registers -filter "direction == output"] -endpoints_only -only_cells]
  set read_before [mean_clock_arrival $read_registers]
  set read_target [expr {[latest_clock_arrival $consumers] - $read_lead}]
  set behind_slack [worst_pin_slack $read_registers output]
  set read_target [expr {min($read_target, $read_before + $behind_slack - $read_margin)}]
  set shortfall [delay_branch $read_gate_pin [list mean_clock_arrival $read_registers] $read_target ${tag}_read]
  puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" $wrapper read $read_before $read_target [expr {$read_target - $shortfall}]]

  # Macro branch: the macro clock gate.
  set macro_gate_pins [get_pins -quiet [list $wrapper.u_macro_gate.u_cell/CLK $wrapper.u_a_gate.u_cell/CLK]]
  if {[llength $macro_gate_pins] != 1} {
    error "$wrapper: macro clock gate not found"
  }
  set address_registers [get_fanin -to [get_pins $macro_name/A_ADDR*] -startpoints_only -only_cells]
  set input_registers [get_fanin -to [get_pins [list $macro_name/A_DIN* $macro_name/A_BM* $macro_name/A_MEN \
    $macro_name/A_WEN $macro_name/A_REN]] -startpoints_only -only_cells]
  set macro_target [expr {min([mean_clock_arrival $address_registers] - $sram_lead, \
    [earliest_clock_arrival $input_registers] - $input_lead)}]
  set macro_clock [get_pins $macro_name/A_CLK]
  set macro_before [pin_arrival $macro_clock]
  set shortfall [delay_branch $macro_gate_pins [list pin_arrival $macro_clock] $macro_target ${tag}_macro]
  puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" $wrapper macro $macro_before $macro_target [expr {$macro_target - $shortfall}]]

  # The read path from the macro, with its clock now set, keeps its margin: the read branch moves
  # later where it would not.
  set read_slack [worst_pin_slack $read_registers D]
  if {$read_slack < $input_margin} {
    set read_now [mean_clock_arrival $read_registers]
    set read_floor [expr {$read_now + $input_margin - $read_slack}]
    set shortfall [delay_branch $read_gate_pin [list mean_clock_arrival $read_registers] $read_floor ${tag}_floor]
    puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" $wrapper floor $read_now $read_floor [expr {$read_floor - $shortfall}]]
  }

  # Read-enable register: to the read gate's final arrival.
  set pending_before [pin_arrival $pending_pin]
  set pending_target [pin_arrival $read_gate_pin]
  set shortfall [delay_branch $pending_pin [list pin_arrival $pending_pin] $pending_target ${tag}_pending]
  puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" $wrapper enable $pending_before $pending_target [expr {$pending_target - $shortfall}]]
}

# Reset synchronizers: their flops sit on the trunk in the cluster, 2.5 ns ahead of the registers
# they reset, which the removal check would otherwise take from delay cells in the reset tree, at
# the cost of recovery at the slow corner. Both stages go to just ahead of the mean register arrival.
set register_mean 0.0
set register_count 0
dict for {pin corners_arrival} [dict get [::clock_arrival::latencies] clk] {
  set register_mean [expr {$register_mean + [pin_arrival $pin]}]
  incr register_count
}
set register_mean [expr {$register_mean / $register_count}]
set reset_lead 0.3
# The four stages stand together in the clock cluster, and those on one leaf net share one chain
# of delay cells, since the chains toggle in every cycle (18 cells in four chains drew 0.06 mW,
# cts of route_09).
set reset_groups [dict create]
foreach flop {u_core.u_clkrst.u_core_reset_sync.stage1_reg u_core.u_clkrst.core_sync_n_reg
              u_core.u_clkrst.u_host_core_reset_sync.stage1_reg u_core.u_clkrst.host_core_sync_n_reg} {
  set clock_pin [get_pins $flop/CLK]
  dict lappend reset_groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set group_index 0
dict for {net reset_pins} $reset_groups {
  set before [mean_pin_arrival $reset_pins]
  set shortfall [delay_branch $reset_pins [list mean_pin_arrival $reset_pins] [expr {$register_mean - $reset_lead}] \
    reset_sync_$group_index]
  puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" "reset stages on $net" reset $before \
    [expr {$register_mean - $reset_lead}] [expr {$register_mean - $reset_lead - $shortfall}]]
  incr group_index
}

# SHIFT BALANCE
# In shift every register takes scan_clk through its own domain's test clock mux. The SPI and host
# trees are much shorter than the core tree behind the root gates, so chain links and crossings
# from them into the core missed hold by up to 2.8 ns (route_03). Delay cells on the scan_clk input
# of the SPI and host muxes bring those registers to the core registers' mean arrival on scan_clk.
# Behind the mux output they delayed the functional trees too, which cost up to 3.8 ns of hold on
# the host and SPI input ports before repair (tree_07).
set domain_pins [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict set domain_pins $clock [dict keys $pins]
}
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set core_scan_mean [mean_pin_arrival [dict get $domain_pins clk]]
foreach {clock mux} {spi_sclk u_spi_mux host_clk u_host_mux} {
  set scan_pin [get_pins u_core.u_clkrst.$mux.u_cell/A1]
  set pins [dict get $domain_pins $clock]
  set before [mean_pin_arrival $pins]
  set shortfall [delay_branch $scan_pin [list mean_pin_arrival $pins] $core_scan_mean shift_$clock]
  puts $branch_report [format "%-34s %-6s %9.3f %9.3f %9.3f" $clock shift $before $core_scan_mean [expr {$core_scan_mean - $shortfall}]]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
delete_clock [get_clocks scan_clk]
puts $branch_report "delay cells inserted: $delay_count"
close $branch_report
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement
report_unit_latency $out/unit_latency_branches.rpt
if {$tree_only} {
  write_db $out/$top.odb
  exit
}

# TIMING REPAIR
# Scan enable and test mode are held by case analysis in the functional SDC, and repair leaves a
# constant net alone, so both are freed for setup and hold repair of the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set buffers_before [named_cell_count hold*]
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set chain_buffers [remove_rebuffer_chains 4]
if {$chain_buffers} {
  puts "rebuffer chains removed: $chain_buffers cells"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_shift_hold $hold_margin
repair_bist_hold $hold_margin
set hold_cells [expr {[named_cell_count hold*] - $buffers_before}]

# MACRO INPUT DRIVERS
# Hold repair puts its delay cells beside the driving register, which can stand far up the
# channel: a dlygate4sd3_1 180 um from F0's data pins gave them 1.1 ns of slew against the
# macro's 0.595 ns (route_07). A buffer beside the pin drives the last stretch of every input net
# whose driver is a delay cell farther away than the limit. Buffering every far input (499 in
# cts_08) crowded the macro edges, and the global route after repair did not converge.
set macro_input_reach 120         ;# um from driver to macro pin
set pin_offset 8                  ;# um from the macro edge into the channel
proc buffer_macro_inputs {reach offset} {
  set block [ord::get_db_block]
  set inserted 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm isClocked]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq {} || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$driver getAvgXY] found_driver driver_x driver_y
      if {!$found || !$found_driver} {
        error "no shape for [$macro getName]/[[$iterm getMTerm] getName]"
      }
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= [ord::microns_to_dbu $reach]} {
        continue
      }
      set step [ord::microns_to_dbu $offset]
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $step : [$box yMax] + $step}]
      set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] \
        -buffer_name macro_in_$inserted -net_name macro_in_net_$inserted
      incr inserted
    }
  }
  return $inserted
}
set macro_input_buffers [buffer_macro_inputs $macro_input_reach $pin_offset]
puts "macro inputs buffered for distance: $macro_input_buffers"
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/timing_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold_$corner.rpt
}
report_clock_skew -digits 3 > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
report_unit_latency $out/unit_latency.rpt
report_unit_skew $out/unit_skew.rpt
report_memory_timing $out/memory_timing.rpt

# SRAM CLOCK LEAD
# Each macro's clock pin against the mean arrival of the registers that drive its address, at the
# slow corner: the lead covers the macros' long input hold.
set slow_corner [expr {[llength $corners] > 1 ? "slow" : "default"}]
set lead_report [open $out/sram_clock.rpt w]
puts $lead_report [format "%-40s %10s %10s %10s %8s" macro clock_ns regs_ns lead_ns regs]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set macro_name [get_full_name $macro]
  set clock_pin [get_pins $macro_name/A_CLK]
  set clock_time [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk $slow_corner]
  set register_pins {}
  foreach start [get_fanin -to [get_pins $macro_name/A_ADDR*] -startpoints_only -only_cells] {
    set ck [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $ck]} {
      lappend register_pins $ck
    }
  }
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $slow_corner]}]
  }
  set count [llength $register_pins]
  set register_mean [expr {$count ? $total / $count : 0.0}]
  puts $lead_report [format "%-40s %10.3f %10.3f %10.3f %8d" $macro_name [expr {$clock_time * 1e9}] \
    [expr {$register_mean * 1e9}] [expr {($register_mean - $clock_time) * 1e9}] $count]
}
close $lead_report

set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr tree_cells
  }
}
# Cells added by repair, the tree and fill take their supply pins here.
global_connect
write_db $out/$top.odb
write_def $out/$top.def

set summary [open $out/summary.txt w]
foreach corner $corners {
  foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts $summary [format "worst %-5s slack  %.3f ns (%s)" $name [sta::time_sta_ui $slack] $corner]
  }
}
puts $summary [format "total setup slack  %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "tree cells         $tree_cells"
puts $summary "branch delay cells $delay_count"
puts $summary "hold cells         $hold_cells"
puts $summary "macro input buffers $macro_input_buffers"
puts $summary "rebuffer chain cells removed $chain_buffers"
close $summary
