# Antenna repair

# Repair with a 30% margin on the ratios
# The global routes are shorter than the detailed ones, so nets that pass by
# a small margin here can fail after detailed routing.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
