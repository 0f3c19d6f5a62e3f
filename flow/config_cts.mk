# CLOCK TREE
# The tree step only builds the tree. The hook reads the constraints again for the port budgets, brings the
# SRAM clock pins to their port registers and repairs setup at ss and hold at ff.
export PRE_CTS_TCL = $(HSC_ROOT)/flow/conb_padding.tcl
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# The trunks get a repeater every 600 um. With one every 100 um the median insertion delay at ss was
# 10.6 ns, at 300 um 8.0 ns and at 600 um 7.4 ns, and every ns of it costs 0.1 ns to the 5% derates.
export CTS_BUF_DISTANCE = 600
# Leaf clusters of up to 30 sinks within 100 um brought the 95th percentile of the flops' arrival from 8.3
# to 8.0 ns at ss, for the same median.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HSC_ROOT)/flow/cts_post.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.02
