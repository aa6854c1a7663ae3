# Lepidolite-EC

Lepidolite-EC is an eight-line full-duplex G.fast echo canceller for ASAP7 at a 1,130.496 MHz lane clock. Each line has a
hardened partition, `ec_line`, with an 8-tap time-domain head (sign-error LMS) and a per-tone canceller. The top,
`lepidolite_ec`, keeps every line's per-tone coefficients in sixteen SEC-DED protected SRAMs, runs a window engine that
keeps those coefficients free of the head's taps, and gives a host access through a 32-bit AHB-Lite slave. Each line runs
in the 212 or the 106 profile, on CLK_HI or CLK_LO, chosen per line.

The design is not signed off. It has reached placement at both levels; the clock trees, routing and the sign-off run are
the next work.

![ec_line after placement](runs/pictures/ec_line_place.png)

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Tone rate | one tone every 4 lane cycles | 4 cycles | bench run workload |
| Error tone latency | 15 lane cycles | 10 cycles | bench run workload |
| Head error to tap update | 11 lane cycles | 9 cycles | bench run workload |
| Window visit of one line (212, 8 taps) | about 65,536 cycles | 65,890 cycles | bench run window |
| `ec_line` cells | about 25,000 planned (ceiling 50,000) | 24,676 after synthesis at HEAD_TAPS = 8 | run ec_line-place-2 |
| `ec_line` placed setup slack, FUNC_212, SS | -44 ps at placement | -4.1 ps | run ec_line-place-2 |
| `ec_line` placed setup slack, FUNC_106, SS | -44 ps at placement | +359.6 ps | run ec_line-place-2 |
| `ec_line` utilization | 58% | 58.5% after placement repair | run ec_line-place-2 |
| SLVT share of `ec_line` cells | 35% | 7.2% | run ec_line-place-2 |
| Top cells of its own | about 17,000 planned (limits file: 34,000) | 38,125 in the flow's synthesis | top trial placement |
| Insertion delay, skew, IR drop, hold | 590 ps, 100 ps, 2.5%, 0 ps | not measured yet | |

The records behind each figure are in [runs/](runs/index.rst). Every open item is listed in `signoff/pending`.

## What is open

- The top's trial placement on the partition's own views missed the placement goal by far: worst setup slack -868.6 ps
  at SS in both functional modes, 1,355 endpoints worse than -44 ps. The worst paths are the window engine's operand
  select, which fans out across its whole region (about 1.1 ns of repeaters), the host pipeline across the band
  (-794.7 ps) and the line stores along their 177 um channels (-261 to -508 ps). They need RTL changes: a registered
  select per multiplier and pipeline registers placed along the band.
- The top's own logic is 38,125 cells in the flow's synthesis, above the planned 17,000 and the 34,000 of the limits
  file.
- Scan chains are not stitched, and no clock tree, routing, GDS, IR-drop, power or full sign-off run exists yet.
- Mutants run in CI from this landing on; the survivors of the first mutant run of the block need better tests.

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
