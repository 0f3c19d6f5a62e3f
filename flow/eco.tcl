# REPAIR AFTER DETAILED ROUTING: FIRST ROUND
# A stage of its own on the detailed route's database (5_2_drt.odb): it extracts each flow corner, repairs
# clock-pin slew, slew and capacitance, setup and hold on those parasitics, legalizes only the new and
# changed cells, routes every net again from a new global route, repairs antennas and writes 5_2_eco.odb.
# The later rounds, which repair on this round's wires and route only what they change, are the stage
# after it (flow/eco_rounds.tcl). This round takes about an hour and a half at eight threads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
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

extract_corners routed
summary "routed"
set masters [cell_masters $block]
repair_round $block 1
legalize_changes $block $masters
# The detailed router misreads the wires of a routed database that it reads afresh (see
# destroy_all_wires), so this round routes every net again, with a new global route and the settings of
# the global-route step, once the wires are gone (the global router skips a net that has wires). The
# incremental global route of run F4's first attempt, with 6,102 changed nets, was still in its maze rounds
# after 55 minutes on one thread, against the overflow that the global-route step keeps at the top bank
# row's write pins; the whole route took 2 minutes on F3's repaired database (overflow 153).
destroy_all_wires $block
global_route -congestion_iterations 10 -allow_congestion -verbose
route_round
extract_corners round1
round_summary "round 1"
write_eco_reports
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
