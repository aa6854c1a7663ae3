# Line partition, FUNC_212

# Clocks, test controls and reset
source constraints/ec_line/functional.sdc

# Lane mux
# The lane runs the 212 profile on CLK_HI, so the CLK_LO leg's clock gate stays off
set_case_analysis 0 [get_pins {u_clock_mux.u_lo_gate.u_icg/ENA}]
# OpenSTA's clock network still passes CLK_LO through the held gate, so its clock arc is cut as well
set_disable_timing -from CLK -to GCLK [get_cells {u_clock_mux.u_lo_gate.u_icg}]

# Ports
set lane_clock CLK_HI
set link_clock CLK_HI
source constraints/ec_line/common.sdc
