# Line partition functional modes

# Lane clocks
create_clock -name CLK_HI -period 884.567 [get_ports CLK_HI]
create_clock -name CLK_LO -period 1769.134 -waveform {0 884.567} [get_ports CLK_LO]
set_clock_uncertainty -setup 25 [get_clocks CLK_HI]
set_clock_uncertainty -hold 8 [get_clocks CLK_HI]
set_clock_uncertainty -setup 50 [get_clocks CLK_LO]
set_clock_uncertainty -hold 8 [get_clocks CLK_LO]

# Crossings between the legs
# At the top each leg is a tree of its own from a port of its own, with no common path whose pessimism could be
# removed, so hold between the legs carries both trunks' early and late derating as well as the skew between this
# partition's two pins, where this partition's own timing takes its pins as level. In run lepidolite_ec-eco-4 the
# later leg's pin came up to 52.3 ps after the earlier one's (late against early arrival, line 5 at SS; 43.1 ps at
# FF), and flat timing missed hold by up to 24.0 ps on crossings that passed here, the CLK_HI leg's scan hops and
# the top's link registers into the lanes in FUNC_106. Hold between the legs therefore keeps 60 ps for the top on
# top of each clock's 8 ps, and the ECO delays the crossings to it.
set leg_spread 60.0
set_clock_uncertainty -hold [expr {8 + $leg_spread}] -from [get_clocks CLK_HI] -to [get_clocks CLK_LO]
set_clock_uncertainty -hold [expr {8 + $leg_spread}] -from [get_clocks CLK_LO] -to [get_clocks CLK_HI]

# Test controls
# Scan is off in functional operation
set_case_analysis 0 [get_ports test_mode]
# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Reset
# rst_n is asynchronous: bound its wire to the synchronizers to one CLK_HI period
set_max_delay -ignore_clock_latency 884.567 -from [get_ports rst_n]
# rst_n is asynchronous, so hold at its synchronizers has no meaning
set_false_path -hold -from [get_ports rst_n]
