# Lepidolite-EC

Lepidolite-EC is an eight-line full-duplex G.fast echo canceller for ASAP7 at a 1,130.496 MHz lane clock. Each line has a
hardened partition, `ec_line`, with an 8-tap time-domain head (sign-error LMS) and a per-tone canceller. The top,
`lepidolite_ec`, keeps every line's per-tone coefficients in sixteen SEC-DED protected SRAMs, runs a window engine that
keeps those coefficients free of the head's taps, and gives a host access through a 32-bit AHB-Lite slave. Each line runs
in the 212 or the 106 profile, on CLK_HI or CLK_LO, chosen per line.

The design is not signed off. Release 1.0 is commit 8fa546a: `make signoff SIGNOFF_ARGS=--release` from a clean
clone of it ran for about six hours (run release-2, runs/release-2.rst). The partition passes its whole sign-off
with the release bars (SIGNOFF PASS, 29 checks passed, 137.16 x 46.98 um, 57.1% of its core in cells). The block,
596.16 x 298.08 um, is routed, its hold ECO routed clean for the first time, and it has a GDS with the eight
partitions, but its sign-off with the release bars ends in SIGNOFF FAIL, 23 passed (rtl, crossings, slack, clocks,
electrical, levels, record), with the items listed below and in `signoff/pending`. After the release the top was
placed again with its port buffers beside their pins, routed, mended by an ECO that puts its chains at the pins,
and signed off (run lepidolite_ec-route-5, runs/lepidolite_ec-route-5.rst): SIGNOFF FAIL, 25 passed. slack fails,
record fails on a pending row left over, clocks, electrical and levels are open under their pending rows (levels
then passed, once the partition was signed off again on the present RTL, SIGNOFF PASS). Setup is -36.9 ps at SS
on 13 endpoints against -237.7 ps on 368; rtl, crossings and `make check-clocks` pass. That layout
predates the host registers' event register of commit f932486, so a build of the present commit differs from it.
Since then the partition's line inputs carry the top's share of the line budget and the partition was built again
(run ec_line-eco-7, SIGNOFF PASS, 29 passed), the clock tree aims the lane flops' mean at 540 ps or more, and the ECO
takes shift, slow nets and slow clock nets (runs/lepidolite_ec-route-6.rst). The top built on them (run
lepidolite_ec-route-6) did not finish its detailed route in the window engine's overfull column and was stopped; placed
again at a density of 0.60 it meets setup and hold at global route for the first time (run lepidolite_ec-grt-7), and
it routed with 0 violations (run lepidolite_ec-route-7). Before its ECO, sign-off's timing checks read -12.6 ps of
setup at SS and -8.8 ps of hold at FF in FUNC_212, and the lane flops' mean is 546.3 ps in FUNC_212 and 535.0 ps in
FUNC_106. That top has not been mended by the ECO or signed off whole.

