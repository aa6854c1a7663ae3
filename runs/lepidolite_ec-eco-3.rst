============================================================================
lepidolite_ec-eco-3 and -eco-4: the ECO and whole sign-off of the routed top
============================================================================

Both runs mend the routed top of run lepidolite_ec-route-7 (runs/lepidolite_ec-route-6.rst) with the scripted ECO
(flow/lib/eco.tcl through ``make lepidolite_ec-eco``): each starts from that run's base database and its extracted
parasitics, measures hold and slew in every mode at SS and FF and clock pin slew in FUNC_212 at TT, edits the
database, and routes the whole top again from its global routes. The partition is run ec_line-eco-7's (SIGNOFF
PASS). None of this is a ``make signoff`` from a clean clone: the stages ran one by one in build folders of their
own, and each sign-off below is ``signoff run signoff/lepidolite_ec.toml --record -j 10`` on that folder.

What each ECO does
==================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - lepidolite_ec-eco-3
     - lepidolite_ec-eco-4
   * - Hold: measured within, chained below (ps)
     - 5, 2
     - 10, 6
   * - Hold chains (BUFx2, 8 ps a buffer at FF, 20 ps at SS)
     - 387 endpoints, 788 buffers; u_line0/line_sample_valid left (-6.3 ps in shift at FF, 79.2 ps of setup at SS
       where two buffers need 80), scan_out[16] left (a port)
     - 813 endpoints, 1,346 buffers; three line_sample_valid chains shortened to what the slow setup can take
       (u_line5 from 3 to 2, u_line0 and u_line4 from 2 to 1), scan_out[16] chained ahead of the port (4 buffers)
   * - CLK_LO pads (BUFx4 ahead of a partition's CLK_LO pin, 22 ps each at SS)
     - 7: one on lines 2, 3, 4, 6 and 7, two on line 5
     - the same 7
   * - Setup sizing (buffers and inverters two sizes up on paths within the margin at SS)
     - 10 ps margin, the driver's own output slew over 80 ps: 7 drivers
     - 25 ps margin, the slew at the path's next pin over 80 ps: 24 drivers
   * - Slow nets (load slew over 300 ps): a BUFx12f halfway to the load
     - 8
     - 8
   * - Clock nets with a register pin over 55 ps at TT: driver four sizes up (BUFx4 to BUFx8, BUFx16f to BUFx24)
     - 21
     - 21
   * - Detailed route of the whole top, 14 threads
     - 76 min, peak 27.8 GB; 16,565 violations after the first pass, 2,818, 1,918, 166, 10, 8, 8, 1, 0
     - 72 min, peak 27.9 GB; 16,411, 2,544, 2,003, 164, 23, 5, 5, 0

The CLK_LO pads come from a probe of run lepidolite_ec-route-7 in FUNC_106 at SS (extracted parasitics): the CLK_LO
trunk reached the partition pins of lines 2 to 7 18 to 39 ps before the CLK_HI trunk did (line 5: 343.5 against
382.7 ps), and lines 0 and 1 1.9 and 7.5 ps after it. Both trunks are built alike, but their routed wires differ:
the branch from the north split to the north-west buffer took 45 ps on CLK_LO (139 ps of slew at its end) and 40 ps
on CLK_HI, the branch to the north-east 20 ps on CLK_LO and 31 ps on CLK_HI, and CLK_HI's centre buffer also drives
the band's taps. The pads bring each partition's CLK_LO pin to within about 11 ps of its CLK_HI pin, so a partition's
lanes sit at the same latency in both functional modes and its two clock pins stay level, as its own sign-off takes
them.

lepidolite_ec-eco-3
===================

This run's ECO is commit 4b2544a's without that commit's last changes: it measured hold within 5 ps, chained below
2 ps, sized drivers on paths within 10 ps by their own output slew, and neither shortened chains nor chained ports.
The script of this run was edited while the run was in its detailed route. The run wrote its database, then stopped
on the edited file's later lines; the final report and GDS steps were run by hand on the database it had written.
The database is the ECO's as designed, and every check below reads it.

Flow report (6_finish.rpt): setup -9.43 ps, TNS -34.2 ps on 8 endpoints (before the ECO: -12.65 ps, TNS -82.4 ps
on 12), 1 slew pin over the flow's 290 ps (11 before).

Sign-off: SIGNOFF FAIL, 26 passed; failed: electrical; open: slack, clocks. electrical fails only because nothing
fails under its pending row any more (the row is removed). Every other check passes: rtl, equiv, crossings, grid,
ir (1.01% VDD, 1.08% VSS, the worst at clk_hi_trunk_1), lvs, drc (258 rules, 0 markers), routing (0 violations),
gatesim, mutants, sdc, constrained, exceptions, power (156.7 mW), corners, levels and goals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - lepidolite_ec-route-7, before the ECO
     - lepidolite_ec-eco-3
   * - Setup, FUNC_212 and FUNC_106 at SS
     - -12.6 ps, 12 endpoints (line store 3)
     - -9.4 ps, 8 endpoints (u_window/u_phasor unit_one[22] to partial_im[54]; an INVx5 whose wire reaches the
       next buffer at 134 ps of slew)
   * - Hold, FUNC_212 at FF
     - -8.8 ps, 56 endpoints
     - -3.0 ps, 18 endpoints (u_store uncorrectable_middle[2] to corrected_event[2] SI; the whole reroute moved
       endpoints that the 5 ps measurement had passed)
   * - Hold, SCAN_SHIFT at FF
     - -92.2 ps, 212 endpoints
     - -7.2 ps, 19 endpoints (u_line0/line_sample_valid, left)
   * - Hold, SCAN_SHIFT at SS
     - -34.2 ps, 8 endpoints
     - pass
   * - Output hold, SCAN_SHIFT at FF
     - -20.7 ps, scan_out[16]
     - -26.6 ps, scan_out[16] (left)
   * - Slew over 320 ps at SS
     - 7 pins, worst 387.7 ps
     - pass
   * - Clock pin slew at TT, 60 ps
     - 100.0 ps, 82 of 9,067 pins
     - 73.4 ps, 3 of 9,067 pins (u_store/g_line[6].u_line/window_data[31]: a BUFx8 drives 19 registers over
       78 um of leaf wire, 79.7 ps with the BUFx4 before)
   * - Hold, FUNC_106 (tool row)
     - -449.2 ps (SS106), 856 endpoints
     - -435.6 ps (SS106), 856 endpoints

The project's checks on it:

- ``make check-clocks``: PASS. Lane flops' mean at SS 554.2 ps in FUNC_212 and 552.6 ps in FUNC_106 (535.0 ps
  before the ECO, failing). CLK_HI 508.6 to 590.0 ps (skew 81.4 ps), CLK_LO in FUNC_106 535.4 to 588.2 ps (skew
  52.8 ps; 72.0 ps before), HCLK 5.3 ps, SCAN_CLK 91.1 ps. The trunks reach the partition pins at 347.0 to 367.9 ps
  on CLK_HI and 341.5 to 366.1 ps on CLK_LO.
