=====================================================================================
ec_line-eco-9, lepidolite_ec-eco-8 and -trim-2: line_sample_valid's hold, long leaves
=====================================================================================

Run ec_line-eco-9 is the partition's ECO again on the routed base of run ec_line-eco-7, with line_sample_valid's
input -min at -50 ps where the other line inputs keep -30 ps (commit 57e652a, the specification, section Timing
budget). Run lepidolite_ec-eco-8 is the top's ECO again on the routed base of run lepidolite_ec-route-7 with run
ec_line-eco-9's views, every mode and corner measured again, and a new rule for second drivers on long clock leaves.
Run lepidolite_ec-trim-2 is the trim round on it. They ran in a build folder of their own, stage by stage; the
sign-offs below are ``signoff run signoff/ec_line.toml --record -j 4`` and ``signoff run signoff/lepidolite_ec.toml
--record -j 9`` on that folder. None of this is a ``make signoff`` from a clean clone.

Why line_sample_valid
=====================

``make check-flat`` on run lepidolite_ec-trim-1 missed setup by 9.0 ps at SS in FUNC_212 on seven paths from
line1_sample_valid and line5_sample_valid into the head's sign count and sign flags, where the top's sign-off read
+15.6 ps at u_line1/line_sample_valid. Both read the same launch (980.7 ps at SS, the port's budget counted from
different registers that arrive 10.5 ps apart, with input delays that differ by the same amount), the same port
buffer, the same two hold buffers of the top's ECO (57.0 ps) and the same partition pin arrival of the capture
clock. They part inside the partition: flat timing takes 303.5 ps from the pin to the sign count's D pin and
181.3 ps from the partition's clock pin to its clock pin, each with the 5% derate, where the partition's view
carries a setup of 116.0 ps at that pin, which the same two paths give without derate (289.0 - 190.8 + 18.6 =
116.8 ps). The STA's model writer sets set_timing_derate aside: a view written from the same database with the
derate added to the view's constraints came out byte for byte the same. The top's view of a partition pin is
therefore short by the derate on the partition's own part of the path.

The port needs its hold buffers because of the short paths from line_sample_valid to the head's pending flags,
which leave the sign path after two cells; a buffer at the top delays both branches. The partition now takes 20 ps
more of the top's hold on this pin, and its ECO puts the delay on the pending flags' branches alone.

ec_line-eco-9
=============

The partition's ECO measured line_sample_valid's pending flags 16.2 ps (pending[1]) and 12.4 ps (pending[0]) short
at FF against the new -50 ps, and delayed each with two BUFx2 (it counts three for pending[1] and keeps 100 ps of
setup at SS, which leaves room for two). A first attempt with -60 ps measured them 26.2 ps and 22.4 ps short and had
room for two of the four buffers that it counted; it was stopped during its route, before it wrote anything, and
the budget set to -50 ps. The sign flags, which share the pin's first two cells with the pending flags, are not
listed at -50 ps (hold within 5 ps); at -60 ps they were, at 1.7 ps, and their setup at SS, 32.6 ps against the
partition's budget, left no room for a buffer.

Sign-off (``--record -j 4``, signoff 1.6d): SIGNOFF PASS, 28 passed, as run ec_line-eco-8. Setup +20.9 ps at SS,
hold +2.4 ps (the coef_inc_im[9] output in FUNC_106 at FF, as before), 442 cells added by the ECO (434 before), cell
area 3,596.6 um2, 57.9% of the core. The abstract is byte for byte run ec_line-eco-8's.

What the top's ECO did
======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - lepidolite_ec-eco-7
     - lepidolite_ec-eco-8
   * - Measurements
     - run lepidolite_ec-eco-5's at SS and FF, FUNC_212 at TT again
     - every mode and corner again, with run ec_line-eco-9's views
   * - Hold endpoints below 6 ps (measured within 10 ps)
     - 765 endpoints, 1,266 BUFx2, 7 of them line_sample_valid pins (11 buffers)
     - 758 endpoints, 1,257 BUFx2, no line_sample_valid pin (none within 10 ps)
   * - CLK_LO pads, setup sizing, SLVT, lockup latch
     - 7 pads, 24 drivers, 82 cells on 21 endpoints, scan_lockup_16 moved
     - the same
   * - Clock nets listed at TT (over 50 ps), drivers sized up
     - 27
     - 27, the same nets
   * - Second drivers
     - 4, each taking the farther half of its leaf's loads, on leaves whose farthest load lies over 70 um
     - 11, each taking the loads round its leaf's farthest load, on leaves whose farthest load lies over 60 um; the
       window leaf's two far registers now have a BUFx8 of their own at 356.6, 59.0 um. No leaf needed a third
       driver.
   * - Detailed route of the whole top
     - 73 min on 10 threads, peak 26.3 GB
     - 74 min on 11 threads, peak 26.6 GB; 16,353 violations after the first pass, 2,774, 1,976, 150, 50, 44, 44,
       1, 1, 0

A first attempt of this ECO with the second-driver rule alone, on run ec_line-eco-8's views, was stopped during its
route when the cause of the flat setup miss was found; it wrote nothing that later stages read. A run of the ECO's
edits on run lepidolite_ec-route-7 with run lepidolite_ec-eco-7's measurements, stopped before routing, gave the
same 11 second drivers and no third.

The trim round (run lepidolite_ec-trim-2) measured the ECO's database in every mode at SS and FF and chained 23
endpoints below 3 ps with 25 BUFx2, among them a shift SI in the store (u_store/corrected_event[1], -17.5 ps at FF,
three buffers). Its route finished in its first attempt: 667, 625, 626, 10, 1, 1, 0 violations, 68 minutes on 11
threads with the measurement.

