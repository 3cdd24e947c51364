# CLOCK DELAY CELLS
# After the repair rounds a few registers can still miss setup on the extracted wires where their
# clock arrives well before the launching one (route_24c: polyphase lane 1's accumulator 0.40 ns
# early, correlator lane 1's correction 0.42 ns early). Each such register, worst first, gets a
# delay cell on its clock pin, the smallest of the list that brings its setup to the target. A cell
# stays only where the paths out of the register keep the target and hold into it keeps the margin
# at both corners, so where none does the largest that does is kept, and where none at all does
# the register is left as it is. Only the new nets are estimates: the rest keep their extraction.
# The scan input is left to the shift hold repair below.
set skew_target      0.05        ;# ns, own extraction read 0.13 ns below sign-off at slow in route_24c
set skew_hold_margin 0.04        ;# ns, own extraction read 0.02 ns below sign-off at fast
set skew_cells_max 2
set skew_steps {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc worst_slack {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set late_registers [dict create]
foreach data_pin [all_registers -data_pins] {
  set slack [get_property $data_pin slack_max]
  if {$slack eq "INF" || $slack >= $skew_target} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $data_pin]]
  if {![dict exists $late_registers $name] || $slack < [dict get $late_registers $name]} {
    dict set late_registers $name $slack
  }
}
set late_list [list]
dict for {name slack} $late_registers {
  lappend late_list [list $slack $name]
}

set skewed [list]
set left_alone [list]
foreach entry [lsort -real -index 0 $late_list] {
  lassign $entry slack_before name
  set cell [get_cells $name]
  if {[string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  set output_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == Q"]
  if {[llength $clock_pin] != 1 || [llength $output_pin] != 1} {
    continue
  }
  set setup_pins [get_pins -of_objects $cell -filter "lib_pin_name == D || lib_pin_name == RESET_B"]
  set inst [sta::sta_to_db_inst $cell]
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]

  # A second cell goes between the first and the clock pin where the step from one size of the
  # first to the next would break hold (polyphase lane 1's acc_carry[18] in route_24c: 0.26 ns
  # gained of 0.40 ns with sg13g2_dlygate4sd2_1, hold 0.03 ns with sg13g2_dlygate4sd3_1).
  set chain [list]
  while {[llength $chain] < $skew_cells_max && [worst_slack $setup_pins slack_max] < $skew_target} {
    set buffer_name clkskew_[llength $skewed]_[llength $left_alone]_[llength $chain]
    insert_buffer -buffer_cell [lindex $skew_steps 0] -load_pins $clock_pin \
      -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set chosen {}
    foreach lib_cell $skew_steps {
      replace_cell $buffer $lib_cell
      set output_slack [get_property $output_pin slack_max]
      set hold_slack [worst_slack $setup_pins slack_min]
      if {($output_slack ne "INF" && $output_slack < $skew_target) || ($hold_slack ne "INF" && $hold_slack < $skew_hold_margin)} {
        break
      }
      set chosen $lib_cell
      if {[worst_slack $setup_pins slack_max] >= $skew_target} {
        break
      }
    }
    if {$chosen eq {}} {
      remove_buffers $buffer
      break
    }
    replace_cell $buffer $chosen
    lappend chain $chosen
  }
  if {[llength $chain] == 0} {
    if {[worst_slack $setup_pins slack_max] < $skew_target} {
      lappend left_alone $name
    }
  } else {
    lappend skewed [format "%s %s %.3f to %.3f" $name [join $chain +] $slack_before [worst_slack $setup_pins slack_max]]
  }
}
summary_note "registers given a clock delay cell: [llength $skewed]"
foreach line $skewed {
  summary_note "  $line"
}
summary_note "registers short of setup that no delay cell helps: [llength $left_alone] ([join $left_alone {, }])"

repair_shift_hold $hold_margin
repair_bist_hold $hold_margin
lappend summary_lines [slack_line "after the delay cells, new nets estimated:"]
