source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set top           $::env(TOP)
set out           $::env(STAGE_DIR)
set density       0.62
# Timing-driven placement aborts here in sta::RequiredCmp::requiredsSave (from the rebuffering inside
# its repair_design pass, also with -keep_resize_below_overflow 0), so placement is wirelength and
# routability driven, and repair follows it.
set timing_driven 0
set repair        1               ;# buffer and size long nets after global placement
set cell_padding  1               ;# sites left and right of each cell
set max_slew      0.75            ;# ns, well below the 2.5 ns of the Liberty
set max_wire      600             ;# um between repair buffers
set slew_margin   15              ;# percent below the limits, for the moves of legalization
set max_fanout    8               ;# Liberty default

read_db $::env(PDN_DB)
set_wire_model
read_sdc $::env(SDC)
set_dont_use $dont_use
set_max_transition $max_slew [current_design]

# The scan enable is held by case analysis in the SDC, and repair leaves a constant net alone,
# so it is freed here to have its 5,000 loads buffered.
unset_case_analysis [get_ports scan_en]

# CLOCK CLUSTER
# The core clock mux, the master gate with its enable register, the root gates with their enable
# registers and controller gate, and every register on the ungated clock (reset and SPI word
# synchronizers, the reset stages of the port B mux) stand in a few rows just inside the core below
# the clk pad, so that with the units gated off only this short trunk toggles. Placed by their
# loads, the trunk's registers drew 27 tree cells across the core and 0.30 mW with receive disabled
# (cts of route_09). The ADC's divider and its leaf gates stand there too: the divider is the one
# register of a receiving unit clocked in every cycle, and with the leaf gates in the west its whole
# root tree toggled in every cycle (0.47 mW).
set cluster_width  100.0
set cluster_height 52.92          ;# fourteen rows
set block [ord::get_db_block]
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[$iterm getMTerm] getName] eq "p2c"} {
    set clock_pad [$iterm getInst]
  }
}
if {![info exists clock_pad]} {
  error "clock cluster: no pad drives core_clk"
}
set pad_box [$clock_pad getBBox]
set core [$block getCoreArea]
set cluster_center [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set cluster_box [list [expr {$cluster_center - [ord::microns_to_dbu [expr {$cluster_width / 2}]]}] \
                      [expr {[$core yMax] - [ord::microns_to_dbu $cluster_height]}] \
                      [expr {$cluster_center + [ord::microns_to_dbu [expr {$cluster_width / 2}]]}] \
                      [$core yMax]]
lassign $cluster_box cluster_x0 cluster_y0 cluster_x1 cluster_y1
set cluster_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  # The synchronizer's second stage takes the name of the core's wire that it drives.
  foreach pattern {u_clkrst.u_core_mux.* u_clkrst.u_master_gate.* u_clkrst.master_enable_reg
                   u_clkrst.u_controller_gate.* u_clkrst.g_unit_gate* u_clkrst.u_spi_toggle_sync.* req_toggle_sync_reg
                   u_clkrst.u_core_reset_sync.* u_clkrst.core_sync_n_reg u_clkrst.u_host_core_reset_sync.*
                   u_clkrst.host_core_sync_n_reg u_clkrst.mux_reset_* u_host_reset_level_sync.* host_reset_level_reg
                   u_adc.count* u_adc.*u_gate.u_cell u_adc.u_*_gate.u_cell} {
    if {[string match u_core.$pattern $name]} {
      lappend cluster_cells $inst
      break
    }
  }
}
set cluster_count [llength $cluster_cells]
if {$cluster_count < 62} {
  error "clock cluster: $cluster_count cells found, expected the core mux, the master gate, 16 root gates, their registers, the trunk's registers and the ADC's divider and leaf gates"
}

