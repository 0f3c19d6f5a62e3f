# PROCEDURES OF THE REPAIR AFTER DETAILED ROUTING
# Shared by its first round (flow/eco.tcl, on the detailed route's database) and its later rounds
# (flow/eco_rounds.tcl, on the first round's database, in a session of their own).

# LAYERS
# As at global route (flow/route_pre.tcl), for the nets that this stage routes again.
proc set_route_layers {block} {
  set_routing_layers -signal met1-met4 -clock met2-met4
  set_global_routing_layer_adjustment met1 0.4
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# PARASITICS
# Each flow corner is extracted from the database as written, in sessions of their own side by side, with
# the rules of flow/flow.mk (HSC_RCX_RULES: corner and rules file in pairs).
proc extract_corners {tag} {
  set odb $::work/$tag.odb
  write_db $odb
  set jobs {}
  set commands {}
  foreach {corner rules} $::env(HSC_RCX_RULES) {
    set spef $::work/${tag}_$corner.spef
    file delete $spef
    lappend jobs $corner $spef
    lappend commands "EXTRACT_ODB=$odb EXTRACT_CORNER=$corner EXTRACT_RULES=$rules EXTRACT_SPEF=$spef\
      openroad -threads 1 -no_splash -exit -no_init $::env(HSC_ROOT)/flow/extract.tcl\
      > $::work/${tag}_$corner.log 2>&1 &"
  }
  exec sh -c "[join $commands "\n"]\nwait"
  # A missing or empty SPEF stops the stage.
  foreach {corner spef} $jobs {
    if {![file exists $spef] || [file size $spef] == 0} {
      error "extraction of $corner failed, see $::work/${tag}_$corner.log"
    }
    read_spef -corner $corner $spef
  }
  file delete $odb
  # read_spef gives the timer its parasitics but leaves the resizer without a source for the nets that it
  # changes or makes, which it then times on the wire-load model (EST-0027): in run F3 the stage's
  # repair_design put a clkbuf_1 on 370 fF of wire that way (6.8 ns of slew, -2.1 ns of setup). Those nets
  # are estimated from their placement instead, while every other net keeps its extracted parasitics.
  est::set_parasitics_src placement
}

proc summary {tag} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  # The STA's own figures are in seconds.
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  utl::info FLW 60 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance misses" \
    $tag $setup $tns $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# NETS TO ROUTE AGAIN
# A net's signature lists its pins with their cell, master, place and orientation. A net whose signature
# changed loses its wires and is routed again.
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
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {block before} {
  set destroyed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# The detailed router misreads the wires of a routed database that it reads afresh: where a path turns and
# the point after the turn carries a wire extension it stops on a non-orthogonal segment (DRT-1010, 1,799 nets
# in run F2's database), and its own check of that database, unchanged, found over 30,000 shorts, spacing and
# minimum-area markers that the sign-off check of the same database does not see (600 minimum-area markers
# only). The stage's first detailed route therefore starts afresh: every net loses its wires and takes a new
# global route. Later routes of the same session keep the router's own state.
proc destroy_all_wires {block} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 70 "$destroyed nets lose their wires and are routed again."
}

# LEGALIZATION
# Cells that kept their master and place are locked while the new and resized ones are legalized, so
# that only those move.
proc legalize_changes {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    utl::warn FLW 64 "Legalizing only the changed cells failed ($message); legalizing all cells."
    detailed_placement
  }
  # The tie cells' padding binds new placements only: four tie cells of run F3's routed database already
  # had a neighbour within it when the stage began. Overlaps and rows are checked without it.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement
  source $::env(HSC_ROOT)/flow/conb_padding.tcl
}

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $masters
}

# CLOCK-PIN SLEW
# The tree's hook gives registers that share a net with other clock pins a clkbuf_8 of their own
# (register_split). Where those registers spread, their clock pins saw up to 465 ps of slew at tt (run
# F2, limit 150 ps), so each such buffer becomes clkbuf_16.
proc upsize_register_buffers {block} {
  set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match register_split* [$inst getName]] && [[$inst getMaster] getName] ne [$strong getName]} {
      $inst swapMaster $strong
      incr count
    }
  }
  utl::info FLW 63 "$count register clock buffers upsized to clkbuf_16."
}

