# Line partition ports

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budget ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival $lane_clock]
set link [at_mean_arrival $link_clock]
set lane_period [get_property [get_clocks $lane_clock] period]
set link_period [get_property [get_clocks $link_clock] period]

# Line side
# The PHY sits across the edge and is balanced to the same insertion delay, so it takes 40% of the lane period each way.
set line_inputs [get_ports -filter "direction == input" line_*]
set line_outputs [get_ports -filter "direction == output" line_*]
set_input_delay {*}$lane -max [expr {0.4 * $lane_period}] $line_inputs
set_input_delay {*}$lane -min 0 $line_inputs
set_output_delay {*}$lane -max [expr {0.4 * $lane_period}] $line_outputs
set_output_delay {*}$lane -min 0 $line_outputs

# Top link
# Both ends are registers with only buffered wire between them. The top side gets 30% of the period
# each way (265 ps at CLK_HI: about 60 ps of clock-to-output or setup and 200 ps of wire across the
# band channel), which leaves the partition 70% less uncertainty for its own wire to the link register.
set link_inputs [get_ports {coef_rsp_* cfg_*}]
set link_outputs [get_ports {coef_rd_* coef_inc_* stat_*}]
set_input_delay {*}$link -max [expr {0.3 * $link_period}] $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max [expr {0.3 * $link_period}] $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# Scan ports
# Chains run to the block's test pins through the top, so they take the link budget in every mode.
set_input_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports scan_in*]
set_input_delay {*}$link -min 0 [get_ports scan_in*]
set_output_delay {*}$link -max [expr {0.3 * $link_period}] [get_ports scan_out*]
set_output_delay {*}$link -min 0 [get_ports scan_out*]

