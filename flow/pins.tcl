# NOTCH EDGES
# The fetch port lands on the two inner edges of the notch, which lie inside the rectangular die, so its pins
# are placed at explicit locations by place_pin. They start 12 um from the inner corner, where the load unit and
# the fetch port registers sit, with four tracks between pins.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [ord::dbu_to_microns [expr {[$die xMin] + round(0.60 * [$die dx])}]]
set notch_y [ord::dbu_to_microns [expr {[$die yMin] + round(0.55 * [$die dy])}]]
set corner_gap 12.0
set pin_depth 1.0

proc track_after {layer direction start} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set start [ord::microns_to_dbu $start]
  set track [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
  return [list [ord::dbu_to_microns $track] [ord::dbu_to_microns $step]]
}

set read_pins [list fetch_rvalid fetch_rready]
for {set bit 0} {$bit < 64} {incr bit} {
  lappend read_pins "fetch_rdata\[$bit\]"
}
lassign [track_after met2 x [expr {$notch_x + $corner_gap}]] x step
foreach pin $read_pins {
  place_pin -pin_name $pin -layer met2 -location [list $x [expr {$notch_y - $pin_depth / 2}]] \
    -pin_size [list 0.14 $pin_depth]
  set x [expr {$x + 4 * $step}]
}
utl::info FLW 30 "Fetch read pins on the notch's south-facing edge to x = [format %.2f $x] um."

set request_pins [list fetch_req_valid fetch_req_ready fetch_req_kind]
for {set bit 0} {$bit < 22} {incr bit} {
  lappend request_pins "fetch_req_addr\[$bit\]"
}
lassign [track_after met3 y [expr {$notch_y + $corner_gap}]] y step
foreach pin $request_pins {
  place_pin -pin_name $pin -layer met3 -location [list [expr {$notch_x - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.3]
  set y [expr {$y + 4 * $step}]
}
utl::info FLW 31 "Fetch request pins on the notch's west-facing edge to y = [format %.2f $y] um."

# CLOCK PIN
# clk enters the west edge level with the lane channel, where the root of its tree lands, so that the trunk
# from the pin runs straight east.
lassign [track_after met3 y 860.0] y step
place_pin -pin_name clk -layer met3 -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.3]

# OUTER EDGES
# The downlink leaves on the south edge below the west corridor, west of the first bank column. Clocks,
# resets, APB and test ports take the west edge. place_pins then orders each group along its edge.
set corridor_end [expr {560.0 - 20.0}]
set_io_pin_constraint -region bottom:20-$corridor_end -pin_names [get_ports {dl_valid dl_ready dl_data[*] dl_last}]
set_io_pin_constraint -region left:* -pin_names [get_ports {rst_n pclk presetn apb_* scan_en test_mode scan_in[*]
  scan_out[*]}]
