=========================================================
lepidolite_ec-route-9: a third trunk root buffer (588 ps)
=========================================================

Run lepidolite_ec-route-9 is ``make build-levels`` on commit 8403f1b from an empty build folder, routed and measured
before and after its ECO. The partition beside it is run ec_line-eco-11. Both use the RTL of commit 16b4fc8.

Cause
=====

On run lepidolite_ec-route-8 the routed trunk came 40.9 ps below the tree step's estimate, so the lane flops' mean
fell to 528.7 ps in FUNC_212 and 516.5 ps in FUNC_106, below the 540 ps that the PHY's balance point allows. The tree
step pads each trunk root with buffers until its estimate is within 8 ps of ``LANE_MEAN_PS``, which stood at 570 ps.

Fix
===

Commit 8403f1b raises ``LANE_MEAN_PS`` to 588 ps. Nothing else changed from run lepidolite_ec-route-8.

Results
=======

The tree step took three root buffers on each leg, as the trial on run lepidolite_ec-route-8's placement had::

   trunk root: lane flops' mean 532.8 ps, target 588.0 ps, 0 buffers on each leg
   trunk root: lane flops' mean 549.0 ps, target 588.0 ps, 1 buffers on each leg
   trunk root: lane flops' mean 569.6 ps, target 588.0 ps, 2 buffers on each leg
   trunk root: lane flops' mean 590.2 ps, target 588.0 ps, 3 buffers on each leg

Global routing left no overflow (11.2% of the resources used). The route took 98 minutes on 12 threads and ended
with 0 violations. The flow's final report reads setup -20.0 ps (TNS -37.3 ps) before the ECO.

