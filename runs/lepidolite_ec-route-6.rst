=====================================================================
lepidolite_ec-route-6 and -grt-7: new line budgets, a later lane mean
=====================================================================

These runs take the fixes found on run lepidolite_ec-route-5 into a new build
of both levels, on the present RTL (with the host's event register of commit
f932486):

- the partition's line inputs carry the top's share of the line budget
  (input -max 115 ps above the 40% of the lane period, input -min -30 ps;
  specification, section Timing budget), and the partition was built again
  from synthesis (run ec_line-eco-7);
- the top's lane-mean target at the tree step is 570 ps, since the routed
  mean of run lepidolite_ec-route-5 came 24.8 ps below its estimate;
- the ECO takes SCAN_SHIFT and the SI pins, gives every slow net a repeater
  and strengthens the drivers of clock nets that are slow at TT, and
  ``make check-clocks`` judges the lane flops' mean (commit a8af78c).

Run lepidolite_ec-route-6 (commit 8659bb0 for the flow up to routing) was
stopped in detailed routing, which did not converge in the window engine's
region. Run lepidolite_ec-grt-7 places the top again at a placement density of
0.60 (commit 18e63d4) on the rebuilt partition's views. Neither reached an ECO
or a sign-off of the top. None of this is a ``make signoff`` from a clean
clone: the stages ran one by one in a build folder of their own.

Partition (run ec_line-eco-7)
=============================

The partition was built again from synthesis on commit 8659bb0, whose only
partition change is its line-input budget (specification, section Timing
budget): input -max 115 ps above the 40% of the lane period, input -min
-30 ps. It ran in a build folder of its own, six threads for the flow and four
for the ECO, beside the top's stages up to detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Took
     - Result
   * - Synthesis, floorplan, placement
     - 6 min
     - 25,209 cells in synthesis
   * - Clock tree, 846 hold buffers (+2.7% area) for the -30 ps line-input hold
     - 3 min
     - setup +6.2 ps
   * - Global and detailed route, fill, final report and GDS
     - 32 min
     - setup +0.5 ps at global route
   * - ECO: nine measurement sessions (three modes at SS, TT and FF), 46 hold
       chains, test_mode split
     - 28 min
     - flow report: setup +14.8 ps
   * - Views, one corner and mode a session
     - 2 min
     - abstract identical to the previous partition's (byte for byte)

Sign-off of the rebuilt partition, on four threads beside the top's detailed
route (34 min)::

   SIGNOFF PASS ec_line: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Setup +14.8 ps (FUNC_212 SS), hold +1.4 ps (FUNC_106 FF), 57.5% of the core
in cells, 3.72 mW, IR drop 0.37% VDD and 0.45% VSS. line_sample_valid now
reaches the head's sign registers with +35.2 ps at the tighter budget, that is
+150.2 ps at the 40% alone, where the previous partition had +84.0 ps: its
path is 66 ps shorter. Its hold at FF is +3.0 ps at the -30 ps budget.

The abstract of the rebuilt partition is identical to the previous one's, so
the top of run lepidolite_ec-route-6 was placed and routed on the previous
partition's views, and the rebuilt partition was to replace it before the
top's finish.

