# REPAIR AFTER DETAILED ROUTING: LATER ROUNDS
# A stage of its own on the first round's database (5_2_eco.odb, flow/eco.tcl). Each round extracts the
# flow corners, repairs as the first round did on those parasitics, legalizes the new and changed cells,
# routes again only the nets whose pins changed (incremental global and detailed route), repairs antennas
# and writes its database beside the result (5_2_eco_round<n>.odb). Rounds repeat while they gain and
# something is left, up to ECO_LAST_ROUND. The stage writes 5_2_eco_rounds.odb.
#
# ECO_LAST_ROUND is 1 unless set, so that the stage only extracts the first round's database and passes it
# on to the final ECO (flow/eco_final.tcl). In run F6 rounds 2 and 3 took 3 h 47 min at twelve threads
# (1 h 51 min each, whatever the number of nets they routed again: 1,247 and 234) to go from 25 to 10 pins
# over the slew limit, with 82 in between, while the sign-off's timing check already passed on the first
# round's database (setup +0.076 ns, hold +0.036 ns over all modes and corners). The final ECO repairs only
# the nets over a limit.
#
# The first round's database is read afresh here: probe E4 showed that the detailed router takes it up and
# routes it incrementally (unlike the detailed route's own database, see destroy_all_wires).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
source $::env(HSC_ROOT)/flow/conb_padding.tcl
source $::env(HSC_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]
set last [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : 1}]
set work $::env(RESULTS_DIR)/eco
file mkdir $work
set_route_layers $block

