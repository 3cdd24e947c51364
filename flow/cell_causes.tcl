# CELLS BY CAUSE
# Counts the placed standard cells of a stage database by what put them there, taken from the
# instance names that synthesis, scan, the tree and repair give. Fillers, pads and macros are left
# out.
source $::env(FLOW_DIR)/platform.tcl

set causes {
  synthesized_logic registers clock_gates lockup_latches tie_cells tree_buffers branch_delay_cells
  repair_buffers hold_cells antenna_diodes other
}

proc cell_cause {name master} {
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    return {}
  }
  if {[string match sg13g2_antenna* $master]} {
    return antenna_diodes
  }
  if {[string match sg13g2_tie* $master]} {
    return tie_cells
  }
  if {[string match sg13g2_slgcp* $master]} {
    return clock_gates
  }
  if {[string match scan_lockup* $name]} {
    return lockup_latches
  }
  if {[string match clkdly* $name]} {
    return branch_delay_cells
  }
  foreach prefix {clkbuf clkload clkleaf clkroot clksplit clkpin} {
    if {[string match $prefix* $name]} {
      return tree_buffers
    }
  }
  if {[string match hold* $name] && ![string match holdbuf* $name]} {
    return hold_cells
  }
  foreach prefix {wire fanout max_length load_slew max_cap rebuffer split macro_in holdbuf} {
    if {[string match $prefix* $name]} {
      return repair_buffers
    }
  }
  if {[string match *_reg $name] || [string match *df* $master]} {
    return registers
  }
  if {[string match _* $name] || [string match u_core.* $name]} {
    return synthesized_logic
  }
  return other
}

# One row for the stage database given, appended to the report.
set stage $::env(STAGE)
set db_file $::env(DB)
set new_report [expr {![file exists $::env(REPORT)]}]
set report [open $::env(REPORT) a]
if {$new_report} {
  puts $report [format "%-6s %s %7s" stage [join [lmap cause $causes {format %9s [string range $cause 0 8]}] " "] total]
}
if {![file exists $db_file]} {
  close $report
  error "stage $stage: no database $db_file"
}
read_db $db_file
set counts [dict create]
foreach cause $causes {
  dict set counts $cause 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [string match *IOPad* [$master getName]] || [string match *bondpad* [$master getName]]} {
    continue
  }
  set cause [cell_cause [$inst getName] [$master getName]]
  if {$cause ne {}} {
    dict incr counts $cause
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $report [format "%-6s %s %7d" $stage [join [lmap cause $causes {format %9d [dict get $counts $cause]}] " "] $total]
close $report
