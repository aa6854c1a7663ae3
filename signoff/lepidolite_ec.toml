# Block sign-off

include = "signoff/lepidolite_ec.limits.toml"
design = "designs/lepidolite_ec.json"
patience = 4

# CLK_LO is the same PLL's divide-by-2 output with its edges aligned to CLK_HI, so the two are timed together
related_clocks = [["CLK_HI", "CLK_LO"]]

# The routed top after its ECO and trim round, after the ECO alone with -D variant=eco, or before it with
# -D variant=base
[vars]
variant = "trim"

[files]
synth = "build/lepidolite_ec/results/asap7/lepidolite_ec/base/1_2_yosys.v"
odb = "build/lepidolite_ec/results/asap7/lepidolite_ec/$variant/6_final.odb"
gds = "build/lepidolite_ec/results/asap7/lepidolite_ec/$variant/6_final.gds"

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

# Supply from the flip-chip bumps, 50 um apart on each rail, each fed on the M9 strap of its rail under it.
# The points below are written by scripts/bump_sources.py from the top's database.
[power]
sources.VDD = [["M9", 12.5, 12.5], ["M9", 62.5, 12.5], ["M9", 112.5, 12.5], ["M9", 162.5, 12.5], ["M9", 212.5, 12.5], ["M9", 262.5, 12.5], ["M9", 312.5, 12.5], ["M9", 362.5, 12.5], ["M9", 412.5, 12.5], ["M9", 462.5, 12.5], ["M9", 512.5, 12.5], ["M9", 562.5, 12.5], ["M9", 12.5, 62.5], ["M9", 62.5, 62.5], ["M9", 112.5, 62.5], ["M9", 162.5, 62.5], ["M9", 212.5, 62.5], ["M9", 262.5, 62.5], ["M9", 312.5, 62.5], ["M9", 362.5, 62.5], ["M9", 412.5, 62.5], ["M9", 462.5, 62.5], ["M9", 512.5, 62.5], ["M9", 562.5, 62.5], ["M9", 12.5, 112.5], ["M9", 62.5, 112.5], ["M9", 112.5, 112.5], ["M9", 162.5, 112.5], ["M9", 212.5, 112.5], ["M9", 262.5, 112.5], ["M9", 312.5, 112.5], ["M9", 362.5, 112.5], ["M9", 412.5, 112.5], ["M9", 462.5, 112.5], ["M9", 512.5, 112.5], ["M9", 562.5, 112.5], ["M9", 12.5, 162.5], ["M9", 62.5, 162.5], ["M9", 112.5, 162.5], ["M9", 162.5, 162.5], ["M9", 212.5, 162.5], ["M9", 262.5, 162.5], ["M9", 312.5, 162.5], ["M9", 362.5, 162.5], ["M9", 412.5, 162.5], ["M9", 462.5, 162.5], ["M9", 512.5, 162.5], ["M9", 562.5, 162.5], ["M9", 12.5, 212.5], ["M9", 62.5, 212.5], ["M9", 112.5, 212.5], ["M9", 162.5, 212.5], ["M9", 212.5, 212.5], ["M9", 262.5, 212.5], ["M9", 312.5, 212.5], ["M9", 362.5, 212.5], ["M9", 412.5, 212.5], ["M9", 462.5, 212.5], ["M9", 512.5, 212.5], ["M9", 562.5, 212.5], ["M9", 12.5, 262.5], ["M9", 62.5, 262.5], ["M9", 112.5, 262.5], ["M9", 162.5, 262.5], ["M9", 212.5, 262.5], ["M9", 262.5, 262.5], ["M9", 312.5, 262.5], ["M9", 362.5, 262.5], ["M9", 412.5, 262.5], ["M9", 462.5, 262.5], ["M9", 512.5, 262.5], ["M9", 562.5, 262.5]]
sources.VSS = [["M9", 37.5, 37.5], ["M9", 87.5, 37.5], ["M9", 137.5, 37.5], ["M9", 187.5, 37.5], ["M9", 237.5, 37.5], ["M9", 287.5, 37.5], ["M9", 337.5, 37.5], ["M9", 387.5, 37.5], ["M9", 437.5, 37.5], ["M9", 487.5, 37.5], ["M9", 537.5, 37.5], ["M9", 587.5, 37.5], ["M9", 37.5, 87.5], ["M9", 87.5, 87.5], ["M9", 137.5, 87.5], ["M9", 187.5, 87.5], ["M9", 237.5, 87.5], ["M9", 287.5, 87.5], ["M9", 337.5, 87.5], ["M9", 387.5, 87.5], ["M9", 437.5, 87.5], ["M9", 487.5, 87.5], ["M9", 537.5, 87.5], ["M9", 587.5, 87.5], ["M9", 37.5, 137.5], ["M9", 87.5, 137.5], ["M9", 137.5, 137.5], ["M9", 187.5, 137.5], ["M9", 237.5, 137.5], ["M9", 287.5, 137.5], ["M9", 337.5, 137.5], ["M9", 387.5, 137.5], ["M9", 437.5, 137.5], ["M9", 487.5, 137.5], ["M9", 537.5, 137.5], ["M9", 587.5, 137.5], ["M9", 37.5, 187.5], ["M9", 87.5, 187.5], ["M9", 137.5, 187.5], ["M9", 187.5, 187.5], ["M9", 237.5, 187.5], ["M9", 287.5, 187.5], ["M9", 337.5, 187.5], ["M9", 387.5, 187.5], ["M9", 437.5, 187.5], ["M9", 487.5, 187.5], ["M9", 537.5, 187.5], ["M9", 587.5, 187.5], ["M9", 37.5, 237.5], ["M9", 87.5, 237.5], ["M9", 137.5, 237.5], ["M9", 187.5, 237.5], ["M9", 237.5, 237.5], ["M9", 287.5, 237.5], ["M9", 337.5, 237.5], ["M9", 387.5, 237.5], ["M9", 437.5, 237.5], ["M9", 487.5, 237.5], ["M9", 537.5, 237.5], ["M9", 587.5, 237.5], ["M9", 37.5, 287.5], ["M9", 87.5, 287.5], ["M9", 137.5, 287.5], ["M9", 187.5, 287.5], ["M9", 237.5, 287.5], ["M9", 287.5, 287.5], ["M9", 337.5, 287.5], ["M9", 387.5, 287.5], ["M9", 437.5, 287.5], ["M9", 487.5, 287.5], ["M9", 537.5, 287.5], ["M9", 587.5, 287.5]]

