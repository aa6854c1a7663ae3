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

ec_line-eco-11
==============

The partition was built again from the same inputs as runs ec_line-full-1 and ec_line-eco-10 (route and ECO on 8
and 4 threads) and came out the same. ``signoff run signoff/ec_line.toml -j 3`` gives SIGNOFF PASS, 29 passed,
setup +19.6 ps, hold +1.0 ps at FF (line_sample_valid to ``u_head.pending[1]`` in SCAN_SHIFT), output hold +1.6 ps
at ``coef_inc_im[7]`` in FUNC_106 at FF, cell area 3,581.7 um2, IR drop 0.34%, power 3.813 mW.
``make check-scan-ec_line`` (2 of 2 chains), ``make check-clocks-ec_line`` (pin to latest lane flop 223.4 ps in
FUNC_212 and 224.9 ps in FUNC_106 at SS, skew at most 38.0 ps at FF) and ``make check-reset`` pass.
