# Lepidolite-EC

Lepidolite-EC is an eight-line full-duplex G.fast echo canceller for ASAP7 at a 1,130.496 MHz lane clock. Each line has a
hardened partition, `ec_line`, with an 8-tap time-domain head (sign-error LMS) and a per-tone canceller. The top,
`lepidolite_ec`, keeps every line's per-tone coefficients in sixteen SEC-DED protected SRAMs, runs a window engine that
keeps those coefficients free of the head's taps, and gives a host access through a 32-bit AHB-Lite slave. Each line runs
in the 212 or the 106 profile, on CLK_HI or CLK_LO, chosen per line.

The design is not signed off. The partition is routed to GDS, has a scripted ECO and its hand-off views, and its
whole sign-off run gives SIGNOFF PASS (run ec_line-eco-1). The top's own logic is placed within the goal in
both functional modes after a third round of re-pipelining; a top of the previous RTL went through its clock tree and
global route into detailed routing, and no top has a GDS or a sign-off run yet.

![lepidolite_ec after the clock tree: eight partitions in two rows, the SRAM band between them, M1, M4 to M6](runs/pictures/lepidolite_ec_cts.png)

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Tone rate | one tone every 4 lane cycles | 4 cycles | bench run workload |
| Error tone latency | 15 lane cycles | 11 cycles | bench run workload |
| Head error to tap update | 11 lane cycles | 9 cycles | bench run workload |
| Window visit of one line (212, 8 taps) | 68,812 cycles in the bench | 67,658 cycles | bench run window |
| `ec_line` cells | about 25,000 planned (ceiling 50,000) | 25,209 after synthesis at HEAD_TAPS = 8, 26,625 placed | run ec_line-route-1 |
| `ec_line` setup slack, FUNC_212, SS | 0 ps | +6.7 ps routed | run ec_line-route-1 |
| `ec_line` setup slack, FUNC_106, SS | 0 ps | +316.3 ps routed | run ec_line-route-1 |
| `ec_line` hold slack, every mode and corner | 0 ps | +2.3 ps (FUNC_106, FF) after the ECO, -3.3 ps before it | runs ec_line-eco-1, ec_line-route-1 |
| `ec_line` utilization | 58% | 58.5% placed, 63.3% of the core in cells routed | runs ec_line-place-2, ec_line-route-1 |
| `ec_line` lane tree, pin to flops | 290 ps share | 268.7 ps mean, 290.8 ps latest (FUNC_212) | run ec_line-route-1 |
| `ec_line` static IR drop | 0.8% | 0.51% | run ec_line-route-1 |
| SLVT share of cells | 35% | 7.2% partition, 16.8% top placed | runs ec_line-place-2, lepidolite_ec-place-3 |
| Top cells of its own | about 17,000 planned (limits file: 34,000) | 45,310 in synthesis | run lepidolite_ec-place-4 |
| Top setup slack at placement, FUNC_212 and FUNC_106, SS | -44 ps | -3.4 ps in both, one endpoint (scan ports left out as in the functional modes) | run lepidolite_ec-place-4 |
| Top setup and hold after global route and repair, FUNC_212, SS | 0 ps | -66.6 ps (72 endpoints), hold -26.6 ps | run lepidolite_ec-grt-1 |
| Insertion delay, pin to every flop | 590 ps | about 634 ps with the flow's clock wire estimate, about 790 ps with the platform's (`make check-clocks`) | run lepidolite_ec-cts-1 |
| Skew across top and partitions | 100 ps | 459 ps at the top's tree, platform estimate (`make check-clocks`) | run lepidolite_ec-cts-1 |
| IR drop summed over the levels, top hold after routing | 2.5%, 0 ps | not measured yet: the top is not routed | |

The records behind each figure are in [runs/](runs/index.rst). Every open item is listed in `signoff/pending`.

## What is open

- A third round of re-pipelining (window multipliers split over two cycles, the line store's grants and selects in
  flops of their own) placed the top's own logic at -3.4 ps in FUNC_212 at SS (run lepidolite_ec-place-4), against
  -161.6 ps for the previous RTL, and at -3.4 ps in FUNC_106. Its clock tree and routing were not run yet. The top
  that is in detailed routing is the previous RTL's, and it has no sign-off run yet.
- A host coefficient write could wait without bound while the lane sent increments back to back to one bank (review
  case C7). The store now bounds it and bench run host_wait covers it, but the specification's count gives 18 HCLK
  wait states against the interface's 16, which so far rests on measurement (8 to 9).
