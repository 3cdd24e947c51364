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

# DATAPATH CONES MAPPED APART
# ABC recovers area on every path up to the longest path of the netlist that it is given, so deep
# arithmetic came out as ripples: the final 34-bit add of each polyphase accumulator as 30 gates
# (7.6 ns unplaced, route_09), the 17-bit adds of the real-input split into the power unit's sum
# delay line and the multiplier's operand registers 22 to 26 gates deep (4.1 to 4.6 ns, the worst
# paths at global route and on the routed database of route_19). The cones of these registers are
# mapped in runs of their own, one run per group, where ABC is bounded by the group's own depth
# (lanes 2.5 and 3.3 ns, split and operands 2.0 ns unplaced). The magnitudes, the multiplier's
# partial products and the detector's peak search were the next paths at global route or placement
# of the trial with the first two groups (grt_21a: -0.127, -0.112 and -0.345 ns). Mapped apart they
# come to 2.3, 3.8 and 3.3 ns unplaced (5.9, 4.7 and 4.7 ns before), and the five groups cost
# 8,500 um2 more logic than the first two alone.
set flop_types {$_DFF_PN0_,$_DFF_PN1_,$_DFF_PP0_,$_DFF_P_,$_DFF_NN0_,$_DFFE_PN0P_,$_DFFE_PN0N_,$_DFFE_PN1P_,$_DFFE_PP0P_}
set apart_groups {
  lanes      {w:u_core.u_ppf.g_lane*.total w:u_core.u_ppf.g_lane*.acc_sum w:u_core.u_ppf.g_lane*.acc_carry}
  split      {w:u_core.u_pwr.sum_delay w:u_core.u_fft.u_cmul.operand_re w:u_core.u_fft.u_cmul.operand_im}
  magnitudes {w:u_core.u_pwr.magnitude_re w:u_core.u_pwr.magnitude_im}
  products   {w:u_core.u_fft.u_cmul.partial_re w:u_core.u_fft.u_cmul.partial_im}
  peak       {w:u_core.u_det.quarter_best}
}
select -set apart_logic {t:$_*} {t:$_*} %d
foreach {group registers} $apart_groups {
  select -set ${group}_flops {*}$registers {*}[lrepeat [expr {[llength $registers] - 1}] %u] %ci1 {t:$_DFF*} %i
  select -set ${group}_cones @${group}_flops {%ci1:+[D]} w:* %i %ci*:-$flop_types
  select -set ${group}_logic @${group}_cones {t:$_*} %i {t:$_DFF*} %d @apart_logic %d
  select -assert-min 100 @${group}_logic
  select -set apart_logic @apart_logic @${group}_logic %u
}
select -set other_logic {t:$_*} {t:$_DFF*} %d @apart_logic %d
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
foreach {group registers} $apart_groups {
  abc {*}$abc_args @${group}_logic
}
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
