# REPAIR AFTER DETAILED ROUTING: FINAL ECO, FIRST PASS
# A stage of its own on the later rounds' database (5_2_eco_rounds.odb, flow/eco_rounds.tcl), in two
# sessions: this first pass and the closing pass (flow/eco_close.tcl), which reads this one's database and
# extraction. Each repairs what the flow corners' extraction shows over a limit, or within a margin of the
# slew limit: a net over it gets one buffer on the way to its farthest load over it
# (flow/eco_final_procs.tcl), a macro output over its capacitance limit a buffer at the pin, and hold is
# repaired only where it misses.
# ROUTE ONCE. Every detailed route of a routed database, even one of a few nets, starts with a first
# iteration over the whole die that finds thousands of violations in wires it has read back (run F7: 5,835
# for 15 changed nets, then over an hour on one core to clear them), and each antenna reroute of the first
# round took about 25 minutes, longer than the 19 of its full route. So each pass destroys every wire and
# routes every net afresh in its session (a new global route, then one detailed route). This pass buffers
# within a tenth of the slew limit, routes, extracts and writes eco/final1.odb with its SPEF files.
# A second pass in this session stopped with EST-0104 in repair_antennas after a second extraction had
# been read (run F8), so the closing pass is a session of its own.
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

extract_corners final_in
set figures [round_summary "final ECO, in"]
set masters [cell_masters $block]
set start [clock seconds]
buffer_with_margin $block 0.1
buffer_macro_outputs_all $block
# The new buffers make their paths faster: hold is repaired where it misses, at a margin of 20 ps.
if {[sta::worst_slack_cmd min] < 0.01e-9} {
  repair_timing -hold -hold_margin 0.02 -verbose
}
legalize_changes $block $masters
destroy_all_wires $block
global_route -congestion_iterations 10 -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
extract_corners final1
round_summary "final ECO, pass 1"
write_db $work/final1.odb
utl::info FLW 90 "Final ECO, pass 1: [expr {([clock seconds] - $start) / 60}] min."
