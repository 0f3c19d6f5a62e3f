# REPAIR AFTER DETAILED ROUTING: FINAL ECO, CLOSING PASS
# The second session of the final ECO (flow/eco_final.tcl is the first). It reads the first pass's database
# and extraction (eco/final1.odb and its SPEF files) and routes every net once more, after three repairs
# that the first pass's full route called for (run F8):
# * Slew margin. A full route moves wires on every net: the first pass buffered the nets within a tenth of
#   the slew limit, and its new route still left 33 nets over it, most of them 450 to 770 um long with a
#   macro in the way. Here nets are buffered within a fifth of the limit (130 nets on F8's first pass).
# * Antennas before the detailed route. The first pass's route left 330 antenna nets. Here the antennas are
#   repaired on the new global route, at no ratio margin (jumpers and diodes), before the one detailed
#   route; the detailed route's own check then decides the antenna rounds that remain (up to four), which
#   repair and route again in this session.
# * One extraction read before any repair: the first pass's second pass in one session stopped with
#   EST-0104 in repair_antennas after a second set of SPEF files had been read.
# The full route still leaves misses of its own, so up to two repair passes follow in the same session,
# each routing only the nets it changes (below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco/final1.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
source $::env(HSC_ROOT)/flow/conb_padding.tcl
source $::env(HSC_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/eco
set_route_layers $block
source $::env(HSC_ROOT)/flow/eco_final_procs.tcl

# The detailed route's settings, and up to four antenna rounds in this session (the first round's
# route_round in flow/eco_procs.tcl stops at three, and left 3 antenna nets in runs F6 and F7).
set ::repair 0
set ::drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
proc antenna_rounds {} {
  for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
    if {$::repair > 0} {
      estimate_parasitics -placement
    }
    repair_antennas -allow_congestion
    detailed_route {*}$::drt_args
  }
}

# A second extraction in one session: the estimator keeps the nets that edits outside a repair command
# touched as invalid, and its next repair stops on them (EST-0104, run F8's first version of this stage, in
# repair_antennas after a second set of SPEF files). Estimating every net from placement clears that set:
# before each extraction read in the repair passes, whose SPEF files then replace the estimates, and before
# each of their antenna repairs. In a probe on the first pass's database, repair_antennas after that
# estimate and a second extraction read passed, and a buffer inserted after repair_antennas then stopped
# with EST-0104, since the diodes were edits outside a repair command.
proc extract_and_summarize {tag title} {
  estimate_parasitics -placement
  extract_corners $tag
  return [round_summary $title]
}

# The first pass's extraction, read as extract_corners reads its own; a missing file stops the stage.
foreach {corner rules} $::env(HSC_RCX_RULES) {
  set spef $work/final1_$corner.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no extraction of the first pass at $corner: $spef"
  }
  read_spef -corner $corner $spef
}
est::set_parasitics_src placement
set figures [round_summary "final ECO, closing pass in"]
set start [clock seconds]
if {![anything_over $figures]} {
  utl::info FLW 80 "Final ECO: nothing over a limit; the database is written unchanged."
} else {
  set masters [cell_masters $block]
  buffer_with_margin $block 0.2
  buffer_macro_outputs_all $block
  if {[sta::worst_slack_cmd min] < 0.01e-9} {
    repair_timing -hold -hold_margin 0.02 -verbose
  }
  legalize_changes $block $masters
  destroy_all_wires $block
  global_route -congestion_iterations 10 -allow_congestion -verbose
  repair_antennas -ratio_margin 0 -allow_congestion
  utl::info FLW 92 "Final ECO, closing pass: [check_antennas] nets over the antenna rule on the global route\
    after its repair."
  detailed_route {*}$::drt_args
  antenna_rounds
  utl::info FLW 90 "Final ECO, closing pass: [expr {([clock seconds] - $start) / 60}] min."
}

# REPAIR IN THE SESSION THAT ROUTED
# The full route leaves its own misses (run F8: 262 slew pins on 40 nets, setup -0.957 ns on a lane
# multiplier path behind an operand net of 0.52 pF with 2.2 ns of slew). Each repair pass here extracts, buffers
# the nets within a tenth of the slew limit and the SRAM outputs over their capacitance limit, repairs setup
# and hold where they miss, and routes only the nets it changed, in this session: the closing pass's antenna
# rounds, which route again in the session that routed, took 7, 5 and 3 minutes for 121, 11 and 1 nets,
# against over an hour for 15 nets in a session that had read a routed database (F7). Up to two passes.
set figures [extract_and_summarize final2 "final ECO, closing pass"]
while {[anything_over $figures] && $::repair < 2} {
  incr ::repair
  set repair $::repair
  set start [clock seconds]
  set signatures [net_signatures $block]
  set masters [cell_masters $block]
  grt::set_allow_congestion 1
  global_route -start_incremental
  buffer_with_margin $block 0.1
  buffer_macro_outputs_all $block
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0.0 -verbose
  }
  if {[sta::worst_slack_cmd min] < 0.01e-9} {
    repair_timing -hold -hold_margin 0.02 -verbose
  }
  legalize_changes $block $masters
  set destroyed [destroy_changed_wires $block $signatures]
  utl::info FLW 93 "Final ECO, repair pass $repair: $destroyed nets to route again."
  global_route -end_incremental
  detailed_route {*}$::drt_args
  antenna_rounds
  set figures [extract_and_summarize final2_$repair "final ECO, repair pass $repair"]
  utl::info FLW 90 "Final ECO, repair pass $repair: [expr {([clock seconds] - $start) / 60}] min."
}
if {[lindex $figures 4] > 0} {
  utl::warn FLW 91 "Final ECO: [lindex $figures 4] antenna nets remain."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_final.odb
write_eco_reports