![lepidolite_ec routed, before its ECO (run lepidolite_ec-route-7): eight partitions in two rows (blue), the sixteen coefficient SRAMs and the twiddle SRAM in the band between them (orange), the CLK_HI and CLK_LO trunks' routed wires (red)](runs/pictures/lepidolite_ec_floorplan.png)

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Tone rate | one tone every 4 lane cycles | 4 cycles | bench run workload |
| Error tone latency | 15 lane cycles | 11 cycles | bench run workload |
| Head error to tap update | 11 lane cycles | 9 cycles | bench run workload |
| Window visit of one line (212, 8 taps) | 68,812 cycles in the bench | 67,658 cycles | bench run window |
| Host wait states | 16 HCLK cycles | at most 9 measured, 14 by the specification's count | bench runs host and host_wait |
| `ec_line` cells | about 25,000 planned (ceiling 50,000) | 25,209 after synthesis at HEAD_TAPS = 8 | run ec_line-eco-5 |
| `ec_line` sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run release-2 (and ec_line-release-2) |
| `ec_line` sign-off, rebuilt with the top's share of the line budget | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run ec_line-eco-7 |
| `ec_line` setup slack, SS, every mode | 0 ps | +14.8 ps routed, after the ECO (release-2: +18.3 ps) | run ec_line-eco-7 (sign-off) |
| `ec_line` hold slack, every mode and corner | 0 ps | +1.4 ps after the ECO (release-2: +0.5 ps) | run ec_line-eco-7 (sign-off) |
| `ec_line` utilization | 58% of the routed core | 52.9% placed, 57.5% routed (sign-off; release-2: 57.1%) | runs ec_line-eco-5, ec_line-eco-7 |
| `ec_line` lane tree, pin to latest lane flop | 250 ps share | 223.6 ps (FUNC_212), 226.3 ps (FUNC_106), mean 207.0 ps | run ec_line-eco-5 (`make check-clocks-ec_line`) |
| `ec_line` die | at most 6,450 um2 | 6,443.8 um2 | run ec_line-eco-5 |
| Block die | at most 179,000 um2 | 177,703 um2 (596.16 x 298.08 um) | run release-2 (sign-off) |
| SLVT share of cells | at most 35% | 13.2% partition, 15.9% top, 13.8% over the eight partitions and the top (270,212 cells) | run release-2 (`make check-targets`) |
| Top cells of its own | about 45,000 planned | 45,487 in synthesis | run lepidolite_ec-synth-2 |
| Top router violations | 0 | 0, after the ECO routed the whole top again | run release-2 (sign-off) |
| Top setup slack routed, FUNC_212, SS | 0 ps | -36.9 ps at 13 endpoints (host_word_far[11], line_sample_valid, the error counter); release-2: -237.7 ps at 368 | run lepidolite_ec-route-5 (sign-off) |
| Top setup and hold at global route (flow estimate) | 0 ps | setup +0.5 ps, hold +6.0 ps; run lepidolite_ec-route-6: -43.3 ps and -18.5 ps | run lepidolite_ec-grt-7 |
| Top setup (SS) and hold (FF), FUNC_212, routed before the ECO | 0 ps | -12.6 ps on 12 endpoints, -8.8 ps on 56 (run lepidolite_ec-route-5 before its ECO: -51.5 ps and -33.7 ps) | run lepidolite_ec-route-7 (sign-off's slack check alone) |
| Top hold slack routed, FUNC_212, FF | 0 ps | -33.2 ps at 16 endpoints after the ECO's 393 chains (line_sample_valid); release-2: -51.8 ps at 24 | run lepidolite_ec-route-5 (sign-off) |
| Top hold slack routed, SCAN_SHIFT, FF | 0 ps | -75.1 ps at 147 endpoints (the ECO leaves shift alone); release-2: -93.4 ps at 440 | run lepidolite_ec-route-5 (sign-off) |
| Insertion delay, pin to every sink, FUNC_212 and FUNC_106, SS | 590 ps | CLK_HI 460.3 to 546.1 ps, CLK_LO 456.9 to 522.9 ps | run lepidolite_ec-route-5 (`make check-clocks`) |
| Skew per domain across top and partitions, SS | 100 ps | CLK_HI 85.8 ps, CLK_LO 66.0 ps, HCLK 6.1 ps, SCAN_CLK 95.3 ps (144.5 ps at FF) | run lepidolite_ec-route-5 (`make check-clocks`) |
| Lane flops' mean, SS (PHY balanced to 590 ps) | at least 540 ps | 506.5 ps (FUNC_212), 484.6 ps (FUNC_106), which the check now fails; release-2: 544.9 ps. Routed before its ECO, run lepidolite_ec-route-7: 546.3 ps (FUNC_212), 535.0 ps (FUNC_106) | runs lepidolite_ec-route-5, -route-7 (`make check-clocks`) |
| Flat timing across both levels, every mode at SS and FF (stands in for FUNC_106 budgets) | 0 ps | setup -62.4 ps (FUNC_212 SS, line_sample_valid), -36.9 ps (FUNC_106 SS); hold -25.3 ps (FUNC_212 FF), -23.0 ps (FUNC_106 FF), -75.1 ps (SCAN_SHIFT FF), -23.7 ps (SCAN_SHIFT SS) | run lepidolite_ec-route-5 (`make check-flat`) |
| Static IR drop summed over the levels | 2.5% | 1.51% (0.38% partition, 1.12% top on VDD, 1.08% on VSS, the top carrying each partition's power); release-2's top read 0.95% and 0.98% without the partitions' power, since its sign-off ran before the partition's had ended | runs ec_line-eco-6, lepidolite_ec-route-4 (`make check-targets`), release-2 |

The records behind each figure are in [runs/](runs/index.rst). Every open item is listed in `signoff/pending`.

## What is open

- The top on the present commit (runs/lepidolite_ec-route-6.rst). Run lepidolite_ec-route-6 built it on the rebuilt
  partition's abstract and a lane-mean target of 570 ps; its detailed route was stopped after eleven passes with 319
  violations left, nearly all in one 25 um column of the window engine beside the twiddle SRAM, which held 62 to 66%
  of cell area at a placement density of 0.65 (56 to 61% in run lepidolite_ec-route-5, which routed clean). At 0.60
  (run lepidolite_ec-grt-7) that column holds 55 to 61%, and setup (+0.5 ps) and hold (+6.0 ps) are met at global
  route, and it routed clean in 64 minutes (run lepidolite_ec-route-7). Its ECO and whole sign-off have not run.
- The top's placement and ECO after the release (run lepidolite_ec-route-5, runs/lepidolite_ec-route-5.rst). The
  flow now puts every port buffer, and the clock roots with their select gates, beside their pins after global
  placement, and the ECO puts each delay chain at its endpoint's pin. Release-2's ECO had put its chains at the
  partitions' and SRAMs' origins, up to 136 um from the pins, and the wires back cost most of its -237.7 ps of
  setup. Routed with 0 violations in 66 minutes, 393 chains routed clean; all line ports within 0.3 um of their
  straight distance (`make check-detours`).
- Setup at SS on run lepidolite_ec-route-5: -36.9 ps on 13 endpoints in FUNC_212 and on 5 in FUNC_106:
  u_store/host_word_far[11], whose D pin sees 466.6 ps of slew from a wire across the die, the line_sample_valid
  pins, and the store-to-host error counter (-33.9 ps). The ECO now gives each slow net a repeater, the host
  registers register the events before counting (commit f932486), and the partition's path from line_sample_valid
  is 66 ps shorter (run ec_line-eco-7); none of it is in a routed top yet.
- line_sample_valid missed setup and hold at once on run lepidolite_ec-route-5: -62.4 ps setup flat, -33.2 ps hold at
  FF at the top, with 84 ps to spare at the partition's own budget. The partition's line inputs now carry the top's
  share (input -max 115 ps above the 40%, input -min -30 ps; specification, section Timing budget): rebuilt, it
  passes its sign-off with that path at +150.2 ps against the 40% alone and its hold delayed inside (run
  ec_line-eco-7). Flat timing on a routed top with it has not run.
- SCAN_SHIFT hold on run lepidolite_ec-route-5, whose ECO left shift alone: -75.1 ps at FF on 147 endpoints, most of
  them D-pin checks of the host's scan flops behind the HCLK scan leg, whose buffer chain is matched to the CLK_HI
  tree at SS and falls short at FF; the partitions' line pins, SI pins and SRAM write data make up the rest. The ECO
  now chains shift endpoints and SI pins under the same setup rules; stopped before routing on that run's database it
  chains 760 endpoints with 1,556 buffers, the host's D pins among them. It has not run on a routed top.
- Clock tree (`make check-clocks` passes on run lepidolite_ec-route-5): every functional sink within 590 ps, skew
  CLK_HI 85.8 ps, CLK_LO 66.0 ps, SCAN_CLK 95.3 ps at SS. The lane flops' mean is 506.5 ps in FUNC_212, short of
  the 540 ps of the clock plan; the check now judges the mean and would fail that layout. The tree step aims at
  570 ps from that run's correlation (568.8 ps estimated in run lepidolite_ec-grt-7). Clock pin slew at TT reaches
  103.5 ps on 221 pins against 60 ps: leaf nets of small gated groups span over 100 um, and the stock wire repair of
  the tree step stops at the do-not-touch trunks (RSZ-3006). The ECO now strengthens the drivers of the clock nets
  whose register pins pass 55 ps at TT (42 nets on that run's database). On run lepidolite_ec-route-7, before its ECO,
  the mean is 546.3 ps in FUNC_212 and 535.0 ps in FUNC_106 (CLK_LO's trunk lines spread 44 ps, CLK_HI's 21 ps), every
  functional sink within 590 ps, skew CLK_HI 81.4 ps, CLK_LO 72.0 ps, SCAN_CLK 90.3 ps: `make check-clocks` fails on
  FUNC_106's mean alone.
- 10 pins exceed the 320 ps slew limit at SS (115 in release-2), the worst the host_word wire above.
- FUNC_106 at the top: the command's at_mean_arrival leaves out the pins of hardened blocks, and every CLK_LO
  register of the top is inside a partition, so the FUNC_106 line budgets count from the ideal CLK_LO edge and every
  line input misses hold by about 430 ps at SS. This is a tool limit, tried again with signoff 1.6d on run
  lepidolite_ec-route-5's database (`--only slack`, -430.05 ps on 856 endpoints, as before); `make check-flat` stands in
  for it.
- The RTL comparison and the crossings check pass on run lepidolite_ec-route-5: the window multiplier takes the
  constant bit of its third compressor group as a constant (it had been a register that synthesis ties off), and
  the crossing entry for the end of scan chain 16 names any host register, since which one ends the chain follows
  the placement.
- The block's timing models miss flat timing beyond 8 ps on 11,889 of 27,312 arcs in run release-2 (3,584 in run
  handoff-2 on the earlier placement): line inputs' setup and hold by up to 125 ps where the port buffers detour,
  every line input's setup in SCAN_SHIFT, and HRDATA's clock-to-output (up to 13.0 ps early). Every view is built
  and reads back into OpenROAD, and the partition's models agree within 8 ps (runs/release-2.rst).
- The top's mutants are caught 29 of 30 in the whole draw and 20 of 20 in control logic, the partition's 30 of 30
  and 20 of 20 (run bench-mutants-2). Survivor 3 of the top is equivalent at every legal reset length. The
  pulse-width monitor of the profile-switch runs watches the bench's own copy of the lane clock mux, so the
  netlist's lane clock is judged only by the sample and tone counts (runs/profile-switch.rst).
- CI passed in 29 min 35 s in its last rehearsal, with an empty HOME on a clean clone of commit e49d4b8, at low
  priority beside the top's detailed route and finish of run lepidolite_ec-route-7 (21 min 16 s on commit 18e63d4).
- RTL freeze is declared at commit ca0cf16, with the outline (the specification, section Floorplan). Later RTL changes
  need a reason from a report, a review or a failing test: commit f9e4159 (the window multiplier's constant bit, from
  the rtl check of run release-2) and commit f932486 (the host's event register, from the routed top's worst path).

## Tools

You need the tools installed on the `chip` machine: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

## Test command

```
make ci
```

This compares the limits with the specification's lock, runs the reference model's tests, runs `signoff run --only
lock,design,bench` at both levels, then runs the mutants and the coverage of both levels (coverage since RTL
freeze) beside the flow: `ec_line` through global
placement, its views, `signoff run --early` on both levels, and the top's floorplan, which `scripts/check_floorplan.py
--stage floorplan` holds to the floorplan and scan targets. On the floorplan the script judges the line-store regions and
the keep-out halos in place of the placed cells; `make lepidolite_ec-check` judges the placed top in full, outside CI.
CI runs it through `.ci/run`.

Outside CI, `make signoff` runs `flow/signoff.sh`: it builds both levels from a clean checkout to GDS with the
top's ECO (`make build-levels`), runs the sign-off command on the partition as soon as its flow has ended, beside
the top's build, and on the top once both have ended, with the project's own checks
(`make check-reset check-scan check-clocks check-flat check-detours check-targets`) and `make handoff`: the
four-state reset run in Icarus, the scan flush of every chain (18 at the top, through the eight partition copies),
clock insertion and skew per domain, mode and placement at SS, TT and FF on the routed databases, and the lane flops' mean at SS, flat timing of the
top with every partition copy's netlist and SPEF in each mode at SS and FF, each line port's buffer chain to its
partition pin on the top's placement against the straight distance (`scripts/port_detours.tcl`, 50 um), and the
targets that the command does not measure (utilization, channels, SLVT share, the IR drop summed over the levels).
Every step runs even after one has failed; `build/release/summary.txt` lists each step's result and duration, and
the run fails when any step failed. A top ECO that fails leaves the routed top before it to be signed off, and
counts as a failed step. `make signoff SIGNOFF_ARGS=--release` gives both sign-off runs the release bars, and `make
release-record RUN=NAME` writes the facts of such a run (steps, stage marks, each level's checks, hand-off views)
into `runs/NAME-summary.rst` (`scripts/release_record.py`).
`make check-clocks-estimate` measures the clock tree before routing with the flow's wire estimate, and the run record
on clock insertion and skew gives its correlation with the routed figures.
Each check has a bad case under `tests/cases/` that `make checks-bad` shows failing; `make signoff` runs them beside
the top's sign-off. A whole build and sign-off took 382 minutes on 15 cores in run release-2, when the partition's
sign-off and the bad cases still waited for the top's build and sign-off; the present order has been tried only
with stand-in commands, not in a whole run.

`make build-levels` runs `flow/build.sh`, which takes the partition through its whole flow, ECO included, and
synthesizes the top once the partition is globally placed. Each top stage reads the partition's timing views from
the partition stage that it waits for.

| Top stage | Partition views from |
|---|---|
| synthesis | global placement |
| floorplan, placement, clock tree, global and detailed routing | routed database before the ECO, with extracted parasitics |
| fill, final report and GDS, ECO | routed database after the ECO (the views that sign-off reads) |

The partition's abstract is the same at every stage, because it blocks M1 to M5 over the whole partition and keeps
the pins that the partition's floorplan placed. On eight cores the partition took 69 minutes to the end of its ECO,
and the top's own stages before detailed routing 63 minutes (runs ec_line-eco-2 and lepidolite_ec-grt-4).

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/ec_line/` and `build/handoff/lepidolite_ec/`
from each level's final database, the ECO's where it exists, as sign-off reads it. `make signoff` ends with it. The
top's views of each mode are written with the partition's hand-off views of the same mode and corner.

| File | Contents |
|---|---|
| `LEVEL.gds` | layout, the block's with the eight partitions merged |
| `LEVEL.lef` | abstract with the pins and the occupied layers blocked |
| `LEVEL_MODE_CORNER.lib` | timing model of FUNC_212, FUNC_106 or SCAN_SHIFT at SS, TT or FF |
| `LEVEL_MODE.sdc` | the mode's constraints in one file, resolved against the database |
| `LEVEL.v` | gate netlist |
| `LEVEL.spef`, `LEVEL_CORNER.spef` | extracted parasitics. The ASAP7 rules hold one process corner, so the corner names link to one file. |
| `LEVEL_pins.csv` | every pin with its side, order along that side, layer and position |
| `SOURCE` | the database and the commit that wrote the views |

Each timing model is written in an OpenROAD session of its own with one corner loaded. The models carry no driving
cell, no derate and no port budget, so you apply your own at the chip. Their clock-to-output arcs hold the latest
arrival only. Their supply ports are plain input pins without a `pg_pin` group. The resolved SDC keeps each port
budget's reference register and the driving cells.

`make handoff` then reads every abstract and model back into OpenROAD (`make handoff-read`) and compares the models'
line and AHB-Lite port arcs with flat timing of the hand-off netlists and parasitics at SS and FF (`make
check-liberty`, 8 ps tolerance). The pin lists hold the line pins to the PHY's order. `make handoff-bad` shows each of
these checks failing on a bad case under `tests/cases/`. In the release run release-2 (runs/release-2.rst) the
partition's models agree with flat timing within 8 ps on all 4,256 arcs; the block's differ by more than 8 ps on
11,889 of 27,312 arcs, at the line ports whose buffers detour, at every line input in SCAN_SHIFT and at HRDATA.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ec_pkg.sv` holds `HEAD_TAPS` and the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model (Python) |
| `doc/` | the specification, the interface, the integration notes, the design review table and the pin orders of run handoff-1 (generated) |
| `constraints/` | SDC per level and mode (FUNC_212, FUNC_106, SCAN_SHIFT) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl per level, with a shared library in `flow/lib/` |
| `signoff/` | sign-off configuration per level, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | the runs table and a record of each run that decided something |

`build/` holds every result and is never committed. Make it a link to a folder on a large disk before the first run.
