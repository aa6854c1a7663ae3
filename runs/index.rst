====
Runs
====

Each row is one run of the flow on committed files. Slack is setup slack at SS (0.63 V, 100 C) with 5% OCV, the
specification's uncertainty, scan flops and clock gates, read by OpenSTA with one corner loaded and the mode's SDC. Hold,
overflow and DRC are left blank until the stage that produces them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS FUNC_212 (ps)
     - TNS FUNC_212 (ps)
     - WNS FUNC_106 (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ec_line-place-0
     - ec_line
     - global placement, stopped
     - -148.9
     - not read
     - not read
     -
     -
     -
     - 4262.6 (synthesis)
     - :doc:`ec_line-place`
   * - ec_line-place-1
     - ec_line
     - detailed placement
     - -13.2
     - -362.9
     - +341.9
     -
     -
     -
     - 3863.8
     - :doc:`ec_line-place`
   * - ec_line-place-2
     - ec_line
     - detailed placement
     - -4.1
     - -4.1
     - +359.6
     -
     -
     -
     - 3305.8
     - :doc:`ec_line-place`
   * - ec_line-route-0
     - ec_line
     - GDS and views
     - -15.0
     - -284.4
     - +319.0
     - -36.4 (SCAN_SHIFT, FF)
     - 0
     - 0 router markers
     - 3609.8
     - :doc:`ec_line-route`
   * - lepidolite_ec-place-1
     - lepidolite_ec
     - detailed placement
     - -868.6
     - not read
     - -868.6
     -
     -
     -
     - not read
     - :doc:`lepidolite_ec-place`
   * - lepidolite_ec-place-2
     - lepidolite_ec
     - detailed placement
     - -498.1
     - -315581.2
     - -498.1
     -
     -
     -
     - 108498.9
     - :doc:`lepidolite_ec-place`
   * - lepidolite_ec-place-3
     - lepidolite_ec
     - detailed placement
     - -325.6
     - -38042.3
     - not read
     -
     -
     -
     - 109236.6
     - :doc:`lepidolite_ec-place`
   * - lepidolite_ec-place-4
     - lepidolite_ec
     - detailed placement (third RTL round)
     - -3.4
     - -3.4
     - -3.4
     -
     -
     -
     - not read
     - :doc:`lepidolite_ec-place`
   * - ec_line-route-1
     - ec_line
     - GDS, views and a whole sign-off run
     - +6.7
     - 0.0
     - +316.3
     - -3.3 (SCAN_SHIFT, TT)
     - 0
     - 0 router markers
     - 3620.0
     - :doc:`ec_line-route`
   * - ec_line-eco-1
     - ec_line
     - ECO on the routed database, GDS, views and a sign-off run
     - +6.8
     - 0.0
     - +316.0
     - +2.3 (FUNC_106, FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`ec_line-route`
   * - lepidolite_ec-cts-1
     - lepidolite_ec
     - clock tree and its repair
     - -148.1
     - not read
     - not read
     - -5.7
     -
     -
     - not read
     - :doc:`lepidolite_ec-cts`
   * - lepidolite_ec-grt-1
     - lepidolite_ec
     - global route and its repair
     - -66.6
     - -2576.7
     - not read
     - -26.6
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-cts`
   * - lepidolite_ec-route-1
     - lepidolite_ec
     - detailed routing
     - -96.3 (global route)
     - -2669.6 (global route)
     - not read
     - -26.5 (global route)
     - 0
     - 36 router violations (32 against VDD or VSS)
     - not read
     - :doc:`lepidolite_ec-cts`
   * - lepidolite_ec-place-5
     - lepidolite_ec
     - detailed placement, frozen RTL
     - -1.9
     - -3.3
     - -1.9
     - +40.4
     -
     -
     - 109,421.7
     - :doc:`lepidolite_ec-place`
   * - lepidolite_ec-cts-2
     - lepidolite_ec
     - clock tree and its repair
     - +0.6
     - 0.0
     - not read
     - -1.6
     -
     -
     - not read
     - :doc:`lepidolite_ec-cts`
   * - lepidolite_ec-grt-2
     - lepidolite_ec
     - global route, hold repair stopped by hand
     - -36.7
     - -208.7
     - not read
     - -33.7
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-grt-3
     - lepidolite_ec
     - global route and bounded repair
     - -36.7
     - -212.3
     - not read
     - -33.7
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-route-2
     - lepidolite_ec
     - detailed route, cut off in its second pass by a machine shutdown
     -
     -
     -
     -
     - 0
     - 16,542 after the first pass
     - not read
     - :doc:`lepidolite_ec-route`
   * - ec_line-route-2
     - ec_line
     - rebuild: detailed route, fill and report
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-route`
   * - ec_line-eco-2
     - ec_line
     - rebuild: ECO, GDS, views and a whole sign-off run (SIGNOFF PASS)
     - +6.8
     - 0.0
     - not read
     - +2.3
     - 0
     - 0 router markers
     - 3,599.4
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-place-6
     - lepidolite_ec
     - rebuild: detailed placement
     - +4.4
     - 0.0
     - +4.4
     - +37.7
     -
     -
     - 110,068 (design area)
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-cts-3
     - lepidolite_ec
     - rebuild: clock tree and its repair
     - -2.9
     - -20.7
     - not read
     - -6.2
     -
     -
     - 110,486 (design area)
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-grt-4
     - lepidolite_ec
     - rebuild: global route and bounded repair
     - -44.6
     - -267.2
     - not read
     - -63.1
     - 0
     -
     - 110,926 (design area)
     - :doc:`lepidolite_ec-route`
   * - lepidolite_ec-route-3
     - lepidolite_ec
     - rebuild: detailed route, fill, GDS and a whole sign-off run (SIGNOFF FAIL)
     - -21.1
     - not read
     - -952.8 (see its record)
     - -603.9 (SCAN_SHIFT), -27.0 (FUNC_212, FF)
     - 0
     - 0
     - 8,378.2 (cells of the top's own)
     - :doc:`lepidolite_ec-signoff`
   * - lepidolite_ec-eco-1
     - lepidolite_ec
     - hold ECO on the routed top, GDS and a whole sign-off run (SIGNOFF FAIL); clock insertion and skew measured
       on its database (:doc:`lepidolite_ec-clocks`)
     - -200.8
     - not read
     - -200.8 (see its record)
     - -604.5 (SCAN_SHIFT), -5.5 (FUNC_212, FF)
     - 0
     - 0
     - not read
     - :doc:`lepidolite_ec-signoff`
   * - lepidolite_ec-synth-1
     - lepidolite_ec
     - synthesis alone, committed flow, and the rtl check on it
     - not read
     - not read
     - not read
     -
     -
     -
     - 6,335.6 (cells of the top's own)
     - :doc:`lepidolite_ec-synth`
   * - lepidolite_ec-synth-2
     - lepidolite_ec
     - synthesis alone with registers kept, and the rtl check on it
     - not read
     - not read
     - not read
     -
     -
     -
     - 6,368.6 (cells of the top's own)
     - :doc:`lepidolite_ec-synth`
   * - lepidolite_ec-grid-1
     - lepidolite_ec
     - new power grid on a copy of the eco_tie database of run lepidolite_ec-eco-1, IR analysis and a global route
       only (VDD 1.08%, VSS 1.22%)
     - not read
     - not read
     - not read
     -
     - 0 (global route of run lepidolite_ec-cts-3's database)
     -
     - not read
     - :doc:`lepidolite_ec-grid`
   * - handoff-1
     - both
     - hand-off views of the final databases, models against flat timing (check FAIL)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`handoff`
   * - lepidolite_ec-func106-1
     - lepidolite_ec
     - sign-off slack on the database of run lepidolite_ec-eco-1 with the committed constraints and partition views
     - -200.8
     - not read
     - -952.8 (line outputs, FUNC_212 view)
     - -604.5 (SCAN_SHIFT), -594.0 (FUNC_106 line inputs), -5.5 (FUNC_212, FF)
     -
     -
     - not read
     - :doc:`lepidolite_ec-func106`
   * - lepidolite_ec-func106-2
     - lepidolite_ec
     - the same with one merged partition view for both modes, slack, sdc and clocks (not adopted)
     - -200.8
     - not read
     - -952.8 (line outputs)
     - -604.5 (SCAN_SHIFT), -594.0 (FUNC_106 line inputs), -6.0 (FUNC_212, FF)
     -
     -
     - not read
     - :doc:`lepidolite_ec-func106`
   * - lepidolite_ec-func106-3
     - lepidolite_ec
     - the same with the FUNC_106 partition view on corners of FUNC_106's own, slack and corners
     - -200.8
     - not read
     - -200.8 (line outputs -33.4)
     - -604.5 (SCAN_SHIFT), -558.8 (FUNC_106 line inputs), -5.5 (FUNC_212, FF)
     -
     -
     - not read
     - :doc:`lepidolite_ec-func106`
   * - ec_line-eco-3
     - ec_line
     - new outline and strong clock gates: route, ECO, GDS, whole sign-off (electrical and record fail)
     - +18.2
     - 0.0
     - not read
     - +0.4
     - 0
     - 0 router markers
     - 3,541.9
     - :doc:`ec_line-outline`
   * - ec_line-eco-4
     - ec_line
     - ECO measured at SS too; sign-off as ec_line-eco-3 (test_mode left unsplit)
     - +18.2
     - 0.0
     - not read
     - +0.4
     - 0
     - 0 router markers
     - 3,541.9
     - :doc:`ec_line-outline`
   * - ec_line-eco-5
     - ec_line
     - ECO splits the port-driven test_mode net; whole sign-off, only record fails
     - +18.3
     - 0.0
     - not read
     - +0.5
     - 0
     - 0 router markers
     - 3,542.2
     - :doc:`ec_line-outline`
   * - ec_line-eco-6
     - ec_line
     - same database, whole sign-off with --record (gatesim of bench run window fails)
     - +18.3
     - 0.0
     - not read
     - +0.5
     - 0
     - 0 router markers
     - 3,542.2
     - :doc:`ec_line-outline`
   * - lepidolite_ec-cts-4
     - lepidolite_ec
     - first tree of the new outline on the old grid, and the test bed of the group balancing
     - not read
     - not read
     - not read
     -
     -
     -
     - not read
     - :doc:`lepidolite_ec-closure`
   * - lepidolite_ec-grt-5
     - lepidolite_ec
     - global route with clock nets on M6 and M7 only, stopped with overflow
     - not read
     - not read
     - not read
     -
     - overflow
     -
     - not read
     - :doc:`lepidolite_ec-closure`
   * - lepidolite_ec-cts-5
     - lepidolite_ec
     - new grid, final tree step (group balancing, HCLK scan leg chain)
     - -13.9 (tree estimate)
     - not read
     - not read
     -
     -
     -
     - not read
     - :doc:`lepidolite_ec-closure`
   * - lepidolite_ec-grt-6
     - lepidolite_ec
     - global route and repair, clock nets on M5 to M7
     - -0.3 (global-route parasitics)
     - not read
     - not read
     - -22.3 (two corners)
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-closure`
   * - lepidolite_ec-route-4
     - lepidolite_ec
     - detailed route, fill, GDS and a whole sign-off run on the database before the ECO
     - -9.4
     - -23.9
     - +3.7
     - -29.7 (FF)
     - 0
     - 0 router markers
     - 8,698.7 (top cells)
     - :doc:`lepidolite_ec-closure`
   * - lepidolite_ec-eco-2
     - lepidolite_ec
     - hold ECO on run lepidolite_ec-route-4, five attempts, each stopped in detailed routing (DRT-1231) or placement
     - not read
     - not read
     - not read
     -
     -
     -
     - not read
     - :doc:`lepidolite_ec-closure`
   * - release-1
     - both
     - make signoff from a clean clone of commit 6a50a10, stopped in the top's detailed route by the out-of-memory killer
     - not read
     - not read
     - not read
     -
     - 0 (global route)
     -
     - not read
     - :doc:`release-1`
   * - ec_line-release-1
     - ec_line
     - whole sign-off with the release bars on run ec_line-eco-5's database, fails only a stale pending row
     - +18.3
     - 0.0
     - not read
     - +0.5
     - 0
     - 0 router markers
     - 3,542.2
     - :doc:`release-1`
   * - ec_line-release-2
     - ec_line
     - the same with the row removed: SIGNOFF PASS
     - +18.3
     - 0.0
     - not read
     - +0.5
     - 0
     - 0 router markers
     - 3,542.2
     - :doc:`release-1`
   * - handoff-2
     - both
     - make handoff on runs ec_line-eco-5 and lepidolite_ec-route-4
     - not read
     - not read
     - not read
     -
     -
     -
     - not read
     - :doc:`handoff`
   * - lepidolite_ec-release-1
     - lepidolite_ec
     - whole sign-off with the release bars on run lepidolite_ec-route-4's database, 24 checks passed
     - -9.4
     - not read
     - tool limit
     - -29.7 (FF)
     - 0
     - 0 router markers
     - 8,698.7 (top cells)
     - :doc:`release-1`
   * - lepidolite_ec-grt-5
     - lepidolite_ec
     - floorplan to global route with the port buffers and clock roots beside their pins and 20% repair margins, beside run release-2 on its partition views (flow report, two corners)
     - -119.1
     - -1,377.2
     - not read
     - 7 endpoints (flow report)
     - 0
     -
     - 116,053 (design area)
     - :doc:`lepidolite_ec-grt-5`
   * - lepidolite_ec-grt-6
     - lepidolite_ec
     - tree step and global route again on run lepidolite_ec-grt-5's placement, the constraints read again after the tree's balancing (flow report, two corners)
     - -102.4
     - -720.0
     - not read
     - 1 endpoint (flow report)
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-grt-5`
   * - release-2
     - both
     - release 1.0: make signoff SIGNOFF_ARGS=--release from a clean clone of commit 8fa546a, both levels to GDS with both ECOs, sign-off with the release bars, project checks and hand-off views; partition SIGNOFF PASS, top SIGNOFF FAIL (23 passed)
     - -237.7 (top)
     - -24,630 (top, setup/FUNC_212/SS)
     - tool limit (top)
     - -51.8 (top, FF)
     - 0
     - 0 router markers
     - 8,959.7 (top cells)
     - :doc:`release-2`
   * - lepidolite_ec-route-5
     - lepidolite_ec
     - run lepidolite_ec-grt-6's top routed (12 threads), filled, two ECOs (chains at the cells' origins, then at the pins; whole top routed again each time), sign-off with --record on release-2's partition; SIGNOFF FAIL, 25 passed: slack fails, record fails on a pending row left over, clocks, electrical and levels are open under their pending rows
     - -36.9
     - -328.7 (setup/FUNC_212/SS)
     - -36.9 (SS106)
     - -33.2 (FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-route-5`
   * - ec_line-eco-7
     - ec_line
     - rebuilt from synthesis with the top's share of the line budget, routed, ECO, views; sign-off SIGNOFF PASS, 29 passed
     - +14.8
     - 0.0
     - +347.1
     - +1.4
     - 0
     - 0 router markers
     - 3,567.8
     - :doc:`lepidolite_ec-route-6`
   * - lepidolite_ec-route-6
     - lepidolite_ec
     - present RTL, lane-mean target 570 ps, placement density 0.65; detailed route stopped after eleven passes (319 violations in the window engine's column)
     - -43.3 (global route)
     - -172.4 (global route)
     - not read
     - -18.5 (global route)
     - 0
     - 319 router markers, stopped
     - not read
     - :doc:`lepidolite_ec-route-6`
   * - lepidolite_ec-grt-7
     - lepidolite_ec
     - placed again at density 0.60 on run ec_line-eco-7's views, to global route
     - +0.5 (global route)
     - 0.0
     - not read
     - +6.0 (global route)
     - 0
     -
     - not read
     - :doc:`lepidolite_ec-route-6`
   * - lepidolite_ec-route-7
     - lepidolite_ec
     - run lepidolite_ec-grt-7 routed (14 threads), filled; before its ECO, sign-off's slack, clocks and electrical checks alone
     - -12.6
     - -82.4 (flow report)
     - -12.6 (SS106)
     - -8.8 (FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-route-6`
   * - lepidolite_ec-eco-3
     - lepidolite_ec
     - ECO on run lepidolite_ec-route-7 (CLK_LO pads, setup sizing, shift chains), whole top routed again; whole sign-off with --record: SIGNOFF FAIL, 26 passed (slack and clocks open, electrical fails on its stale pending row alone)
     - -9.4
     - -34.2
     - -9.4 (SS106)
     - -3.0 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,694.0
     - :doc:`lepidolite_ec-eco-3`
   * - lepidolite_ec-eco-4
     - lepidolite_ec
     - the committed ECO (commit 4b2544a) on run lepidolite_ec-route-7, measured within 10 ps, whole top routed again; whole sign-off with --record: SIGNOFF OPEN, 27 passed (slack and clocks open), hand-off views
     - -10.0
     - -27.4 (flow report)
     - -10.0 (SS106)
     - -0.8 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,735.4
     - :doc:`lepidolite_ec-eco-3`
   * - ec_line-eco-8
     - ec_line
     - ECO again on run ec_line-eco-7's routed base with 60 ps for the top's spread in hold between the two clock legs (87 endpoints, 433 buffers, 10 cells to SLVT), views; sign-off SIGNOFF PASS, 28 passed
     - +20.8
     - 0.0
     - +106.8
     - +2.4
     - 0
     - 0 router markers
     - 3,596.0
     - :doc:`lepidolite_ec-eco-5`
   * - lepidolite_ec-eco-5
     - lepidolite_ec
     - the ECO of commit 49aa6fe (SLVT on near-critical setup paths, second drivers on long clock leaves) on run lepidolite_ec-route-7 with run ec_line-eco-8's views, whole top routed again; whole sign-off with --record: SIGNOFF FAIL, 27 passed (slack fails on its stale setup row alone, clocks open)
     - +21.1
     - 0.0
     - +21.1 (SS106)
     - -0.2 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,730.8
     - :doc:`lepidolite_ec-eco-5`
   * - lepidolite_ec-eco-6
     - lepidolite_ec
     - the ECO of commit f67cf64 (as run lepidolite_ec-eco-5's, keeping the wires of 58 do-not-touch clock nets) on the same base and measurements, whole top routed again; whole sign-off with --record: SIGNOFF FAIL, 27 passed (as run lepidolite_ec-eco-5: slack on its stale setup row, clocks open; hold -1.7 ps at FF on 3), make check-clocks FAIL (host lockup latch at 590.7 ps); the change was taken back
     - -4.0 (flat); sign-off passes
     - -10.4 (flat)
     - +21.6 (flat, SS)
     - -1.7 (FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-eco-5`
   * - lepidolite_ec-eco-7
     - lepidolite_ec
     - the ECO of commit 022d51f (the host's lockup latch ahead of its leaf buffer, clock nets listed over 50 ps at TT) on run lepidolite_ec-route-7 with run ec_line-eco-8's views, whole top routed again; whole sign-off with --record: SIGNOFF OPEN, 27 passed (slack and clocks open under their pending rows); make check-clocks PASS (the latch at 540.0 ps)
     - +14.1
     - 0.0
     - +19.1 (SS106)
     - -1.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,731.2
     - :doc:`lepidolite_ec-eco-7`
   * - lepidolite_ec-trim-1
     - lepidolite_ec
     - the trim round of commit ce8b608 on run lepidolite_ec-eco-7 (28 endpoints chained, own nets routed in a second attempt after DRT-1231, 0 violations); whole sign-off with --record: SIGNOFF FAIL, 27 passed, slack failing only on two stale hold rows (removed), clocks open; make check-clocks PASS, make check-flat FAIL (setup -9.0 ps at line1_sample_valid, HRESP in shift)
     - +15.6
     - 0.0
     - +19.7 (SS106)
     - +2.5 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,733.3
     - :doc:`lepidolite_ec-eco-7`
   * - ec_line-eco-9
     - ec_line
     - ECO again on run ec_line-eco-7's routed base with line_sample_valid's input -min at -50 ps (its pending flags delayed with two BUFx2 each; 442 cells added), views; sign-off SIGNOFF PASS, 28 passed
     - +20.9
     - 0.0
     - +106.9
     - +2.4
     - 0
     - 0 router markers
     - 3,596.6
     - :doc:`lepidolite_ec-eco-8`
   * - lepidolite_ec-eco-8
     - lepidolite_ec
     - the ECO of commit 57e652a (second drivers round a leaf's farthest load from 60 um) on run lepidolite_ec-route-7 with run ec_line-eco-9's views, every mode and corner measured again (758 endpoints, 1,257 BUFx2, no line_sample_valid chain, 11 second drivers), whole top routed again (0 violations); signoff --only clocks: every item passes
     - not read
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-eco-8`
   * - lepidolite_ec-trim-2
     - lepidolite_ec
     - the trim round on run lepidolite_ec-eco-8 (23 endpoints, 25 BUFx2, routed in its first attempt, 0 violations); whole sign-off with --record: SIGNOFF OPEN, 28 passed (slack open under the FUNC_106 tool rows alone); make check-clocks PASS (skew then judged at SS alone), make check-flat FAIL (hold -0.9 ps in FUNC_106 at FF, HRESP and HREADYOUT in shift)
     - +17.4
     - 0.0
     - +17.4 (SS106)
     - +2.8 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 8,733.6
     - :doc:`lepidolite_ec-eco-8`
   * - ec_line-full-1
     - ec_line
     - make signoff from a clean clone of commit 16b4fc8 (the lane's reset mends): synthesis 25,083 cells, routed, ECO stopped on DRT-1231 and run again by hand with commit c7aebf9's retry (third attempt routed, 0 violations; 91 hold endpoints, 2 nets split); sign-off with --record: SIGNOFF PASS, 28 passed; check-scan and check-clocks of the partition PASS
     - +19.6
     - 0.0
     - +71.4
     - +1.0 (FF)
     - 0
     - 0 router markers
     - 3,581.7
     - :doc:`full-1`
   * - lepidolite_ec-full-1
     - lepidolite_ec
     - make signoff from a clean clone of commit 16b4fc8: routed (108 min on 12 threads, 0 violations); make check-clocks before the ECO FAIL (CLK_HI up to 643.0 ps, skew 113.0 ps at SS, lane mean 569.4 ps); ECO measured and edited (593 hold endpoints, 10 CLK_LO pads, 17 drivers), stopped during its route; no trim, sign-off or checks
     - -21.9 (flow report, before the ECO)
     - -75.4 (flow report)
     - not read
     - not read
     - 0
     - 0 router markers (before the ECO)
     - not read
     - :doc:`full-1`
   * - ec_line-eco-10
     - ec_line
     - make build-levels on commit 202bab9 from an empty build folder, the same inputs as run ec_line-full-1: ECO routed on its first attempt (0 violations); signoff run -j 3: SIGNOFF PASS, 29 passed, every figure as on run ec_line-full-1
     - +19.6
     - 0.0
     - +71.4
     - +1.0 (FF)
     - 0
     - 0 router markers
     - 3,581.7
     - :doc:`lepidolite_ec-route-8`
   * - lepidolite_ec-route-8
     - lepidolite_ec
     - the twins 5.4 um apart and the trunk's spacing rule in force (commits 202bab9, 8e88a6b), from the tree step on run full-1's placement: routed (124 min on 12 threads, 0 violations); make check-clocks before the ECO FAIL on the lane mean (528.7 ps, 516.5 ps) and SCAN_CLK skew at FF (125.8 ps), CLK_HI 490.3 to 554.6 ps, skew 64.3 ps; ECO measured and edited (393 hold endpoints, 6 CLK_LO pads, 14 drivers), stopped during its route
     - -24.5 (flow report, before the ECO)
     - -68.0 (flow report)
     - not read
     - not read
     - 0
     - 0 router markers (before the ECO)
     - not read
     - :doc:`lepidolite_ec-route-8`
   * - ec_line-eco-11
     - ec_line
     - make build-levels on commit 8403f1b from an empty build folder, the same inputs as run ec_line-full-1: ECO routed on its first attempt (0 violations); signoff run -j 3: SIGNOFF PASS, 29 passed, every figure as on run ec_line-full-1; check-scan-ec_line, check-clocks-ec_line and check-reset pass
     - +19.6
     - 0.0
     - +71.4
     - +1.0 (FF)
     - 0
     - 0 router markers
     - 3,581.7
     - :doc:`lepidolite_ec-route-9`
   * - lepidolite_ec-route-9
     - lepidolite_ec
     - three trunk root buffers (LANE_MEAN_PS 588, commit 8403f1b), from synthesis: routed (98 min on 12 threads, 0 violations); make check-clocks before the ECO: lane flops' mean 549.0 ps (FUNC_212), 537.1 ps (FUNC_106, FAIL by 2.9 ps, ahead of the ECO's CLK_LO pads), sinks up to 577.9 ps, SCAN_CLK skew 124.2 ps at FF (FAIL)
     - -20.0 (flow report, before the ECO)
     - -37.3 (flow report)
     - not read
     - not read
     - 0
     - 0 router markers (before the ECO)
     - not read
     - :doc:`lepidolite_ec-route-9`
   * - lepidolite_ec-eco-9
     - lepidolite_ec
     - the ECO on run lepidolite_ec-route-9 (398 hold endpoints, six CLK_LO pads, 12 second clock drivers), whole top routed again in 81 min on 12 threads, 0 violations; make check-clocks: lane flops' mean 549.6 and 556.8 ps, sinks up to 584.9 ps, SCAN_CLK skew 125.3 ps at FF (FAIL); signoff --only slack,clocks,electrical,ir: hold -4.4 ps at FF on 5, one clock leaf 86.9 ps at TT, FUNC_106 tool rows
     - +20.3
     - not read
     - +20.3 (SS106)
     - -4.4 (FF)
     - 0
     - 0 router markers
     - not read
     - :doc:`lepidolite_ec-route-9`
   * - lepidolite_ec-trim-3
     - lepidolite_ec
     - the first trim round on run lepidolite_ec-eco-9 (15 hold endpoints, one window leaf sized and given a second driver), own nets routed in 69 min on 12 threads, 0 violations; whole sign-off with --record: SIGNOFF FAIL, 26 passed (hold -14.6 ps at FF on the path that the second driver moved, a stale pending row, the partition's report older than a comment change); make check-clocks: SCAN_CLK skew 124.9 ps at FF (FAIL); make check-scan-lepidolite_ec PASS
     - +20.5
     - 0.0
     - +20.5 (SS106)
     - -14.6 (FF)
     - 0
     - 0
     - 8702.9
     - :doc:`lepidolite_ec-trim-3`
   * - lepidolite_ec-trim-4
     - lepidolite_ec
     - the second trim round of commit e922293 on run lepidolite_ec-trim-3 (1 endpoint, 3 BUFx2), own nets routed in 68 min on 12 threads, 0 violations; whole sign-off with --record: SIGNOFF OPEN, 28 passed (slack open under the FUNC_106 tool rows alone); make check-clocks FAIL on SCAN_CLK skew at FF alone (125.0 ps); make check-flat, check-scan-lepidolite_ec, check-detours, check-reset and check-targets PASS; make handoff: every view written and read back, SCAN_SHIFT block models beyond 8 ps on 1,398 of 27,312 arcs (up to 16.2 ps)
     - +20.6
     - 0.0
     - +20.6 (SS106)
     - +2.9 (FF)
     - 0
     - 0
     - 8703.1
     - :doc:`lepidolite_ec-trim-3`
