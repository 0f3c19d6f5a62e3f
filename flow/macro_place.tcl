# FIND THE MEMORIES
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match *u_coef_mem* [$inst getName]]} {
    set coefficient_memory $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set spectrum_memory $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || ![info exists coefficient_memory]
    || ![info exists spectrum_memory]} {
  utl::error FLW 10 "Expected banks 0 to 7, the coefficient memory and the spectrum memory, found [dict keys $banks]."
}

# GRID
# Every macro is placed with its top edge 0.8 um above a multiple of 6.9 um (the spacing at which sky130 SRAM
# columns routed cleanly) and x on the 0.46 um site grid.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set arm_top [expr {0.55 * $die_height}]
set macro_gap 80.0

proc place_memory {inst x bottom orientation} {
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set top [expr {round(($bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
  set y [expr {round(($top - $height) / 0.005) * 0.005}]
  set x [expr {round($x / 0.46) * 0.46}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list [ord::dbu_to_microns [[$inst getBBox] xMin]] $y [ord::dbu_to_microns [[$inst getBBox] xMax]] \
    [expr {$y + $height}]]
}

# SOUTH ARM
# R0 to R3 stand 40 um above the south edge with their read port north. R4 to R7 are mirrored, read port south,
# 40 um below the arm's upper edge. Lanes and crossbars fill the channel between the rows.
set bank_width [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]
set bank_pitch [expr {$bank_width + $macro_gap}]
set row_start 560.0
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$row_start + ($bank % 4) * $bank_pitch}]
  if {$bank < 4} {
    set box($bank) [place_memory [dict get $banks $bank] $x 40.0 R0]
  } else {
    set box($bank) [place_memory [dict get $banks $bank] $x [expr {$arm_top - 40.0 - $bank_height}] MX]
  }
}

# WEST ARM
# S (mirrored, read port south) stands at the east end of the arm, over the lane channel's centre, since its
# read port feeds the selection unit and, through it, every lane. C (write port south) stands at the west end,
# next to the coder. Both sit 200 um above the south arm, so that the selection unit and the sequencer have a
# band between them and the top bank row. In run F1, with S and C over R4 and R5, the lanes gathered at x 410
# to 2,030 um, west of the bank rows' centre.
set notch_x [expr {0.60 * $die_width}]
set core_margin [ord::dbu_to_microns [expr {[[$block getCoreArea] xMin] - [$die xMin]}]]
set spectrum_width [ord::dbu_to_microns [[$spectrum_memory getMaster] getWidth]]
set spectrum_x [expr {$notch_x - $core_margin - 40.0 - $spectrum_width}]
set box(S) [place_memory $spectrum_memory $spectrum_x [expr {$arm_top + 200.0}] MX]
set box(C) [place_memory $coefficient_memory $row_start [expr {$arm_top + 200.0}] R0]

# HALOS
# A hard blockage over each macro's 10 um halo keeps global placement out of the rows that tapcell cuts there.
set halo [ord::microns_to_dbu 10.0]
foreach inst [concat [dict values $banks] $spectrum_memory $coefficient_memory] {
  set outline [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$outline xMin] - $halo}] [expr {[$outline yMin] - $halo}] \
    [expr {[$outline xMax] + $halo}] [expr {[$outline yMax] + $halo}]
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the gaps between banks, whose mouths would otherwise overflow.
foreach {left right} {0 1 1 2 2 3 4 5 5 6 6 7} {
  lassign $box($left) -> y_low left_edge y_high
  lassign $box($right) right_edge
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left_edge] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $right_edge] [ord::microns_to_dbu $y_high]]
  $blockage setSoft
}

foreach name {0 1 2 3 4 5 6 7 S C} {
  utl::info FLW 11 "Memory $name at [format {%.3f %.3f %.3f %.3f} {*}$box($name)] um."
}
