# CLOCKS
# Both clocks come from one tester clock in this mode and are timed together.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes every reset from its pin through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk]
set apb_ports [at_mean_arrival pclk]

# FETCH PORT (clk)
set fetch_inputs [get_ports {fetch_req_ready fetch_rvalid fetch_rdata[*]}]
set_input_delay {*}$core_ports -max 4.4 $fetch_inputs
set_input_delay {*}$core_ports -min 0.0 $fetch_inputs
set fetch_outputs [get_ports {fetch_req_valid fetch_req_kind fetch_req_addr[*] fetch_rready}]
set_output_delay {*}$core_ports -max 4.4 $fetch_outputs
set_output_delay {*}$core_ports -min 0.0 $fetch_outputs

# DOWNLINK PORT (clk)
set_input_delay {*}$core_ports -max 6.3 [get_ports dl_ready]
set_input_delay {*}$core_ports -min 0.0 [get_ports dl_ready]
set downlink_outputs [get_ports {dl_valid dl_data[*] dl_last}]
set_output_delay {*}$core_ports -max 6.3 $downlink_outputs
set_output_delay {*}$core_ports -min 0.0 $downlink_outputs

# APB PORT (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_ports -max 9.0 $apb_inputs
set_input_delay {*}$apb_ports -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_ports -max 9.0 $apb_outputs
set_output_delay {*}$apb_ports -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops, so each chain's ports are timed on its own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ports -max 10.0 $core_scan_in
set_input_delay {*}$core_ports -min 0.0 $core_scan_in
set_output_delay {*}$core_ports -max 10.0 $core_scan_out
set_output_delay {*}$core_ports -min 0.0 $core_scan_out
set_input_delay {*}$apb_ports -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ports -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ports -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# No scan chain crosses between clk and pclk, so the only paths between them are the handshakes and
# snapshots, which the flops ignore while they shift. They keep the mission mode's bound of one core period
# without clock latency, and have no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the clocks is not defined for those paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# The tester holds both resets released while it shifts, so neither pin has a timed path in this mode. Through
# the synchronizer bypass they would otherwise reach every flop's reset pin with no hold check that holds.
set_case_analysis 1 [get_ports {rst_n presetn}]
