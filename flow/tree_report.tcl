# TREE AND MEMORY TIMING REPORTS
# Sourced by the stage scripts once the tree exists. Arrivals and slacks are those of the corner
# loaded first (slow), with the parasitics that the stage has estimated or read.

proc named_cell_count {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc unit_of {instance_name} {
  set parts [split $instance_name .]
  set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : "(top level)"}]
  regsub {\[\d+\]} $unit {} unit
  return $unit
}

proc clock_pin_arrival {instance_name} {
  set pin [get_pins -quiet $instance_name/CLK]
  if {![llength $pin]} {
    return {}
  }
  return [get_property $pin arrival_max_rise]
}

# Clock skew between units that exchange data in one cycle: for the worst path to every endpoint,
# the capture register's clock arrival less the launch register's, collected by unit pair.
proc report_unit_skew {file_name {path_count 20000}} {
  set summary_file $file_name.paths
  report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format summary > $summary_file
  set pairs [dict create]
  set source [open $summary_file]
  while {[gets $source line] >= 0} {
    # Lines read: start pin, (cell), end pin, (cell), slack.
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      continue
    }
    lassign $line start_pin start_cell end_pin end_cell slack
    regsub {/[^/]+$} $start_pin {} start
    regsub {/[^/]+$} $end_pin {} end
    set launch [clock_pin_arrival $start]
    set capture [clock_pin_arrival $end]
    if {$launch eq {} || $capture eq {}} {
      continue
    }
    set key [list [unit_of $start] [unit_of $end]]
    set skew [expr {$capture - $launch}]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [list 0 $skew $skew $slack]
    }
    lassign [dict get $pairs $key] count low high worst
    dict set pairs $key [list [incr count] [expr {min($low, $skew)}] [expr {max($high, $skew)}] [expr {min($worst, $slack)}]]
  }
  close $source
  if {![dict size $pairs]} {
    error "no register-to-register paths read from $summary_file"
  }
  set report [open $file_name w]
  puts $report [format "%-16s %-16s %7s %9s %9s %10s" launch capture paths skew_min skew_max worst_slack]
  foreach key [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $key] count low high worst
    puts $report [format "%-16s %-16s %7d %9.3f %9.3f %10.3f" {*}$key $count $low $high $worst]
  }
  close $report
}

# Per memory: its clock, the worst setup slack of the read path into the read registers and of
# the paths behind them, and the worst hold slack at the macro's own inputs.
proc worst_slack_of {pins side} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "-" : [format %.3f $worst]}]
}

proc report_memory_timing {file_name} {
  set report [open $file_name w]
  puts $report [format "%-34s %9s %9s %10s %11s %10s" memory clock_ns read_ns read_path behind_read input_hold]
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $macro]
    set read_registers [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells]
    set read_arrivals {}
    set data_pins {}
    set output_pins {}
    foreach register $read_registers {
      set register_name [get_full_name $register]
      set arrival [clock_pin_arrival $register_name]
      if {$arrival ne {}} {
        lappend read_arrivals $arrival
      }
      lappend data_pins {*}[get_pins -quiet $register_name/D]
      lappend output_pins {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    if {![llength $read_arrivals]} {
      error "$name: no read registers found"
    }
    set read_mean [expr {[tcl::mathop::+ {*}$read_arrivals] / [llength $read_arrivals]}]
    set input_pins [get_pins [list $name/A_DIN* $name/A_ADDR* $name/A_MEN $name/A_WEN $name/A_REN]]
    puts $report [format "%-34s %9.3f %9.3f %10s %11s %10s" $name [get_property [get_pins $name/A_CLK] arrival_max_rise] \
      $read_mean [worst_slack_of $data_pins max] [worst_slack_of $output_pins max] [worst_slack_of $input_pins min]]
  }
  close $report
}

# REBUFFER CHAINS
# Setup repair can string dozens of sg13g2_buf_1 rebuffer cells in series on a side path, which
# then fails itself (35 in a row from hop_event_reg took 4.3 ns at the tree of cts_10). Chains of
# at least the given length are removed; the caller repairs again without sg13g2_buf_1.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next $name [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {name following} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  # remove_buffers with no argument removes every buffer, the clock tree too.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