- ``make check-flat``: FAIL. Setup -9.4 ps at SS (11 endpoints in FUNC_212, 8 in FUNC_106; the phasor path above,
  and line1_sample_valid to the head's sign count at -2.1 ps); hold at FF -3.0 ps in FUNC_212 (17), -13.1 ps in
  FUNC_106 (42) and -43.0 ps in SCAN_SHIFT (22). In FUNC_106 at FF the misses are inside the partitions, from the
  CLK_HI leg's reset synchronizer (u_clock_mux.u_hi_reset.u_sync.q) to the SI pin of
  u_tone.u_estimate_2.product_sum[7] on the CLK_LO leg, a hop of the partition's scan chain (-13.1 ps in line 1,
  whose CLK_LO pin arrived 7.5 ps after its CLK_HI pin before the ECO and has no pad; -4.9 to -7.9 ps in lines 0,
  5, 6 and 7), and on the link from the partitions to the store's increment registers (-8.2 ps,
  line 3). In SCAN_SHIFT at FF the flat timing gives scan_out[16] -43.0 ps, HRESP -12.0 ps and HREADYOUT -4.6 ps,
  where sign-off gives -26.6 ps, a pass and a pass.
- ``make check-scan``: PASS, 18 of 18 top chains and both partition chains return their pattern.
- ``make check-reset``: PASS. ``make check-detours``: PASS (every line port within 0.3 um of its straight
  distance). ``make check-targets``: PASS.

lepidolite_ec-eco-4 (commit 4b2544a)
====================================

The ECO as committed, in a build folder of its own on the same base database, measured again within 10 ps. It ran
beside the sign-off and checks of run lepidolite_ec-eco-3 and a CI rehearsal.

Flow report (6_finish.rpt): setup -9.96 ps, TNS -27.4 ps on 7 endpoints, 25 hold and 1 slew violation in the flow's
own report.

