======================================
ec_line: scan, clock tree, route, GDS
======================================

These runs take the partition from its floorplan through scan stitching, the clock tree, routing and fill to GDS
and the hand-off views. They start from the synthesis of run ec_line-place-2 (``HEAD_TAPS`` = 8, 24,676 cells).
You rebuild them with ``make ec_line-final ec_line-views``, and each stage can be restarted on its own with
``make ec_line-place``, ``ec_line-cts``, ``ec_line-grt`` or ``ec_line-route`` once the stage before it has saved its
database. ORFS runs on 8 threads.

Scan
====

Two chains are stitched by location right after global placement. The four flops of each leg clock (the leg
enables and the leg reset synchronizers) open chain 0 and close chain 1, so each chain changes clock root once.
The lane flops are split into a west and an east half of equal count, and each half is ordered as a loop of
alternating columns, out from the middle along the lower half of the rows and back along the upper half. No chain
starts or ends on a synchronizer's first stage. Every SDFH stage inverts, and ``make ec_line-scan`` traces the
chains in the saved database and writes their order and polarity for the shift simulation::

   scan trace: chain 0 scan_in[0] to scan_out[0], 1277 flops, output inverted
   scan trace: chain 1 scan_in[1] to scan_out[1], 1277 flops, output inverted
   scan trace: PASS 2554 flops on 2 chains

The same trace on the database before the stitch fails, as it must::

   scan trace: FAIL chain 0 starts at _45368__1/L, not scan_in[0]
   scan trace: FAIL 2554 of 2554 scan flops on no chain

Clock tree
==========

Run ec_line-cts-0 used the stock tree with LVT buffers. The tree builder put two BUFx24 cells (55 ps at SS)
between the ``CLK_HI`` pin and the lane mux's clock gate, and its latency balancing gave the ``CLK_HI`` leg flops a
chain of 20 delay buffers. The lane flops saw 338 to 373 ps from the pin in FUNC_212, well over the partition's
290 ps share::

   CLK_HI  lane 2546 flops min 337.9 mean 353.6 max 372.9 skew 35.0 ps

The clock path of a gated flop shows where the time went::

   clkbuf_0_CLK_HI/Y (BUFx24_ASAP7_75t_L)          30.1    40.8
   clkbuf_1_0__f_CLK_HI/Y (BUFx24_ASAP7_75t_L)     25.5    66.3
   u_clock_mux.u_hi_gate.u_icg/GCLK (ICGx1)        44.8   111.2
   _45094_/Y (OR2x2_ASAP7_75t_SL)                  40.2   151.3
   ...
   u_tone.u_estimate_1.u_partial_gate.u_icg/GCLK   40.0   295.2
   clkbuf_3_1__f_u_tone.u_estimate_1.partial_clk   39.5   375.3

Run ec_line-cts-1 builds the tree from SLVT buffers (``CTS_BUF_LIST``). After the tree is built, the hook
hangs both mux gates and the eight leg flops straight on their clock pins and removes the 25 tree buffers that then
drive nothing. It measures the mean lane latency of each leg, with the other leg's gate opened for the
measurement, and grows a chain of BUFx4 taps ahead of that leg's flops until they sit within 12 ps of it. Eleven
taps were needed on each leg. The constraints are then read again against the built tree and setup and hold are
repaired with 6 ps of hold margin.

.. list-table:: Insertion from the partition's clock pin at SS, placement parasitics
   :header-rows: 1

   * - Domain
     - ec_line-cts-0 (ps)
     - ec_line-cts-1 (ps)
   * - CLK_HI lane flops, min / mean / max (FUNC_212)
     - 337.9 / 353.6 / 372.9
     - 264.7 / 284.7 / 306.0
   * - CLK_HI lane skew
     - 35.0
     - 41.4
   * - CLK_HI leg flops, mean
     - 375.3
     - 284.0
   * - CLK_LO lane flops, min / mean / max (FUNC_106)
     - 331.0 / 346.6 / 366.0
     - 259.3 / 279.4 / 300.7
   * - CLK_LO lane skew
     - 35.0
     - 41.4
   * - CLK_LO leg flops, mean
     - 361.9
     - 281.3
   * - Hold buffers added after the tree
     - 1,649
     - 1,093
   * - Setup WNS after the tree, FUNC_212
     - -3.9
     - -5.8

The mean lane insertion now lies within the 290 ps share in both modes, but the latest flops (those behind a clock
gate) reach 306.0 ps in FUNC_212 and 300.7 ps in FUNC_106, 16 and 11 ps over it. The skew of 41 ps is the gated
branches against the free ones.

Routing
=======

