source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set workload $::env(WORKLOAD)
set out      $::env(STAGE_DIR)
set scope    $::env(SAIF_SCOPE)
set wrapper_pattern {^u_core\.(u_sram_[a-z0-9]+|g_history\[[0-9]\]\.u_sram_h)\.}

# DESIGN AND ACTIVITY
read_db $::env(POWER_DB)
set_wire_model
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_saif -scope $scope $::env(SAIF)
report_activity_annotation > $out/$workload.annotation.rpt

set scene [sta::cmd_scene]

proc value_or {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}
set edge_rate [expr {2.0 / ([get_property [get_clocks clk] period] * 1e-9)}]

proc cell_class {cell} {
  set type [get_property $cell ref_name]
  switch -regexp -- $type {
    {^sg13g2_s?df}       { return flop }
    {^sg13g2_dl[hl]}     { return latch }
    {^sg13g2_s?lgcp}     { return gate }
    {^sg13g2_dlygate}    { return delay }
    {^sg13g2_IOPad}      { return pad }
    {^RM_IHPSG13}        { return macro }
    default              { return logic }
  }
}

proc wrapper_of {name} {
  global wrapper_pattern
  if {[regexp $wrapper_pattern $name -> wrapper]} {
    return u_core.$wrapper
  }
  return ""
}

# CLOCK NETWORK WALK
# Every cell on a clock path gets the group of the gate nearest above it: the trunk until the first
# gate, the master gate's cluster with the enable registers of the root gates, then the subtree of
# each root gate. A gate or flop inside a memory wrapper belongs to the branch of that wrapper
# wherever it hangs. Leaf gates stay in their root gate's subtree.
set group_of [dict create]
set class_of [dict create]
set sink_flops [dict create]

proc walk {net group} {
  global group_of class_of sink_flops
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set port [get_property $pin lib_pin_name]
    set class [cell_class $cell]
    if {[dict exists $group_of $name] || $class eq "macro"} {
      continue
    }
    if {$class in {flop latch}} {
      set wrapper [wrapper_of $name]
      dict set group_of $name [expr {$wrapper eq "" ? $group : "wrapper $wrapper"}]
      dict set class_of $name $class
      dict set sink_flops $name $pin
      continue
    }
    if {($class eq "gate" && $port ne "CLK") || ($class eq "pad" && $port ne "pad")} {
      continue
    }
    set below $group
    if {$class eq "gate"} {
      set wrapper [wrapper_of $name]
      if {$wrapper ne ""} {
        set below "wrapper $wrapper"
      } elseif {[string match *u_master_gate* $name]} {
        set below master
      } elseif {[string match *u_controller_gate* $name]} {
        set below $group
      } elseif {$group in {trunk master}} {
        regsub {\.u_cell$} $name {} gate_name
        set below "root $gate_name"
      }
    }
    dict set group_of $name $below
    dict set class_of $name $class
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        walk $next $below
      }
    }
  }
}

foreach clock_port {clk host_clk spi_sclk} {
  set group [dict get {clk trunk host_clk host spi_sclk spi} $clock_port]
  walk [get_nets $clock_port] $group
}

# WRAPPER BRANCHES
# A buffer or delay cell whose loads all lie in one wrapper's branch belongs to that branch, so the
# delay cells that balance a wrapper are counted with it and not with the trunk above.
set owner_memo [dict create]
proc owners {cell_name} {
  global owner_memo group_of class_of
  if {[dict exists $owner_memo $cell_name]} {
    return [dict get $owner_memo $cell_name]
  }
  set group [dict get $group_of $cell_name]
  set class [dict get $class_of $cell_name]
  if {[string match "wrapper *" $group]} {
    set result [list $group]
  } elseif {$class in {flop latch gate pad}} {
    set result [list other]
  } else {
    set result {}
    set cell [get_cells $cell_name]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
        set load [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $group_of $load]} {
          set result [lsort -unique [concat $result [owners $load]]]
        } elseif {[cell_class [get_cells $load]] eq "macro"} {
          lappend result other
        }
      }
    }
    set result [lsort -unique $result]
  }
  dict set owner_memo $cell_name $result
  return $result
}
dict for {name class} $class_of {
  if {$class in {logic delay} && ![string match "wrapper *" [dict get $group_of $name]]} {
    set branch [owners $name]
    if {[llength $branch] == 1 && [string match "wrapper *" [lindex $branch 0]]} {
      dict set group_of $name [lindex $branch 0]
    }
  }
}

# POWER BY GROUP
# Columns: tree cells without delay cells, delay cells, flops clocked on fewer edges, flops clocked
# on at least 90% of the core edges, and the count of each kind of flop.
set report [open $out/$workload.budget.tsv w]
puts $report "workload\t$workload"
puts $report "database\t$::env(POWER_DB)"
puts $report "parasitics\t$parasitics"
puts $report "activity\t$::env(SAIF)"
close $report
report_power -format json -digits 6 > $out/$workload.power.json
set report [open $out/$workload.budget.tsv a]

set totals [dict create]
set always {}
dict for {name group} $group_of {
  set class [dict get $class_of $name]
  if {$class eq "pad"} {
    continue
  }
  set power [expr {[lindex [sta::instance_power [get_cells $name] $scene] 3] * 1e3}]
  set column $class
  if {$class in {flop latch}} {
    set rate [lindex [get_property [dict get $sink_flops $name] activity] 0]
    set column [expr {$rate >= 0.9 * $edge_rate ? "always" : "flop"}]
    if {$column eq "always"} {
      lappend always [list $name $group]
    }
  } elseif {$class eq "gate"} {
    set column logic
  }
  dict set totals $group $column mw [expr {[value_or $totals 0.0 $group $column mw] + $power}]
  dict set totals $group $column count [expr {[value_or $totals 0 $group $column count] + 1}]
}

puts $report "group\ttree_mw\ttree_cells\tdelay_mw\tdelay_cells\tflop_mw\tflops\talways_mw\talways_flops"
foreach group [lsort [dict keys $totals]] {
  set row [list $group]
  foreach column {logic delay flop always} {
    lappend row [format %.6f [value_or $totals 0.0 $group $column mw]] [value_or $totals 0 $group $column count]
  }
  puts $report [join $row \t]
}
foreach entry [lsort -index 0 $always] {
  puts $report "always\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $report
