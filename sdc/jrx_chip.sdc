# MODE
if {![info exists jrx_mode]} {
  set jrx_mode func
}
set functional [expr {$jrx_mode in {func bist}}]
set max_delay 8.0

# CLOCKS
if {$functional} {
  create_clock -name clk -period 8.477 [get_ports clk]
  create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
  create_clock -name host_clk -period 40.0 [get_ports host_clk]

  # The ADC bit clock leaves on its own pad, so it is created on the port, after the divider
  # register and the pad, where the tree builder does not see it.
  create_generated_clock -name adc_bclk -source [get_ports clk] -divide_by 60 [get_ports adc_bclk]
} else {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

# CASE ANALYSIS
# Functional modes run with the test clock muxes and the clock-gate test enables off.
if {$functional} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port B of the FIFO memory runs on host_clk while the host reads and on clk during BIST, so each
# mode holds the two enables of the glitch-free mux (host_enable and core_enable, the latter named
# after host_core_selected in the netlist) at its own setting.
if {$jrx_mode eq "func"} {
  set_case_analysis 1 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 0 [get_pins *host_core_selected_reg/Q]
}
if {$jrx_mode eq "bist"} {
  set_case_analysis 0 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 1 [get_pins *host_core_selected_reg/Q]

  # BIST runs with its enable held, so the memories are timed through their BIST ports.
  set_case_analysis 1 [get_pins *u_core.bist_en_reg/Q]
}

# Shift puts every register on scan_clk through the test clock muxes and opens every clock gate.
if {!$functional} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # spi_cs_n high clears the SPI shift register and bit counter, so the tester holds it low.
  set_case_analysis 0 [get_ports spi_cs_n]
}

# BOARD
# The hand-off timing models leave the board drivers out (jrx_board_drive 0), since a timing model
# would count the driving cell into every arc.
if {![info exists jrx_board_drive] || $jrx_board_drive} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 5.0 [all_outputs]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# The ports are timed at the pads against the pin edge of their clock. The latest input arrival
# is also counted from the registers' mean clock arrival, which is later, so the input budget
# holds in both counts; every other bound is the stricter one at the pin edge.
if {$functional} {
  # Host port on host_clk
  set host_outside [at_mean_arrival host_clk]
  set_input_delay {*}$host_outside -max 16.0 [get_ports host_ready]
  set_input_delay -clock host_clk -min 0.0 [get_ports host_ready]
  set_output_delay -clock host_clk -max 18.0 [get_ports {host_data[*] host_valid}]
  set_output_delay -clock host_clk -min 0.0 [get_ports {host_data[*] host_valid}]

  # SPI on spi_sclk
  set spi_outside [at_mean_arrival spi_sclk]
  set_input_delay {*}$spi_outside -max 20.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
}

# ASYNCHRONOUS PORTS
# The ADC data lines reach the chip without a clock of their own and are taken through 2-flop
# synchronizers, so only their path to the first stage is bounded, and hold does not apply.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {adc_sdata[*]}]
set_false_path -hold -from [get_ports {adc_sdata[*]}]

if {$functional} {
  # Both resets assert asynchronously and are released through their synchronizers, so the
  # path into those flops is bounded and has no hold check.
  set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
  set_false_path -hold -from [get_ports {rst_n host_rst_n}]

  # The ADC takes adc_fsync half a bit slot (254 ns) after adc_bclk, and both leave registers on
  # the same core edge, so a bound on each pad path keeps their skew far inside that window.
  # adc_bclk's own path is the generated clock's source latency, which STA never times as data,
  # so its bound and the ADC_SAMPLE_AT window are checked on the final database (flow/adc_window.tcl).
  set_max_delay $max_delay -ignore_clock_latency -to [get_ports adc_fsync]
  set_false_path -hold -to [get_ports adc_fsync]

  # The detection strobe lasts 16 core cycles and the host reads it without a clock.
  set_max_delay $max_delay -ignore_clock_latency -to [get_ports det_strobe]
  set_false_path -hold -to [get_ports det_strobe]

  # Scan ports carry nothing outside shift, and the chains end on functional flops.
  set_max_delay $max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  # The tester shifts at 25 MHz, so a bound well inside the scan period on each pad path is enough,
  # and the chains themselves are timed on scan_clk.
  set_max_delay $max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]

  # Functional ports are idle during shift but still reach flops on scan_clk, so they are bounded
  # like the scan ports.
  set functional_inputs [get_ports {host_ready spi_mosi spi_cs_n}]
  set functional_outputs [get_ports {host_data[*] host_valid spi_miso det_strobe adc_bclk adc_fsync}]
  set_max_delay $max_delay -ignore_clock_latency -from $functional_inputs
  set_false_path -hold -from $functional_inputs
  set_max_delay $max_delay -ignore_clock_latency -to $functional_outputs
  set_false_path -hold -to $functional_outputs
}

# CLOCK DOMAIN CROSSINGS
if {$functional} {
  # SPI to core and back: held words announced by a toggle through a 2-flop synchronizer, and the
  # core reset into the SPI flops. Each path is bounded to under one core period.
  set_max_delay $max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
  set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

  # Core to host and back: Gray pointers of the FIFO, the read-stop handshake, the port B clock
  # mux controls and the reset synchronizers, each through 2-flop synchronizers.
  set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
  set_max_delay $max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
}
