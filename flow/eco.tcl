source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_routed.odb 5_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(HSC_ROOT)/flow/route_pre.tcl

set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 -drc_report_iter_step 5]

# EXTRACTION
# OpenRCX with the kit's rules for each corner: maximum at ss, nominal at tt, minimum at ff.
proc extract_all {tag} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach corner $::env(CORNERS) {
    set level [dict get {slow max typ nom fast min} $corner]
    set spef $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$level.calibre
    write_spef $spef
    read_spef -corner $corner $spef
  }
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
# those move.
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
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# ROUNDS
# Each round extracts, repairs slew and capacitance, then setup, then hold at every corner with plain
# buffers, and routes what changed. It stops when nothing is left or a round gains nothing.
extract_all 0
set previous [summary "routed database"]
for {set round 1} {$round <= $rounds} {incr round} {
  lassign $previous setup hold slews caps
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
    break
  }

  remove_fillers
  set signatures [net_signatures $block]
  set masters [cell_masters $block]
  global_route -start_incremental
  if {$round == 1} {
    upsize_register_buffers $block
  }
  repair_design -verbose
  repair_timing -setup -setup_margin 0.05 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  legalize_changes $block $masters
  set destroyed [reroute_changes $block $signatures]
  utl::info FLW 61 "Round $round: $destroyed nets to route again."
  global_route -end_incremental
  detailed_route {*}$route_args

  # Diodes for what the route leaves, then the wires they change.
  for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_all $round
  set current [summary "round $round"]
  lassign $current new_setup new_hold new_slews new_caps
  if {$new_setup <= $setup && $new_hold <= $hold && $new_slews >= $slews && $new_caps >= $caps} {
    utl::warn FLW 62 "Round $round gained nothing; stopping."
    set previous $current
    break
  }
  set previous $current
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/eco_timing.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
