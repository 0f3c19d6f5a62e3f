# REPAIR AFTER DETAILED ROUTING: FINAL ECO, CLOSING PASS
# The second session of the final ECO (flow/eco_final.tcl is the first). It reads the first pass's database
# and extraction (eco/final1.odb and its SPEF files) and routes every net once more, after three repairs
# that the first pass's full route called for (run F8):
# * Slew margin. A full route moves wires on every net: the first pass buffered the nets within a tenth of
#   the slew limit, and its new route still left 33 nets over it, most of them 450 to 770 um long with a
#   macro in the way. Here nets are buffered within a fifth of the limit (130 nets on F8's first pass).
# * Antennas before the detailed route. The first pass's route left 330 antenna nets. Their diodes put in
#   after a detailed route cost a further detailed route of about 25 minutes each, whose new wires leave
#   antenna nets of their own. Here the antennas are repaired on the new global route, at no ratio margin
#   (jumpers and diodes), before the one detailed route; the detailed route's own check then decides the
#   antenna rounds that remain (up to four), which repair and route again in this session.
# * One extraction read before any repair: the first pass's second pass in one session stopped with
#   EST-0104 in repair_antennas after a second set of SPEF files had been read.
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
  # The detailed route, then up to four antenna rounds in this session (the first round's route_round in
  # flow/eco_procs.tcl stops at three, and left 3 antenna nets in runs F6 and F7).
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  detailed_route {*}$drt_args
  for {set antenna_round 0} {$antenna_round < 4 && [check_antennas]} {incr antenna_round} {
    repair_antennas -allow_congestion
    detailed_route {*}$drt_args
  }
  utl::info FLW 90 "Final ECO, closing pass: [expr {([clock seconds] - $start) / 60}] min."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_final.odb
extract_corners final2
set figures [round_summary "final ECO, closing pass"]
if {[lindex $figures 4] > 0} {
  utl::warn FLW 91 "Final ECO: [lindex $figures 4] antenna nets remain."
}
write_eco_reports