Run ec_line-route-0 routes the tree of run ec_line-cts-1. Global routing had no overflow, with M2 at 51% and M5
at 2% of its resources. Its timing repair stopped at -31.8 ps on the step shift into the head taps::

   final | ... | -31.816 | -121.3 | -1047.6 | 74 | u_head.taps\[1\]\[14\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.

In an earlier trial on the first tree this repair ran for 27 minutes and was still at -22 ps after 1,600 moves,
so ``grt_pre.tcl`` now caps it at 500 moves. Detailed routing started from 9,161 markers (3,789 of them M2
end-of-line keep-outs) and ended clean after 7 iterations in 47 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Stages on 8 threads
   :header-rows: 1

   * - Stage
     - Run time (s)
   * - Global placement with the mux move and the scan stitch
     - 215
   * - Resizing and detailed placement
     - 211
   * - Clock tree, leg taps and repair (4 threads)
     - 916
   * - Global route and repair
     - 556
   * - Detailed route
     - 2,800
   * - Fill, final report and GDS
     - 241

Results
=======

The routed partition holds 26,917 cells and 3,609.8 um2 at 63.9% utilization of its core, against 58.5% after
placement. The difference is the tree, the leg taps and 1,196 hold buffers (1,093 after the tree, 103 after global
routing). The slack below comes from ``signoff run signoff/ec_line.toml --only timing`` on the routed database,
with its own extraction and the mode SDCs, one corner a session.

.. list-table:: Worst slack (ps) at sign-off
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - FUNC_212
     - -15.0 (29 endpoints, -284.4 total)
     - -3.6
     - -7.4
     - -2.3
   * - FUNC_106
     - +319.0
     - +15.3
     - +3.5
     - -1.8
   * - SCAN_SHIFT
     - +5,471
     - -32.4
     - -31.2
     - -36.4

Sign-off's clock figures are a mean lane arrival of 267.5 ps (CLK_HI, FUNC_212) and 275.3 ps (CLK_LO,
FUNC_106) at SS, 39.0 ps of skew and 24.5 ps of clock slew, and its checks clocks, electrical, sdc, constrained,
exceptions, corners and parasitics pass. The flow's own SPEF gives the same insertion per domain:

.. list-table:: Routed insertion from the clock pin at SS
   :header-rows: 1

   * - Mode and domain
     - Flops
     - Min / mean / max (ps)
     - Skew (ps)
     - Against 290 ps
   * - FUNC_212, CLK_HI lane
     - 2,546
     - 248.6 / 267.5 / 287.6
     - 39.0
     - met
   * - FUNC_212, CLK_HI leg flops
     - 4
     - 281.1 / 281.3 / 281.5
     - 0.3
     - met
   * - FUNC_106, CLK_LO lane
     - 2,546
     - 256.4 / 275.3 / 295.5
     - 39.0
     - 5.5 ps over at the latest flop
   * - FUNC_106, CLK_LO leg flops
     - 4
     - 278.4 / 278.5 / 278.5
     - 0.1
     - met

``signoff run signoff/ec_line.toml --only layout`` passes every check it ran:

.. list-table:: Layout at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers, opens, shorts
     - 0, 0, 0
   * - Signal wire
     - 98,231 um (M2 32,446, M3 41,143, M4 22,832, M5 1,810)
   * - Power on the bench workload
     - 3.85 mW (1.87 mW of it clock)
   * - Static drop
     - 0.57% (3.96 mV), against the partition's 0.8%

The drop was read with the supplies fed over the 25 M5 strap pins of each rail, which is how the top joins them.
The kit has no antenna rules and the partition no macro.

Views
=====

``make ec_line-views`` writes the abstract and six timing models from the routed database and its extracted
parasitics, each in a session with one corner loaded and an SDC without a driving cell. The FUNC_212 models keep
their names (``ec_line_SS.lib``, ``ec_line_FF.lib``, ``ec_line_TT.lib``) and the FUNC_106 models are
``ec_line_FUNC_106_SS.lib`` and so on, read from ``views_FUNC_106.sdc``.

Open
====

Setup in FUNC_212 misses by 15.0 ps at SS on the step shift from ``u_link.head_shift`` into ``u_head.taps``. It is
the path that run ec_line-place-1 already named, and a local copy of the shift inside the head is the RTL change
that removes it.

Hold misses on two kinds of path. In SCAN_SHIFT the tester drives ``rst_n`` straight into the first stages of the
three reset synchronizers (-32.4, -23.8 and -19.6 ps at SS), but the flow's constraints hold-false-path ``rst_n`` as
in the functional modes, so no stage repaired them. The flow SDC must time the hold of ``rst_n`` as the SCAN_SHIFT
SDC does. The second is ``scan_in[0]`` into the first flop of chain 0, which is a ``CLK_HI`` leg flop behind the
eleven LVT taps. The flow's own estimate passed it at the slow and fast corners, but sign-off reads -3.6 ps at SS,
-7.4 ps at TT and -2.3 ps at FF in FUNC_212. The taps are LVT and the lane tree SLVT, so the leg flops drift
against the mean arrival that the port budget counts from, most at TT, which the flow does not load. A hold buffer
on that input, or a lane flop at the head of the chain, closes it.

