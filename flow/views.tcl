source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set top  $::env(TOP)
set out  $::env(STAGE_DIR)
set view $::env(VIEW)
# The platform's extraction rules are nominal only. The slow and fast corners scale the capacitance
# by 1.12 and 0.88, the spread of the kit's maximum and minimum rule sets, as sign-off does.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The SDC leaves the board drivers out when jrx_board_drive is 0, and a driver that it sets all
# the same stops the run.
proc read_mode {sdc board_drive} {
  set ::jrx_board_drive $board_drive
  set ::drivers_set 0
  set counter {apply {args {incr ::drivers_set}}}
  trace add execution set_driving_cell enter $counter
  read_sdc $sdc
  trace remove execution set_driving_cell enter $counter
  if {!$board_drive && $::drivers_set > 0} {
    error "$sdc set $::drivers_set board drivers with jrx_board_drive 0"
  }
  set_propagated_clock [all_clocks]
}

# Worst slack of every input, by check, edge and capturing clock, and latest and earliest arrival
# at every output, by edge, in the session's present state.
proc port_figures {} {
  set figures [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 \
                        -endpoint_path_count 1] {
          set clock [get_property $path endpoint_clock]
          if {$clock eq "NULL"} {
            continue
          }
          set key [list [get_full_name $port] $delay $rf [get_name $clock]]
          set slack [get_property $path slack]
          if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
            dict set figures $key $slack
          }
        }
      }
    }
  }
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${rf}_to $port -path_delay $delay -unconstrained -group_path_count 100] {
          set key [list [get_full_name $port] $delay $rf]
          set arrival [$path data_arrival_time]
          if {![dict exists $figures $key] || ($delay eq "max") == ($arrival > [dict get $figures $key])} {
            dict set figures $key $arrival
          }
        }
      }
    }
  }
  return $figures
}

# Rewrite the model's constraint and delay tables with the derating applied, the clock-to-output
# delays on the late or the early side (delay max or min).
proc derate_model {source target library delay derated underated} {
  set input [open $source]
  set output [open $target w]
  set pin {}
  set related {}
  set type {}
  set table {}
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^      timing\(\)} $line]} {
      set related {}
      set type {}
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^ +(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {^( +)values\("([^"]+)"\);$} $line -> indent values]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[regexp {^(setup|hold)_} $type -> check] && [string match *_constraint $table]} {
        set key [list $pin [expr {$check eq "setup" ? "max" : "min"}] $rf $related]
        if {![dict exists $derated $key] || ![dict exists $underated $key]} {
          error "no timed path for the $type arc of $pin from $related ($rf)"
        }
        set change [expr {[dict get $underated $key] - [dict get $derated $key]}]
        set values [lmap value [split $values ,] {format %.5f [expr {$value + $change}]}]
      } elseif {$type eq "rising_edge" && [string match cell_* $table]} {
        # Outputs without a hold check (a false path) keep the late delay in the early model.
        set side [expr {[dict exists $derated [list $pin $delay $rf]] ? $delay : "max"}]
        if {![dict exists $derated [list $pin $side $rf]] || ![dict exists $underated [list $pin max $rf]]} {
          error "no timed path for the $type arc of $pin from $related ($rf)"
        }
        set ratio [expr {[dict get $derated [list $pin $side $rf]] / [dict get $underated [list $pin max $rf]]}]
        set values [lmap value [split $values ,] {format %.5f [expr {$value * $ratio}]}]
      } elseif {$type in {falling_edge combinational}} {
        error "$type arc of $pin from $related, which derate_model does not correct"
      } else {
        puts $output $line
        continue
      }
      set line "${indent}values(\"[join $values ,]\");"
    }
    puts $output $line
  }
  close $input
  close $output
}

read_db $::env(FINAL_DB)

# ABSTRACT
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

# PARASITICS AND BOARD SLEWS
# One session for each corner (CORNERS holds one name) extracts the SPEF and records the slew
# that sign-off's board driver gives at every input, for the model session below.
if {$view eq "corner"} {
  if {[llength $corners] != 1} {
    error "the corner view loads one corner, not $corners"
  }
  set corner [lindex $corners 0]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $out/$top.$corner.spef
  read_spef $out/$top.$corner.spef

  read_mode $::env(SDC) 1
  set slews [open $out/board_slews_$corner.sdc w]
  foreach port [all_inputs] {
    foreach rf {rise fall} {
      foreach delay {max min} {
        set slew [get_property $port slew_${delay}_$rf]
        if {$slew ne "" && $slew > 0} {
          puts $slews [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $rf $delay $slew [get_full_name $port]]
        }
      }
    }
  }
  close $slews
}

# TIMING MODELS
# The models are written without board drivers, since write_timing_model would count the driving
# cell into every arc, but at the slews that those drivers give, since the input pads are much
# slower on them than on a sharp edge.
if {$view eq "model"} {
  set corner [lindex $corners 0]
  read_spef $out/$top.$corner.spef
  read_mode $::env(SDC) 0
  source $out/board_slews_$corner.sdc

  # The ADC bit clock is defined on its own output port, so every arc to that port would be
  # related to the port itself. Without it the port is timed from clk through the divider.
  if {[llength [get_clocks -quiet adc_bclk]]} {
    delete_generated_clock [get_clocks adc_bclk]
  }

  # write_timing_model sets the derating aside and gives each clock-to-output arc its latest
  # delay. Setup and hold are corrected by what the derating changes in the slack of the worst
  # path behind them, and clock to output by the ratio of the derated late arrival, or of the
  # derated early one for the early model, to the late arrival without derating.
  set derated [port_figures]
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/$top.$corner.underated.lib
  unset_timing_derate
  set underated [port_figures]
  derate_model $out/$top.$corner.underated.lib $out/$top.$corner.lib ${top}_$corner max $derated $underated
  derate_model $out/$top.$corner.underated.lib $out/$top.$corner.early.lib ${top}_${corner}_early min $derated $underated
  file delete $out/$top.$corner.underated.lib
}

# CONSTRAINTS
# One session for each mode with every corner loaded, so that the port budgets take the register
# nearest the mean clock arrival at all corners, as sign-off does.
if {$view eq "sdc"} {
  foreach corner $corners {
    read_spef -corner $corner $out/$top.$corner.spef
  }
  set ::clock_tree_built 1
  read_mode $::env(SDC) 1
  write_sdc -no_timestamp $out/$top.$::env(MODE).sdc
}
