# Line partition, FUNC_106

# Clocks, test controls and reset
source constraints/ec_line/functional.sdc

# Lane mux
# The lane runs the 106 profile on CLK_LO, so the CLK_HI leg's clock gate stays off
set_case_analysis 0 [get_pins {u_clock_mux.u_hi_gate.u_icg/ENA}]
# OpenSTA's clock network still passes CLK_HI through the held gate, so its clock arc is cut as well
set_disable_timing -from CLK -to GCLK [get_cells {u_clock_mux.u_hi_gate.u_icg}]

# Ports
# The top link stays on CLK_HI, so lane-to-top paths cross from CLK_LO at the 2:1 ratio.
set lane_clock CLK_LO
set link_clock CLK_HI
source constraints/ec_line/common.sdc