# FUNC_106 corners
# The command keys a hardened block's Liberty by corner, so FUNC_106 gets corners of its own with the kit's cells and
# the partition's FUNC_106 view, and its line pins are timed on CLK_LO as the partition runs them in that mode.
# Naming corners replaces the kit's list, so its three are named again.
[[corner]]
name = "SS"

[[corner]]
name = "FF"

[[corner]]
name = "TT"

[[corner]]
name = "SS106"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]

[[corner]]
name = "FF106"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"]

[[corner]]
name = "TT106"
role = "typical"
rc = "nom"
lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"]

[[mode]]
name = "FUNC_212"
sdc = ["constraints/lepidolite_ec/FUNC_212.sdc"]
corners = ["SS", "FF", "TT"]

[[mode]]
name = "FUNC_106"
sdc = ["constraints/lepidolite_ec/FUNC_106.sdc"]
corners = ["SS106", "FF106", "TT106"]

[[mode]]
name = "SCAN_SHIFT"
sdc = ["constraints/lepidolite_ec/SCAN_SHIFT.sdc"]
corners = ["SS", "FF", "TT"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ec_line"
lef = "build/ec_line/views/ec_line.lef"
gds = "build/ec_line/results/asap7/ec_line/eco/6_final.gds"
lib = { SS = "build/ec_line/views/ec_line_SS.lib", FF = "build/ec_line/views/ec_line_FF.lib", TT = "build/ec_line/views/ec_line_TT.lib", SS106 = "build/ec_line/views/ec_line_FUNC_106_SS.lib", FF106 = "build/ec_line/views/ec_line_FUNC_106_FF.lib", TT106 = "build/ec_line/views/ec_line_FUNC_106_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# AHB-Lite slave reads HTRANS[1] alone
[[allow]]
what = "unread_input"
names = ["HTRANS[0]"]
reason = "the slave treats SEQ like NONSEQ, so only HTRANS[1], a transfer in progress, is read"

[[allow]]
what = "latch"
names = ["scan_lockup_16"]
reason = "lockup latch where scan chain 16 passes from the CLK_HI flops into the HCLK flops, so that shift stands the skew between the two trees"

# The partitions take rst_n through their own ec_sync, which the partition's own crossings run checks
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_line*.rst_n"]
modes = ["FUNC_212", "FUNC_106"]
reason = "each partition synchronizes rst_n in its own ec_sync"

# rst_n is asynchronous and each domain takes it through an ec_sync of its own. In SCAN_SHIFT the synchronizers
# are bypassed and the tester drives rst_n like any input, so the entry holds in the functional modes alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["FUNC_212", "FUNC_106"]
reason = "asynchronous reset, synchronized in each domain's own ec_sync"

# HRESETn is released synchronously to HCLK and reaches the CLK_HI half through its own ec_sync
[[crossing]]
scheme = "reset"
from = ["HRESETn"]
to = ["u_host.u_registers.u_hreset.u_sync.meta"]
reason = "HRESETn synchronized into CLK_HI by its own ec_sync"

# Host crossing handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_ahb.request_toggle", "u_host.u_registers.acknowledge_toggle", "u_host.u_registers.ready"]
reason = "request and acknowledge toggles and the far half's ready, each through a two-stage ec_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_ahb.request_write", "u_host.u_ahb.request_data", "u_host.u_ahb.request_address"]
to = ["u_host.u_registers.command_write", "u_host.u_registers.command_data", "u_host.u_registers.command_address"]
reason = "the request is held while its toggle crosses, and the command registers load on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_registers.response_error", "u_host.u_registers.response_data"]
to = ["u_host.u_ahb.HREADYOUT", "u_host.u_ahb.HRESP", "u_host.u_ahb.state", "u_host.u_ahb.HRDATA"]
reason = "the response is held while the acknowledge crosses back, and is read on the synchronized acknowledge"

# Scan paths in the functional modes
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_line*.scan_in"]
modes = ["FUNC_212", "FUNC_106"]
reason = "scan_en is 0 in the functional modes, so no scan input is selected"

[[crossing]]
scheme = "static"
from = ["u_host.*"]
to = ["scan_out"]
modes = ["FUNC_212", "FUNC_106"]
reason = "chain 16 ends on one of the host's HCLK registers, which one follows the placement (run release-2: u_host.u_ahb.request_data[22]), and scan_out is read only in SCAN_SHIFT"
