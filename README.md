# Lepidolite-EC

Lepidolite-EC is an eight-line full-duplex G.fast echo canceller for ASAP7 at a 1,130.496 MHz lane clock. Each line has a
hardened partition, `ec_line`, with an 8-tap time-domain head (sign-error LMS) and a per-tone canceller. The top,
`lepidolite_ec`, keeps every line's per-tone coefficients in sixteen SEC-DED protected SRAMs, runs a window engine that
keeps those coefficients free of the head's taps, and gives a host access through a 32-bit AHB-Lite slave. Each line runs
in the 212 or the 106 profile, on CLK_HI or CLK_LO, chosen per line.

The design is not signed off. Release 1.0 is commit 8fa546a (run release-2, runs/release-2.rst): the partition
passed its whole sign-off with the release bars, and the block's ended in SIGNOFF FAIL, 23 passed.

The present RTL is that of commit 16b4fc8, which mends two faults of the lane after `rst_n` (design review rows G1
and G2). On it the partition signs off (run ec_line-eco-11, SIGNOFF PASS, 29 passed, setup +19.6 ps, hold +1.0 ps).
The top of run lepidolite_ec-trim-4 (runs/lepidolite_ec-trim-3.rst), the second trim round after the ECO on run
lepidolite_ec-route-9, ends its whole sign-off in SIGNOFF OPEN, 28 passed, with slack open under the FUNC_106 tool
rows alone (setup +20.6 ps at SS, hold +2.9 ps at FF outside FUNC_106). `make check-flat`, which stands in for those
rows, passes in every mode (setup +19.5 ps, hold +2.9 ps). `make check-clocks` passes every insertion limit and both
lane means, and misses only SCAN_CLK's skew at FF (125.0 ps against 100 ps). The scan flush of all 18 chains passes.

