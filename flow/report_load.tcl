# INPUTS
# The caller names its default database and whether the tree is built. One corner and the sign-off mode's
# SDC are loaded, as signoff times each mode and corner alone.
set root [expr {[info exists ::env(HSC_ROOT)] ? $::env(HSC_ROOT) : [pwd]}]
set results $root/build/flow/orfs/results/sky130hd/hsc/base
set odb [expr {[info exists ::env(HSC_ODB)] ? $::env(HSC_ODB) : "$results/$default_odb"}]
set views [expr {[info exists ::env(HSC_VIEWS)] ? $::env(HSC_VIEWS) : "$root/build/flow/views"}]
set reports [expr {[info exists ::env(HSC_REPORTS)] ? $::env(HSC_REPORTS) : "$root/build/flow/reports"}]
set corner [expr {[info exists ::env(HSC_CORNER)] ? $::env(HSC_CORNER) : "ss_100C_1v60"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $reports

set sram_view [dict get {ss_100C_1v60 slow tt_025C_1v80 typ ff_n40C_1v95 fast} $corner]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $views/*_$sram_view.lib] {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built $tree_built
read_sdc $root/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(HSC_SPEF)]} {
  read_spef $::env(HSC_SPEF)
} else {
  estimate_parasitics -placement
}
