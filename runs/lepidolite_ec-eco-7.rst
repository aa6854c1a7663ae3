=================================================================================
lepidolite_ec-eco-7 and -trim-1: the host's lockup latch, the TT leaf list, a trim
=================================================================================

Run lepidolite_ec-eco-7 is the top's ECO again on the routed base of run lepidolite_ec-route-7
(runs/lepidolite_ec-route-6.rst) with run ec_line-eco-8's views, as run lepidolite_ec-eco-5
(runs/lepidolite_ec-eco-5.rst), with two changes of commit 022d51f: a lockup latch whose clock arrives late on
either edge hangs on the net ahead of its leaf buffer, and the measurement at TT lists the clock nets whose pins see
more than 50 ps, where it listed those over 55 ps. It ran in a build folder of its own, stage by stage, with run
lepidolite_ec-eco-5's measurements at SS and FF (the same base, views and settings) and FUNC_212 measured again at
TT. The sign-off below is ``signoff run signoff/lepidolite_ec.toml --record -j 10`` on that folder, with the
partition's own sign-off of run ec_line-eco-8 beside it. None of this is a ``make signoff`` from a clean clone.

Why the latch
=============

``make check-clocks`` on run lepidolite_ec-eco-5 failed by 0.2 ps at one sink, the host's lockup latch
scan_lockup_16, at 590.2 ps in FUNC_212 at SS, while every other register of the top lay at or below 570.9 ps and
the host's registers at or below 554.2 ps. The latch (DLLx1) is transparent while its clock is low, so its active
edge is the falling one, and the check takes each register's active edge. A probe of its clock path (FUNC_212 at
SS, that run's parasitics) read the rising edge at 573.9 ps at the latch, behind a BUFx4 leaf pad with 20 loads that
the tree step put in to bring an early group to the target (569.5 ps at the pad's output, 527.4 ps at its input),
and the falling edge about 16 ps later again. The tree builder and the leaf pads balance rising edges only. The
trunk's coupling (review row F3) moved every CLK_HI sink by about 8 ps between runs, and this one sink had no room
for it.

The ECO's new step (flow/lepidolite_ec/lockup_lift.tcl) reads each latch's clock arrival at SS on both edges, each
less its edge's time in the waveform, and moves a latch later than 575 ps to the input net of the buffer that drives
its clock. The latch passes chain 16's bit from the CLK_HI flop that shares its clock to the host's first HCLK flop
on the 10 ns shift clock, so an earlier clock costs no path: hold into the latch gains, setup into it keeps nearly a
period, and its output still launches half a period after its input's capture. In this run the step moved
scan_lockup_16 from the pad's output net to clknet_leaf_0_clk_hi_sinks_host_regs (rising edge 518.6 ps there) and
left 19 loads on the pad. The run's script compared the falling edge's arrival without subtracting the edge's
442.3 ps in the waveform, and printed 1061.1 ps; commit 022d51f subtracts it, which gives 618.8 ps for the same
latch, over the same limit, with the same move.

What the ECO did
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - lepidolite_ec-eco-5
     - lepidolite_ec-eco-7
   * - Hold endpoints below 6 ps (measured within 10 ps)
     - 765 endpoints, 1,266 BUFx2
     - the same (the same measurements)
   * - CLK_LO pads, setup sizing, SLVT
     - 7 pads, 24 drivers, 82 cells on 21 endpoints
     - the same
   * - Lockup latches moved ahead of their leaf buffer
     - no such step
     - 1 of 1 (scan_lockup_16)
   * - Clock nets listed at TT, drivers sized up
     - 21 over 55 ps
     - 27 over 50 ps; second drivers on the same 4 nets whose farthest load lies over 70 um
   * - Detailed route of the whole top, 10 threads
     - 65 min, peak 26.4 GB
     - 73 min, peak 26.3 GB; 16,276 violations after the first pass, 2,799, 1,899, 165, 41, 19, 18, 18, 0

Sign-off
========

SIGNOFF OPEN, 27 passed; open: slack and clocks, each failing only under its pending rows (run
lepidolite_ec-eco-5: SIGNOFF FAIL, slack failing on a stale row). Signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - Item
     - lepidolite_ec-eco-5
     - lepidolite_ec-eco-7
   * - Setup, SS, FUNC_212
     - +21.1 ps (a phasor path)
     - +14.1 ps at u_line1/line_sample_valid; SS106 +19.1 ps (unit_one to partial_re[93])
   * - Hold, FF, FUNC_212 and SCAN_SHIFT
     - -0.2 ps on 3
     - -1.1 ps on 5, 3.1 ps in all: line store 6's request_address[10] to its slot address SI again, two SRAM
       write data pins of line store 0 (-0.8, -0.6 ps), a slot check SI (-0.3 ps), a phasor SI (-0.2 ps); +6.7 ps
       at SS, +1.7 ps at TT
   * - Hold, FUNC_106 (tool rows)
     - -427.2 ps on 856 (SS106)
     - -427.0 ps on 856 (SS106), -347.1 ps on 861 (FF106), -365.8 ps on 856 (TT106)
   * - Clock pin slew at TT
     - 61.1 ps on 2 pins
     - 61.2 ps on the same 2 pins (u_store/window_data_column[66] and [80])
   * - IR drop, VDD and VSS
     - 1.01%, 1.08%
     - 0.99%, 1.06%, both at clk_hi_trunk_1
   * - Power
     - 156.8 mW
     - 156.8 mW (leakage 2.43 mW)
   * - Cell area
     - 8,730.8 um2
     - 8,731.2 um2
   * - electrical, rtl, equiv, crossings, grid, ir, drc, lvs, routing, gatesim, mutants, sdc, levels
     - pass
     - pass

The ECO's own measurement at FF of this run's database (taken for the trim round below) listed the same five
endpoints at the same slack, to 0.1 ps, as sign-off did.

The window leaf still misses at TT: the net clock_pad_clkbuf_leaf_17_clk_hi_sinks_store2_regs_0_1_out drives 16
registers, 14 within 13 um of its driver and two, window_data_column[66] and [80], 63 and 66 um away. The ECO took
its driver from BUFx4 to BUFx8 in both runs (it was listed at 72.9 ps before the ECO), which does not shorten the
wire, and the two far loads lie inside the 70 um that gives a net a second driver.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - Check
     - lepidolite_ec-eco-5
     - lepidolite_ec-eco-7
   * - ``make check-clocks``
     - FAIL by 0.2 ps at scan_lockup_16 (590.2 ps)
     - PASS. scan_lockup_16 at 540.0 ps in FUNC_212 and FUNC_106. CLK_HI 500.6 to 575.5 ps (skew 74.9 ps, the
       latest a lane flop of line 5), top registers 500.6 to 564.2 ps, SRAMs 528.7 to 557.2 ps; CLK_LO 535.9 to
       588.0 ps (52.1 ps); HCLK 5.3 ps; SCAN_CLK 538.3 to 613.2 ps, skew 74.9 ps (92.0 ps before); lane flops'
       mean 546.7 ps (FUNC_212) and 554.9 ps (FUNC_106), both at least 540 ps
   * - ``make check-flat``
     - FAIL: setup -2.4 ps, hold -0.2 ps at FF, -12.6 ps at HRESP in SCAN_SHIFT at FF
     - FAIL: setup -9.5 ps at SS in FUNC_212 on 7 (line1_sample_valid into the head, -5.8 ps at
       line5_sample_valid); hold -1.1 ps at FF on 5 (the top's own, as sign-off); in SCAN_SHIFT at FF -6.0 ps at
       HRESP, an output budget read against a partition's register, and the same 5; FUNC_106 at SS +19.1 ps setup,
       +6.7 ps hold. No crossing inside a partition misses.
   * - ``make check-scan``, ``check-reset``, ``check-detours``
     - PASS
     - PASS (18 of 18 chains return their pattern)
   * - ``make handoff``
     - views built, pin order and read-back pass; partition models within 8 ps; block models beyond 8 ps on 864 of
       27,312 arcs, all SCAN_SHIFT, up to 12.9 ps
     - the same, with 356 block arcs beyond 8 ps (142 at SS, 214 at FF), all SCAN_SHIFT, up to 10.0 ps
   * - ``make check-targets``
     - PASS
     - PASS: partition 57.6%, top channels 12.00 um, SLVT 12.8% partition, 15.9% top, 13.5% in all; IR over both
       levels 1.52% (0.45% + 1.06%)

The CLK_HI trunk came out 7.2 ps earlier than in run lepidolite_ec-eco-5 at SS (to the partition pins 339.4 to
360.4 ps against 346.6 to 367.6 ps), as the reroute put other wires beside it (review row F3); that, and not the
latch step, moved the other figures. The earlier capture inside line 1 takes 7 ps from the line_sample_valid paths
in flat timing, whose window between hold at FF and setup at SS is a few ps wide behind the top's two hold buffers
on that port. Flat timing counts the port's budget from a lane register near the mean of every register, where the
top's sign-off counts from one of its own registers and reads the partition through its timing view (+14.1 ps
there); a probe of run lepidolite_ec-eco-5 with the top's constraints as the hand-off resolves them (the sign-off's
reference register) read -0.8 ps flat at the same port, so most of the gap between the two figures lies in the
partition's path, not in the reference.