# SLEW THAT THE RESIZER CANNOT SEE
# repair_design finds a slew miss on the extracted parasitics but plans its buffers on a Steiner estimate of
# the net, which runs straight across a macro: every SRAM blocks met1 to met4, so the routed net goes round
# it. In trial E5 the worst misses were such nets: a clkbuf_16 above bank 5 driving a register 470 um
# below it over 442 fF and 2.9 kOhm of routed wire (1.5 ns at ss), which repair_design left as it was.
# Each net still over the slew limit after the round's repairs gets a buffer half-way between its driver
# and the centre of its loads; where that point lies on a macro it moves to the macro's side that the
# route can pass (east or west of it for a net that crosses it north to south, north or south for one that
# crosses it east to west), 20 um clear of it, whichever is shorter; a macro that holds one of the net's
# pins is not in the way. The buffer drives the loads on the macro's far side from the driver, or, with no
# macro in the way, the loads nearer to it than to the driver, diodes among them (trial E7: by distance
# alone, two of five loads beside each other went behind a buffer at a macro's side). Pins are read from the timer's own report; a line of
# it that does not parse stops the stage.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $boxes
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clear_of_macros {boxes dx dy lx ly points} {
  set x [expr {($dx + $lx) / 2.0}]
  set y [expr {($dy + $ly) / 2.0}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    # A macro that holds one of the net's own pins on its edge is not in the way.
    set own 0
    foreach point $points {
      lassign $point px py
      if {$px >= $x0 - 1 && $px <= $x1 + 1 && $py >= $y0 - 1 && $py <= $y1 + 1} {
        set own 1
      }
    }
    if {$own} {
      continue
    }
    if {abs($dy - $ly) >= abs($dx - $lx)} {
      set axis y
      set sides [list [list [expr {$x0 - 20}] $y] [list [expr {$x1 + 20}] $y]]
    } else {
      set axis x
      set sides [list [list $x [expr {$y0 - 20}]] [list $x [expr {$y1 + 20}]]]
    }
    set best {}
    foreach side $sides {
      lassign $side sx sy
      set length [expr {abs($sx - $dx) + abs($sy - $dy) + abs($sx - $lx) + abs($sy - $ly)}]
      if {$best eq {} || $length < [lindex $best 0]} {
        set best [list $length $sx $sy]
      }
    }
    # The place, the axis that the net crosses the macro on and the macro's centre on that axis.
    set centre [expr {$axis eq "y" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    return [list [lindex $best 1] [lindex $best 2] $axis $centre]
  }
  return [list $x $y {} {}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc buffer_routed_slew {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "unparsed slew line: '$line'"
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[lsearch -exact $nets $net] < 0 && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  set boxes [macro_boxes $block]
  set buffers 0
  foreach net $nets {
    set driver {}
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$driver eq {} || [[[$driver getInst] getMaster] isBlock] || [llength $loads] == 0 || $clock} {
      utl::info FLW 72 "[$net getName]: no buffer (no cell driver, no load or a clock)."
      continue
    }
    lassign [iterm_place $driver] dx dy
    set lx 0.0
    set ly 0.0
    set points [list [list $dx $dy]]
    foreach load $loads {
      lassign [iterm_place $load] x y
      set lx [expr {$lx + $x / [llength $loads]}]
      set ly [expr {$ly + $y / [llength $loads]}]
      lappend points [list $x $y]
    }
    lassign [clear_of_macros $boxes $dx $dy $lx $ly $points] bx by axis centre
    # Round a macro, the buffer takes the loads on the macro's far side from the driver; elsewhere the
    # loads nearer to it than to the driver.
    set far {}
    foreach load $loads {
      lassign [iterm_place $load] x y
      if {$axis eq "y"} {
        set beyond [expr {($y - $centre) * ($dy - $centre) < 0}]
      } elseif {$axis eq "x"} {
        set beyond [expr {($x - $centre) * ($dx - $centre) < 0}]
      } else {
        set beyond [expr {abs($x - $bx) + abs($y - $by) < abs($x - $dx) + abs($y - $dy)}]
      }
      if {$beyond} {
        lappend far [sta_pin $load]
      }
    }
    if {[llength $far] == 0} {
      utl::info FLW 73 "[$net getName]: no load to put behind a buffer at ($bx, $by)."
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far -location [list $bx $by] \
      -buffer_name routed_slew -net_name routed_slew_net
    utl::info FLW 74 [format "%s: driver at (%.0f, %.0f), %d of %d loads through a buffer at (%.0f, %.0f)." \
      [$net getName] $dx $dy [llength $far] [llength $loads] $bx $by]
    incr buffers
  }
  utl::info FLW 75 "[llength $nets] nets over the slew limit after the repairs; $buffers buffers."
}

# REPAIR IN A LATER ROUND
# As the first round's (repair_round in flow/eco_procs.tcl), but setup repair removes no buffer. These rounds
# repair inside an incremental global route that starts from the routed wires, and a removed buffer makes the
# global router merge its input and output nets' routes; in F6's second round that merge found no route
# segment at a pin's position and stopped the stage at its first setup move (GRT-0703).
proc repair_later_round {block} {
  repair_clock_pin_slew $block 0.135
  repair_design -slew_margin 40 -cap_margin 20 -verbose
  buffer_macro_outputs $block
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

extract_corners round1
set previous [round_summary "round 1"]
for {set round 2} {$round <= $last} {incr round} {
  set signatures [net_signatures $block]
  set masters [cell_masters $block]
  # The session's global route starts from the database's wires. The allowance keeps the global router
  # from marking guides congested where the first round's global route left overflow, as repair_antennas
  # does (see route_round).
  grt::set_allow_congestion 1
  global_route -start_incremental
  repair_later_round $block
  buffer_routed_slew $block
  # The new buffers make their paths faster, so hold is repaired again.
  repair_timing -hold -hold_margin 0.05 -verbose
  legalize_changes $block $masters
  set destroyed [destroy_changed_wires $block $signatures]
  utl::info FLW 61 "Round $round: $destroyed nets to route again."
  global_route -end_incremental
  route_round
  extract_corners round$round
  set current [round_summary "round $round"]
  # Each round's database stays beside the stage's result, so that a later round that stops or runs too
  # long leaves a routed one to go on from.
  write_db $::env(RESULTS_DIR)/5_2_eco_round$round.odb
  if {[round_verdict $round $previous $current] eq "done"} {
    break
  }
  set previous $current
}
write_eco_reports
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_rounds.odb