# The placer diverges on a fence this small, so the cells are set in rows by hand, top row first,
# and kept there as FIRM.
set cluster_rows {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $cluster_y0 && [$row_box yMax] <= $cluster_y1 &&
      [$row_box xMin] <= $cluster_x0 && [$row_box xMax] >= $cluster_x1} {
    lappend cluster_rows [list [$row_box yMin] $row]
  }
}
set cluster_rows [lsort -integer -decreasing -index 0 $cluster_rows]
set site_width [[[lindex $cluster_rows 0 1] getSite] getWidth]
set row_index 0
set x [expr {$cluster_x0 + 2 * $cell_padding * $site_width}]
foreach inst $cluster_cells {
  set width [[$inst getMaster] getWidth]
  if {$row_index >= [llength $cluster_rows]} {
    error "clock cluster: the cells do not fit in ($cluster_box)"
  }
  lassign [lindex $cluster_rows $row_index] y row
  set row_x0 [[$row getBBox] xMin]
  set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]

  # A cell that would end inside twice the padding from the cluster's edge starts the next row, so
  # that no cell outside the cluster can stand within its padding.
  if {$x + $width + 2 * $cell_padding * $site_width > $cluster_x1} {
    incr row_index
    if {$row_index >= [llength $cluster_rows]} {
      error "clock cluster: the cells do not fit in ($cluster_box)"
    }
    lassign [lindex $cluster_rows $row_index] y row
    set row_x0 [[$row getBBox] xMin]
    set x [expr {$cluster_x0 + 2 * $cell_padding * $site_width}]
    set x [expr {$row_x0 + (($x - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  # Repair may size a cluster cell up by a site or two (req_toggle_sync_reg grew into its
  # neighbour's padding, DPL-0033), so the cells stand two sites further apart than the padding.
  set x [expr {$x + $width + (2 * $cell_padding + 2) * $site_width}]
}
puts "clock cluster: $cluster_count cells in ($cluster_box)"

# GLOBAL PLACEMENT
set placement_args [list -density $density -pad_left $cell_padding -pad_right $cell_padding -routability_driven]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# MEMORY READ REGISTERS
# Each memory output goes straight into a register, and the placer pulls that register towards its
# own loads (114 of 545 more than 100 um from their pins in run route_06), so the output net broke
# the macro's 64 fF limit. The registers are set in front of their pins, past the halo, and the
# legalizer below finds them rows there.
set read_offset [ord::microns_to_dbu 30.0]
set read_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "read registers: no pin shape for [$macro getName]/[[$iterm getMTerm] getName]"
    }
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
      set target_y [expr {[$macro_box yMin] - $read_offset}]
    } else {
      set target_y [expr {[$macro_box yMax] + $read_offset}]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $target_y
      incr read_registers
    }
  }
}
if {$read_registers < 500} {
  error "read registers: $read_registers found, expected the read registers of the eleven memories"
}
puts "read registers: $read_registers set in front of their memory pins"

# BIST FLAGS
# Each memory's BIST compare ends in a sticky fail flag behind a clock gate of its own. Placed by
# wire length, the flags of H0 to H3, C, B0 and B1 stood by the status read-back in the north band,
# so the compare crossed the core in the cycle after the read (route_17: H0's flag 1,300 um from its
# compare, the one sign-off miss at -1.009 ns). Each flag, its gate and the cell ahead of its data
# pin are set among the read registers of its port. The long wire is then on the flag's output,
# which the read-back register takes in the next cycle (4.47 ns to spare in route_17).
set bist_flags 0
foreach gate [$block getInsts] {
  if {![regexp {^(.*)\.u_(a_|b_)?check\.u_check_gate\.u_cell$} [$gate getName] -> wrapper port]} {
    continue
  }
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} {
    error "bist flags: no memory for [$gate getName]"
  }
  set pin_prefix [expr {$port eq "b_" ? "B_DOUT" : "A_DOUT"}]
  set xs [list]
  set ys [list]
  foreach iterm [$macro getITerms] {
    if {![string match $pin_prefix* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $macro && [[[$load getInst] getMaster] isSequential]} {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "bist flags: no read registers on $pin_prefix of [$macro getName]"
  }
  set target_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set target_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set moved [list $gate]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    set flag [$load getInst]
    if {$flag eq $gate || ![[$flag getMaster] isSequential]} {
      continue
    }
    lappend moved $flag
    foreach driver [[[$flag findITerm D] getNet] getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
        lappend moved [$driver getInst]
      }
    }
    incr bist_flags
  }
  foreach inst $moved {
    $inst setLocation $target_x $target_y
  }
}
if {$bist_flags != 12} {
  error "bist flags: $bist_flags found, expected one for each memory port that is read back"
}
puts "bist flags: $bist_flags set among their read registers"

