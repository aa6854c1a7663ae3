# Line partition functional modes

# Lane clocks
create_clock -name CLK_HI -period 884.567 [get_ports CLK_HI]
create_clock -name CLK_LO -period 1769.134 -waveform {0 884.567} [get_ports CLK_LO]
set_clock_uncertainty -setup 25 [get_clocks CLK_HI]
set_clock_uncertainty -hold 8 [get_clocks CLK_HI]
set_clock_uncertainty -setup 50 [get_clocks CLK_LO]
set_clock_uncertainty -hold 8 [get_clocks CLK_LO]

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
