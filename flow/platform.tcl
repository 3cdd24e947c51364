# KIT VIEWS
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set bondpad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $bondpad_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Placement is judged at the slow corner alone; from the clock tree on, hold is also repaired at the
# fast corner, so those stages load both (CORNERS="slow fast").
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
array set corner_suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  lassign $corner_suffix($corner) cell_suffix io_suffix macro_suffix
  set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_arg $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_suffix}.lib
  read_liberty {*}$corner_arg $kit/sg13g2_io/lib/sg13g2_io_${io_suffix}.lib
  foreach macro $macros {
    read_liberty {*}$corner_arg $kit/sg13g2_sram/lib/${macro}_${macro_suffix}.lib
  }
}

set_thread_count $::env(THREADS)

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# WIRE MODEL AND ROUTING LAYERS
# The layer values are the kit's nominal ones. Against the slow extraction of route_14's routed
# database, global-route estimates of nets between 20 and 200 fF read about 1.3 times too low
# (the corner's 1.12 on top of coupling that the estimate leaves out), and such nets carry the
# worst paths, which lost 0.5 to 1.6 ns from global route to routed. The slow corner's signal
# capacitance is scaled by that figure. At the fast corner the nominal estimate of those nets is
# within a few percent of extraction. The placement-stage clock model, which the tree builder
# uses, stays nominal, since the routed clock arrivals on those paths came within 15 ps of the
# global-route estimate.
array set wire_capacitance_scale {slow 1.3 typ 1.0 fast 1.0}

# Set once a design is linked or read.
proc set_wire_model {} {
  foreach corner $::corners {
    set scale $::wire_capacitance_scale($corner)
    set corner_arg [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    set_layer_rc {*}$corner_arg -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc {*}$corner_arg -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $scale}]
    set_layer_rc {*}$corner_arg -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $scale}]
    set_layer_rc {*}$corner_arg -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $scale}]
    set_layer_rc {*}$corner_arg -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc {*}$corner_arg -via $via -resistance 2.0E-3
    }
    set_wire_rc {*}$corner_arg -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$corner_arg -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
  }

  # Signals stay on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry only the supply.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.2
}