Top, run lepidolite_ec-route-6
==============================

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Took
     - Result
   * - Synthesis, floorplan, placement (8 threads)
     - 13 min
     -
   * - Clock tree: root padding to the lane-mean target, register taps and
       leaves, HCLK scan leg, repair
     - 10 min
     - lane flops' mean 568.9 ps in the estimate (two root buffers a leg;
       run lepidolite_ec-route-5: 531.3 ps, none); HCLK scan leg 17 buffers;
       6,111 hold buffers; setup -127.7 ps (u_host.u_registers/corrected_seen[3])
   * - Global route and repair
     - 26 min
     - 0 overflow; setup -43.3 ps (u_store/window_delta_column[102]), TNS
       -172.4 ps on 7 endpoints (run lepidolite_ec-grt-6: -102.4 ps); hold
       -18.5 ps (u_line4/line_sample_valid, previous partition's views)
   * - Detailed route, 10 threads (peak 26.9 GB)
     - stopped after 147 min
     - 21,513 violations after the first pass, then 6,144, 5,061, 1,975,
       1,297, 963, 659, 588, 471, 402 and 319 after the eleventh

The first passes went as in run lepidolite_ec-route-5, but from the fourth on
each pass took 7 to 9 minutes on little more than two threads and removed only
about a fifth of what was left (run lepidolite_ec-route-5 reached 50 after its
fourth pass and 0 after its ninth, 66 min in all). The report of the fifth pass
puts every marker in one 25 x 75 um area at x 275 to 300 um, y 100 to 175 um
(Lef58EolKeepOut 419, shorts 239, metal spacing 139, end-of-line spacing 82,
cut spacing 73), 1,651 of the nets named there inside u_window. That is the
west part of the window engine's region, beside the twiddle SRAM's pins.

Cell area in 25 um squares of the globally routed databases (a probe over the
database, not a committed check):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Square, x 275 to 300 um
     - lepidolite_ec-route-5
     - lepidolite_ec-route-6
   * - y 100 to 125 um
     - 65.6%
     - 66.4%
   * - y 125 to 150 um
     - 55.9%
     - 61.6%
   * - y 150 to 175 um
     - 61.0%
     - 66.1%
   * - y 175 to 200 um
     - 57.2%
     - 66.2%

No other square of the die holds more than 50%. The window region holds about
the same cells in both runs (2,920 um2 against 2,883 um2: 17,538 window cells,
909 hold and 838 repair buffers against 17,508, 709 and 695), so the column is
denser by placement, not by content. The placement density of 0.65 lets the
global placer fill its bins to about that figure, and the window engine packs
towards the twiddle SRAM. The run was stopped; the flow places the top at 0.60
(commit 18e63d4).

The ECO on run lepidolite_ec-route-5's database
===============================================

The new ECO (commit a8af78c) was run on run lepidolite_ec-route-5's routed
top, stopped before routing (``ECO_STOP_BEFORE_ROUTE=1``), with that run's
measurements and a new FUNC_212 measurement at TT:

- 760 hold endpoints get chains, 1,556 BUFx2 in all, among them the host's D
  pins in shift (command_address[5] at -75.4 ps with 10 buffers) and 17 SI
  pins; 8 line_sample_valid pins are left, since their setup at SS could not
  pay for a chain, and FUNC_106's 1,712 partition pins as before;
- the 8 slow nets each get a BUFx12f, halfway to a single load (net12760, the
  host_word wire, 335.3 um from its driver);
- 373 register clock pins on 42 clock nets are over 55 ps at TT; the drivers
  of those nets take a larger size (BUFx16f to BUFx24, the leaf pads BUFx4 to
  BUFx8 in the final code).

The signoff command's clock pin slew at TT, 103.45 ps at
u_host.u_registers/u_hreset.u_sync.meta, is the ECO measurement's worst
register pin as well (clknet_leaf_12_clk_hi_sinks_host_regs, 103.45 ps).

``make check-clocks`` now fails a lane flops' mean under 540 ps. Run on run
lepidolite_ec-route-5's databases with a limit of 600 ps (the bad case of
``make check-clocks-bad``, FUNC_212 at SS, 3 min 39 s), it fails::

   FAIL FUNC_212 SS CLK_HI lane flops mean: 506.5 ps over 20400 sinks, at least 600.0 ps

and with the default limit run lepidolite_ec-route-5's layout would fail the
check as well (506.5 ps against 540 ps).

Top, run lepidolite_ec-grt-7
============================

The same synthesis, placed again from the floorplan at a placement density of
0.60 on the rebuilt partition's views (commit 18e63d4), 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Took
     - Result
   * - Floorplan and placement
     - 11 min
     - HPWL 779,842 um after detailed placement
   * - Clock tree and repair
     - 8 min
     - lane flops' mean 568.8 ps in the estimate (two root buffers a leg);
       HCLK scan leg 17 buffers; 4,117 hold buffers (run lepidolite_ec-route-6:
       6,111); setup -3.4 ps, hold +4.0 ps after repair
   * - Global route and repair
     - 14 min
     - 0 overflow, 961,025 um; setup +0.5 ps (TNS 0), hold +6.0 ps after
       716 hold buffers

Setup and hold at global route are met for the first time at the top (flow
SDC, SS for setup and FF for hold, estimated parasitics), against -43.3 ps and
-18.5 ps in run lepidolite_ec-route-6 and -102.4 ps in run lepidolite_ec-grt-6.
The line_sample_valid pins, which missed hold at every global route so far, are
no longer the worst: the rebuilt partition's views carry its own hold delay on
the line inputs.

The window engine's densest column now holds 55.1 to 61.3% of cell area in
25 um squares (x 275 to 300 um, y 100 to 200 um), against 61.6 to 66.4% in run
lepidolite_ec-route-6 and 55.9 to 65.6% in run lepidolite_ec-route-5, which
routed clean.