Sign-off of the trim variant
============================

``signoff run signoff/lepidolite_ec.toml --record -j 9`` on run lepidolite_ec-trim-2, signoff 1.6d: SIGNOFF OPEN,
28 passed; open: slack, failing only under the FUNC_106 tool rows (run lepidolite_ec-trim-1: SIGNOFF FAIL, 27
passed, on two stale rows; slack and clocks open). ``--only clocks`` on the ECO's variant before the trim round
passed every item and failed only because nothing failed any more under the clock pending row, which is removed.

.. list-table::
   :header-rows: 1

   * - Item
     - lepidolite_ec-trim-1
     - lepidolite_ec-trim-2
   * - Setup, SS, FUNC_212 and SS106
     - +15.6 ps (u_line1/line_sample_valid), +19.7 ps
     - +17.4 ps (the phasor path unit_one[14] to partial_re[93]) in both; at FF and TT the worst setup is
       line7_sample_valid's (+244.9 ps, +179.0 ps)
   * - Hold, FF, FUNC_212 and SCAN_SHIFT
     - +3.0 ps, +2.5 ps
     - +2.8 ps in both (a slot address SI of line store 1); +11.3 ps at SS, +8.4 ps at TT; output hold at HRESP
       in SCAN_SHIFT at FF +3.5 ps (+10.1 ps before)
   * - Hold, FUNC_106 (tool rows)
     - -427.0 ps on 856 (SS106), -347.2 ps (FF106), -365.8 ps (TT106)
     - -406.2 ps on 856 (SS106), -343.2 ps on 856 (FF106), -358.9 ps on 856 (TT106)
   * - Clock pin slew at TT
     - 61.2 ps on 2 of 9,067 pins
     - 55.4 ps (u_store/window_data[21]), 0 pins over 60 ps; clocks passes
   * - IR drop, VDD and VSS
     - 0.99%, 1.06%
     - 1.01%, 1.08%, both at clk_hi_trunk_1
   * - Power
     - 156.8 mW
     - 156.9 mW
   * - Cell area, cells
     - 8,733.3 um2
     - 8,733.6 um2, 60,969 cells
   * - electrical, rtl, equiv, crossings, grid, ir, drc, lvs, routing, gatesim, mutants, sdc, levels, clocks
     - pass (clocks open)
     - pass

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - lepidolite_ec-trim-1
     - lepidolite_ec-trim-2
   * - ``make check-flat``
     - FAIL: setup -9.0 ps at SS in FUNC_212 on 7 (line1_sample_valid into the head); hold +2.6 ps at FF; -5.8 ps
       at HRESP in SCAN_SHIFT at FF
     - FAIL. Setup passes in every mode: +17.4 ps at SS in FUNC_212 and FUNC_106; the paths through a partition pin
       from +32.2 ps (line7_sample_valid into the head's sign count). Hold at FF: -0.9 ps on 1 in FUNC_106, the
       link output coef_inc_im[1] of line 0 (CLK_LO) into the store's increment_delta[17] (CLK_HI), which the trim
       round's measurement read at +4.5 ps through the partition's FUNC_106 view (review row F5); +2.6 ps in
       FUNC_212. In SCAN_SHIFT at FF -11.4 ps at HRESP and -4.9 ps at HREADYOUT, the output budget read against a
       partition's register (sign-off: +3.5 ps). No crossing inside a partition misses.
   * - ``make check-clocks``
     - PASS; CLK_HI 500.3 to 575.5 ps (75.2 ps), CLK_LO 52.2 ps, lane means 546.8 and 554.9 ps
     - PASS. CLK_HI 509.1 to 583.5 ps (skew 74.4 ps, the latest a lane flop of line 5), top registers 509.1 to
       577.8 ps, scan_lockup_16 at 548.5 ps; CLK_LO 535.5 to 587.9 ps (52.4 ps); HCLK 5.4 ps; SCAN_CLK 74.5 ps;
       lane flops' mean 554.7 ps (FUNC_212) and 552.6 ps (FUNC_106)
   * - ``make check-scan``, ``check-reset``, ``check-detours``
     - PASS
     - PASS (18 of 18 chains return their pattern)
   * - ``make check-targets``
     - PASS
     - PASS: partition 57.6%, top channels 12.00 um, SLVT 12.8% partition, 16.0% top, 13.5% in all; IR over both
       levels 1.53% (0.45% + 1.08%)
   * - ``make handoff``
     - pin order and read-back pass; partition models within 8 ps; block models beyond 8 ps on 364 of 27,312
       arcs, all SCAN_SHIFT, up to 10.0 ps
     - pin order and read-back pass; partition models within 8 ps on all arcs; block models beyond 8 ps on
       1,449 of 27,312 arcs (591 at SS, 858 at FF), all SCAN_SHIFT, up to 15.6 ps

The per-placement clock excerpt runs/lepidolite_ec-clock-placements.txt is this run's (``make clock-excerpt``).

What stays open
===============

The flat hold miss in FUNC_106 lies on a partition output into a top register. The top's measurement reads it
through the partition's FUNC_106 view, which carries no derate inside the partition (review row F5), 5.4 ps
above flat timing; the ECO's measurement, before its reroute, did not list it within 10 ps. The trim round
chains below 3 ps. A margin for the partition's share of the derate at partition pins in the top's measurements, or
a trim at the flat level, would cover it; neither has been written.

HRESP and HREADYOUT in shift at FF: flat timing counts the shift output budgets from a register near the mean of
every register, a partition's lane register, where sign-off counts from a top register, and sign-off's own reading
fell from +10.1 ps to +3.5 ps with this reroute.