``make check-clocks-lepidolite_ec TOP_FINAL_VARIANT=base`` on the routed top before its ECO, with the partition of
run ec_line-eco-11 (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - lepidolite_ec-route-8
     - lepidolite_ec-route-9
   * - Trunk to the partition pins, CLK_HI
     - 327.1 to 336.6 ps
     - 347.6 to 355.9 ps
   * - Trunk to the partition pins, CLK_LO
     - 311.6 to 324.7 ps
     - 332.0 to 345.2 ps
   * - CLK_HI sinks
     - 490.3 to 554.6 ps, skew 64.3 ps
     - 511.4 to 577.9 ps, skew 66.5 ps (60.5 ps at TT, 61.7 ps at FF)
   * - CLK_LO sinks, FUNC_106
     - 500.6 to 541.8 ps
     - 521.1 to 562.3 ps, skew 41.2 ps (50.5 ps at FF)
   * - Lane flops' mean, FUNC_212 and FUNC_106
     - 528.7 ps, 516.5 ps
     - 549.0 ps, **537.1 ps**
   * - SCAN_CLK skew at SS, TT and FF
     - 73.0, 87.8 and 125.8 ps
     - 74.7, 83.9 and **124.2 ps**

Lines of its summary, and its verdicts::

   FUNC_212   SS  CLK_HI   lane flops mean 549.0 ps, -41.0 ps from the 590 ps balance point
   FUNC_212   SS  CLK_HI   trunk to 8 partition pins 347.6 to 355.9 ps, partition tree 215.6 to 215.9 ps
   FUNC_106   SS  CLK_LO   lane flops mean 537.1 ps, -52.9 ps from the 590 ps balance point, below 540.0 ps
   FUNC_106   SS  CLK_LO   trunk to 8 partition pins 332.0 to 345.2 ps, partition tree 216.9 to 217.1 ps
   FAIL FUNC_106 SS CLK_LO lane flops mean: 537.1 ps over 20408 sinks, at least 540.0 ps
   FAIL SCAN_SHIFT FF SCAN_CLK skew: 124.2 ps over 29540 sinks (308.4 to 432.6 ps), limit 100 ps

The third buffer moved every sink 20.5 ps later, and the routed trunk again came 41.2 ps below the estimate. In
FUNC_212 the mean is 549.0 ps, the figure that the trial predicted. In FUNC_106 it is 2.9 ps short, because the
CLK_LO trunk reaches the partition pins 11 to 16 ps before the CLK_HI trunk. That gap is what the ECO's pads on the
CLK_LO pins close, as on run lepidolite_ec-route-7 (535.0 ps before them, 552.6 ps after the trim round).

The ECO started on this database and measured 398 hold endpoints below 6 ps, 4 slow nets and 30 clock nets with a
slow pin. It padded the CLK_LO pins of lines 0 to 5 with one buffer each (lines 6 and 7 were within reach of their
CLK_HI pins)::

   eco: lane pad: line 0 CLK_HI 378.4 ps, CLK_LO 358.1 ps, 1 buffers
   eco: lane pad: line 6 CLK_HI 374.3 ps, CLK_LO 367.2 ps, 0 buffers
   eco: lockup lift: scan_lockup_16 at 615.8 ps moved from clock_pad_clkbuf_leaf_6_clk_hi_sinks_host_regs_0_0_out (BUFx4_ASAP7_75t_SL, 20 loads left) to clknet_leaf_6_clk_hi_sinks_host_regs, whose rise arrives at 512.4 ps

ECO (run lepidolite_ec-eco-9)
=============================

The ECO added 770 cells: hold chains for the 398 endpoints, six CLK_LO pads, 13 drivers sized on 50 setup endpoints
within 25 ps, 51 cells taken to SLVT on 17 endpoints within 20 ps, four slow nets split, 30 clock leaves strengthened
and twelve of them given second drivers. The whole top was routed again in 81 minutes on 12 threads with 0
violations.

``make check-clocks-lepidolite_ec TOP_FINAL_VARIANT=eco``:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Before the ECO
     - After the ECO
   * - Trunk to the partition pins, CLK_LO (FUNC_106)
     - 332.0 to 345.2 ps
     - 342.9 to 366.2 ps
   * - CLK_HI sinks
     - 511.4 to 577.9 ps, skew 66.5 ps
     - 511.6 to 572.3 ps, skew 60.7 ps (60.8 ps at TT, 62.1 ps at FF)
   * - CLK_LO sinks, FUNC_106
     - 521.1 to 562.3 ps
     - 532.2 to 584.9 ps, skew 52.7 ps (52.4 ps at FF)
   * - Lane flops' mean, FUNC_212 and FUNC_106
     - 549.0 ps, **537.1 ps**
     - 549.6 ps, 556.8 ps
   * - SCAN_CLK skew at SS, TT and FF
     - 74.7, 83.9 and **124.2 ps**
     - 60.7, 85.0 and **125.3 ps**

``make check-scan-lepidolite_ec TOP_FINAL_VARIANT=eco`` shifts a pattern through all 18 chains of the top and the
eight partition copies and gets it back from each (PASS). Every insertion limit and the lane flops' mean now pass. The only verdict that fails is SCAN_CLK's skew at FF::

   FAIL SCAN_SHIFT FF SCAN_CLK skew: 125.3 ps over 29540 sinks (307.8 to 433.1 ps), limit 100 ps

``signoff run signoff/lepidolite_ec.toml -D variant=eco --only slack,clocks,electrical,ir -j 12`` (signoff 1.6d):
setup passes (+20.3 ps at SS), electrical and ir pass, and three items fail outside the FUNC_106 tool rows::

   fail hold/FUNC_212/FF: -0.004432 ns (at least 0), u_store/sample_drop[4]$_SDFF_PN0_/QN to u_store/head_shift_stage[17]$_SDFF_PN0_/SI; 5 of 20270 endpoints miss, by 0.009527 ns in all
   fail hold/SCAN_SHIFT/FF: -0.004432 ns (at least 0), u_store/sample_drop[4]$_SDFF_PN0_/QN to u_store/head_shift_stage[17]$_SDFF_PN0_/SI; 5 of 20351 endpoints miss, by 0.009527 ns in all
   fail slew/FUNC_212/TT: 86.91 ps (at most 60), u_store/host_word_near[12]$_DFF_P_/CLK; 6 of 9067 pins over

``make check-flat TOP_FINAL_VARIANT=eco`` (both netlists, every partition copy with its own parasitics) reads the
same five endpoints and nothing else::

   FUNC_212   SS           19.5          0.0         0        9.0         0        0.00%             0
   FUNC_212   FF          230.2          0.0         0       -4.4         5        0.00%             0
   FUNC_106   FF          309.2          0.0         0       -4.4         5        0.00%             0
   FUNC_106   FF     hold       5.8 ps  u_line3/u_link.coef_inc_im[1]$_DFF_P_/QN -> u_store/g_line[3].u_line/increment_delta[17]$_DFF_P_/D

Every path through a partition pin passes, and HRESP and HREADYOUT, which missed flat hold in shift by 11.4 and
4.9 ps on run lepidolite_ec-trim-2, pass. ``make check-detours`` passes (every line port within 50 um of its
straight distance).

The hold misses are the few endpoints that the ECO's whole reroute moves, which the trim round chains (review row
F2). The clock slew is one window leaf, ``clock_pad_clkbuf_leaf_14_clk_hi_sinks_window_regs_0_0_out``: 14 registers
within 19 um of its driver and six 55 to 58 um north of it. The ECO measured it at 102.3 ps and
took its driver from BUFx4 to BUFx8, which left 86.9 ps; its farthest load lay inside the 60 um that gives a second
driver. Other leaves of 70 to 78.5 ps passed after the size-up alone. The FUNC_106 tool rows, tried again here,
read -427.4 ps on 856 endpoints at SS106, -344.1 ps on 861 at FF106 and -369.6 ps on 856 at TT106.

