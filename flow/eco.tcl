source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/shift_hold.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# SETTINGS
set top             $::env(TOP)
set out             $::env(STAGE_DIR)
set step            $::env(ECO_STEP)
set round           [file tail $out]
set rcx_rules       $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set hold_margin     0.03
set slew_margin     20             ;# percent below the Liberty limits
set setup_margin    0.05           ;# ns for the rerouted nets, which repair only estimates (recovery -0.023 ns in route_05e)
set antenna_cell    sg13g2_antennanp
set antenna_margin  30
set antenna_rounds  3              ;# repair iterations on the global route
set fillers         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The platform's extraction rules are nominal. The slow and fast corners scale the capacitance by
# 1.12 and 0.88, as the hand-off views and sign-off do.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

read_db $::env(INPUT_DB)

# EXTRACTION
# Extraction runs in a session of its own: after extract_parasitics in the same session, the
# detailed router reads the jogs at the macro pins as diagonal wires and stops (DRT-1010, eco_01).
if {$step eq "extract"} {
  if {[llength $corners] != 1} {
    error "extraction loads one corner, not $corners"
  }
  set corner [lindex $corners 0]
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $out/before.$corner.spef
  exit
}

set_wire_model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use
set block [ord::get_db_block]
if {$step in {repair skew}} {
  foreach corner $corners {
    read_spef -corner $corner $out/before.$corner.spef
  }
}

