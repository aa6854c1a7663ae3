==============================================================================
ec_line-eco-8 and lepidolite_ec-eco-5: the legs' hold spread, SLVT and clocks
==============================================================================

Run ec_line-eco-8 is the partition's ECO again on the routed base of run ec_line-eco-7, with its constraints now
giving hold between its two clock legs the top's spread. Run lepidolite_ec-eco-5 is the top's ECO again on the
routed base of run lepidolite_ec-route-7 (runs/lepidolite_ec-route-6.rst), on run ec_line-eco-8's views, with two
new steps: the LVT and RVT logic of the closest setup paths goes to SLVT, and long clock leaves get a second driver.
Both ran in build folders of their own, stage by stage; each sign-off below is
``signoff run signoff/NAME.toml --record -j N`` on that folder. None of this is a ``make signoff`` from a clean clone.

ec_line-eco-8: the partition's ECO with the legs' hold spread
=============================================================

The partition's constraints now give hold between CLK_HI and CLK_LO, both ways, 68 ps of uncertainty: each clock's
8 ps and 60 ps for the top's spread between the legs (constraints/ec_line/functional.sdc; the specification's
section "Clocks and modes"). The flow's constraints keep 8 ps between the legs, so the routed base of run
ec_line-eco-7 stands, and ``make ec_line-eco`` ran again on it with chains of one BUFx2 for each 8 ps of a miss,
held to the slow corner's setup at 20 ps a buffer, and with the LVT and RVT logic of setup paths within 20 ps at SS
taken to SLVT. The ECO ran from the files of commit 49aa6fe before that commit's last edit to the ECO script, which
moved the farther half's centre into a procedure of its own and changed nothing else; the views and the sign-off
ran on commit 49aa6fe.

Why the spread
--------------

Probes of run lepidolite_ec-eco-4 (extracted parasitics, one corner a session, the top's mode constraints) read
each partition's two clock pins. The pins themselves lie within 10.4 ps of each other at FF and 7.6 ps at SS, but the
two trunks share no path from their ports, so a hold check between them takes the later leg's late arrival against
the earlier leg's early one, with the derating of some 250 to 370 ps of trunk on both sides and nothing to remove:

.. list-table::
   :header-rows: 1

   * - Corner
     - CLK_LO late minus CLK_HI early, worst line
     - CLK_HI late minus CLK_LO early, worst line
   * - SS
     - 52.3 ps (line 5)
     - 47.2 ps (line 4)
   * - FF
     - 43.1 ps (line 1)
     - 37.6 ps (line 4)

Flat timing read the same: u_line1's CLK_HI pin at 245.7 ps early against its CLK_LO pin at 289.1 ps late (FUNC_106 at
FF), and its reset synchronizer's scan hop into a tone estimator register missed hold by 24.0 ps while the
partition's own timing, with its pins level, passed that path by about 19 ps (the ECO below read -41.3 ps there with
the 60 ps spread). A probe of the partition (run ec_line-eco-7, FUNC_106 at FF) found 47 endpoints within 60 ps from
CLK_HI to CLK_LO, two of them scan hops and most of the others the link registers behind the coef_rsp and cfg
inputs, and 29 the other way, the coef_inc outputs.

What the ECO did
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ec_line-eco-7
     - ec_line-eco-8
   * - Hold endpoints chained
     - 46, one BUFx2 each
     - 87: 44 link registers' D pins behind the link inputs (372 buffers, up to 9 each for misses up to 69.3 ps at
       FF), 3 scan hops into the CLK_LO leg (18), 40 others with 1 or 2 (the coef_inc outputs among them)
   * - Buffers added for hold
     - 46 BUFx2
     - 433 BUFx2
   * - Cells taken to SLVT
     - none (no such step)
     - 10, on the one setup path within 20 ps at SS
   * - Detailed route of the touched nets
     - 95 nets, 20.6 min on 4 threads
     - 523 nets, 18.6 min on 4 threads, 0 violations
   * - Cell area
     - 3,567.8 um2
     - 3,596.0 um2 (57.6% of the 6,246.1 um2 core)
   * - Setup slack at SS
     - +14.8 ps
     - +20.8 ps (FUNC_212), +106.8 ps (FUNC_106)
   * - Hold slack, worst mode and corner
     - +1.4 ps
     - +2.4 ps (the coef_inc_im[9] output in FUNC_106 at FF; +2.6 ps inside, FUNC_212 at FF), with the 68 ps between the legs
   * - Sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed; record not applicable (figures written to runs/signoff.csv)

