source $::env(FLOW_DIR)/platform.tcl

# SETTINGS
set top          $::env(TOP)
set out          $::env(STAGE_DIR)
set core_width   2145.60            ;# 4,470 sites of 0.48 um
set core_height  2143.26            ;# 567 rows of 3.78 um
set ring_margin  30.0               ;# core ring between pads and core
set seal_offset  70.0
set bondpad_size 70.0
set pad_depth    180.0
set macro_gap    40.0               ;# between macros in a row
set west_column  80.0               ;# wiring column between the core edge and the macro rows
set center_gap   120.0              ;# wiring column after the first macro of each row
set halo         25.0               ;# routing room along the pin edges
set channel_1    170.0
set backs_gap    20.0               ;# between the back edges of rows 3 and 4
set channel_2    560.0
set keepout_size 250.0
set pad_fillers  {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
                  sg13g2_Filler400 sg13g2_Filler200}

# NETLIST
read_verilog $::env(NETLIST)
link_design $top

# DIE AND CORE
set io_offset [expr {$seal_offset + $bondpad_size}]
set core_x0 [expr {ceil(($io_offset + $pad_depth + $ring_margin) / 0.48) * 0.48}]
set core_y0 [expr {ceil(($io_offset + $pad_depth + $ring_margin) / 3.78) * 3.78}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_size [expr {ceil(max($core_x1, $core_y1) + $core_x0)}]
initialize_floorplan -die_area "0 0 $die_size $die_size" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site CoreSite
puts [format "die %.1f um square, core %.2f x %.2f um at (%.2f, %.2f)" $die_size $core_width $core_height $core_x0 $core_y0]

# TRACKS
# The cells sit on a 0.48 x 0.42 um grid, so every signal layer gets both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_wire_model

# PAD RING
# The supply rails inside the pad row join by abutment, and take the chip's supply nets only if
# the pad pins are on them first: the core ring is joined to the core pads through these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pads are named u_pad_<side>_<position>_<name>, position 00 at the west end of the north and
# south sides and at the south end of the west and east sides, as place_pads counts.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset
set pads {}
foreach {side row} {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST} {
  set names [lsort [lmap cell [get_cells u_pad_${side}_*] {get_full_name $cell}]]
  if {[llength $names] != 16} {
    error "side $side has [llength $names] pads"
  }
  place_pads -row $row $names
  lappend pads {*}$names
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset "5.0 -$bondpad_size" $pads
remove_io_rows

# NETLIST CLEAN-UP
# ABC's buffers go before placement, and the repair after placement sizes the nets afresh.
remove_buffers
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# MACRO ROWS
# Macros have their pins on the lower edge in R0, so MX turns them to face north.
proc find_macro {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_cells -quiet $pattern]
  }
  if {[llength $found] != 1} {
    error "macro query $patterns found [llength $found] instances"
  }
  return [[sta::sta_to_db_inst [lindex $found 0]] getName]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro pins miss the track grid whatever the offset, so each macro goes exactly where the
# row puts it, with x on the site grid.
proc place_row {names x y orient align first_gap} {
  global macro_gap
  set gap $first_gap
  foreach name $names {
    lassign [macro_size $name] width height
    set x [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
    set y_place [expr {$align eq "top" ? $y - $height : $y}]
    place_macro -macro_name $name -location [list $x $y_place] -orientation $orient -exact
    set x [expr {$x + $width + $gap}]
    set gap $macro_gap
  }
}

set h0 [find_macro {*u_sram_h0.u_macro *g_history?0?.u_sram_h.u_macro}]
set h1 [find_macro {*u_sram_h1.u_macro *g_history?1?.u_sram_h.u_macro}]
set h2 [find_macro {*u_sram_h2.u_macro *g_history?2?.u_sram_h.u_macro}]
set h3 [find_macro {*u_sram_h3.u_macro *g_history?3?.u_sram_h.u_macro}]
set c  [find_macro *u_sram_c*u_macro]
set f0 [find_macro *u_sram_f0*u_macro]
set f1 [find_macro *u_sram_f1*u_macro]
set b0 [find_macro *u_sram_b0*u_macro]
set b1 [find_macro *u_sram_b1*u_macro]
set x  [find_macro *u_sram_x*u_macro]
set q  [find_macro *u_sram_q*u_macro]
set tall [lindex [macro_size $h0] 1]

set row_1 $core_y0
set row_3 [expr {$row_1 + $tall + $channel_1}]
set row_4 [expr {$row_3 + 2 * $tall + $backs_gap}]
set row_6 [expr {$row_4 + $channel_2}]
# Signals between the channels and the north band cross the rows only where no macro is, so rows 3
# to 6 leave a column at the west edge and one after their first macro, lined up from channel 1 to
# the north band. Row 1 has nothing beyond it and stays at the west edge, clear of the keep-out.
set row_x0 [expr {$core_x0 + $west_column}]
place_row [list $h0 $h1] $core_x0 $row_1 MX bottom $macro_gap
place_row [list $h2 $h3] $row_x0 $row_3 R0 bottom $center_gap
place_row [list $c $f0 $f1] $row_x0 $row_4 MX top $center_gap
place_row [list $b0 $b1] $row_x0 $row_6 R0 bottom $center_gap
set q_width [lindex [macro_size $q] 0]
set x_width [lindex [macro_size $x] 0]
set x_start [expr {floor(($core_x1 - $q_width) / 0.48) * 0.48 - $macro_gap - $x_width}]
place_row [list $x $q] $x_start $core_y1 R0 top $macro_gap
puts "north band [format %.1f [expr {$core_y1 - $row_6 - $tall}]] um"

foreach name [list $h0 $h1 $h2 $h3 $c $f0 $f1 $b0 $b1 $x $q] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macro $name [$inst getOrient] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
}

# BLOCKAGES
# The back-to-back gap of rows 3 and 4 holds no cells, since no pin faces it.
set block [ord::get_db_block]
set gap_top [expr {$row_3 + $tall + $backs_gap}]
create_blockage -region [list $core_x0 [expr {$row_3 + $tall}] $core_x1 $gap_top]

# C is lower than F0 and F1, and the rows under it reach the channels only through the macro gaps,
# so they are blocked as well.
lassign [macro_size $c] c_width c_height
create_blockage -region [list $core_x0 $gap_top [expr {$row_x0 + $c_width}] [expr {$row_4 - $c_height}]]

# The wiring columns are kept free of cells where they pass the macro rows.
set center_x0 [ord::dbu_to_microns [[[$block findInst $h2] getBBox] xMax]]
foreach {low high} [list $row_3 $row_4 $row_6 [expr {$row_6 + $tall}]] {
  create_blockage -region [list $core_x0 $low $row_x0 $high]
  create_blockage -region [list $center_x0 $low [expr {$center_x0 + $center_gap}] $high]
}

# The process-monitor keep-out gets neither cells nor signal wires, so it has a placement
# blockage and an obstruction on every signal layer.
set keepout [list [expr {$core_x1 - $keepout_size}] $core_y0 $core_x1 [expr {$core_y0 + $keepout_size}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

# SCAN CELLS
# Scan flops go in before the grid, since scan_replace stops once the grid exists on this kit.
scan_replace

report_design_area
write_db $out/$top.odb
