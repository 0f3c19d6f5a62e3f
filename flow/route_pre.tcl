source $::env(HSC_ROOT)/flow/conb_padding.tcl

# LAYERS
# Signals stay on met1 to met4. met1 carries the rails, so it gets the largest reduction, and the reductions
# leave the detailed router room on the lower layers. The balanced tree has about 1,600 clock nets, most of
# them short chains at the gates and leaves. Kept to met3 and met4 they overflowed the strip above the top
# bank row by 90, so clock nets may use met2 as well.
set_routing_layers -signal met1-met4 -clock met2-met4
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# CLOCK NETS
# The tree builder gives its nets double spacing. Around the R4 to R5 gap, which carries all the traffic
# between the lane channel and the band above the banks, that left the global route with overflow, and the
# router then dropped the rule one net at a time. The clock nets are routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# REPAIR
# The global route's own repair reroutes incrementally, and with the single-track overflows at the write
# pins that stopped (GRT-0232). Slew and capacitance are therefore repaired here, on placement parasitics
# with a fifth of margin, and timing again after them, before the one global route.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
