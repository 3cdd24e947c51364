# SHIFT HOLD
# The functional SDC has no scan_clk, so hold in shift gets a pass of its own with the shift
# settings: scan_clk through every test clock mux and every clock gate open by its test enable.
# The paths it lengthens are chain links and crossings between the clock domains, which the
# functional SDC bounds by max_delay with room to spare.
proc repair_shift_hold {hold_margin} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The functional ports keep their func input delays on host_clk and spi_sclk, which against
  # scan_clk read as hold misses of up to 3.9 ns. The shift SDC has no hold check on them, and
  # the cells that repair put there broke its 8 ns bound from host_ready (route_05e, 13 cells).
  set functional_inputs [get_ports {host_ready spi_mosi spi_cs_n}]
  set_false_path -hold -from $functional_inputs

  # The functional SDC holds the two enables of port B's clock mux constant, which left the
  # paths from them into the host-side stages untimed here; in shift they toggle with the chain
  # and missed hold by 0.83 ns (host_stage1 in route_07).
  set mux_enables [get_pins {*u_host_mux_gf.host_enable_reg/Q *host_core_selected_reg/Q}]
  unset_case_analysis $mux_enables
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 0 [get_pins *host_core_selected_reg/Q]
  unset_path_exceptions -hold -from $functional_inputs
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  delete_clock [get_clocks scan_clk]
}

# BIST HOLD
# In bist the glitch-free mux puts port B of the FIFO memory on clk, so its BIST pins are
# timed from the BIST registers on the same clock only in that mode (0.96 ns short at the slow
# corner in route_04). The mux enables and the BIST enable are set as the bist SDC sets them,
# and then put back to func.
proc repair_bist_hold {hold_margin} {
  set_case_analysis 0 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 1 [get_pins *host_core_selected_reg/Q]
  set_case_analysis 1 [get_pins *u_core.bist_en_reg/Q]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_pins *u_host_mux_gf.host_enable_reg/Q]
  set_case_analysis 0 [get_pins *host_core_selected_reg/Q]
  unset_case_analysis [get_pins *u_core.bist_en_reg/Q]
}
