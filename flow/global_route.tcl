# GLOBAL ROUTE
# The flow's own global-route step reroutes incrementally after its repairs and after power recovery, and
# those reroutes stop on the overflow that the first route keeps (GRT-0116, GRT-0232). This step repairs
# before the one global route and keeps what overflow is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(HSC_ROOT)/flow/route_pre.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations 10 \
  -congestion_report_iter_step 5 -verbose -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_electrical.txt
source $::env(HSC_ROOT)/flow/route_post.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
