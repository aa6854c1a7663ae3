# Placed timing of one mode

# Read the placed design with the slow corner alone
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Read the mode's constraints
puts "timing: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
check_setup -verbose

# Report slack and the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout slew cap} -digits 1
