# TRUNKS
# The tree starts at its root buffer, so the wire from each clock pin to the root is repeated here.
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder puts the macros' clock pins on a tree of their own, which can reach them well before
# the wrappers' input and read registers beside them. Each macro is delayed by clock buffers at its pins
# until it is within a quarter of a buffer delay of the mean arrival at its own port registers.

# The property is read only after a timing update, which worst_slack forces.
proc rise_arrival {pin} {
  sta::worst_slack_cmd max
  return [get_property $pin arrival_max_rise]
}

# A macro's port registers are the flops of its wrapper: the input registers and the read registers.
proc port_registers {block inst} {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set registers {}
  foreach other [$block getInsts] {
    if {[string first $wrapper [$other getName]] == 0 && [$other findITerm SCD] ne "NULL"} {
      lappend registers [$other getName]
    }
  }
  return $registers
}

proc mean_register_arrival {names} {
  set total 0.0
  set count 0
  foreach name $names {
    set clock_pin [sta::find_pin $name/CLK]
    if {$clock_pin ne "NULL"} {
      set total [expr {$total + [rise_arrival $clock_pin]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set balance_buffer sky130_fd_sc_hd__clkbuf_2
set buffer_delay 0.12
set block [ord::get_db_block]
set balanced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set target [mean_register_arrival [port_registers $block $inst]]
  if {$target eq ""} {
    utl::error FLW 40 "No port registers found for [$inst getName]."
  }
  foreach port {clk0 clk1} {
    set pin [sta::find_pin [$inst getName]/$port]
    set before [rise_arrival $pin]
    set added 0
    while {$target - [rise_arrival $pin] > 0.75 * $buffer_delay && $added < 6} {
      set location [[$inst findITerm $port] getBBox]
      set x [ord::dbu_to_microns [expr {([$location xMin] + [$location xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$location yMin] + [$location yMax]) / 2}]]
      insert_buffer -buffer_cell $balance_buffer -load_pins [list $pin] -location [list $x $y] \
        -buffer_name sram_clock_[incr balanced] -net_name sram_clock_net
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 41 [format "%s/%s: %.3f ns before, %.3f ns after %d buffers, port registers at %.3f ns" \
      [$inst getName] $port $before [rise_arrival $pin] $added $target]
  }
}
detailed_placement

# REPAIR
# Port budgets count from the mean clock arrival at the port registers, which only exists once the tree is
# built, so the constraints are read again before any repair. Setup is repaired at the slow corner and hold
# at the fast one, with plain buffers only, as the cell list has no delay cells.
set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
