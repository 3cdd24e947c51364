# LIBRARIES AND DESIGN
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
if {[info exists ::env(LIBERTY_MIN_FILES)]} {
  foreach liberty $::env(LIBERTY_MIN_FILES) {
    read_liberty -min $liberty
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# PORT PATHS
# One line for each port and check, which the caller tabulates: the worst path from an input
# port, or into an output port, and none where the mode leaves the port unconstrained.
set inputs  {host_ready spi_cs_n spi_mosi}
set outputs {host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5] host_data[6]
             host_data[7] host_valid spi_miso}
foreach port [concat $inputs $outputs] {
  set direction [expr {$port in $inputs ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst none
    foreach path [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "PORT $port $delay $worst"
  }
}

report_checks -from [get_ports $inputs] -path_delay min_max -fields {slew cap} -digits 3
report_checks -to [get_ports $outputs] -path_delay min_max -fields {slew cap} -digits 3
