yosys -import

# SETTINGS
set top        $::env(TOP)
set out        $::env(STAGE_DIR)
set period_ps  $::env(PERIOD_PS)
set rtl_files  $::env(RTL_FILES)
set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib   $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros     {1P_512x64 1P_256x64 1P_512x32 1P_256x48 2P_512x16}
set macro_libs [list $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  lappend macro_libs $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
set dont_use   {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# LIBRARIES
# Pads and memories stay black boxes, and kit cells instantiated in the RTL keep their Liberty view.
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -setattr blackbox -lib $lib
}

# READ
read_slang --top $top --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $top

# Every pad stays, read or not: the scan inputs drive nothing until the chains are stitched.
setattr -set keep 1 t:sg13g2_IOPad*

# GENERIC SYNTHESIS
# The generic ABC pass is left to the end of this section, so that the polyphase lanes can be kept
# out of it.
synth -top $top -flatten -noabc

# POLYPHASE LANES
# ABC recovers area on every path up to the longest path of the netlist that it is given (87 ns in
# its own model here), so the final 34-bit add of each accumulator came out as a ripple of 30 gates
# (7.6 ns unplaced) and the multiply-accumulate at 4.9 ns (route_09). The cones of each lane's
# accumulator and total registers are mapped in runs of their own, where ABC is bounded by their own
# depth: 2.5 and 3.3 ns unplaced, for 4% more logic area.
set flop_types {$_DFF_PN0_,$_DFF_PN1_,$_DFF_PP0_,$_DFF_P_,$_DFF_NN0_,$_DFFE_PN0P_,$_DFFE_PN0N_,$_DFFE_PN1P_,$_DFFE_PP0P_}
select -set lane_flops w:u_core.u_ppf.g_lane*.total w:u_core.u_ppf.g_lane*.acc_sum w:u_core.u_ppf.g_lane*.acc_carry %u %u %ci1 {t:$_DFF*} %i
select -set lane_cones @lane_flops {%ci1:+[D]} w:* %i %ci*:-$flop_types
select -set lane_logic @lane_cones {t:$_*} %i {t:$_DFF*} %d
select -assert-min 4000 @lane_logic
select -set other_logic {t:$_*} {t:$_DFF*} %d @lane_logic %d
abc @other_logic
opt -fast
chformal -remove
delete t:\$print
opt_clean -purge

# MAPPING
# Flops are named after their output wires before mapping, because a flop that resets to 1 is
# mapped with inverters around it and would otherwise keep no name (crossing entries need one).
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# ABC's area script still maps for delay under -D, and on this kit it gives faster logic than the
# default script, at more cells.
set abc_args [list -D $period_ps -liberty $cell_lib {*}$dont_use_args -constr $out/abc.constr]
if {$::env(ABC_SCRIPT) eq "delay"} {
  lappend abc_args -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
}
abc {*}$abc_args @lane_logic
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys rename -wire -suffix _reg t:sg13g2_*df*
opt_clean -purge

# REPORTS
tee -o $out/check.rpt check
set area_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
tee -o $out/stat.rpt stat {*}$area_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
