source $::env(HSC_ROOT)/flow/conb_padding.tcl

# LAYERS
# Signals stay on met1 to met4. met1 carries the rails, so it gets the largest reduction, and the reductions
# leave the detailed router room on the lower layers.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