Not run here: drc and lvs, gatesim on the final netlist, the shift simulation that reads the chain file, and flat
timing with the top. The clock tree of run ec_line-cts-1 was built in a scratch work area with 4 threads and the
hook as it then stood, which inserted the leg taps one at a time (15 minutes). The committed hook inserts the rest
of each chain at once after the first tap has given its delay. A rebuild of the tree with it, also on 4 threads,
took 7.5 minutes and gave the same eleven taps on each leg, 1,096 hold buffers, -5.8 ps of setup and +0.4 ps of
hold on placement parasitics, against -5.8 and +3.9 ps in ec_line-cts-1. That rebuild was not routed.

Run ec_line-route-1
===================

The partition was rebuilt from the committed files in one pass, from synthesis to GDS on 8 threads, with the two
fixes that run ec_line-route-0 called for: the head keeps its own copy of the step size, and the flow's constraints
time the hold of ``rst_n`` as SCAN_SHIFT does. Both misses are gone. Global routing was repeated once the repair cap
moved into ``flow/lib/repair_cap.tcl``, with the same cap, and the first routed result was kept.

.. list-table:: Slack on the routed partition, extracted parasitics (``make ec_line-timing``)
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - FUNC_212
     - +6.7
     - +1.7
     - +264.4
     - +0.7
   * - FUNC_106
     - +316.3
     - +16.6
     - +441.1
     - -1.0
   * - SCAN_SHIFT
     - +6,563.2
     - +18.0
     - +6,734.3
     - -0.4

.. list-table:: Lane tree from the partition's clock pin, SS
   :header-rows: 1

   * - Domain
     - Min / mean / max (ps)
     - Skew (ps)
   * - CLK_HI lane flops, FUNC_212
     - 249.9 / 268.7 / 290.8
     - 40.9
   * - CLK_LO lane flops, FUNC_106
     - 254.7 / 273.6 / 295.6
     - 40.9
   * - Leg flops
     - 277.6 (CLK_HI) and 278.7 (CLK_LO)
     - under 1

The mean lies inside the 290 ps share in both modes. The latest flops, behind clock gates, reach 290.8 and
295.6 ps. The design area is 3,620 um2 at 64% utilization.

The whole sign-off run of this database (``signoff run signoff/ec_line.toml --record``) is summarized in
``signoff/pending`` and below. It found three hold misses of 1.0 to 3.3 ps, all on ``scan_in[0]`` into the CLK_HI leg
enable flop at the head of chain 0, at TT and FF, and 23 pins of one 103-load net (``net3947``, a BUFx10) at
0.328 ns against the FF corner's 0.32 ns slew limit. Both are left for a scripted ECO on the routed database: a
hold buffer on that input, and a split of that net.

Run ec_line-eco-1
=================

The ECO stage (``make ec_line-eco``, commit d748553) starts from the routed database of run ec_line-route-1. It first
measures every mode at TT and FF, one session each, with the sequential views read without the clock gates' ``when``
condition, as sign-off reads them (otherwise the registers behind a gate whose test enable is 1 go untimed in
SCAN_SHIFT). It then delays every hold endpoint below 2 ps whose setup slack exceeds 100 ps, and splits every net whose
loads see more than 300 ps of slew::

   eco: 1 hold endpoints below 2 ps, 1 slow nets
   eco: delayed u_clock_mux.u_hi_enable.q$_DFF_P_/SI with BUFx2_ASAP7_75t_R
   eco: split net3947, 51 of 102 loads behind a BUFx10_ASAP7_75t_L

The first three attempts stopped in detailed routing. Two were script faults (the buffers' own names and nets are
not the ones passed to ``insert_buffer``). The third stopped in the second pass on a flop's scan enable, far from
both new cells::

   [ERROR DRT-1231] Pin u_tone.u_fifo.g_entry\[4\].entry\[74\]$_DFF_P_/SE does not have access point

Two sites of padding around the new cells did not change that. The stage now also destroys that pin's net's wires
before routing, and the router then ended clean in 35 minutes on four threads::

   [INFO DRT-0199]   Number of violations = 0.

The first sign-off run of the result (commit d748553, its [frozen] table holding ports, logic, clock tree, pins, pin
order and outline to the routed start) passed every check but slack and electrical, which passed every item and
failed only because their pending rows, written for the misses that the ECO removed, had nothing left under them.
With those rows removed, the whole run (``signoff run signoff/ec_line.toml``, commit 34ccb3c) ends::

   SIGNOFF PASS ec_line: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on its own. Its views for the top were written again from this database.

.. list-table:: ECO, before and after
   :header-rows: 1

   * - Figure
     - ec_line-route-1
     - ec_line-eco-1
   * - Worst setup, FUNC_212 and FUNC_106, SS
     - +6.7 ps, +316.3 ps
     - +6.8 ps, +316.0 ps
   * - Worst hold, every mode and corner
     - -3.3 ps (SCAN_SHIFT, TT)
     - +2.3 ps (FUNC_106, FF)
   * - Slew misses at FF
     - 23 pins of net3947, 0.328 ns
     - none
   * - Cells added
     -
     - 2 buffers
   * - Router violations
     - 0
     - 0
