# REPAIR AFTER DETAILED ROUTING
# This runs in the detailed route's own session, where the global routes and guides of every net are at
# hand; a routed database read afresh has no guides and its reloaded wires stopped the router (DRT-1010).
# Each round extracts at the three corners, upsizes drivers of slow nets (and the register clock buffers
# once), repairs hold, routes again what changed and repairs antennas, while it gains.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Rounds are off unless ROUTE_REPAIR_ROUNDS asks for them: in run F2 each detailed route after a change
# (the first antenna round, 878 nets) took half an hour, so the stage only extracts and reports.
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 0}]

# PARASITICS
# Global-route estimates, not extraction: extract_parasitics drops the router's patches, and in run F2 that
# left 600 Min_Area markers on met3 in the written database. Sign-off extracts each corner itself.
proc extract_all {tag} {
  estimate_parasitics -global_routing
}

proc electrical_misses {} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [list $slews $caps]
}

proc summary {tag} {
  lassign [electrical_misses] slews caps
  set line [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance misses" $tag \
    [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::worst_slack_cmd min] $slews $caps]
  utl::info FLW 60 $line
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] $slews $caps]
}

# A net's signature lists its pins with their cell, master and place. A net whose signature changed
# loses its wires and is routed again.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that kept their master are locked while the new and resized ones are legalized, so that only
# those move. Where that finds no room, every cell may move, and the nets of those that moved are routed
# again too.
proc legalize_changes {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    return 1
  }
  utl::warn FLW 64 "Legalizing only the changed cells failed ($message); legalizing all cells."
  if {![catch {detailed_placement}]} {
    return 1
  }
  # No room: every cell of this round goes back to its master, and the round ends.
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  detailed_placement
  utl::warn FLW 66 "Upsized cells found no room; this round's changes were undone."
  return 0
}

proc reroute_changes {block signatures} {
  set destroyed 0
  set after [net_signatures $block]
  dict for {name pins} $after {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# CLOCK SLEW
# The tree's hook gives registers that share a net with other clock pins a clkbuf_8 of their own. Where
# those registers spread, their clock pins saw up to 310 ps of slew at tt (run F2 after the tree, limit
# 150 ps), so every such buffer becomes clkbuf_16.
proc upsize_register_buffers {block} {
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match register_split* [$inst getName]] && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      $inst swapMaster $strong
      incr count
    }
  }
  utl::info FLW 63 "$count register clock buffers upsized to clkbuf_16."
}

# DRIVERS
# The resizer's repairs build their trees from the global routes and stopped on nets whose route misses a
# pin with shapes on two layers in one gcell (RSZ-0074, a known fault of the global router). The repair
# therefore makes its own edits: the driver of every net with a load over 95% of the slew limit takes the
# next larger approved drive of the same cell.
proc approved_masters {} {
  set approved [dict create]
  set handle [open $::env(HSC_BUILD)/cells/approved_cells.txt]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
      dict set approved [string trim $name] 1
    }
  }
  close $handle
  return $approved
}

proc stronger_master {name approved} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $name -> base drive]} {
    return ""
  }
  set best ""
  foreach candidate [dict keys $approved] {
    if {[regexp "^${base}_(\\d+)\$" $candidate -> other] && $other > $drive
        && ($best eq "" || $other < $best_drive)} {
      set best $candidate
      set best_drive $other
    }
  }
  return $best
}

proc upsize_weak_drivers {block approved} {
  set limit 1.0
  set drivers [dict create]
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst > 0.95 * $limit} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set stronger [stronger_master [[$inst getMaster] getName] $approved]
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr resized
    }
  }
  utl::info FLW 65 "[dict size $drivers] drivers with slow loads, $resized of them upsized."
}

# ROUNDS
extract_all 0
set previous [summary "routed"]
set approved [approved_masters]
for {set round 1} {$round <= $rounds} {incr round} {
  lassign $previous setup hold slews caps
  if {$slews == 0 && $caps == 0 && $round > 1} {
    break
  }

  set signatures [net_signatures $block]
  set masters [cell_masters $block]
  global_route -start_incremental
  if {$round == 1} {
    upsize_register_buffers $block
  }
  upsize_weak_drivers $block $approved
  # Hold with plain buffers, on global-route parasitics: on the extracted ones the resizer stops
  # (EST-0104). Where it stops on an incomplete route (RSZ-0074) the round goes on with what it changed.
  estimate_parasitics -global_routing
  if {[catch {repair_timing -hold -hold_margin 0.02 -verbose} message]} {
    utl::warn FLW 67 "Hold repair stopped: $message"
  }
  set placed [legalize_changes $block $masters]
  set destroyed [reroute_changes $block $signatures]
  utl::info FLW 61 "Round $round: $destroyed nets to route again."
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Diodes for what the route leaves, then the wires they change.
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$::all_args
  }

  # The last round's result is judged by sign-off, which extracts again.
  if {!$placed || $round == $rounds} {
    break
  }
  extract_all $round
  set current [summary "round $round"]
  lassign $current new_setup new_hold new_slews new_caps
  if {$new_slews >= $slews && $new_caps >= $caps} {
    utl::warn FLW 62 "Round $round gained nothing; stopping."
    break
  }
  set previous $current
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/route_repair_timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/route_repair_timing.txt