# The remaining clock pins over the limit (run F3: 92 pins at tt, up to 325 ps) sit on two kinds of net: the
# top tree's nets, whose clkbuf_16 drives up to 440 fF of wire and leaf buffers, so that every gate on them
# sees its slow edge, and register buffers whose registers lie up to 590 um apart. Each register or gate
# clock pin over 135 ps at the typical corner (the corner of the specification's 150 ps limit) gets a buffer
# near it: the net's pins over the mark are grouped by place (at most 12 pins within 100 um) and each group
# gets a clock buffer at its centre, fed from the same net. Its pins come one stage later, by the
# buffer's delay less what the sharper edge gains, and the setup and hold repairs that follow take that up.
proc typical_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [sta::find_scenes typ] max 0 4]
      if {![string is double -strict $slew]} {
        error "no typical slew at [get_full_name $pin]: '$slew'"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc repair_clock_pin_slew {block mark} {
  sta::worst_slack_cmd max
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[typical_slew $pin] <= $mark} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    dict lappend nets $net [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set buffers 0
  set pins 0
  dict for {net members} $nets {
    set members [lsort -real -index 1 $members]
    while {[llength $members] > 0} {
      lassign [lindex $members 0] seed sx sy
      set near {}
      foreach member $members {
        lassign $member pin x y
        lappend near [list [expr {abs($x - $sx) + abs($y - $sy)}] $member]
      }
      set group {}
      set rest {}
      foreach item [lsort -real -index 0 $near] {
        lassign $item distance member
        if {$distance <= 100.0 && [llength $group] < 12} {
          lappend group $member
        } else {
          lappend rest $member
        }
      }
      set members [lsort -real -index 1 $rest]
      set loads {}
      set cx 0.0
      set cy 0.0
      foreach member $group {
        lassign $member pin x y
        lappend loads $pin
        set cx [expr {$cx + $x / [llength $group]}]
        set cy [expr {$cy + $y / [llength $group]}]
      }
      set cell [expr {[llength $loads] > 4 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list $cx $cy] \
        -buffer_name clock_pin_slew -net_name clock_pin_slew_net
      incr buffers
      incr pins [llength $loads]
    }
  }
  utl::info FLW 65 "[dict size $nets] clock nets: $pins clock pins over [expr {$mark * 1000}] ps at tt get $buffers buffers."
}

# MACRO OUTPUTS
# repair_design leaves a net that a macro drives as it is: in run F4 the spectrum memory's dout0[0] drove
# 50.7 fF of routed net against its Liberty limit of 27.6 fF at ss, and the trial of the second round (E5)
# left it so. Each macro output over its capacitance limit after repair_design gets a buffer at the pin,
# which then drives every load of the net. The pins are read from the timer's own report; a line of it
# that does not parse stops the stage.
proc buffer_macro_outputs {block} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set buffers 0
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "unparsed capacitance line: '$line'"
    }
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend loads $load
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name macro_output -net_name macro_output_net
    utl::info FLW 66 "$name drives [llength $loads] loads through a buffer at ($x, $y)."
    incr buffers
  }
  utl::info FLW 67 "$buffers macro outputs over their capacitance limit get a buffer."
}

# THE REPAIRS OF A ROUND
# Clock-pin slew, slew and capacitance, then setup, then hold at every flow corner. The nets that
# repair_design changes are timed on placement estimates, which read the routed wire short: with a margin
# of 10% the trial on run F3's database left 136 of 370 slew misses, with 40% (20% for capacitance) 4
# (trial E3).
proc repair_round {block round} {
  if {$round == 1} {
    upsize_register_buffers $block
  }
  repair_clock_pin_slew $block 0.135
  repair_design -slew_margin 40 -cap_margin 20 -verbose
  buffer_macro_outputs $block
  repair_timing -setup -setup_margin 0.05 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

# DETAILED ROUTE AND ANTENNAS
# Diodes for what the route leaves, then the wires they change. repair_antennas sets the global router's
# congestion allowance from its own flag, and without it the guides of the nets it reroutes are marked
# congested wherever the global route keeps overflow, which stops the detailed router (DRT-0352, run F4's
# second attempt, after the first round's new global route).
proc route_round {} {
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  detailed_route {*}$drt_args
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas -allow_congestion
    detailed_route {*}$drt_args
  }
}

# A round's figures: setup, hold, slew and capacitance misses, antenna nets.
proc round_summary {tag} {
  set figures [summary $tag]
  set antennas [check_antennas]
  utl::info FLW 68 "$tag: $antennas nets with antenna violations."
  return [linsert $figures end $antennas]
}

# Whether a round leaves nothing (1), gained nothing against the one before (0 with a warning), or gained.
proc round_verdict {round previous current} {
  lassign $previous setup hold slews caps antennas
  lassign $current new_setup new_hold new_slews new_caps new_antennas
  if {$new_slews == 0 && $new_caps == 0 && $new_setup >= 0 && $new_hold >= 0 && $new_antennas == 0} {
    return done
  }
  if {$new_slews >= $slews && $new_caps >= $caps && $new_setup <= $setup && $new_hold <= $hold
      && $new_antennas >= $antennas} {
    utl::warn FLW 62 "Round $round gained nothing; stopping."
    return done
  }
  return gained
}

# REPORTS
proc write_eco_reports {} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_timing.txt
  report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_timing.txt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical.txt
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
}
