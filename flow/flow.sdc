source $::env(HSC_ROOT)/constraints/func.sdc

# The flow leaves the test controls free, so that placement and repair also see the scan paths and the reset
# bypass. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ports -max 2.5 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {scan_en test_mode}]
# In the flow they are timed against clk, and their paths to pclk flops fall under the crossing bound, which
# counts the clk tree into the input delay. The shift mode times those paths with both clocks from one source.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