lepidolite_ec-trim-1: the trim round
====================================

The ECO measures the routed top and then routes the whole top again, so endpoints that passed its measurement by a
few ps move and miss (review row F2). Commit ce8b608 adds a second pass, the trim round: ``make lepidolite_ec-trim``
measures hold at SS and FF in every mode on the ECO's own database and its extracted parasitics, chains each endpoint
below 3 ps with one BUFx2, routes only the nets of its own buffers, and writes the trim variant, which sign-off, the
checks and the hand-off now read. On run lepidolite_ec-eco-7 its measurement at FF listed the same five endpoints that
sign-off failed, at the same slack to 0.1 ps, and it chained 28 endpoints below 3 ps.

Its first attempt stopped 10 minutes into detailed routing with DRT-1231 on a scan enable pin
(u_store/g_line[3].u_line/result_data[3]) 80 um from the nearest new buffer, on a net that the round had not touched.
The round then routes that pin's net again as well and runs once more, up to four attempts. The second attempt was
first stopped after 35 minutes, with 683 violations after the router's first pass over the whole die and 637 halfway
through its second, to keep the landing window, and then run again from the same files outside it: the passes left
683, 631, 629, 14, 4, 4 and 0 violations, about 22 minutes a pass for the first three, and the round took about
80 minutes on 8 threads with the database's reading and writing, as long as the ECO's route of the whole top. The
round ran from files that differ from commit ce8b608's only in comments and in the ECO's own latch step, which it
does not use.

