=======================
Top routing, frozen RTL
=======================

Runs lepidolite_ec-grt-2 and lepidolite_ec-grt-3 route the tree of run lepidolite_ec-cts-2 globally. Run
lepidolite_ec-route-2 started detailed routing from run lepidolite_ec-grt-3 on eight threads. Its first pass ended
with 16,542 violations; the build machine was shut down during its second pass, and its work area was lost with it.

Global routing
--------------

Global routing itself had no overflow and used 10.9% of the resources, most of it on M3 (24.9%)::

   M3             2370925        590117           24.89%             0 /  0 /  0
   Total         13557019       1477119           10.90%             0 /  0 /  0

The stock repair after it was stopped in run lepidolite_ec-grt-2. Setup repair ended at -36.7 ps, and hold repair
then found 1,055 endpoints (worst -49.2 ps) and ran past 1,000 passes, one buffer a pass, with its worst endpoint
fixed at -33.7 ps and TNS no longer falling::

    440 |       0 |     797 |            0 |    +0.1% | -33.687 | -1751.120 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D
   1020 |       0 |    1342 |            0 |    +0.1% | -33.687 | -1748.203 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D

``grt_pre.tcl`` now bounds the repair: setup repair takes at most 200 passes, and hold repair a budget of 1% of the
instances in buffers, after which it stops with RSZ-0060 and keeps what it inserted. Run lepidolite_ec-grt-3 spent
that budget on 782 hold buffers::

   final |       0 |     782 |            0 |    +0.1% | -33.687 | -1760.052 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D
   worst slack max -36.66     tns max -212.26     (FUNC_212, SS, global route parasitics)

The setup misses are the line ports' inputs into the partitions, 71 endpoints across the eight copies
(``line_sample_valid`` of u_line0 is the worst). The port's input budget counts from the block's mean clock arrival,
while the partition asks 147.5 ps of setup at its pin, so the miss does not depend on the top's placement. The hold
misses are the line stores' link registers, which capture the partitions' increment outputs (``increment_delta``,
``read_index``) on registers of the top's tree that sit later than the partition's lane flops. Timing was not met
at global route. Detailed routing was started nonetheless, to bring the whole sign-off of the top within this
round, and the misses stand in ``signoff/pending``.

Rebuild on a new build machine
------------------------------

The work area of run lepidolite_ec-route-2 was lost, so both levels were built again from the committed files with
``flow/build.sh`` (commit 69f723f's form of it), the top's stages beside the partition's. The partition's runs are
named ec_line-route-2 and ec_line-eco-2, and the top's lepidolite_ec-place-6, lepidolite_ec-cts-3, lepidolite_ec-grt-4
and lepidolite_ec-route-3.

.. list-table:: Stage times, eight threads (detailed routing of the top twelve)
   :header-rows: 1

   * - Stage
     - Start
     - Minutes
   * - partition synthesis to global placement
     - 19:14
     - 5
   * - partition placement and clock tree
     - 19:19
     - 6
   * - partition routing, fill and report
     - 19:25
     - 31
   * - partition ECO and its report
     - 19:56
     - 27
   * - top synthesis and floorplan (views from the partition's global placement)
     - 19:20
     - 4
   * - top placement (views from the partition's placement)
     - 19:25
     - 11
   * - top clock tree and repair (views from the partition's tree)
     - 19:37
     - 8
   * - top global route and bounded repair (views from the routed partition)
     - 19:58
     - 19

The partition's ECO made the same three edits as run ec_line-eco-1, on the same endpoint and net::

   eco: 1 hold endpoints below 2 ps, 1 slow nets
   eco: delayed u_clock_mux.u_hi_enable.q$_DFF_P_/SI with BUFx2_ASAP7_75t_R
   eco: split net3947, 51 of 102 loads behind a BUFx10_ASAP7_75t_L

.. list-table:: Top before detailed routing, FUNC_212, SS
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - lepidolite_ec-place-6
     - +4.4
     - +37.7
     - mode report on placement parasitics, FUNC_106 the same; 110,068 um2 at 65%
   * - lepidolite_ec-cts-3
     - -2.9
     - -6.2
     - after repair on placement parasitics, 4,326 hold buffers; taps delayed by 6 to 8 buffers
   * - lepidolite_ec-grt-4
     - -44.6
     - -63.1
     - no overflow, 10.8% of the resources; 790 hold buffers until the budget ran out, hold TNS -3,856 ps

The setup misses at global route are again the line ports into the partitions (``u_line3/line_sample_valid`` the
worst, 8 endpoints left). The hold misses are the line stores' link registers, as in run lepidolite_ec-grt-3, now
down to -63.1 ps (``u_store/g_line[1].u_line/increment_delta[14]``).

A look at that path on the routed tree with the platform's own wire estimate shows the cause. The top's register
trees end in leaf nets that carry much of their delay in wire, while the partition's latency is mostly in cells.
At FF the cells speed up and the wires do not, so the line store's registers are clocked late against the lanes
that launch into them. The leaf buffer of that register took 218 ps at FF against 226 ps at SS, and the path
missed hold by 169 ps at FF against 74 ps at SS on that estimate. The longest leaf nets of the top's trees span up
to 232 um, where four or five sinks above and below the SRAM band share one leaf (``clkbuf_leaf_2_clk_hi_sinks_2``).

The whole sign-off run of the rebuilt partition (``signoff run signoff/ec_line.toml``, run ec_line-eco-2) gives the
same figures as run ec_line-eco-1 to the last digit (cell area 3,599.4 um2, wire length 99,428 um, setup +6.765 ps,
hold +2.314 ps), so the partition that the top holds is the one signed off::

   SIGNOFF PASS ec_line: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Detailed routing of the rebuilt top
-----------------------------------

Run lepidolite_ec-route-3 routed the database of run lepidolite_ec-grt-4 in 1 hour 21 minutes on twelve threads
(25.6 GB at its peak) and ended clean after 13 passes, with no antenna violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Violations
     - 16,149
     - 3,536
     - 2,578
     - 511
     - 322
     - 175
     - 103
     - 94
     - 86
     - 46
     - 20
     - 20
     - 0

Run lepidolite_ec-route-1 had ended its 64 passes with 36 violations, 32 of them against the supply. With the M6
strap pairs moved 1.17 um clear of both partition rows' pin bands, none of those remains.

Hold ECO on the routed top
--------------------------

Run lepidolite_ec-eco-1 (``make lepidolite_ec-eco``) measured every mode at SS and FF on the routed top, one
session each, and delayed each endpoint below 2 ps with a chain of BUFx2, one for each 8 ps of the miss. It left
the partitions' own pins (856 FUNC_106 line inputs, whose misses come from the port budgets, see the sign-off
record) and, in SCAN_SHIFT, every D pin, since the flops sample SI there and the host crossing's misses of up to
604 ps need matched trees, not chains::

   eco: 1386 hold endpoints below 2 ps, 0 slow nets
   eco: delayed u_store/g_line[1].u_line/increment_delta[14]$_DFF_P_/D (-77.1 ps) with 10 BUFx2_ASAP7_75t_R

It inserted 1,799 buffers at 530 endpoints and routed 2,324 nets again. The router's first pass left 4,234
violations and the seventh none.

.. list-table:: Router violations after each ECO pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 4,234
     - 716
     - 691
     - 19
     - 10
     - 10
     - 0

The 138 nets whose loads see more than 300 ps of slew at SS were listed but not split, because many are driven by
partition pins or logic gates, which a copy of the driver cannot relieve.
