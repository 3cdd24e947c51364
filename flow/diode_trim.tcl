source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# SETTINGS
# Reaches as in macro_diodes.tcl: a diode farther than these from every pin or gate of its net that
# it was placed for serves none of them.
set top         $::env(TOP)
set out         $::env(STAGE_DIR)
set rcx_rules   $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set pin_reach   [ord::microns_to_dbu 160.0]
set gate_reach  [ord::microns_to_dbu 60.0]
set fillers     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_margin 30
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

read_db $::env(INPUT_DB)
set_wire_model
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# PINS AND GATES THAT WANT A DIODE
# Each entry of a net is a location and the reach of a diode for it.
set targets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      dict lappend targets [$net getName] [list $x $y $pin_reach]
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {$sink_inst eq $inst || ![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]
            || [[$sink_inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        lassign [$sink getAvgXY] found x y
        dict lappend targets [$net getName] [list $x $y $gate_reach]
      }
    }
  }
}

proc reaches {x y places} {
  foreach place $places {
    lassign $place target_x target_y reach
    if {abs($target_x - $x) + abs($target_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# DIODES OUT OF REACH
# Legalization can carry an SRAM diode up to 140 um from the gate it was placed for, and a later
# round then puts another beside that gate. The far one serves no pin and only lengthens the net,
# which can take an SRAM output over its capacitance limit.
remove_fillers
set_global_routing_layer_adjustment Metal2-Metal5 0
global_route -start_incremental
set removed [list]
set touched_nets [dict create]
proc out_of_reach {pattern} {
  global block targets
  set names [list]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $targets [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![reaches $x $y [dict get $targets [$net getName]]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

foreach inst [$block getInsts] {
  if {![string match sram_diode* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || ![dict exists $targets [$net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[reaches $x $y [dict get $targets [$net getName]]]} {
    continue
  }
  lappend removed [$inst getName]
  dict set touched_nets [$net getName] $net
}
foreach name $removed {
  odb::dbInst_destroy [$block findInst $name]
}

# A pin or gate left without a diode gets a new one, placed with every other cell locked. One that
# legalization again carries out of reach is removed as well.
set state_before [dict create]
foreach inst [$block getInsts] {
  dict set state_before [$inst getName] 1
}
set added [add_macro_diodes sram_diode_trim]
foreach inst [$block getInsts] {
  if {[dict exists $state_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set far [out_of_reach sram_diode_trim*]
foreach name $far {
  odb::dbInst_destroy [$block findInst $name]
}
foreach inst [$block getInsts] {
  if {![dict exists $state_before [$inst getName]]} {
    dict set touched_nets [[[$inst findITerm A] getNet] getName] [[$inst findITerm A] getNet]
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
global_connect
set summary_lines [list "diodes out of reach of every pin and gate they serve, removed: [llength $removed]" \
  "new diodes for pins and gates left without one: $added, of which out of reach after legalization and removed: [llength $far]"]

# Pins and gates that no diode reaches afterwards
set diodes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict lappend diodes [$net getName] [$inst getLocation]
    }
  }
}
set uncovered 0
dict for {name places} $targets {
  foreach place $places {
    lassign $place x y reach
    set covered 0
    if {[dict exists $diodes $name]} {
      foreach diode [dict get $diodes $name] {
        lassign $diode diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      incr uncovered
    }
  }
}
lappend summary_lines "SRAM pins and gates that SRAMs drive with no diode in reach: $uncovered"

# ROUTE
proc antenna_count {} {
  utl::teeStringBegin
  check_antennas
  set log [utl::teeStringEnd]
  if {![regexp -line {Found (\d+) net violations} $log -> count]} {
    error "check_antennas printed no violation count"
  }
  return $count
}

detailed_route -output_drc $out/drc_trim.rpt -verbose 1
set antenna_nets [antenna_count]
lappend summary_lines "antenna nets after the route: $antenna_nets"

# ANTENNAS
# A net that leant on a removed diode gets one from repair_antennas, with every other cell locked,
# and is routed again, as in the ECO rounds.
if {$antenna_nets > 0} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $cells_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  write_guides $out/antenna.guide
  read_guides $out/antenna.guide
  global_connect
  detailed_route -output_drc $out/drc_trim.rpt -verbose 1
  set antenna_nets [antenna_count]
  lappend summary_lines "antenna nets after their repair: $antenna_nets"
}

# FILL
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/$top.odb

# REPORTS
set drc_count 0
if {[file exists $out/drc_trim.rpt]} {
  set report [open $out/drc_trim.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
lappend summary_lines "route drc: $drc_count"
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/after.spef
set line "extracted:"
foreach corner $corners {
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $out/after.$corner.spef
  read_spef -corner $corner $out/after.$corner.spef
  foreach side {max min} {
    append line [format "  %s %s %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
  }
}
lappend summary_lines $line
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

set summary [open $out/summary.txt w]
puts $summary [join $summary_lines \n]
close $summary
puts [join $summary_lines \n]
