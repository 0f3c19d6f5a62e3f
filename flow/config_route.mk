# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HSC_ROOT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HSC_ROOT)/flow/route_post.tcl
export SKIP_ANTENNA_REPAIR = 1