Sign-off of the trim variant (``--record -j 9``, signoff 1.6d, with the pending list of the ECO's run): SIGNOFF FAIL,
27 passed, where slack fails only on that list's two rows for hold in FUNC_212 and SCAN_SHIFT, under which nothing
fails any more (the present commit removes them), and clocks is open. ``--only slack`` with the present list: OPEN,
on the FUNC_106 tool rows alone (51 of 54 items passed).

.. list-table::
   :header-rows: 1

   * - Item
     - lepidolite_ec-eco-7
     - lepidolite_ec-trim-1
   * - Hold, FF, FUNC_212
     - -1.1 ps on 5
     - +3.0 ps (a window SI); +10.7 ps at SS, +8.7 ps at TT
   * - Hold, FF, SCAN_SHIFT
     - -1.1 ps on 5
     - +2.5 ps; output hold at HRESP +10.1 ps
   * - Setup, SS, FUNC_212 and SS106
     - +14.1 ps, +19.1 ps
     - +15.6 ps (u_line1/line_sample_valid), +19.7 ps
   * - Hold, FUNC_106 (tool rows)
     - -427.0 ps on 856 (SS106), -347.1 ps on 861 (FF106)
     - -427.0 ps on 856 (SS106), -347.2 ps on 856 (FF106), -365.8 ps on 856 (TT106)
   * - Clock pin slew at TT
     - 61.2 ps on 2 pins
     - the same
   * - IR drop, VDD and VSS
     - 0.99%, 1.06%
     - 0.99%, 1.06%
   * - Power
     - 156.8 mW
     - 156.8 mW
   * - Cell area
     - 8,731.2 um2
     - 8,733.3 um2
   * - electrical, rtl, equiv, crossings, grid, ir, drc, lvs, routing, gatesim, mutants, sdc, levels
     - pass
     - pass

The project's checks on the trim variant: ``make check-clocks`` PASS (scan_lockup_16 at 540.0 ps; CLK_HI 500.3 to
575.5 ps, skew 75.2 ps; CLK_LO 535.9 to 588.1 ps, 52.2 ps; HCLK 5.5 ps; SCAN_CLK 75.2 ps; lane flops' mean 546.8 ps
and 554.9 ps). ``make check-flat`` FAIL: setup -9.0 ps at SS in FUNC_212 on 7 (line1_sample_valid into the head),
hold +2.6 ps at FF in FUNC_212 and FUNC_106, and in SCAN_SHIFT at FF -5.8 ps at HRESP alone, the output budget read
against a partition's register (sign-off: +10.1 ps). A probe of the flat timing of run lepidolite_ec-eco-7 (FUNC_212
at FF, the check's netlists and parasitics) read +22.0 ps of hold from line1_sample_valid into line 1, behind the
top's two hold buffers on that port (11.4 and 11.8 ps each at FF, about 29 ps each at SS): the port's window at the
flat level lies between one buffer and two. ``make handoff`` on the trim variant: pin order and read-back pass, the
partition's models within 8 ps, the block's beyond 8 ps on 364 of 27,312 arcs (150 at SS, 214 at FF), all SCAN_SHIFT,
up to 10.0 ps. The per-placement clock excerpt
runs/lepidolite_ec-clock-placements.txt is this run's (``make clock-excerpt``).
