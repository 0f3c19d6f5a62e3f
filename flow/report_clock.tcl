set default_odb 4_cts.odb
set tree_built 1
source [file join [file dirname [info script]] report_load.tcl]

set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# SINKS
set handle [open $reports/clock_$corner.txt w]
puts $handle "database: $odb"
puts $handle "corner: $corner, mode func, [expr {[info exists ::env(HSC_SPEF)] ? {extracted} : {placement}}] parasitics"
set block [ord::get_db_block]
foreach clock {clk pclk} {
  set arrivals {}
  set slews {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
      continue
    }
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -hierarchical */clk*] {
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts $handle "$clock: no register clock pins found"
    continue
  }
  puts $handle [format "%s: %d sinks, insertion 5%% %.3f, 50%% %.3f, 95%% %.3f, min %.3f, max %.3f ns" $clock \
    [llength $arrivals] [percentile $arrivals 0.05] [percentile $arrivals 0.5] [percentile $arrivals 0.95] \
    [percentile $arrivals 0.0] [percentile $arrivals 1.0]]
}

# PORT REGISTERS
# Registers that a port's path starts or ends at, measured from their clock's mean arrival.
set port_flops {}
set inputs [get_ports {fetch_* dl_* apb_*} -filter "direction == input"]
set outputs [get_ports {fetch_* dl_* apb_*} -filter "direction == output"]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_flops [lsort -unique $port_flops]
foreach clock {clk pclk} {
  set arrivals {}
  set names {}
  foreach name $port_flops {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || [lsearch -exact [get_property [get_property $pin clocks] full_name] $clock] < 0} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend names $name
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  set over 0
  foreach arrival $arrivals name $names {
    set spread [expr {abs($arrival - $mean)}]
    if {$spread > 0.5} {
      incr over
    }
    if {$spread >= $worst} {
      set worst $spread
      set worst_name $name
    }
  }
  puts $handle [format "%s port registers: %d, mean %.3f ns, worst %.3f ns from the mean (%s), %d over 0.5 ns" \
    $clock [llength $arrivals] $mean $worst $worst_name $over]
}

# CLOCK SLEW
set worst_slew 0.0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > 0.15} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $handle [format "register clock pins over 150 ps slew: %d, worst %.3f ns at %s" $over $worst_slew $worst_pin]

# CELLS
set counts [dict create clock_buffers 0 clock_gates 0 hold_buffers 0 cells 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict incr counts cells
  if {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkinv_* $master]} {
    dict incr counts clock_buffers
  } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
    dict incr counts clock_gates
  } elseif {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffers
  }
}
puts $handle "cells: $counts"
puts $handle "worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $handle "worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 3] ns"
close $handle
puts [exec cat $reports/clock_$corner.txt]
