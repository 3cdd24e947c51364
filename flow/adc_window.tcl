source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set sample_at    [expr {[info exists ::env(SAMPLE_AT)] ? $::env(SAMPLE_AT) : 6}]  ;# smallest usable ADC_SAMPLE_AT
set round_trip   25.0            ;# ns, pads, board and ADC, as the interface allows
set pad_bound    8.0             ;# ns, each pad path, as in the constraints
set period       8.477

read_db $::env(FINAL_DB)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
set jrx_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set failed 0

# BIT CLOCK PAD PATH
# adc_bclk is a generated clock on its own port, so STA sees its register-to-pad path only as that
# clock's latency and times nothing into the port. Here the generated clock is removed, and the
# path is bounded as adc_fsync's is in the constraints.
delete_generated_clock [get_clocks adc_bclk]
set_max_delay $pad_bound -ignore_clock_latency -to [get_ports adc_bclk]
set bclk_paths [find_timing_paths -to [get_ports adc_bclk] -path_delay max]
if {[llength $bclk_paths] != 1} {
  puts "FAIL adc_bclk: [llength $bclk_paths] paths into the port, expected one"
  exit 1
}
set bclk_path [lindex $bclk_paths 0]
set bclk_slack [get_property $bclk_path slack]
set bclk_start [get_full_name [get_property $bclk_path startpoint]]
puts [format "adc_bclk pad path from %s: slack %.3f ns against %.1f ns" $bclk_start $bclk_slack $pad_bound]
if {$bclk_slack < 0} {
  set failed 1
}

# Arrival at the port with the register's clock latency, for the window below.
unset_path_exceptions -to [get_ports adc_bclk]
set_max_delay 100.0 -to [get_ports adc_bclk]
set bclk_latency_path [lindex [find_timing_paths -to [get_ports adc_bclk] -path_delay max] 0]
set bclk_arrival [get_property [lindex [get_property $bclk_latency_path points] end] arrival]

# SAMPLE WINDOW
# The synchronizer's first stage takes the pad level at the edge that ends count ADC_SAMPLE_AT - 2,
# which is ADC_SAMPLE_AT - 1 periods after the edge that launches adc_bclk. By then the bit must
# have passed the bit clock's path, the round trip and the data pad path, less that first stage's
# own clock latency and setup.
# Path objects last only until the next search, so the data paths are read out first.
set data_paths {}
foreach data_path [find_timing_paths -from [get_ports {adc_sdata[*]}] -path_delay max -group_path_count 16 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $data_path endpoint]]
  if {[string match *stage1_reg/D $endpoint]} {
    set data_arrival [get_property [lindex [get_property $data_path points] end] arrival]
    lappend data_paths [list $endpoint $data_arrival [expr {$data_arrival + [get_property $data_path slack]}]]
  }
}
set worst_margin ""
foreach data_path $data_paths {
  lassign $data_path endpoint data_arrival bound_required
  set sync_flop [string range $endpoint 0 end-2]
  set setup [expr {$pad_bound - $bound_required}]
  set launch [lindex [find_timing_paths -from [get_pins $sync_flop/CLK] -path_delay min] 0]
  if {$launch eq ""} {
    puts "FAIL $sync_flop: no path from its clock pin"
    exit 1
  }
  set latency [get_property [lindex [get_property $launch points] 0] arrival]
  set latency_less_setup [expr {$latency - $setup}]
  set margin [expr {($sample_at - 1) * $period + $latency_less_setup - $bclk_arrival - $round_trip - $data_arrival}]
  puts [format "%-45s data %.3f ns, bit clock %.3f ns, clock less setup %.3f ns, margin %.3f ns" \
    $endpoint $data_arrival $bclk_arrival $latency_less_setup $margin]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
  }
}
if {$worst_margin eq ""} {
  puts "FAIL no path from adc_sdata to a synchronizer's first stage"
  exit 1
}
if {$worst_margin < 0} {
  set failed 1
}
puts [format "ADC_SAMPLE_AT %d: worst window margin %.3f ns" $sample_at $worst_margin]
puts [expr {$failed ? "FAIL adc window" : "PASS adc window"}]
exit $failed