- The routed partition (run ec_line-route-1) missed hold by 1.0 to 3.3 ps on one scan input and the fast corner's slew
  limit by 8 ps on one net. The ECO stage (`make ec_line-eco`) delays that input and splits that net on the routed
  database, and its whole sign-off run then gives SIGNOFF PASS (run ec_line-eco-1).
- The insertion from the block pin is about 634 ps against the 590 ps that the PHY blocks are balanced to: the twin
  trunks take about 364 ps from the west pins to the partitions' clock pins.
- The top's own logic is 43,829 cells in synthesis, above the planned 17,000 and the 34,000 of the limits file.
- The top's mutants pass their bars (28 of 30 caught, 18 of 20 in control logic, bar 70%, on the frozen RTL with the
  present bench). Survivor 3 is equivalent at every legal reset length. Survivors 6 and 107 show only when a host
  write lands in the one or two cycles before a visit starts by itself, which costs a whole visit of bench time beyond
  the 40 s budget. Survivor 108 inverts a term of line 7's slot ready logic in the line store, so that slot 0 writes its sum a
  second time and is freed under the next increment. Only a window request can take the slot in that cycle, so bench
  run window now also visits line 7 in the 106 profile beside its lane, and fails on that mutant with 1,158 errors.
  The same inversion in slot 1, or in lines 0 to 5, still passes every run, and the words that the window visits on
  line 7 are not checked against the model. Bench run
  host_wait forwards an earlier increment's sum about 140 times a line and fails if it stops doing so, but no run lets
  the window engine and a lane increment meet on one word, so a mutant of that case would survive. The partition
  catches 29 of 30 and 20 of 20; its survivor 7 inverts a clock gate's test enable, which no run raises.
- CI takes about 27 minutes on a clean clone, above the 20 it aims at; most of it is the top's mutants.
- RTL freeze is declared at commit ca0cf16, with the outline (the specification, section Floorplan). Later RTL changes
  need a reason from a report, a review or a failing test. The partition's routed cells fill 63.3% of its core against
  the 58% target, and the outline is kept at the placed size.

## Tools

You need the tools installed on the `chip` machine: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off command
`signoff`, which is the project's sign-off. Only its SIGNOFF PASS signs the design off.

## Test command

```
make ci
```

This compares the limits with the specification's lock, runs the reference model's tests, runs `signoff run --only
lock,design,bench` at both levels, then runs the mutants of both levels beside the flow: `ec_line` through global
placement, its views, `signoff run --early` on both levels, and the top's floorplan, which `scripts/check_floorplan.py
--stage floorplan` holds to the floorplan and scan targets. On the floorplan the script judges the line-store regions and
the keep-out halos in place of the placed cells; `make lepidolite_ec-check` judges the placed top in full, outside CI.
CI runs it through `.ci/run`.

Outside CI, `make signoff` builds both levels from a clean checkout to GDS (`make build-levels`), runs the
sign-off command at each level and then the project's own checks (`make checks`): the four-state reset run in
Icarus, the scan flush of every chain (18 at the top, through the eight partition copies), clock insertion and skew
per domain and mode for each placement, flat timing of the top with every partition copy's netlist and SPEF in each
mode at SS and FF, and the targets that the command does not measure (utilization, channels, SLVT share, the IR drop
summed over the levels).
Each check has a bad case under `tests/cases/` that `make checks-bad` shows failing. A whole build and sign-off takes
hours.

`make build-levels` runs `flow/build.sh`, which takes the partition through its whole flow, ECO included, and starts
the top as soon as the partition is globally placed. Each top stage reads the partition's timing views from the
latest partition stage that it waits for.

| Top stage | Partition views from |
|---|---|
| synthesis and floorplan | global placement |
| placement | placement |
| clock tree | clock tree |
| global and detailed routing | routed database before the ECO, with extracted parasitics |
| fill, final report and GDS | routed database after the ECO (the views that sign-off reads) |

The partition's abstract is the same at every stage, because it blocks M1 to M5 over the whole partition and keeps
the pins that the partition's floorplan placed. On eight cores the partition took 69 minutes to the end of its ECO,
and the top's own stages before detailed routing 63 minutes (runs ec_line-eco-2 and lepidolite_ec-grt-4).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ec_pkg.sv` holds `HEAD_TAPS` and the sizes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model (Python) |
| `doc/` | the specification, the interface and the design review table |
| `constraints/` | SDC per level and mode (FUNC_212, FUNC_106, SCAN_SHIFT) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl per level, with a shared library in `flow/lib/` |
| `signoff/` | sign-off configuration per level, the specification's limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | the runs table and a record of each run that decided something |

`build/` holds every result and is never committed. Make it a link to a folder on a large disk before the first run.