Next change
===========

A clock leaf measured above 80 ps at TT gets its first second driver at any distance, in the ECO and in the trim
round, which now measures clock pins at TT as well (commit 7aa19b2). The first trim round on this run's ECO
database stopped in its edit step::

   Error: eco.tcl, 560 invalid command name "NULL"

The ECO had already named its own second drivers ``eco_clock_clone_0`` to ``_11``, so creating the first new one
under ``eco_clock_clone_0`` returned no instance. Commit c1a4755 takes the next free name and lists only leaves
from 58 ps at TT in the trim round, which routes its own nets alone: at the ECO's 50 ps it had also sized four
leaves of 50.3 to 56.1 ps from BUFx8 to BUFx16f after its hold measurement. The round then chained 15 hold
endpoints below 3 ps (the worst the SI pin at -4.4 ps), sized the window leaf's driver to BUFx16f and gave it a
second driver::

   eco: second driver eco_clock_clone_12 (BUFx16f_ASAP7_75t_SL) for clock net clock_pad_clkbuf_leaf_14_clk_hi_sinks_window_regs_0_0_out, 6 of 20 loads at 274.4 295.2 um, the farthest 58.1 um away

Its route was stopped in its second pass (626 violations after the first), so the trim round, the top's whole
sign-off, check-targets and the hand-off views have not run to their end on this layout.

What did not run
================

- The trim round's route, the top's whole sign-off (drc, lvs, grid, routing, power, crossings, rtl and the rest;
  only slack, clocks, electrical and ir ran), check-targets and ``make handoff`` on run lepidolite_ec-eco-9.

ec_line-eco-11
==============

The partition was built again from the same inputs as runs ec_line-full-1 and ec_line-eco-10 (route and ECO on 8
and 4 threads) and came out the same. ``signoff run signoff/ec_line.toml -j 3`` gives SIGNOFF PASS, 29 passed,
setup +19.6 ps, hold +1.0 ps at FF (line_sample_valid to ``u_head.pending[1]`` in SCAN_SHIFT), output hold +1.6 ps
at ``coef_inc_im[7]`` in FUNC_106 at FF, cell area 3,581.7 um2, IR drop 0.34%, power 3.813 mW.
``make check-scan-ec_line`` (2 of 2 chains), ``make check-clocks-ec_line`` (pin to latest lane flop 223.4 ps in
FUNC_212 and 224.9 ps in FUNC_106 at SS, skew at most 38.0 ps at FF) and ``make check-reset`` pass.
