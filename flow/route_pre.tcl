source $::env(HSC_ROOT)/flow/conb_padding.tcl

# LAYERS
# Signals stay on met1 to met4. met1 carries the rails, so it gets the largest reduction, and the reductions
# leave the detailed router room on the lower layers.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CLOCK NETS
# The tree builder gives its nets double spacing. Around the R4 to R5 gap, which carries all the traffic
# between the lane channel and the band above the banks, that left the global route with overflow, and the
# router then dropped the rule one net at a time. The clock nets are routed with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
