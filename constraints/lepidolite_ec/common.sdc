# Block ports

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Budget ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival $lane_clock]
set host [at_mean_arrival $host_clock]
set test [at_mean_arrival $test_clock]
set lane_period [get_property [get_clocks $lane_clock] period]
set test_period [get_property [get_clocks $test_clock] period]

# Line side
# The PHY sits across the edge and takes 40% of the lane period each way. Its clock is balanced to 590 ps at SS,
# 476.5 ps at TT and 417.0 ps at FF, which scale as the block's own tree does (run lepidolite_ec-eco-1), while
# the budgets count from the mean arrival at the registers here. The input -max grows and the output -min falls by
# the difference. With several corners loaded the flow takes SS for the inputs and FF for the outputs.
set phy_latency [dict create SS 590.0 TT 476.5 FF 417.0]
# The offset only tightens the budgets: with the registers later than the PHY, the specification's 40% still holds.
proc phy_offset {clock latency corner} {
  set mean [mean_clock_arrival $clock $corner]
  return [expr {$mean == 0.0 ? 0.0 : max(0.0, $latency - $mean)}]
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set input_offset [phy_offset $lane_clock [dict get $phy_latency SS] [lindex $::env(CORNERS) 0]]
  set output_offset [phy_offset $lane_clock [dict get $phy_latency FF] [lindex $::env(CORNERS) end]]
} else {
  set input_offset 0.0
  foreach lib_corner {SS TT FF} {
    if {[llength [get_libs -quiet *_${lib_corner}_*]]} {
      set input_offset [phy_offset $lane_clock [dict get $phy_latency $lib_corner] ""]
    }
  }
  set output_offset $input_offset
}
set line_inputs [get_ports -filter "direction == input" line*]
set line_outputs [get_ports -filter "direction == output" line*]
set_input_delay {*}$lane -max [expr {0.4 * $lane_period + $input_offset}] $line_inputs
set_input_delay {*}$lane -min 0 $line_inputs
set_output_delay {*}$lane -max [expr {0.4 * $lane_period}] $line_outputs
set_output_delay {*}$lane -min [expr {-$output_offset}] $line_outputs

# AHB-Lite
# The fabric is far, so it takes 2.2 ns each way. HRESETn is released synchronously to HCLK like the bus.
set ahb_inputs [get_ports {HSEL HADDR* HTRANS* HWRITE HSIZE* HWDATA* HREADY HRESETn}]
set ahb_outputs [get_ports {HREADYOUT HRESP HRDATA*}]
set_input_delay {*}$host -max 2200 $ahb_inputs
set_input_delay {*}$host -min 0 $ahb_inputs
set_output_delay {*}$host -max 2200 $ahb_outputs
set_output_delay {*}$host -min 0 $ahb_outputs

# Scan ports
set_input_delay {*}$test -max [expr {0.4 * $test_period}] [get_ports scan_in*]
set_input_delay {*}$test -min 0 [get_ports scan_in*]
set_output_delay {*}$test -max [expr {0.4 * $test_period}] [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]
