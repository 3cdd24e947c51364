source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set top          $::env(TOP)
set out          $::env(STAGE_DIR)
set antenna_cell sg13g2_antennanp
set end_iter     64

read_db $::env(INPUT_DB)
set_wire_model
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_guides $::env(GUIDE_FILE)

# DETAILED ROUTE
# The routing layers come from the wire model (Metal2 to Metal5, with Metal1 for pin access), so
# TopMetal1 and TopMetal2 carry only the grid.
detailed_route -droute_end_iter $end_iter -output_drc $out/drc.rpt -verbose 1

# ANTENNAS
# Nets that the router detoured can break the ratio again after the repair at global route. The
# fill cells give way while diodes go in beside the failing gates, and the router then finishes
# the changed nets. Routed cells are locked meanwhile: an unlocked legalization moved them under
# their wires in the ECO stage (DRT-0206).
set antenna_rounds 2
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc antenna_count {report} {
  utl::teeStringBegin
  check_antennas -report_file $report
  set log [utl::teeStringEnd]
  if {![regexp -line {Found (\d+) net violations} $log -> count]} {
    error "check_antennas printed no violation count"
  }
  return $count
}
set antenna_nets [antenna_count $out/antenna.rpt]
for {set round 0} {$round < $antenna_rounds && $antenna_nets > 0} {incr round} {
  remove_fillers
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 10
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $fillers
  global_connect
  detailed_route -droute_end_iter $end_iter -output_drc $out/drc.rpt -verbose 1
  set antenna_nets [antenna_count $out/antenna.rpt]
}

# REPORTS
set drc_count 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $out/summary.txt w]
puts $summary "route drc          $drc_count"
puts $summary "antenna nets       $antenna_nets"
close $summary

# Cells added by repair, the tree and fill take their supply pins here.
global_connect
write_db $out/$top.odb
write_def $out/$top.def