proc slack_line {label} {
  global corners
  set line $label
  foreach corner $corners {
    foreach side {max min} {
      append line [format "  %s %s %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    }
  }
  return $line
}

proc antenna_count {} {
  utl::teeStringBegin
  check_antennas
  set log [utl::teeStringEnd]
  if {![regexp -line {Found (\d+) net violations} $log -> count]} {
    error "check_antennas printed no violation count"
  }
  return $count
}

set summary_lines [list]
proc summary_note {line} {
  global summary_lines
  lappend summary_lines $line
  puts $line
}

# The resizer stops with RSZ-0074 when it estimates a net whose incremental global route misses
# one of its pins. In route_26's third round that held for several nets of correlator lane 2.
# The repair is then run again without buffering, and if it stops once more the round repairs
# no setup and keeps its other repairs; the summary says so, and the final stage takes the best
# round by its extraction.
proc repair_setup {margin} {
  if {![catch {repair_timing -setup -setup_margin $margin -repair_tns 100} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  summary_note "setup repair stopped by RSZ-0074, run again without buffering"
  if {![catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering} message]} {
    return
  }
  if {![string match *RSZ-0074* $message]} {
    error $message
  }
  summary_note "setup repair without buffering stopped by RSZ-0074 too, so this round repairs no setup"
}

if {$step in {repair skew}} {
  lappend summary_lines [slack_line "extracted, before the ECO:"]
  report_checks -path_delay max -group_path_count 5 -digits 3 > $out/timing_setup_before.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold_before.rpt
}

# USEFUL SKEW CANDIDATES
# Some registers take data from a branch that is clocked far later than their own (route_13:
# the clock controller's master_enable_reg, 0.97 ns, from the sample writer's counter, 4.56 ns).
# A failing register of that kind gets one delay cell on its clock pin, about 0.6 ns at the slow
# corner, when the paths out of it have that much more than the margin to spare and hold into it
# keeps the margin at both corners. Clock gates are left alone, since delaying one delays its
# whole branch. The registers are chosen here, on the extracted parasitics, because the detour
# nets below lose theirs when they are made again.
set skew_cell  sg13g2_dlygate4sd3_1
set skew_delay 0.6
set skew_spare 1.0
set skew_candidates [list]
set skew_cells [list]
if {$step eq "repair"} {
  foreach data_pin [all_registers -data_pins] {
    if {[get_property $data_pin slack_max] >= 0} {
      continue
    }
    set cell [get_cells -of_objects $data_pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $skew_candidates $name] >= 0 || [string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set clock_pin {}
    set output_pin {}
    set checked_pins [list]
    foreach pin [get_pins -of_objects $cell] {
      switch [get_property $pin lib_pin_name] {
        CLK {set clock_pin $pin}
        Q {set output_pin $pin}
        D - RESET_B {lappend checked_pins $pin}
      }
    }
    if {$clock_pin eq {} || $output_pin eq {}} {
      continue
    }
    if {[get_property $output_pin slack_max] < $skew_delay + $skew_spare} {
      continue
    }
    # The scan input is left to the shift-hold repair below, which pads the chain link.
    set hold_room 1
    foreach pin $checked_pins {
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack ne "INF" && $hold_slack < $skew_delay + $hold_margin} {
        set hold_room 0
      }
    }
    if {$hold_room} {
      lappend skew_candidates $name
      lappend skew_cells $cell
    }
  }
}

# TIMING ECO
# Cells move or are added only where repair needs them: every other cell is locked in place, and
# the nets of the cells that changed lose their wires and are routed again.
if {$step in {repair skew}} {
  set state_before [dict create]
  foreach inst [$block getInsts] {
    dict set state_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers

  # On a routed database the global router already counts the wires as blockages (route_11:
  # Metal2 to Metal5 lose 15 to 28% of their tracks to them), so the derating of the global-route
  # stage would take the free tracks a second time. With it, the ECO's route sent 31 nets of
  # route_11 round the congested channel, up to 640 um out of their way.
  set_global_routing_layer_adjustment Metal2-Metal5 0
  global_route -start_incremental

  # Length of a routed net along its wire, vias left out
  proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne {}} {
          set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      }
    }
    return $length
  }

  set detour_nets [list]
}

if {$step eq "repair"} {
  # LONG WIRES ON FAILING PATHS
  # Repair cannot buffer a net on its extracted wire (RSZ-0075), so a net that the router took
  # round a congested channel keeps its small driver. In route_23c one xnor2_1 output of polyphase
  # lane 1's adder, a cell with no larger size, took 1.83 ns on its routed wire, three rounds
  # running. On the worst path into each failing endpoint, a driver whose routed net is longer than
  # the reach below gets a buffer beside it that takes every load, and repair then sees the buffer's
  # net as an estimate.
  set long_wire_reach [ord::microns_to_dbu 400.0]
  set long_wire_nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {[$master isSequential] || [$master getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[dict exists $long_wire_nets [$net getName]] || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0
          || [$net getSigType] ne "SIGNAL" || [routed_length [$net getWire]] <= $long_wire_reach} {
        continue
      }
      dict set long_wire_nets [$net getName] $pin
    }
  }
  set long_wire_buffers 0
  dict for {net_name driver_pin} $long_wire_nets {
    set net [get_nets -of_objects $driver_pin]
    set load_pins [get_pins -of_objects $net -filter "direction==input"]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set name longwire_${round}_$long_wire_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins \
      -location [lmap value [$driver_inst getLocation] {ord::dbu_to_microns $value}] -buffer_name $name -net_name ${name}_net
    puts "long wire: $net_name ([format %.0f [ord::dbu_to_microns [routed_length [[$block findNet $net_name] getWire]]]] um) given a buffer beside its driver"
    incr long_wire_buffers
  }
  summary_note "drivers of long wires on failing paths given a buffer: $long_wire_buffers"

  # DETOURS
  # The global router's incremental rounds can send a net far round a congested channel (route_16:
  # 33 nets routed at over three times their pin box and 300 um more, one o21ai_1 output at 1,945
  # um for 180 um, 426 fF). Repair cannot buffer such a net on its extracted wire (RSZ-0075). The
  # incremental route reroutes only new nets and the nets of moved cells, not a net whose wire is
  # taken away or whose pins are reconnected, so each such net is made again under its own name.
  # The route here sees the real free tracks, and took route_16's worst one straight through.
  set detour_ratio  3
  set detour_excess 300            ;# um
  set detour_nets [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set pin_box [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set length [routed_length [$net getWire]]
    if {$length > $detour_ratio * $pin_box + [ord::microns_to_dbu $detour_excess]} {
      lappend detour_nets [$net getName]
      puts [format "detour: %s, pin box %.1f um, routed %.1f um" [$net getName] [ord::dbu_to_microns $pin_box] [ord::dbu_to_microns $length]]
    }
  }
  foreach name $detour_nets {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  summary_note "nets routed again for a detour: [llength $detour_nets]"

  # CLOCK PIN SLEW
  # The tree can leave a register on a long upper net (route_13: lane 1's total[28] on a 600 um
  # net, 167 ps at the typical corner against 150 ps). Such a register gets a buffer of its own
  # beside it. The threshold is the typical limit times that pin's slow-to-typical slew ratio
  # (1.32), less 10%.
  set clock_pin_slew 0.178
  set clock_pin_buffers 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set name clkpin_${round}_$clock_pin_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    [[$inst findITerm [get_property $pin lib_pin_name]] getNet] setSigType CLOCK
    incr clock_pin_buffers
  }
  summary_note "registers given a clock buffer of their own for slew: $clock_pin_buffers"

  # USEFUL SKEW
  set skewed [list]
  foreach name $skew_candidates cell $skew_cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set buffer clkdly_${round}_[llength $skewed]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    lappend skewed $name
  }
  summary_note "registers clocked later by one delay cell: [llength $skewed] ([join $skewed {, }])"

  # Slew and capacitance first: the hold cells of the earlier stages drive some long wires. Long
  # nets get their repeaters at global route: here a wire limit of 400 um added 1,010 to 2,087
  # buffers (route_06, route_07), and the incremental global route of their nets had not ended
  # after 35 and 60 minutes. The margin is for the nets that are routed again: 11 SRAM data pins
  # repaired here without one were up to 0.21 ns over their limit once extracted (route_09).
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin

  # PINS LEFT OVER A SLEW LIMIT
  # Repair cannot buffer a net on its extracted wire (RSZ-0075), and in route_23c two nets stayed
  # over their limits through three rounds: an o21ai_1 output whose 160 um net was routed round the
  # correlator lanes (2.61 ns against 2.51 ns) and C's A_DIN[60], 440 um from its buf_8 (0.69 ns
  # against 0.60 ns). An input that far from its driver gets a buffer beside it, and any other net
  # a buffer beside its driver that takes every load.
  set slew_reach 100               ;# um
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slew_log [utl::teeStringEnd]
  set slew_lines [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $slew_log]
  if {[regexp -all -line {\(VIOLATED\)} $slew_log] != [llength $slew_lines] / 2} {
    error "slew report has violation lines that were not read"
  }
  set slew_pins [dict create]
  foreach {line pin_name} $slew_lines {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      dict lappend slew_pins [$net getName] [list $pin $iterm $pin_name]
    }
  }
  set slew_fixes [list]
  dict for {net_name over} $slew_pins {
    set net [$block findNet $net_name]
    set driver {}
    set load_pins [list]
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      } elseif {[$net_iterm isInputSignal]} {
        lappend load_pins [get_pins [[$net_iterm getInst] getName]/[[$net_iterm getMTerm] getName]]
      }
    }
    if {$driver eq {}} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far_loads [list]
    foreach entry $over {
      lassign $entry pin iterm pin_name
      lassign [$iterm getAvgXY] found load_x load_y
      if {[$iterm isInputSignal] && abs($load_x - $driver_x) + abs($load_y - $driver_y) > [ord::microns_to_dbu $slew_reach]} {
        lappend far_loads [list sg13g2_buf_4 $pin $load_x $load_y $pin_name]
      } else {
        set far_loads {}
        break
      }
    }
    if {[llength $far_loads] > 0} {
      lappend slew_fixes {*}$far_loads
    } else {
      lappend slew_fixes [list sg13g2_buf_8 $load_pins $driver_x $driver_y $net_name]
    }
  }
  set slew_buffers 0
  foreach fix $slew_fixes {
    lassign $fix cell pins x y label
    set name slewbuf_${round}_$slew_buffers
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    puts "slew: $name ($cell) for $label"
    incr slew_buffers
  }
  summary_note "pins over a slew limit after repair given a buffer: $slew_buffers"

  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_setup $setup_margin

  # The bist settings put port B of the FIFO memory on clk, and with it the scan lockup latches of
  # its branch. The latch ahead of the sequencer's hop_total[11] then reaches that flop's scan input
  # half a cycle after it opens, a path that the functional settings never time, and it was 0.30 ns
  # late at sign-off in route_21. Setup is therefore repaired once more under the bist settings.
  # Repair took that path from -0.383 ns to -0.172 ns only (route_21b), so a flop still missing
  # then is clocked later by one delay cell, as above, where the paths out of it have room. The
  # hold repair that follows pads its data input where the later clock needs it.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 1 [get_pins *host_core_selected_reg/Q]
  set_case_analysis 1 [get_pins *u_core.bist_en_reg/Q]
  set bist_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  repair_setup $setup_margin
  set bist_skewed [list]
  foreach data_pin [all_registers -data_pins] {
    if {[get_property $data_pin slack_max] >= 0} {
      continue
    }
    set cell [get_cells -of_objects $data_pin]
    set name [get_full_name $cell]
    set clock_pin {}
    set output_pin {}
    foreach pin [get_pins -of_objects $cell] {
      switch [get_property $pin lib_pin_name] {
        CLK {set clock_pin $pin}
        Q {set output_pin $pin}
      }
    }
    if {[lsearch -exact $skewed $name] >= 0 || $clock_pin eq {} || $output_pin eq {}} {
      continue
    }
    if {[get_property $output_pin slack_max] < $skew_delay + $skew_spare} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set buffer clkdly_${round}_[llength $skewed]
    insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    lappend skewed $name
    lappend bist_skewed $name
  }
  summary_note [format "bist setup before its repair %.3f ns, after it %.3f ns (changed nets estimated); clocked later: %d (%s)" \
    $bist_before [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $bist_skewed] [join $bist_skewed {, }]]
  set_case_analysis 1 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 0 [get_pins *host_core_selected_reg/Q]
  unset_case_analysis [get_pins *u_core.bist_en_reg/Q]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]

  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_shift_hold $hold_margin
  repair_bist_hold $hold_margin

  # FANOUT
  # Setup and hold repair come after repair_design and can leave a driver over the Liberty's
  # fanout limit of 8 (a history read register with 9 loads after the third round of
  # route_24a). The loads beyond the eighth go to a buffer beside the first of them.
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set fanout_log [utl::teeStringEnd]
  set fanout_lines [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s+\(VIOLATED\)} $fanout_log]
  if {[regexp -all -line {\(VIOLATED\)} $fanout_log] != [llength $fanout_lines] / 2} {
    error "fanout report has violation lines that were not read"
  }
  set fanout_buffers 0
  foreach {line driver_name} $fanout_lines {
    set driver [get_pins -quiet $driver_name]
    if {[llength $driver] != 1} {
      continue
    }
    set net [get_nets -of_objects $driver]
    if {[llength [[sta::sta_to_db_net $net] getBTerms]] > 0} {
      continue
    }
    set loads [lrange [get_pins -of_objects $net -filter "direction==input"] 7 end]
    set first [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
    set name fanoutbuf_${round}_$fanout_buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
      -location [lmap value $first {ord::dbu_to_microns $value}] -buffer_name $name -net_name ${name}_net
    incr fanout_buffers
  }
  summary_note "drivers over the fanout limit after repair given a buffer: $fanout_buffers"
  lappend summary_lines [slack_line "after repair, changed nets estimated:"]
}

