# Block sign-off

include = "signoff/lepidolite_ec.limits.toml"
design = "designs/lepidolite_ec.json"
patience = 4

[files]
synth = "build/lepidolite_ec/results/asap7/lepidolite_ec/base/1_2_yosys.v"
odb = "build/lepidolite_ec/results/asap7/lepidolite_ec/base/6_final.odb"
gds = "build/lepidolite_ec/results/asap7/lepidolite_ec/base/6_final.gds"

# AHB-Lite in shift: the fabric's 2.2 ns stays on the shift clock
[[timing.port]]
name = "H*"
modes = ["SCAN_SHIFT"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# scan, test and line ports in shift: 40% of the port's clock, as on the line side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "FUNC_212"
sdc = ["constraints/lepidolite_ec/FUNC_212.sdc"]

[[mode]]
name = "FUNC_106"
sdc = ["constraints/lepidolite_ec/FUNC_106.sdc"]

[[mode]]
name = "SCAN_SHIFT"
sdc = ["constraints/lepidolite_ec/SCAN_SHIFT.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ec_line"
lef = "build/ec_line/views/ec_line.lef"
gds = "build/ec_line/results/asap7/ec_line/base/6_final.gds"
lib = { slow = "build/ec_line/views/ec_line_SS.lib", fast = "build/ec_line/views/ec_line_FF.lib", typical = "build/ec_line/views/ec_line_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
