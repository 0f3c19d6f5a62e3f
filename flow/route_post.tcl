# ANTENNAS
# No diodes go in at global route. With a ratio margin of 30 here, run F1 took 10,050 diodes, a sixth of its
# cells, and their load broke the slew limit on 2,389 pins. The detailed route's own rounds repair what its
# wires leave, and the repair after detailed routing then fixes the load they add. This report
# only estimates from the global route.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