# CLOCK DELAY CELLS
if {$step eq "skew"} {
  source $::env(FLOW_DIR)/skew.tcl
}

if {$step in {repair skew}} {
  # Resized cells stay free, since a larger cell locked in place overlapped its neighbours (17
  # overlaps in the route_05 ECO). New cells take no padding: with it they went up to 227 um from
  # where repair put them, between locked neighbours.
  proc legalize_changed_cells {state_before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $state_before $name] && [dict get $state_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  set_placement_padding -global -left 0 -right 0
  legalize_changed_cells $state_before

  # HOLD CELLS ON LONG WIRES
  # Legalization can carry a new hold cell far from where repair put it (route_13: one for C's
  # A_DIN[57] ended 138 um from the pin, 0.858 ns of slew against 0.595 ns). Repair here sees a
  # changed net only through a wire-load model, so the distance is checked instead: a load farther
  # than the reach from a new delay cell gets a buffer beside it.
  set hold_cell_reach 100
  set hold_cell_buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $state_before [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      if {!$found || abs($load_x - $driver_x) + abs($load_y - $driver_y) <= [ord::microns_to_dbu $hold_cell_reach]} {
        continue
      }
      set name holdbuf_${round}_$hold_cell_buffers
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] -buffer_name $name -net_name ${name}_net
      incr hold_cell_buffers
    }
  }
  if {$hold_cell_buffers > 0} {
    legalize_changed_cells $state_before
  }
  summary_note "loads of new hold cells beyond $hold_cell_reach um given a buffer: $hold_cell_buffers"

  # Repair can move an SRAM pin or a gate that an SRAM drives onto a new net without a diode.
  set sram_diodes [add_macro_diodes sram_diode_$round]
  if {$sram_diodes > 0} {
    legalize_changed_cells $state_before
  }
  summary_note "diodes added at SRAM pins and the gates that SRAMs drive: $sram_diodes"

  set touched_nets [dict create]
  foreach name $detour_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched_nets $name $net
    }
  }
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The incremental maze router of this OpenROAD build can stop with a heap underflow (GRT-0183,
  # route_06, on a correlator net). The whole design is then routed globally
  # afresh, and the detailed router keeps the wires that are still there.
  # It can also spend hours on a few congested cells (route_10's global-route stage), so it stops
  # with what congestion is left, which the detailed router takes up.
  if {[catch {global_route -end_incremental -allow_congestion} message]} {
    if {![string match {*GRT-0183*} $message] && ![string match {*heap underflow*} $message]} {
      error $message
    }
    puts "incremental global route stopped: $message"
    global_route -congestion_iterations 30 -allow_congestion
    lappend summary_lines "incremental global route stopped on a heap underflow, full global route instead"
  }
  global_connect
  lappend summary_lines "timing eco: $changed_cells cells added, moved or resized, [dict size $touched_nets] nets to route again"
}

# ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. That net loses its wires as well and the route is run again.
set route_attempts 6
proc route_changed_nets {report} {
  global route_attempts block
  for {set attempt 1} {$attempt <= $route_attempts} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      return $attempt
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error "detailed route stopped: $message"
    }
    set pin_name [string map {\\ {}} $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "detailed route stopped at pin $pin_name, which is not found"
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    puts "route attempt $attempt stopped at $pin_name: the wires of [$net getName] are removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed route stopped $route_attempts times"
}
set attempts [route_changed_nets $out/drc_eco.rpt]
lappend summary_lines "detailed route of the ECO: $attempts attempts"

# ANTENNAS
# A diode goes in only when the ECO route breaks a ratio. Its net loses its wires and is routed
# again. Every other cell is locked first: an unlocked legalization moved cells by up to 65 um
# under their wires, and the second route stopped on broken connections (DRT-0206).
set antenna_nets [antenna_count]
if {$antenna_nets > 0} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  # The incremental route above may end with congestion, but the antenna repair routes its nets
  # again and then marks every guide congested, which the detailed router refuses (DRT-0352,
  # route_11). The guides are written and read back without the mark, as the route stage reads
  # its own. A full global route here did not converge (GRT-0116).
  write_guides $out/antenna.guide
  read_guides $out/antenna.guide
  global_connect
  set attempts [route_changed_nets $out/drc_eco.rpt]
  set antenna_nets [antenna_count]
}
lappend summary_lines "antenna nets after the ECO route: $antenna_nets"