# TIE CELLS
# The floorplan gives every constant pin a tie cell of its own (1,559 in route_07, mostly the
# RESET_B pins of flops without a reset, since every flop of the kit has one). Ties within one
# bin share the first of them, up to the fanout limit, and the rest are removed.
set tie_bin   [ord::microns_to_dbu 40.0]
set tie_loads 8
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend tie_groups [list $master [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] [list $inst $net]
}
set ties_before 0
set ties_removed 0
dict for {key members} $tie_groups {
  incr ties_before [llength $members]
  set keeper {}
  set keeper_loads 0
  foreach member $members {
    lassign $member inst net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    if {$keeper ne {} && $keeper_loads + [llength $loads] <= $tie_loads} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $keeper
      }
      incr keeper_loads [llength $loads]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
    } else {
      set keeper $net
      set keeper_loads [llength $loads]
    }
  }
}
puts "tie cells: $ties_before, $ties_removed merged into a neighbour"

# REPAIR
# test_mode is static and held by case analysis, which keeps repair off its net, so it is freed
# for the repair and held again for the reports.
if {$repair} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement

  # Clock nets are left to the tree builder: buffers put on them here would stand ahead of its trees.
  set clock_nets [sta::find_all_clk_nets]
  foreach net $clock_nets {
    $net setDoNotTouch 1
  }
  # Fanout repair took sg13g2_buf_1 and chained it, two deep on the FFT write data, where each
  # stage of eight loads cost 0.35 to 0.41 ns (placement of commit 387212d), so the smallest
  # buffer is left out of this pass.
  set_dont_use sg13g2_buf_1
  repair_design -max_wire_length $max_wire -slew_margin $slew_margin
  unset_dont_use sg13g2_buf_1
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  set_case_analysis 0 [get_ports test_mode]

  # repair_design leaves the byte-mask nets of the history memories at up to 16 loads, all pins of one
  # macro, against the Liberty fanout limit of 8, so their loads are split over buffers.
  utl::teeStringBegin
  report_check_types -max_fanout -violators
  set fanout_report [utl::teeStringEnd]
  # insert_buffer crashes while naming its buffer unless given the names.
  set split_count 0
  foreach {line driver} [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s.*\(VIOLATED\)} $fanout_report] {
    set net [get_nets -of_objects [get_pins $driver]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [lrange $loads $first [expr {$first + $max_fanout - 1}]] \
        -buffer_name fanout_split_[incr split_count] -net_name fanout_split_net_$split_count
    }
  }
}

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold.rpt
report_wns -digits 3 > $out/slack.rpt
report_tns -digits 3 >> $out/slack.rpt
report_worst_slack -max -digits 3 >> $out/slack.rpt
report_clock_min_period >> $out/slack.rpt
report_design_area > $out/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Cells added by repair, the tree and fill take their supply pins here.
global_connect
write_db $out/$top.odb
write_def $out/$top.def

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONGESTION
# The global route only estimates congestion here and is not saved. Metal2 and Metal3 are derated
# as the detailed router will find them near the cell pins, and the placer above saw the lighter
# setting of the platform, which keeps it from spreading cells by half.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $out/congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $out/congestion.rpt
set route_log [utl::teeStringEnd]
regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow

# The router writes its report only where it finds congestion.
if {![file exists $out/congestion.rpt]} {
  if {$overflow != 0} {
    error "global route reports $overflow overflows but wrote no congestion report"
  }
  set report [open $out/congestion.rpt w]
  puts $report "no congestion: total overflow 0"
  close $report
}
estimate_parasitics -global_routing
set routed_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

# FIGURES
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set keepout_area 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set keepout_area [expr {$keepout_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "placed cells       %d" $cell_count]
puts $summary [format "cell area          %.0f um2" $cell_area]
puts $summary [format "macro area         %.0f um2" $macro_area]
puts $summary [format "utilization        %.1f %% (cells and macros over the core less the keep-out)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
puts $summary [format "worst setup slack  %.3f ns (slow corner, ideal clocks, placement parasitics)" $setup_slack]
puts $summary [format "total setup slack  %.3f ns" $setup_total]
puts $summary [format "worst hold slack   %.3f ns" $hold_slack]
puts $summary [format "worst setup slack  %.3f ns (global-route parasitics)" $routed_slack]
puts $summary "route overflow     $overflow (global route estimate, Metal2 to Metal5)"
close $summary
