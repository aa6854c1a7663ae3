# Block, FUNC_212

# Clocks, test controls, reset and host crossing
source constraints/lepidolite_ec/functional.sdc

# Ports
# Every lane runs the 212 profile, so the line pins are timed on CLK_HI.
set lane_clock CLK_HI
set host_clock HCLK
set test_clock CLK_HI
source constraints/lepidolite_ec/common.sdc
