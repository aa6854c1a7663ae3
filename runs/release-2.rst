=========================================
Release 1.0: the whole run (run release-2)
=========================================

Run release-2 is ``make signoff SIGNOFF_ARGS=--release`` (``flow/signoff.sh``)
on a clean clone of commit 8fa546a, the release commit, started at 15:03:47
UTC with an empty build folder and finished at 21:26:27 UTC (382 min), on
the 15 cores and 47 GB of the build machine. No other detailed route ran
beside it; runs lepidolite_ec-grt-5 and -6 (six threads, to global route) and
a CI rehearsal at low priority shared the cores for part of it. The facts of the run, each
step with its result and duration, the stage marks of the build, both levels'
checks and the hand-off views, are in :doc:`release-2-summary`, which
``make release-record RUN=release-2`` wrote from the run's build folder.

Verdicts
========

The partition, with the release bars::

   SIGNOFF PASS ec_line: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top, with the release bars, on the routed database after its ECO::

   SIGNOFF FAIL lepidolite_ec (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is therefore not signed off. Each failed item is a row of the
pending list, given there with its figure from this run.

Build
=====

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Started (UTC)
     - Took
   * - Partition synthesis to detailed route, fill and GDS
     - 15:03
     - 40 min
   * - Partition ECO
     - 15:43
     - 28 min
   * - Top synthesis (partition views of global placement)
     - 15:10
     - 2 min
   * - Top floorplan and placement (partition views of the routed partition)
     - 15:45
     - 17 min
   * - Top clock tree
     - 16:02
     - 11 min
   * - Top global route
     - 16:13
     - 18 min
   * - Top detailed route, 12 threads, peak 25.6 GB
     - 16:31
     - 73 min
   * - Top fill, final report and GDS on the partition's ECO views
     - 17:46
     - 9 min
   * - Top ECO: six measurement sessions, 519 hold chains, the whole top
       routed again on 12 threads, final report and GDS
     - 17:55
     - 92 min

The build took 4 h 23 min (15,799 s). The partition rebuilt as in run
ec_line-eco-5.

The top's ECO
-------------

The ECO is the first that routed. It measured every mode at SS and FF on the
routed top, put a chain of BUFx2 cells before 519 hold endpoints (486
endpoints missed hold at FF in FUNC_212 before it, the worst by 50.1 ps at
u_line1/line_tone_rx_re[9]), left 18 endpoints whose setup could not pay for
a chain, and left SCAN_SHIFT and the SI pins alone as its rules say. It then
destroyed every signal wire, 64,545 nets, and routed the whole top again from
its global routes: 17,031 violations after the first pass, none after the
stubborn-tile passes, and no DRT-1231. The five earlier attempts, which routed
only the touched nets, stopped with DRT-1231 in the second pass (run
lepidolite_ec-eco-2).

The top's placement
-------------------

The clean run placed the top as run release-1 did (the same netlist, views
and thread count give the same placement). Global placement left the port
buffers where it happened to put them: after global placement 565 of the
1,408 ports had their buffer more than 30 um away, and 457 line ports
detoured by more than 50 um. ``flow/lepidolite_ec/adopt.tcl`` moved the
line-port buffers under their pins only before detailed placement, after the
resizer had buffered the long nets, so 103 line ports still detour by more
than 50 um in the placed top, the worst, line2_tone_tx_re[15], through six
cells over 668.5 um to a partition pin 7 um from its port (``make
check-detours``, run after the release on its database). The flow's own final
report reads setup WNS -289.9 ps and TNS -44,075 ps after the ECO.

The cause and its fix are in :doc:`lepidolite_ec-grt-5`: every port buffer
placed beside its pin right after global placement, before the resizer's
repair (run lepidolite_ec-grt-5), and the tree step's constraints read again
after balancing (run lepidolite_ec-grt-6). Both land after the release
commit, and neither has been routed yet.

Sign-off of the top
===================

.. list-table:: Top, run release-2 against run lepidolite_ec-route-4 (before any ECO)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - release-2
     - lepidolite_ec-route-4
   * - Setup, FUNC_212, SS
     - -237.7 ps, 368 endpoints
     - -9.4 ps, 5
   * - Output setup, FUNC_212, SS
     - -115.6 ps, 3
     - +109.8 ps
   * - Setup, FUNC_106, SS106
     - -231.2 ps, 52 (SRAM write enables behind hold chains)
     - +3.7 ps
   * - Hold, FUNC_212, FF
     - -51.8 ps, 24
     - -29.7 ps, 176
   * - Hold, SCAN_SHIFT, FF
     - -93.4 ps, 440
     - -118.3 ps, 929
   * - Hold, FUNC_106, SS106 (tool row)
     - -452.1 ps, 856
     - -449.0 ps, 865
   * - Clock pin slew at TT
     - 105.3 ps, 123 pins
     - 83.7 ps, 67 pins
   * - Pins over 320 ps at SS
     - 115
     - 42
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop, VDD and VSS
     - 0.95%, 0.98% (without the partitions' load)
     - 1.12%, 1.08%
   * - Power, FUNC_212, TT
     - 127.5 mW (without the partitions' 29.8 mW)
     - 156.6 mW
   * - Signal wire
     - 1,059,930 um
     - 875,859 um

The FUNC_106 row of the pending list is the command's: at_mean_arrival leaves
out the pins of hardened blocks, and it stays so in signoff 1.6d, which this
run used. Three items failed for reasons of the run itself. The top's levels
check read the partition's run while that was still going (``make signoff``
ran both side by side), so it failed, and the top's power and IR drop counted
no partition power; ``make signoff`` now starts the top once the partition has
ended. The record check compares with runs/signoff.csv, which still holds the
old outline's figures, since ``--record`` cannot run with the release bars.
The crossing check found chain 16, ordered by placement, ending on an HCLK
register before scan_out[16].

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - What it read
   * - ``make check-reset``
     - pass
     - four-state reset run on the RTL
   * - ``make check-scan``
     - pass
     - 18 of 18 chains return their pattern on the final netlists
   * - ``make check-clocks``
     - FAIL
     - CLK_HI spreads over 102.0 ps in FUNC_212 at SS (481.8 to 583.8 ps) and
       SCAN_CLK over 108.0 ps in SCAN_SHIFT; every sink within 590 ps; lane
       flops' mean 544.9 ps (FUNC_212) and 505.2 ps (FUNC_106); CLK_LO
       67.2 ps passes
   * - ``make check-flat``
     - FAIL
     - setup -316.8 ps (FUNC_212 SS), -231.2 ps (FUNC_106 SS), -49.6 ps
       (FUNC_212 FF); hold -37.0 ps (FUNC_212 FF), -20.8 ps (FUNC_106 FF),
       -93.4 ps (SCAN_SHIFT FF), -45.1 ps (SCAN_SHIFT SS)
   * - ``make check-detours``
     - FAIL, run after the release on its placement (the release commit
       has no such target)
     - 103 of 1,272 line ports detour by more than 50 um, the worst by
       661.5 um

   * - ``make check-targets``
     - pass
     - partition 56.7% of its core in cells, widest top channel 12.00 um,
       SLVT 13.2% (partition), 15.9% (top), 13.8% over all 270,212 cells,
       static IR drop 1.36% over both levels (0.38 + 0.98, the top's figure
       without the partitions' load)
   * - ``make checks-bad``
     - pass
     - each own check on its bad case

Hand-off views
==============

``make handoff`` built every view of both levels from the final databases
(the ECO variants): GDS, abstract LEF, a Liberty model for each of FUNC_212,
FUNC_106 and SCAN_SHIFT at SS, TT and FF, the gate netlist, SPEF, each mode's
resolved SDC and the pin order (20 files for each level, listed in
:doc:`release-2-summary`). Both levels' abstracts and models read back into
OpenROAD (``read_views: PASS``). The partition's models agree with flat timing
of its netlist within 8 ps on all 4,256 line-port arcs. The block's do not:
11,889 of its 27,312 arcs differ by more than 8 ps, so the step fails.

.. list-table:: Block models against flat timing, arcs over 8 ps (make check-liberty-lepidolite_ec)
   :header-rows: 1
   :widths: 40 30 30

   * - Arcs
     - Over 8 ps, of 1,712
     - Model minus flat (ps)
   * - Line inputs' setup, SCAN_SHIFT, SS and FF
     - 1,395 and 1,648
     - -91.8 to +54.4
   * - Line inputs' setup, FUNC_212 and FUNC_106, SS
     - 942 and 945
     - down to -125.0
   * - Line inputs' hold, every mode, SS
     - 924 to 925
     - up to +123.2
   * - Line inputs' setup and hold, FUNC_212 and FUNC_106, FF
     - 795 to 814
     - -84.2 to +82.8
   * - HRDATA clock-to-output, FF (of 64)
     - 32
     - down to -13.0

On run handoff-2 (run lepidolite_ec-route-4's placement) the functional
modes' line-input arcs agreed within 5 ps. The new misses follow the ports
whose buffers detour, where the model's arcs through hundreds of micrometres
of port wire and repair buffers part from flat timing. This is read from the
difference list, not proved port by port.

Not done in this run
====================

``signoff run --record`` for the top (it cannot run with the release bars),
and sign-off of the placement that the flow gives after the release.
