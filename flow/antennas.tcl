# Antenna repair after global routing

# Repair with a margin of 30% on the ratio, since detailed routes come out
# longer than global ones
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
