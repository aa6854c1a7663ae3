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
# The PHY sits across the edge and takes 40% of the lane period each way. At the top, each line input reaches this
# partition later than that budget: the top's line budgets carry the PHY's offset from the lane flops' mean (at most
# 50 ps, since the mean is at least 540 ps against the PHY's 590 ps), the port buffer and its wire to this pin take
# about 20 ps, and the top counts from a register on another branch of the trunk, late-derated, while this
# partition's flops are early-derated behind about 300 ps of trunk (about 30 ps, and up to 20 ps more where a line's
# lanes sit early). The input -max therefore carries 115 ps more than the 40%: line_sample_valid missed setup by
# 62.4 ps in flat timing at SS with the partition's own slack at +84.0 ps at the 40% alone (run
# lepidolite_ec-route-5, offset 83.5 ps). The same differences, fast-derated, leave the top's hold on these pins up
# to 25.3 ps short of the partition's own (flat timing at FF, same run), so the input -min is -30 ps.
set line_top_share 115.0
set line_top_hold 30.0
set line_inputs [get_ports -filter "direction == input" line_*]
set line_outputs [get_ports -filter "direction == output" line_*]
set_input_delay {*}$lane -max [expr {0.4 * $lane_period + $line_top_share}] $line_inputs
set_input_delay {*}$lane -min [expr {-$line_top_hold}] $line_inputs
# line_sample_valid feeds the head's sign path, about 300 ps at SS, and short paths to the pending flags that split
# from it after two cells. Hold buffers at the top delay both branches: the top's ECO put two before this pin (about
# 58 ps at SS), and flat timing missed setup on the sign path by 9.0 ps (run lepidolite_ec-trim-1), where the
# partition's views, which carry no derate inside the partition, left the top +15.6 ps. This pin therefore takes
# 20 ps more of the top's hold than the other line inputs, which the partition's ECO puts on the short branches
# alone: the top measured at most 12.5 ps short on this pin at FF (run lepidolite_ec-route-7, SCAN_SHIFT). With
# 30 ps more the pending flags missed by 26.2 ps at FF, and the ECO, which keeps 100 ps of setup at SS, had room for
# two buffers of the four that it counts (run ec_line-eco-9's first attempt).
set line_sample_hold 50.0
set_input_delay {*}$lane -min [expr {-$line_sample_hold}] [get_ports line_sample_valid]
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

