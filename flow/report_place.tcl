set default_odb 3_3_place_gp.odb
set tree_built 0
source [file join [file dirname [info script]] report_load.tcl]

# TIMING
set handle [open $reports/place_timing.txt w]
puts $handle "database: $odb"
puts $handle "corner: ss_100C_1v60, mode func, placement parasitics"
puts $handle "worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $handle "total negative slack: [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $handle "worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $handle

report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end \
  >> $reports/place_timing.txt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  >> $reports/place_timing.txt

# SIZE
set block [ord::get_db_block]
set cells 0
set cell_area 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set scale [$block getDbUnitsPerMicron]
set handle [open $reports/place_size.txt w]
puts $handle "cells: $cells (taps $taps, macros $macros)"
puts $handle "cell area: [format %.0f [expr {$cell_area / double($scale * $scale)}]] um2"
close $handle

write_def $reports/place.def
puts [exec cat $reports/place_size.txt]
puts [exec head -5 $reports/place_timing.txt]
