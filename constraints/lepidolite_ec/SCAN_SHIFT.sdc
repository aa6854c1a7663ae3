# Block, SCAN_SHIFT

# Shift clock
create_clock -name SCAN_CLK -period 10000 [get_ports SCAN_CLK]
set_clock_uncertainty -setup 100 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

# Test controls
# The root muxes put SCAN_CLK on every tree
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# Ports
set lane_clock SCAN_CLK
set host_clock SCAN_CLK
set test_clock SCAN_CLK
source constraints/lepidolite_ec/common.sdc

# Reset
# In test mode the reset synchronizers pass rst_n straight to the flops, so the tester drives it like any input.
set_input_delay {*}$test -max [expr {0.4 * $test_period}] [get_ports rst_n]
set_input_delay {*}$test -min 0 [get_ports rst_n]
