# Global route of the placed design, for the congestion map before the clock tree is built.
set root $::env(HSC_ROOT)
set odb [expr {[info exists ::env(HSC_ODB)] ? $::env(HSC_ODB) : "$root/build/flow/orfs/results/sky130hd/hsc/base/3_5_place_dp.odb"}]
set reports [expr {[info exists ::env(HSC_REPORTS)] ? $::env(HSC_REPORTS) : "$root/build/flow/reports"}]
file mkdir $reports

read_db $odb
source $root/flow/route_pre.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion.rpt
