set default_odb 3_5_place_dp.odb
set tree_built 0
source [file join [file dirname [info script]] report_load.tcl]

proc pin_place {pin} {
  set object [sta::sta_to_db_pin $pin]
  set port [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {[string match *dbITerm $object]} {
    set box [[$object getInst] getBBox]
  } elseif {$port ne "NULL"} {
    set box [$port getBBox]
  } else {
    utl::error FLW 71 "No place for [get_full_name $pin]."
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# BANK PATHS
# The worst paths into and out of the bank wrappers' registers and macros, with the Manhattan distance
# between their start and end.
set handle [open $reports/bank_distance.txt w]
puts $handle "database: $odb (ss_100C_1v60, func, placement parasitics)"
set cells [get_cells -quiet u_residual_store.u_bank_*]
if {[llength $cells] == 0} {
  utl::error FLW 70 "No bank wrapper cells found."
}
# Path ends are read before the next search frees them.
proc distances {paths} {
  set rows {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [pin_place $start] sx sy
    lassign [pin_place $end] ex ey
    lappend rows [list [expr {abs($ex - $sx) + abs($ey - $sy)}] [get_property $path slack] \
      [get_full_name $start] [get_full_name $end]]
  }
  return $rows
}
set rows [distances [find_timing_paths -to [get_pins -of_objects $cells -filter "direction == input"] \
  -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]]
lappend rows {*}[distances [find_timing_paths -from $cells -path_delay max -group_path_count 400 \
  -endpoint_path_count 1 -sort_by_slack]]
set rows [lsort -real -decreasing -index 0 $rows]
puts $handle [format "%d paths; longest start-to-end distances:" [llength $rows]]
foreach row [lrange $rows 0 19] {
  lassign $row distance slack start end
  puts $handle [format "%8.0f um  slack %7.3f  %s -> %s" $distance $slack $start $end]
}
close $handle
puts [exec cat $reports/bank_distance.txt]
