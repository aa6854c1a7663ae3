# Test control repair

# Repair with the case analysis on test_mode and scan_en lifted, then set it again. Repair leaves a net under
# case analysis alone, and these two nets feed every scan flop and clock gate: unbuffered, they reached slews of
# 3 ns, which spoiled timing through every gate that they feed.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