The abstract that the views write is byte for byte that of run ec_line-eco-7, so the top's routed base (run
lepidolite_ec-route-7) stands on it.

lepidolite_ec-eco-5: the top's ECO on the new partition
=======================================================

``make -j3 lepidolite_ec-eco TOP_ECO_CORES=10`` from commit 49aa6fe measured every mode at SS and FF and FUNC_212 at
TT on run lepidolite_ec-route-7's base with run ec_line-eco-8's views, edited the database and routed the whole top
again from its global routes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - lepidolite_ec-eco-4
     - lepidolite_ec-eco-5
   * - Hold endpoints below 6 ps (measured within 10 ps)
     - 813 endpoints, 1,346 BUFx2
     - 765 endpoints, 1,266 BUFx2 (the partition's own delays now meet its link inputs); three line_sample_valid
       chains shortened to the slow setup, scan_out[16] chained ahead of the port (4 buffers)
   * - CLK_LO pads
     - 7
     - the same 7
   * - Setup sizing within 25 ps at SS
     - 24 drivers
     - the same 24
   * - LVT and RVT logic of the setup paths within 20 ps at SS taken to SLVT, where the cell's hold at SS keeps
       30 ps; hold buffers left alone
     - no such step
     - 82 cells on 21 endpoints, none left for its hold
   * - Clock nets with a register pin over 55 ps at TT
     - 21 drivers four sizes up
     - the same 21, and a second driver for the farther half of the loads on the 4 whose farthest load lies over
       70 um from the driver: the store 6 leaf of run lepidolite_ec-eco-4's slew miss (9 of 18 loads), a store 4
       leaf (10 of 20), and two host nets (3 of 5 each)
   * - Detailed route of the whole top, 10 threads
     - 72 min on 14 threads, peak 27.9 GB
     - 65 min, peak 26.4 GB; 16,615 violations after the first pass, 2,845, 1,911, 130, 43, 4, 4, 0

Sign-off (``--record -j 10``): SIGNOFF FAIL, 27 passed; slack failed only on its pending row for setup at SS, under
which nothing fails any more (the row is removed on the present commit, which leaves slack open), and clocks is open.

.. list-table::
   :header-rows: 1

   * - Item
     - lepidolite_ec-eco-4
     - lepidolite_ec-eco-5
   * - Setup, SS, FUNC_212 and SS106
     - -10.0 ps on 7 (the phasor path)
     - +21.1 ps, a phasor path (unit_one[14] to partial_re[93])
   * - Hold, FF, FUNC_212 and SCAN_SHIFT
     - -0.8 ps on 5
     - -0.2 ps on 3 (request_address[10] to a slot address of line store 6, and two more); +7.7 ps at SS, +2.1 ps
       at TT
   * - Hold, FUNC_106 (tool rows)
     - -427.1 ps on 856 (SS106)
     - -427.2 ps on 856 (SS106), -347.3 ps on 859 (FF106), -366.0 ps on 856 (TT106)
   * - Clock pin slew at TT
     - 72.4 ps on 5 pins
     - 61.1 ps on 2 pins (u_store/window_data_column[66]); the store 6 leaf passes with its second driver
   * - IR drop, VDD and VSS
     - 0.99%, 1.06%
     - 1.01%, 1.08%
   * - Power
     - 156.7 mW
     - 156.8 mW (leakage 2.43 mW)
   * - Cell area
     - 8,735.4 um2
     - 8,730.8 um2
   * - electrical, rtl, equiv, crossings, grid, ir, drc, lvs, routing, gatesim, mutants, sdc, levels
     - pass
     - pass

The project's checks on the same folder:

.. list-table::
   :header-rows: 1

   * - Check
     - lepidolite_ec-eco-4
     - lepidolite_ec-eco-5
   * - ``make check-flat``
     - FAIL: setup -10.0 ps; hold -24.0 ps in FUNC_106 at FF, -3.7 ps in FUNC_212 at FF, -5.7 ps in SCAN_SHIFT at FF
     - FAIL: setup -2.4 ps in FUNC_212 at SS on 3 (line1_sample_valid into the head); hold -0.2 ps at FF on 3 (the
       top's own, as sign-off), -12.6 ps at HRESP and -4.8 ps at HREADYOUT in SCAN_SHIFT at FF; FUNC_106 at SS
       +21.1 ps setup, +7.7 ps hold. No crossing inside a partition misses.
   * - ``make check-clocks``
     - PASS
     - FAIL by 0.2 ps: the host's last lockup latch (scan_lockup_16) at 590.2 ps against 590 ps. CLK_HI 507.6 to
       590.2 ps (skew 82.6 ps), CLK_LO 536.1 to 588.3 ps (52.2 ps), HCLK 5.6 ps, SCAN_CLK 92.0 ps; lane flops'
       mean 553.9 ps (FUNC_212) and 555.0 ps (FUNC_106)
   * - ``make check-scan``, ``check-reset``, ``check-detours``
     - PASS
     - PASS
   * - ``make handoff``
     - views built, pin order and read-back pass; partition models within 8 ps; block models beyond 8 ps on 748 of
       27,312 arcs, all SCAN_SHIFT, up to 10.8 ps
     - the same, with 864 block arcs beyond 8 ps (261 at SS, 603 at FF), all SCAN_SHIFT, up to 12.9 ps
   * - ``make check-targets``
     - PASS
     - PASS: partition 57.6%, SLVT 12.8% partition, 15.9% top, 13.5% in all; IR over both levels 1.53%

Why the clocks moved
--------------------

A probe of the host lockup latch's clock path (FUNC_212 at SS, each run's sign-off parasitics) found every stage
below the CLK_HI trunk's first buffer equal within 1 ps between runs lepidolite_ec-eco-4 and -eco-5, and the wire from
that buffer to the second 5.5 ps slower in run lepidolite_ec-eco-5 (24.5 ps against 18.8 ps, slew 76.2 ps against
59.5 ps at the second buffer). Every CLK_HI sink is about 8 ps later for it, and the host's latest sink passes
590 ps. The wire itself is the same in every run: its extracted resistance is the same 7 segments summing to the same
value in the base (run lepidolite_ec-route-7) and in runs lepidolite_ec-eco-4, -eco-5 and -eco-6, while its
capacitance is 17.2 fF in the first two and 20.5 fF in the last two. The difference is the wires that each reroute
puts beside it.

lepidolite_ec-eco-6: the same ECO keeping the trunks' wires
-----------------------------------------------------------

Commit f67cf64 made the ECO keep the wires of the do-not-touch clock nets that no new or moved cell touches (58
nets), on the guess that the reroute had lengthened the trunk. Run lepidolite_ec-eco-6 is that ECO on the same base
with run lepidolite_ec-eco-5's measurements (the same inputs), routed in 71 min on 10 threads with 0 violations.
``make check-clocks``: FAIL, the same latch at 590.7 ps (CLK_HI 507.9 to 590.7 ps, skew 82.8 ps; lane flops' mean
553.9 ps and 555.5 ps). ``make check-flat``: FAIL, setup -4.0 ps at line1_sample_valid, hold -1.7 ps at FF on 3 (the
same slot address SI in line store 6), -11.0 ps at HRESP in SCAN_SHIFT at FF. Its whole sign-off (``--record -j 10``,
on commit f67cf64's pending list) ended as run lepidolite_ec-eco-5's: SIGNOFF FAIL, 27 passed, slack failing on the
stale setup row alone, hold -1.7 ps at FF on 3 endpoints, clock pin slew 61.0 ps at TT on the same 2 pins. The trunk's first wire came out the
same as in run lepidolite_ec-eco-5, with the same 20.5 fF, so keeping the wires does not move the miss, and commit
5d694ef takes the change back; the committed ECO is run lepidolite_ec-eco-5's. What would: the trunk's first stage
with room for its coupling (a larger margin below 590 ps for the host's tap, or shielding space kept free beside the
trunk after the reroute), not yet built.

The flat setup miss at line1_sample_valid is what is left of run lepidolite_ec-eco-4's -9.5 ps: the top's chain of two
hold buffers on that port (57 ps at SS) stands, and its window between hold at FF and setup at SS is a few ps wide.

The per-placement clock excerpt runs/lepidolite_ec-clock-placements.txt is this run's (``make clock-excerpt``).
