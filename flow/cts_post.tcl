# TRUNK
# The first repeater stands at the clk pin, so that the port's driver sees one input and not the first
# 700 um of trunk (1.1 ns at ss in the trials). The rest of the wire from the pin to the tree's root gets a
# repeater every 1,000 um, the builder's own spacing.
set_propagated_clock [all_clocks]
set clock_port [[ord::get_db_block] findBTerm clk]
set trunk_loads {}
foreach iterm [[$clock_port getNet] getITerms] {
  lappend trunk_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set box [$clock_port getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $trunk_loads \
  -location [list [expr {[ord::dbu_to_microns [$box xMax]] + 10.0}] [ord::dbu_to_microns [$box yMin]]] \
  -buffer_name clock_entry -net_name clock_entry_net
repair_clock_nets -max_wire_length 1000
estimate_parasitics -placement

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# BRANCHES
# The tree is built without the builder's own latency balancing, which strung delay buffers through the
# gated branches and still left them 1.5 ns apart. Every register's clock driver (a leaf buffer or a clock
# gate) is a unit here, and each unit is delayed by clock buffers at its input until its registers' mean
# arrival is within half a buffer delay of the latest unit's mean. The SRAM clock pins, which the builder
# puts on the gates' tree, are brought the same way to the mean arrival at their wrapper's input and read
# registers.
# A register's unit is its clock driver. Nets that drive registers together with other clock pins (a gate,
# an SRAM or a further buffer) first get a buffer of their own for the registers, so that no unit's input
# lies upstream of another unit.
proc clock_unit {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
    if {[get_property $input is_clock] || [string match */A [get_full_name $input]]} {
      return [get_full_name $input]
    }
  }
  return ""
}

set split 0
foreach net [get_nets -hierarchical *] {
  set registers {}
  set others 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_register_clock]} {
      lappend registers $load
    } elseif {[get_property $load is_clock] || [string match */A [get_full_name $load]]} {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others == 0} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach load $registers {
    set box [[sta::sta_to_db_pin $load] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $registers]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $registers \
    -location [list [ord::dbu_to_microns [expr {round($sx / $count)}]] [ord::dbu_to_microns [expr {round($sy / $count)}]]] \
    -buffer_name register_split_[incr split] -net_name register_split_net
}
utl::info FLW 46 "$split clock nets gave their registers a buffer of their own."
estimate_parasitics -placement

# Mean register arrival of every unit, by clock.
proc unit_means {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set counts [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property [get_property $pin clocks] full_name]
    set input [clock_unit $pin]
    if {$input eq "" || [llength $clocks] != 1} {
      continue
    }
    set key [list $clocks $input]
    dict incr counts $key
    if {![dict exists $sums $key]} {
      dict set sums $key 0.0
    }
    dict set sums $key [expr {[dict get $sums $key] + [get_property $pin arrival_max_rise]}]
  }
  set means [dict create]
  dict for {key total} $sums {
    lassign $key clock input
    dict set means $clock $input [expr {$total / [dict get $counts $key]}]
  }
  return $means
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

# Targets by unit input pin: the latest unit's mean for the registers, and the mean arrival at its own
# port registers for each SRAM clock pin.
proc balance_targets {} {
  set targets [dict create]
  set arrivals [dict create]
  dict for {clock means} [unit_means] {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {input mean} $means {
      dict set targets $input $latest
      dict set arrivals $input $mean
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set total 0.0
    set count 0
    foreach name [port_registers $block $inst] {
      set clock_pin [sta::find_pin $name/CLK]
      if {$clock_pin ne "NULL"} {
        set total [expr {$total + [rise_arrival $clock_pin]}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 40 "No port registers found for [$inst getName]."
    }
    foreach port {clk0 clk1} {
      set input [$inst getName]/$port
      dict set targets $input [expr {$total / $count}]
      dict set arrivals $input [rise_arrival [get_pins $input]]
    }
  }
  return [list $targets $arrivals]
}

# Each pass delays every unit by the buffers that its shortfall needs at the stage delay measured in the
# pass before (0.5 ns, about the largest, at first), so that the first passes approach the target from
# below. From the third pass on the count is rounded.
set delay_buffer sky130_fd_sc_hd__clkbuf_2
set added 0
set steps [dict create]
set counts [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  lassign [balance_targets] targets arrivals
  dict for {input count} $counts {
    if {$count > 0} {
      dict set steps $input [expr {max(0.05, ([dict get $arrivals $input] - [dict get $previous $input]) / $count)}]
    }
  }
  set shortfalls {}
  dict for {input target} $targets {
    lappend shortfalls [expr {$target - [dict get $arrivals $input]}]
  }
  utl::info FLW 43 [format "Pass %d: largest shortfall %.3f ns over %d units, %d delay buffers so far" $pass \
    [tcl::mathfunc::max {*}$shortfalls] [dict size $targets] $added]
  set previous $arrivals
  set counts [dict create]
  dict for {input target} $targets {
    set step [expr {[dict exists $steps $input] ? [dict get $steps $input] : 0.5}]
    set shortfall [expr {$target - [dict get $arrivals $input]}]
    set count [expr {$pass >= 3 ? int(round($shortfall / $step)) : int(floor($shortfall / $step))}]
    dict set counts $input [expr {max(0, $count)}]
    set pin [get_pins $input]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location [list $x $y] \
        -buffer_name branch_delay_[incr added] -net_name branch_delay_net
    }
  }
  estimate_parasitics -placement
}
lassign [balance_targets] targets arrivals
set errors {}
dict for {input target} $targets {
  lappend errors [expr {[dict get $arrivals $input] - $target}]
}
utl::info FLW 44 [format "%d delay buffers; units end %.3f to %.3f ns from their targets" $added \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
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
