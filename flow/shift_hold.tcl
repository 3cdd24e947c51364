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
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  delete_clock [get_clocks scan_clk]
}