# LEGAL SITES
# In route_11 two new buffers overlapped a resized one after the antenna round (DPL-0005). The
# placement is legalized once more, and the nets of every cell that moved are routed again.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
detailed_placement
set moved_cells 0
foreach inst [$block getInsts] {
  if {[$inst getLocation] eq [dict get $locations [$inst getName]]} {
    continue
  }
  incr moved_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$moved_cells > 0} {
  global_connect
  route_changed_nets $out/drc_eco.rpt
  set antenna_nets [antenna_count]
}
lappend summary_lines "cells moved to legal sites after the ECO route: $moved_cells, antenna nets then $antenna_nets"

# FILL
filler_placement $fillers
check_placement -verbose

# Cells added by repair, diodes and fill take their supply pins here.
global_connect
write_db $out/$top.odb
write_def $out/$top.def

# REPORTS
# The ECO database is written first, since extraction in this session leaves wires that the
# router cannot read again.
set drc_count 0
if {[file exists $out/drc_eco.rpt]} {
  set report [open $out/drc_eco.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
lappend summary_lines "route drc: $drc_count"
# One extraction serves every corner: its capacitance is scaled for each in turn, as the
# extraction step does, and the nominal one is kept for the endpoint table.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/after.spef
# Each scaling applies to the extracted values, not to the last scaling (route_14 scaled its fast
# corner by 0.88 / 1.12 this way).
foreach corner $corners {
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $out/after.$corner.spef
  read_spef -corner $corner $out/after.$corner.spef
}
lappend summary_lines [slack_line "extracted, after the ECO:"]
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/summary.txt w]
puts $summary [join $summary_lines \n]
close $summary
