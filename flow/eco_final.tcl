# REPAIR AFTER DETAILED ROUTING: FINAL ECO
# A stage of its own on the later rounds' database (5_2_eco_rounds.odb, flow/eco_rounds.tcl), in one session.
# It repairs slew, capacitance, setup and hold on a new global route of every net, before its one detailed
# route, and then repairs what the detailed route leaves in the same session, routing only what it changes.
#
# WHY ON THE GLOBAL ROUTE
# The nets over the slew limit after each full route are long nets between the bank rows (450 to 770 um,
# most of them driven by the placement repair's buffers), whose routes go round the SRAMs. The global
# route's own parasitics already show them: on F7's global route 538 pins were over a limit, the worst
# bank 5's din0[7] at 2.41 ns, and the closing pass of run F8 found bank 5's din0[3] at 2.43 ns after
# two repair rounds and three full routes. Each earlier repair chose its buffers on one route's extraction
# and the next full route moved the wires, so about 35 nets were over the limit after every full route
# (run F8). Probe P8 on the later rounds' database: a new global route of every net had 45 slew pins over
# 1 ns on its own parasitics (163 over 0.8 ns); repair_design at a fifth of margin on those parasitics,
# legalization and a new global route, three times, left 3 and 11 (1 to 1.5 min for each repair and
# 1.2 to 1.8 min for each global route at six threads).
#
# MARGIN
# The global route's parasitics read slew short against the extraction of the detailed route that follows
# it. Probe P9 on F8's first-pass database: its extraction had 167 pins over 1 ns, 667 over 0.8 ns and 1,105
# over 0.7 ns; a new global route of the same database had 22, 153 and 613 on its own parasitics, and the
# median ratio of extracted to estimated slew over the 324 pins in both lists was 1.17. So slew is repaired
# on the global route at two fifths of margin (0.6 ns), capacitance at a fifth, setup at 0.15 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_rounds.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(HSC_ROOT)/flow/flow.sdc
set_propagated_clock [all_clocks]
source $::env(HSC_ROOT)/flow/conb_padding.tcl
source $::env(HSC_ROOT)/flow/eco_procs.tcl
set block [ord::get_db_block]
set work $::env(RESULTS_DIR)/eco
file mkdir $work
set_route_layers $block
source $::env(HSC_ROOT)/flow/eco_final_procs.tcl

set stage_start [clock seconds]
set step_start $stage_start
# The minutes since the last call, for the record of the stage's steps.
proc step_time {step} {
  set now [clock seconds]
  utl::info FLW 90 [format "Final ECO, %s: %.1f min." $step [expr {($now - $::step_start) / 60.0}]]
  set ::step_start $now
}

# REPAIR ON THE GLOBAL ROUTE
# Every net loses its wires (see destroy_all_wires) and is routed globally afresh after each repair, so that
# the next repair reads the route that the detailed route will follow. Up to three passes, until no slew
# pin is over 0.7 ns and no capacitance pin over its limit on the new route's parasitics.
set ::slew_margin 40
set ::grt_slew_mark 0.7
proc route_globally {} {
  global_route -congestion_iterations 10 -allow_congestion -verbose
  estimate_parasitics -global_routing
}

destroy_all_wires $block
route_globally
step_time "global route"
set figures [summary_at "global route" $::grt_slew_mark]
for {set pass 1} {$pass <= 3 && [over_mark $figures]} {incr pass} {
  set masters [cell_masters $block]
  repair_design -slew_margin $::slew_margin -cap_margin 20 -verbose
  buffer_macro_outputs_all $block
  legalize_changes $block $masters
  route_globally
  step_time "repair pass $pass on the global route"
  set figures [summary_at "global route, repair pass $pass" $::grt_slew_mark]
}
set masters [cell_masters $block]
repair_timing -setup -setup_margin 0.15 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
legalize_changes $block $masters
route_globally
step_time "setup and hold on the global route"
summary_at "global route, timing repaired" $::grt_slew_mark
write_db $work/final_grt.odb

# ANTENNAS ON THE GLOBAL ROUTE, THEN THE ONE DETAILED ROUTE
# Diodes and jumpers for the global route's antenna misses at no ratio margin before the detailed route
# (run F8's closing pass: 452 nets on its global route, 62 after this repair, 121 on its detailed route,
# none after three antenna rounds of 7, 5 and 3 minutes). An estimate from placement before each antenna
# repair clears the estimator's list of nets that edits outside a repair command touched, on which
# repair_antennas otherwise stops (EST-0104, run F8).
set ::drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
proc antenna_rounds {} {
  for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
    estimate_parasitics -placement
    repair_antennas -allow_congestion
    detailed_route {*}$::drt_args
  }
}
estimate_parasitics -placement
repair_antennas -ratio_margin 0 -allow_congestion
utl::info FLW 92 "Final ECO: [check_antennas] nets over the antenna rule on the global route after its repair."
step_time "antennas on the global route"
detailed_route {*}$::drt_args
step_time "detailed route"
antenna_rounds
step_time "antenna rounds"

# REPAIR IN THE SESSION THAT ROUTED
# Each pass extracts, repairs slew and capacitance with repair_design at two fifths of margin (the first
# round's setting, flow/eco.tcl) and the SRAM outputs over their capacitance limit, setup and hold where
# they miss, and routes only the nets it changed (incremental global route, then the detailed route and its
# antenna rounds), in this session: a detailed route in a session that read a routed database spent over
# an hour on 15 changed nets (run F7). An estimate from placement before each extraction read clears the
# estimator's list of invalid nets (EST-0104, run F8). Up to two passes.
# repair_design leaves some nets over the limit: in run F9 three nets, each driven by a clkbuf_16 (the
# strongest buffer) from the channel on one side of the middle bank row to registers on the other, about
# 520 um apart but with 0.31 to 0.42 pF of routed wire round the macros, kept 1.01 to 1.16 ns at their
# loads through both passes (19 pins; the sign-off's electrical check found the same 19). A net still over
# the limit after repair_design gets one buffer on its way round the macro (buffer_far_loads,
# flow/eco_final_procs.tcl).
proc extract_and_summarize {tag title} {
  estimate_parasitics -placement
  extract_corners $tag
  return [round_summary $title]
}
set figures [extract_and_summarize final1 "final ECO, routed"]
step_time "extraction"
for {set pass 1} {$pass <= 2 && [anything_over $figures]} {incr pass} {
  set signatures [net_signatures $block]
  set masters [cell_masters $block]
  grt::set_allow_congestion 1
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin 20 -verbose
  buffer_far_loads $block
  buffer_macro_outputs_all $block
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0.05 -verbose
  }
  if {[sta::worst_slack_cmd min] < 0.01e-9} {
    repair_timing -hold -hold_margin 0.02 -verbose
  }
  legalize_changes $block $masters
  set destroyed [destroy_changed_wires $block $signatures]
  utl::info FLW 93 "Final ECO, repair pass $pass: $destroyed nets to route again."
  global_route -end_incremental
  detailed_route {*}$::drt_args
  antenna_rounds
  set figures [extract_and_summarize final2_$pass "final ECO, repair pass $pass"]
  step_time "repair pass $pass after the detailed route"
}
if {[lindex $figures 4] > 0} {
  utl::warn FLW 91 "Final ECO: [lindex $figures 4] antenna nets remain."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_final.odb
write_eco_reports
utl::info FLW 94 [format "Final ECO: %.0f min in all." [expr {([clock seconds] - $stage_start) / 60.0}]]
