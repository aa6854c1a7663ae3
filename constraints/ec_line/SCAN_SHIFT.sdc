# Line partition, SCAN_SHIFT

# Shift clock
# The top's root muxes put SCAN_CLK on both lane clock trees, so it is created on both pins.
create_clock -name SCAN_CLK -period 10000 [get_ports {CLK_HI CLK_LO}]
set_clock_uncertainty -setup 100 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 8 [get_clocks SCAN_CLK]

# Test controls
# Shift runs with the test clock passed through the CLK_HI leg
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# Ports
set lane_clock SCAN_CLK
set link_clock SCAN_CLK
source constraints/ec_line/common.sdc

# Reset
# In test mode the reset synchronizers pass rst_n straight to the flops, so the tester drives it like any input.
set_input_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports rst_n]
set_input_delay {*}$link -min 0 [get_ports rst_n]
