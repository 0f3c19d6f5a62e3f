# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HSC_ROOT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HSC_ROOT)/flow/route_post.tcl
export SKIP_ANTENNA_REPAIR = 1
# The global route ends with what overflow is left, one track at most, in the gcells that hold the top bank
# row's write pins, where the macro covers the gcell's lower 0.8 um (56 such gcells on the frozen outline). The
# detailed router's pin access serves those pins.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The timing and slew repair after detailed routing runs in the router's own session (see the hook).
export POST_DETAIL_ROUTE_TCL = $(HSC_ROOT)/flow/route_repair.tcl
# The global route's incremental repairs stop on the overflow that it keeps; the hook before it repairs.
export SKIP_INCREMENTAL_REPAIR = 1
