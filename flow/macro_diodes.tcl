# The SRAM abstracts carry no metal or gates from inside the macro, so check_antennas and
# repair_antennas judge a net across an SRAM edge on part of its charge. Every SRAM input gets a
# diode in front of its pin, and every gate that an SRAM output drives gets one beside it. A net
# that already has a diode within the reach of that pin keeps it, so the proc can run again after
# an ECO has split nets. New diodes are placed only roughly, and the caller legalizes them, which
# can take a diode up to 150 um away in front of a crowded pin field (about one in twenty at the
# global-route stage). The reach allows for that.
proc add_macro_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set gap [ord::microns_to_dbu 26.0]              ;# past the 25 um halo
  set pin_reach [ord::microns_to_dbu 160.0]
  set gate_reach [ord::microns_to_dbu 60.0]

  # Diodes already in place
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict lappend diodes [$net getName] [$inst getLocation]
    }
  }

  # Pins that need one
  set targets [list]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        # Just outside the macro edge that the pin sits on
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set edges [list \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance place_x place_y
        lappend targets [list $net $x $y $place_x $place_y $pin_reach]
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set sink_inst [$sink getInst]
          if {[$sink_inst getName] eq [$inst getName] || ![$sink isInputSignal]
              || [[$sink_inst getMaster] isBlock] || [[$sink_inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          lassign [$sink getAvgXY] found x y
          if {!$found} {
            error "no shape for [$sink_inst getName]/[[$sink getMTerm] getName]"
          }
          lappend targets [list $net $x $y $x $y $gate_reach]
        }
      }
    }
  }

  # New diodes
  set added 0
  set index 0
  foreach target $targets {
    lassign $target net x y place_x place_y reach
    set covered 0
    if {[dict exists $diodes [$net getName]]} {
      foreach location [dict get $diodes [$net getName]] {
        lassign $location diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set name ${prefix}_$index
    while {[$block findInst $name] ne "NULL"} {
      incr index
      set name ${prefix}_$index
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $place_x $place_y
    $diode setPlacementStatus PLACED
    dict lappend diodes [$net getName] [list $place_x $place_y]
    incr index
    incr added
  }
  return $added
}