![lepidolite_ec routed, after its ECO and trim rounds (run lepidolite_ec-trim-4): eight partitions in two rows (blue), the sixteen coefficient SRAMs and the twiddle SRAM in the band between them (orange), the CLK_HI and CLK_LO trunks' routed wires (red)](runs/pictures/lepidolite_ec_floorplan.png)

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Tone rate | one tone every 4 lane cycles | 4 cycles | bench run workload |
| Error tone latency | 15 lane cycles | 11 cycles | bench run workload |
| Head error to tap update | 11 lane cycles | 9 cycles from the PHY's valid, 8 from the input register | bench run workload |
| Window visit of one line (212, 8 taps) | 68,812 cycles in the bench | 67,658 cycles | bench run window |
| Host wait states | 16 HCLK cycles | at most 9 measured, 14 by the specification's count | bench runs host and host_wait |
| `ec_line` cells | about 25,000 planned (ceiling 50,000) | 25,083 after synthesis at HEAD_TAPS = 8 (25,209 on run ec_line-eco-5, before commit 16b4fc8) | run ec_line-full-1 |
| `ec_line` sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run release-2 (and ec_line-release-2) |
| `ec_line` sign-off, with the top's share of the line budget and the legs' hold spread | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, on the present RTL (run again on the same layout after a comment change in the line store) | run ec_line-eco-11 |
| `ec_line` setup slack, SS, every mode | 0 ps | +19.6 ps routed, after the ECO (run ec_line-eco-9: +20.9 ps; run ec_line-eco-7: +14.8 ps; release-2: +18.3 ps) | run ec_line-full-1 (sign-off) |
| `ec_line` hold slack, every mode and corner | 0 ps | +1.0 ps after the ECO (line_sample_valid to a head pending flag in SCAN_SHIFT at FF; output hold +1.6 ps at coef_inc_im[7] in FUNC_106 at FF), with 68 ps of hold uncertainty between the two clock legs and line_sample_valid's input -min at -50 ps (run ec_line-eco-9: +2.4 ps) | run ec_line-full-1 (sign-off) |
| `ec_line` utilization | 58% of the routed core | 57.3% routed (sign-off's cell area over the core); 52.9% placed on run ec_line-eco-5; run ec_line-eco-9: 57.6% routed (`make check-targets`) | runs ec_line-eco-5, ec_line-full-1 |
| `ec_line` lane tree, pin to latest lane flop | 250 ps share | 223.4 ps (FUNC_212), 224.9 ps (FUNC_106) at SS, mean 205.5 ps; skew within 37.6 ps at SS, TT and FF | run ec_line-full-1 (`make check-clocks-ec_line`) |
| `ec_line` die | at most 6,450 um2 | 6,443.8 um2 | run ec_line-eco-5 |
| Block die | at most 179,000 um2 | 177,703 um2 (596.16 x 298.08 um) | run release-2 (sign-off) |
| SLVT share of cells | at most 35% | 13.0% partition, 16.1% top, 13.7% over the eight partitions and the top (272,005 cells) | run lepidolite_ec-trim-4 (`make check-targets`) |
| Top cells of its own, and cells of the block | about 17,000 for the top and about 217,000 placed instances for the block (the requirements' estimates); about 45,000 and 265,000 in the revised plan (specification, section Partitions) | top 45,487 in synthesis, 2.7 times the requirements' 17,000; block 272,005 cells placed and routed (eight partitions and the top), 1.25 times 217,000 | runs lepidolite_ec-synth-2, lepidolite_ec-trim-4 (`make check-targets`) |
| Block sign-off | SIGNOFF PASS | **open**: SIGNOFF OPEN, 28 checks passed, slack open under the FUNC_106 tool rows alone | run lepidolite_ec-trim-4 (sign-off) |
| Top router violations | 0 | 0, after the ECO routed the whole top again and after each trim round | run lepidolite_ec-trim-4 (flow report) |
| Top setup slack routed, every mode, SS | 0 ps | +20.6 ps (run lepidolite_ec-eco-9, after the ECO: +20.3 ps) | run lepidolite_ec-trim-4 (sign-off) |
| Top setup and hold at global route (flow estimate) | 0 ps | setup +0.5 ps, hold +6.0 ps; run lepidolite_ec-route-6: -43.3 ps and -18.5 ps | run lepidolite_ec-grt-7 |
| Top setup (SS) and hold (FF), FUNC_212, routed before the ECO | 0 ps | -12.6 ps on 12 endpoints, -8.8 ps on 56 (run lepidolite_ec-route-5 before its ECO: -51.5 ps and -33.7 ps) | run lepidolite_ec-route-7 (sign-off's slack check alone) |
| Top hold slack routed, FUNC_212, FF | 0 ps | +2.9 ps (a host register into window_run); -4.4 ps on 5 endpoints after the ECO alone (run lepidolite_ec-eco-9), -14.6 ps on 1 after the first trim round (run lepidolite_ec-trim-3) | run lepidolite_ec-trim-4 (sign-off) |
| Top hold slack routed, SCAN_SHIFT, FF | 0 ps | +2.9 ps, the same path | run lepidolite_ec-trim-4 (sign-off) |
| Insertion delay, pin to every sink, FUNC_212 and FUNC_106, at SS, TT and FF (SS is the latest) | 590 ps | CLK_HI 511.9 to 572.3 ps, CLK_LO 532.2 to 584.9 ps; before the ECO 511.4 to 577.9 ps and 521.1 to 562.3 ps (run lepidolite_ec-route-9) | run lepidolite_ec-trim-4 (`make check-clocks`) |
| Skew per domain across top and partitions, every mode at SS, TT and FF | 100 ps | **missed** by SCAN_CLK at FF (125.0 ps; 84.8 ps at TT, 60.4 ps at SS); CLK_HI at most 61.9 ps, CLK_LO 52.7 ps, HCLK 6.9 ps at any corner | run lepidolite_ec-trim-4 (`make check-clocks`) |
| Lane flops' mean, SS (PHY balanced to 590 ps) | at least 540 ps | 549.6 ps (FUNC_212), 556.8 ps (FUNC_106); before the ECO's CLK_LO pads 549.0 and 537.1 ps (run lepidolite_ec-route-9) | run lepidolite_ec-trim-4 (`make check-clocks`) |
| Flat timing across both levels, every mode at SS and FF (stands in for FUNC_106 budgets) | 0 ps | setup +19.5 ps, hold +2.9 ps; through a partition pin, hold +5.9 ps at FF in FUNC_106 on line 3's coef_inc_im[1] | run lepidolite_ec-trim-4 (`make check-flat`) |
| Static IR drop summed over the levels | 2.5% | 1.28% (0.34% partition, 0.94% top, the top carrying each partition's power) | runs ec_line-eco-11, lepidolite_ec-trim-4 (`make check-targets`) |

The records behind each figure are in [runs/](runs/index.rst). Every open item is listed in `signoff/pending`.

## What is open

Every open item has a row in `signoff/pending`, and the runs behind each figure are in [runs/](runs/index.rst).

- SCAN_CLK's skew at FF. The HCLK registers take SCAN_CLK through the HCLK root mux and a buffer chain matched to
  the CLK_HI trunk at SS, and the chain's cells speed up more than the trunk's wires at faster corners. On run
  lepidolite_ec-trim-4 the skew is 60.4 ps at SS, 84.8 ps at TT and 125.0 ps at FF, against 100 ps. A leg that
  tracks the trunk across corners is a change of the clock plan and has been neither reviewed nor built.
- FUNC_106 at the top (rows starting with `tool:`). The command's at_mean_arrival leaves out the pins of hardened
  blocks, and every CLK_LO register of the top is inside a partition, so the FUNC_106 line budgets count from the
  ideal CLK_LO edge and every line input misses hold by the clock's arrival at the partition pin (-427.4 ps at SS106,
  -344.1 ps at FF106 and -369.6 ps at TT106 on 856 endpoints each, run lepidolite_ec-trim-4, signoff 1.6d).
  `make check-flat` stands in for these rows and passes.
- The block's SCAN_SHIFT timing models miss flat timing by more than 8 ps on 1,398 of 27,312 arcs, up to 16.2 ps
  (`make handoff` on run lepidolite_ec-trim-4). The partition's shift model relates each line arc to both of its
  clock pins, which carry SCAN_CLK at different arrivals at the top. Every view is built, its pins follow the PHY's
  order, and it reads back into OpenROAD. The partition's models agree with flat timing within 8 ps on all 4,256
  arcs.
- The partition's timing views carry no derate inside the partition, since the STA's model writer sets
  set_timing_derate aside (review row F5), so the top reads checks at partition pins without the partition's share of
  the 5%. Flat timing covers it: the closest path through a partition pin is line 3's coef_inc_im[1] into the store
  at +5.9 ps of hold (FF, FUNC_106).
- The ECO routes the whole top again, which moves endpoints that passed its measurement by a few ps (review row F2)
  and every sink of a trunk by up to 8 ps (review row F3). Two trim rounds follow it: the first mends hold and clock
  leaves and the second measures its layout and chains hold alone, since a new clock driver moves its registers'
  clock after the first round's measurement (runs/lepidolite_ec-trim-3.rst). The ECO hangs the host's lockup latch on
  the net ahead of its leaf buffer when its clock comes later than 575 ps (review row F4).
- The top's mutants are caught 29 of 30 in the whole draw and 20 of 20 in control logic, the partition's 30 of 30
  and 20 of 20 (run bench-mutants-2). Survivor 3 of the top is equivalent at every legal reset length. The
  pulse-width monitor of the profile-switch runs watches the bench's own copy of the lane clock mux, so the
  netlist's lane clock is judged only by the sample and tone counts (runs/profile-switch.rst).
- A `make signoff` from a clean clone has not run to its end since the release, and takes longer than 8 hours now.
  On the present RTL, run lepidolite_ec-route-9 took 3 hours to the routed top (the partition's whole flow and
  sign-off beside it), its ECO 94 minutes, the two trim rounds about 90 and 80 minutes on 12 threads, and the top's
  sign-off 36 minutes on 12 cores.
- CI passed in its latest rehearsal with an empty HOME on a clean clone of commit 76fb227 (16 min 29 s on 13
  cores).
- `make lepidolite_ec-tie` ties the trunk buffers' supply pins on an ECO database written before the ECO did so
  itself. No present layout needs it; it runs at commit 7393320, on run lepidolite_ec-eco-1's database.
- RTL freeze is declared at commit ca0cf16, with the outline (the specification, section Floorplan). Later RTL changes
  need a reason from a report, a review or a failing test: commit f9e4159 (the window multiplier's constant bit, from
  the rtl check of run release-2), commit f932486 (the host's event register, from the routed top's worst path) and
  commit 16b4fc8 (the lane after `rst_n`, from the bench runs reset_each and reset_min, whose second parts fail on
  the RTL before it).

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
top's ECO and the two trim rounds after it (`make build-levels`), runs the sign-off command on the partition as soon as its flow has ended, beside
the top's build, and on the top once both have ended, with the project's own checks
(`make check-reset check-scan check-clocks check-flat check-detours check-targets`) and `make handoff`: the
four-state reset run in Icarus, the scan flush of every chain (18 at the top, through the eight partition copies),
clock insertion and skew per domain, mode and placement at SS, TT and FF on the routed databases, and the lane flops' mean at SS, flat timing of the
top with every partition copy's netlist and SPEF in each mode at SS and FF, each line port's buffer chain to its
partition pin on the top's placement against the straight distance (`scripts/port_detours.tcl`, 50 um), and the
targets that the command does not measure (utilization, channels, SLVT share, the IR drop summed over the levels).
Every step runs even after one has failed; `build/release/summary.txt` lists each step's result and duration, and
the run fails when any step failed. A top ECO that fails leaves the routed top before it to be signed off, and a
trim round that fails the ECO's layout; either counts as a failed step. `make signoff SIGNOFF_ARGS=--release` gives both sign-off runs the release bars, and `make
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
from each level's final database, the ECO's (at the top, the second trim round's) where it exists, as sign-off reads it. `make signoff` ends with it. The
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
