# Line partition flow constraints

# Start from FUNC_212, the tighter functional mode
source constraints/ec_line/FUNC_212.sdc

# Scan enable
# Free the scan enable in the flow, so that its net is buffered and the shift paths are repaired like any other
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports scan_en]
set_input_delay {*}$link -min 0 [get_ports scan_en]

# Reset hold
# In test mode rst_n passes the synchronizers straight to the flops, so the flow repairs its hold as SCAN_SHIFT times it
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$link -min 0 [get_ports rst_n]

# Hold between the legs
# The flow repairs the crossings between the legs at each clock's own 8 ps. The top's spread between the legs is
# taken by the ECO, which measures every mode at every corner with extracted parasitics: most of those crossings are
# FUNC_106's, which this file does not time.
set_clock_uncertainty -hold 8 -from [get_clocks CLK_HI] -to [get_clocks CLK_LO]
set_clock_uncertainty -hold 8 -from [get_clocks CLK_LO] -to [get_clocks CLK_HI]
