source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/shift_hold.tcl
source $::env(FLOW_DIR)/tree_report.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# SETTINGS
set top            $::env(TOP)
set out            $::env(STAGE_DIR)
set cell_padding   1
set max_slew       0.75
set max_fanout     8
set hold_margin    0.05
# Repair estimates wires from their Steiner trees, which read the routed BIST enable of H1 and H3
# at a third of its extracted 417 fF (1.45 ns slew against 1 ns in route_05e), so long nets get
# repeaters whatever the estimate says. At 400 um, route_14 took 4,063 buffers on 2,299 nets here,
# strings of buf_16 at 0.12 to 0.2 ns each on the worst paths, against a repeater length of
# 1,483 um by the resizer's own figure (RSZ-0065). 600 um is the placement stage's length.
set max_wire       600            ;# um between repeaters
set antenna_cell   sg13g2_antennanp
set antenna_margin 30             ;# percent below the ratio limits
set fillers        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_db $::env(INPUT_DB)
set_wire_model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use
set_max_transition $max_slew [current_design]
set_max_fanout $max_fanout [current_design]

# GLOBAL ROUTE
# Metal2 and Metal3 are derated as the detailed router will find them near the cell pins. The
# route must end without overflow, so congestion is an error here. With Metal3 at 0.5 and the
# upper layers at 0.15, route_11's route after repair ended with 92 overflows of one or two
# tracks, all on the horizontal layers, in channel 2 over F0's pin field and at the mouth of the
# wiring column. The repaired database routed without overflow at 0.45 and 0.05, and the upper
# layers have no cell pins to reach.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -verbose -congestion_iterations 30 -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

utl::teeStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before_repair [utl::teeStringEnd]

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Setup repair inside an incremental route keeps its buffers. In grt_21c and grt_21e the router
# stopped in the first moves of a setup repair on an edge usage of 65535 (GRT-0228), an unsigned
# count taken below zero. Rerouting the nets that a buffer removal merges is the router's fragile
# case, and without removals the same databases were repaired through (grt_21f, grt_21g).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set cells_before [llength [[ord::get_db_block] getInsts]]
set hold_before [named_cell_count hold*]
global_route -start_incremental
repair_design -max_wire_length $max_wire
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
set chain_buffers [remove_rebuffer_chains 4]
if {$chain_buffers} {
  puts "rebuffer chains removed: $chain_buffers cells"
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
}
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_shift_hold $hold_margin
repair_bist_hold $hold_margin
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
# The router can spend hours on a few congested cells after repair, taking the tree's
# non-default rule off one clock net at a time (route_10: over 90 minutes in the incremental
# route, 35 in a full one, without an end). Both routes therefore stop with what congestion is
# left, and the stage fails on any overflow, with its report.
global_route -end_incremental -allow_congestion
file delete -force $out/congestion_repair.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations 30 -congestion_report_file $out/congestion_repair.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  error "global route after repair printed no total overflow"
}
if {$overflow != 0} {
  error "global route after repair ends with $overflow overflows, see $out/congestion_repair.rpt"
}
estimate_parasitics -global_routing

# REPAIR ON THE FINAL ROUTE
# The full route takes other paths than the incremental one that repair judged (route_15a:
# +0.001 ns after repair, -0.625 ns on the full route), and detailed routing follows its guides.
# A round of timing repair on them reroutes only the nets that it touches. repair_design is left
# out of it: in route_17 it legalized its own buffers, failed to place 24 of them beside H1's read
# registers (DPL-0036) and then spent over 30 minutes in the router's maze route on its dirty nets,
# twice. A reroute can still send a changed net round a congested channel (route_16: one o21ai_1
# output 160 um from its register went 1,945 um round H0, 426 fF), and the ECO routes such nets
# again and repairs slew and capacitance on the extraction. The round's line names the core pins
# over a limit that it leaves. Rounds repeat until setup is met, at most three: in grt_21g the
# second round took -0.097 ns to -0.002 ns, and a round with nothing left to repair ends within a
# few ps of its start (grt_21d, -0.341 ns to -0.378 ns).
set final_rounds 3
utl::teeStringBegin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before_second_repair [utl::teeStringEnd]
set final_round_lines [list]
for {set final_round 1} {$final_round <= $final_rounds} {incr final_round} {
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  # Nets on the chip's own pins see the board load, which no repair in the core changes.
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set electrical_log [utl::teeStringEnd]
  set electrical_pins [list]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $electrical_log] {
    if {[llength [get_ports -quiet $pin]] == 1} {
      continue
    }
    set found [get_pins -quiet $pin]
    if {[llength $found] == 1} {
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $found]] findITerm [get_property $found lib_pin_name]]
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        continue
      }
    }
    lappend electrical_pins $pin
  }
  set violations [regexp -all -line {\(VIOLATED\)} $electrical_log]
  if {$violations != [llength [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $electrical_log]] / 2} {
    error "electrical report has violation lines that were not read"
  }
  lappend final_round_lines [format "round %d on the final route: setup %.3f ns, %d core pins over a slew or capacitance limit" \
    $final_round $worst_setup [llength $electrical_pins]]
  puts [lindex $final_round_lines end]
  flush stdout
  if {$worst_setup >= 0 && [llength $electrical_pins] == 0} {
    break
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  global_route -start_incremental
  set_dont_use sg13g2_buf_1
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal
  unset_dont_use sg13g2_buf_1
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_shift_hold $hold_margin
  repair_bist_hold $hold_margin
  # The padded cells may not fit beside H1's read registers, and such a round is legalized
  # without padding.
  if {[catch {detailed_placement} message]} {
    puts "placement with padding failed in round $final_round: $message"
    flush stdout
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    set_placement_padding -global -left $cell_padding -right $cell_padding
    lappend final_round_lines "round $final_round legalized without padding"
  }
  utl::teeStringBegin
  global_route -end_incremental -allow_congestion -verbose
  set route_log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    error "global route after repair round $final_round printed no total overflow"
  }
  if {$overflow != 0} {
    error "global route after repair round $final_round ends with $overflow overflows"
  }
  estimate_parasitics -global_routing
}
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set hold_added [expr {[named_cell_count hold*] - $hold_before}]

# DIODES AT THE SRAMS
# Only the new diodes move in legalization, so the repaired placement stays as timed.
set block [ord::get_db_block]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
global_route -start_incremental
set sram_diodes [add_macro_diodes sram_diode]
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
  error "global route after the SRAM diodes printed no total overflow"
}
if {$overflow != 0} {
  error "global route after the SRAM diodes ends with $overflow overflows"
}
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose

# FILL
# Filler cells only: the decap cells break the Metal1 rules of the kit.
filler_placement $fillers
check_placement

# REPORTS
estimate_parasitics -global_routing
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/timing_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
report_unit_skew $out/unit_skew.rpt
report_memory_timing $out/memory_timing.rpt
set summary [open $out/summary.txt w]
puts $summary "before repair:"
puts $summary $before_repair
puts $summary "before the second repair, on the final route:"
puts $summary $before_second_repair
puts $summary [join $final_round_lines \n]
foreach corner $corners {
  foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts $summary [format "worst %-5s slack  %.3f ns (%s, global-route parasitics)" $name [sta::time_sta_ui $slack] $corner]
  }
}
puts $summary [format "total setup slack  %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "cells added by repair $cells_added (hold cells $hold_added)"
puts $summary "diodes at SRAM pins and the gates that SRAMs drive $sram_diodes"
close $summary

# Cells added by repair, the tree and fill take their supply pins here.
global_connect
write_guides $out/$top.guide
write_db $out/$top.odb