Top, run lepidolite_ec-route-7: run lepidolite_ec-grt-7 routed
==============================================================

The top of run lepidolite_ec-grt-7 was routed on 14 threads (commit 18e63d4
for the flow files that it used; 64 min, peak 26.9 GB): 16,150 violations
after the first pass, 2,675 after the second, 0 after the ninth, 860,150 um
of wire. Fill, final report and GDS took 8 min, with the rebuilt partition's
GDS. The ECO has not run on it, so its figures are those before the ECO.

Flow report (6_finish.rpt): setup -12.65 ps with TNS -82.4 ps on 12
endpoints, 143 hold and 11 slew violations (run lepidolite_ec-route-5 before
its ECO: -51.5 ps, TNS -232.9 ps, 350 hold and 19 slew).

Sign-off's timing and electrical checks alone, on the routed top before the
ECO (``signoff run signoff/lepidolite_ec.toml -D variant=base --only
slack,clocks,electrical``, 10 threads; no sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - lepidolite_ec-route-5, after its ECO
     - lepidolite_ec-route-7, before the ECO
   * - Setup, FUNC_212 and FUNC_106 at SS
     - -36.9 ps, 13 endpoints
     - -12.6 ps, 12 endpoints (u_store/g_line[3].u_line encode_select to a
       check bit, inside a line store)
   * - Hold, FUNC_212 at FF
     - -33.2 ps, 16 endpoints (line_sample_valid)
     - -8.8 ps, 56 endpoints (SRAM write data); no line_sample_valid pin
   * - Hold, SCAN_SHIFT at FF
     - -75.1 ps, 147 endpoints
     - -92.2 ps, 212 endpoints (command_address D), before the ECO that
       now takes shift
   * - Hold, SCAN_SHIFT at SS
     - -36.6 ps, 12 endpoints
     - -34.2 ps, 8 endpoints (HRESETn to the reset synchronizer)
   * - Output hold, SCAN_SHIFT at FF
     - pass
     - -20.7 ps on scan_out[16]
   * - Hold, FUNC_106 (tool row)
     - -430.1 ps (SS106)
     - -449.2 ps (SS106), 856 endpoints
   * - Slew over 320 ps at SS
     - 10 pins, worst 466.6 ps
     - 7 pins, worst 387.7 ps (u_store/g_line[6].u_line/read_index[6] D)
   * - Clock pin slew at TT, 60 ps
     - 103.5 ps, 221 of 9,051 pins
     - 100.0 ps, 82 of 9,067 pins (u_store/window_data_column[56]), before
       the ECO that now resizes those drivers; port skew passes in every mode

``make check-clocks`` on this routed top before the ECO (the partition of run
ec_line-eco-7): FAIL, on one item. The lane flops' mean at SS is 546.3 ps in
FUNC_212 (run lepidolite_ec-route-5: 506.5 ps) and 535.0 ps in FUNC_106,
which misses 540 ps by 5.0 ps. Every functional sink is within 590 ps
(CLK_HI 499.6 to 581.0 ps, skew 81.4 ps; CLK_LO 512.5 to 584.5 ps, skew
72.0 ps in FUNC_106); HCLK 6.1 ps, SCAN_CLK 90.3 ps. The trunks reach the
partition pins at 339.2 to 360.2 ps on CLK_HI and 319.9 to 363.9 ps on CLK_LO:
the twin trunks get the same root padding, and CLK_LO's lines spread 23 ps
more. The per-placement excerpt runs/lepidolite_ec-clock-placements.txt
(``make clock-excerpt``) held this run's figures and now holds a later
run's (its first line names it), and the floorplan picture in the README is this
routed top's (``make lepidolite_ec-floorplan-picture``).

What stays open
===============

- The ECO of commit a8af78c, then the whole sign-off, flat timing, the scan
  flush, ``make check-targets`` and the hand-off views on the routed top of
  run lepidolite_ec-route-7.
- The lane flops' mean in FUNC_106 (535.0 ps): the CLK_LO trunk needs a pad
  of its own, or its lines balanced to CLK_HI's.
- SCAN_SHIFT hold at FF behind the HCLK scan leg: the ECO's chains stand in
  for a leg that tracks the CLK_HI trunk across corners.
- Setup inside line store 3 (-12.6 ps) and 7 slew pins on store 6's read
  index, for the ECO's repeaters or the flow's repair.
