# Line partition, timing views

# Clocks, test controls and reset
source constraints/ec_line/functional.sdc

# Lane mux
# The views are written for the 212 profile, so the CLK_LO leg's clock gate stays off
set_case_analysis 0 [get_pins {u_clock_mux.u_lo_gate.u_icg/ENA}]
# OpenSTA's clock network still passes CLK_LO through the held gate, so its clock arc is cut as well
set_disable_timing -from CLK -to GCLK [get_cells {u_clock_mux.u_lo_gate.u_icg}]

# Ports
# No driving cell: write_timing_model would count it into every arc
set_load 4 [all_outputs]
