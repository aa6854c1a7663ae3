# Block, FUNC_106

# Clocks, test controls, reset and host crossing
source constraints/lepidolite_ec/functional.sdc

# Ports
# Every lane runs the 106 profile, so the line pins are timed on CLK_LO.
set lane_clock CLK_LO
set host_clock HCLK
set test_clock CLK_HI
source constraints/lepidolite_ec/common.sdc
