# ANTENNAS
# The SRAM inputs carry antenna gate area only in the run-time LEF, and long nets into them need margin,
# because each later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