Sign-off: SIGNOFF OPEN, 27 passed, none failed; open: slack, clocks (both under their pending rows). electrical
passes with no pending row. ir 0.99% VDD and 1.06% VSS, drc 0 markers, routing 0 violations, power 156.7 mW, cell
area 8,735.4 um2 (8,694.0 um2 in run lepidolite_ec-eco-3). ``make check-targets``: PASS (IR drop over both levels
1.51%, SLVT 15.8% of the top's cells, 13.6% over both levels).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - lepidolite_ec-eco-3
     - lepidolite_ec-eco-4
   * - Setup, FUNC_212 and FUNC_106 at SS
     - -9.4 ps, 8 endpoints
     - -10.0 ps, 7 endpoints, the same phasor path. Its driver was sized (INVx5 to INVx8); the path starts at a
       register on a leaf that the tree step padded with two BUFx4 (578 ps at SS with the flow's derate) and ends
       below the window engine's partial-product clock gate (about 497 ps): the window tap's registers spread 50.1 ps
       (500.4 to 550.5 ps in ``make check-clocks``)
   * - Hold, FUNC_212 at FF
     - -3.0 ps, 18 endpoints
     - -0.8 ps, 5 endpoints (line store 6's request_address[10] to a slot address SI, two SRAMs of line store 0,
       a slot check bit, a window data bit), which passed the 10 ps measurement and moved in the reroute
   * - Hold, SCAN_SHIFT at FF
     - -7.2 ps, 19 endpoints
     - -0.8 ps, 5 endpoints, the same as FUNC_212's
   * - Output hold, SCAN_SHIFT at FF
     - -26.6 ps, scan_out[16]
     - pass
   * - Slew over 320 ps at SS
     - pass
     - pass
   * - Clock pin slew at TT, 60 ps
     - 73.4 ps, 3 pins
     - 72.4 ps, 5 pins, the same leaf
   * - Hold, FUNC_106 (tool row)
     - -435.6 ps (SS106)
     - -427.1 ps (SS106), 856 endpoints

The project's checks on it:

- ``make check-clocks``: PASS. Lane flops' mean at SS 546.2 ps in FUNC_212 and 555.3 ps in FUNC_106. CLK_HI 500.4 to
  580.5 ps (skew 80.1 ps), CLK_LO in FUNC_106 536.0 to 588.5 ps (52.5 ps), HCLK 5.3 ps, SCAN_CLK 89.8 ps. The CLK_HI
  trunk reaches the partition pins at 339.0 to 359.8 ps, 8 ps earlier than in run lepidolite_ec-eco-3 (347.0 to
  367.9 ps) on the same trunk cells: the ECO routes the trunks again with every other net. The per-placement excerpt
  runs/lepidolite_ec-clock-placements.txt was this run's (``make clock-excerpt``) and now holds run
  lepidolite_ec-eco-5's.
- ``make check-flat``: FAIL. Setup -10.0 ps at SS (14 endpoints in FUNC_212: the phasor path, and line1_sample_valid
  to the head's sign count at -9.5 ps; 7 in FUNC_106). Hold at FF -3.7 ps in FUNC_212 (7), -24.0 ps in FUNC_106 (23)
  and -5.7 ps in SCAN_SHIFT (8: HRESP, then inside line 1); at SS -3.2 ps in FUNC_212 (2) and -4.0 ps in SCAN_SHIFT
  (3), all on the scan chain's hop from the link's coef_rd_index[6] into the SI pin of the CLK_LO leg's reset
  synchronizer inside lines 5, 1 and 3. The FUNC_106 misses are the scan chain's hop from the CLK_HI leg's reset
  synchronizer into the tone estimator register's SI pin on the CLK_LO leg, now -24.0 ps in line 1, -18.7 ps in
  line 0 and -15.3 ps in line 3; the FUNC_212 and shift misses inside line 1 are the same kind of crossing
  (coef_rd_index into the CLK_LO leg's reset synchronizer's SI pin, -3.7 ps; the CLK_HI leg's enable into the CLK_LO
  leg's synchronizer, -1.7 ps). The lane flops' means per line put each
  partition's CLK_LO lanes 2.9 to 13.6 ps after its CLK_HI lanes here (line 1: 13.2 ps), against -8.8 to +5.3 ps in
  run lepidolite_ec-eco-3, and the two partition trees differ by about 6 ps. The pads were sized on the base
  database; the reroute moved the trunks. scan_out[16] passes flat as well.
- ``make check-scan``, ``make check-reset`` and ``make check-detours``: PASS.
- ``make handoff``: the views are written, their pins follow the PHY's order and they read back into OpenROAD; the
  partition's models agree with flat timing within 8 ps on all 4,256 arcs, and the block's miss by more than 8 ps on
  748 of 27,312 arcs, all in SCAN_SHIFT (line inputs' hold, line outputs' clock-to-output at FF), up to 10.8 ps. On
  run lepidolite_ec-eco-3's views: 1,181 arcs, all line-input setup in SCAN_SHIFT, up to 15.4 ps (run handoff-2:
  3,584, with HRDATA's clock-to-output, which is within 8 ps now).

Causes and next steps
=====================

- Each ECO routes the trunks again, so the pins' skew that the pads were sized on moves by up to 8 ps. Keeping the
  trunks' wires through the ECO's reroute would hold it.
- The partition's crossings between its CLK_HI and CLK_LO legs (nearly all hops of its scan chain into SI pins on
  the CLK_LO leg, and the enable into the CLK_LO leg's synchronizer) pass the partition's own sign-off, whose worst
  hold is 1.4 ps at FF, with its two clock pins level; the top brings a partition's CLK_LO lanes up to 13.6 ps after
  its CLK_HI lanes. The partition's constraints need that skew as uncertainty between the legs, and the partition's
  ECO the hold delay for it. Whether a scan hop between the legs should be timed in a functional mode at all (the
  partition's own sign-off does not list it among its five worst hold paths in FUNC_106 at FF) has not been read
  yet.
- The phasor path and the window tap's spread: the tree step's leaf padding leaves the gated partial-product branch
  early against the padded leaves of the same tap.
- The clock leaf of 19 registers over 78 um needs a second driver for its far half; a larger driver no longer helps.
- The output ports in shift: flat timing reads HRESP's hold against a later reference register than sign-off does.
