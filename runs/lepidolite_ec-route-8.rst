=================================================================
lepidolite_ec-route-8: the twin trunks apart, with their spacing
=================================================================

Run lepidolite_ec-route-8 is ``make build-levels`` on commit 202bab9 from an empty build folder, with the top
started again from its tree step on commit 8e88a6b, routed and measured before its ECO. The partition beside it
is run ec_line-eco-10. Both use the RTL of commit 16b4fc8, as run full-1 did.

Cause
=====

On run lepidolite_ec-full-1 the trunk reached lines 0 and 1 24 to 28 ps later than the tree step's estimate,
against at most 10 ps on the other legs, because the CLK_HI north net coupled 11.4 fF to CLK_LO's north net and
7.8 fF to its north-west net. The twins then ran 2.16 um apart, close enough to share a gap between two M6 strap
pairs.

The tree step's first run on commit 202bab9 stopped at the trunk's spacing rule::

   [ERROR ODB-1006] Spacing values [M5:0.048 M6:0.064 M7:0.064] are malformed

``create_ndr`` takes its spacings as layer and value pairs. The form used since the trunk was first built,
``{M6:0.064 M7:0.064}``, has two elements, so it passed that test, but it reads as a layer range from M6 to a
layer named ``0.064`` with the value ``M7:0.064``. A session with both forms shows the result::

   [WARNING ODB-1009] Invalid input in create_ndr cmd
   [WARNING ODB-1002] Layer 0.064 not found
   old M5: 0.0
   old M6: 0.0
   old M7: 0.0
   new M5: 0.048
   new M6: 0.064
   new M7: 0.064

Every earlier top was therefore routed with its trunks at the default spacing.

Fix
===

- Commit 202bab9: the twins lie 5.4 um apart, one M6 strap pitch (``TRUNK_TWIN_UM``), with their horizontals
  2.7 um either side of the centre lines and the CLK_LO verticals 5.4 um east of the CLK_HI ones.
- Commit 8e88a6b: the trunk rule is given as layer and value pairs, M5 0.048 um, M6 0.064 um and M7 0.064 um, and
  the tree step reads it back and stops when a layer's spacing is missing. The old form fails that test.

Results
=======

Synthesis, floorplan and placement are those of run full-1, since their inputs did not change. The tree step
padded each trunk root with two buffers, as on run full-1 (lane flops' mean 532.8, 549.0 and 569.6 ps in its
estimate with none, one and two). Global routing left no overflow. After global routing the twins' guides still
shared a gcell row in places (on the south net over about 80 um, where the CLK_LO guide left its row for the CLK_HI
one); in the route their coupling stayed at 1.04 fF on that net. The route took 124 minutes on 12 threads and ended with 0 violations. The flow's
final report reads setup -24.5 ps (TNS -68.0 ps) before the ECO.

Coupling of the trunk nets in the flow's extracted parasitics (``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Net
     - lepidolite_ec-full-1
     - lepidolite_ec-route-8
   * - CLK_HI north net, total
     - 52.8 fF
     - 40.0 fF
   * - Its coupling to CLK_LO's north and north-west nets
     - 11.4 fF and 7.8 fF
     - below 0.1 fF
   * - CLK_HI north-west net's coupling to CLK_LO's
     - not read
     - 0.14 fF
   * - CLK_HI south net's coupling to CLK_LO's
     - none
     - 1.04 fF

``make check-clocks-lepidolite_ec TOP_FINAL_VARIANT=base`` on the routed top before its ECO, with the partition
of run ec_line-eco-10 (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - lepidolite_ec-full-1
     - lepidolite_ec-route-8
   * - Trunk to the partition pins, CLK_HI
     - 361.1 to 391.4 ps
     - 327.1 to 336.6 ps
   * - Trunk to the partition pins, CLK_LO
     - not read
     - 311.6 to 324.7 ps
   * - CLK_HI sinks
     - 530.0 to 643.0 ps, skew 113.0 ps
     - 490.3 to 554.6 ps, skew 64.3 ps (62.1 ps at TT, 63.3 ps at FF)
   * - Lane flops' mean, FUNC_212 and FUNC_106
     - 569.4 ps, 543.1 ps
     - 528.7 ps, 516.5 ps, **below 540 ps**
   * - SCAN_CLK skew at SS, TT and FF
     - 130.9, 155.0 and 175.6 ps
     - 73.0, 87.8 and **125.8 ps**

Lines of its summary at SS, and its verdicts::

   FUNC_212   SS  CLK_HI   skew    64.3 ps over  29413 sinks, 490.3 to 554.6 ps
   FUNC_212   SS  CLK_HI   lane flops mean 528.7 ps, -61.3 ps from the 590 ps balance point, below 540.0 ps
   FUNC_212   SS  CLK_HI   trunk to 8 partition pins 327.1 to 336.6 ps, partition tree 215.6 to 216.0 ps
   FUNC_106   SS  CLK_LO   skew    41.2 ps over  20440 sinks, 500.6 to 541.8 ps
   FUNC_106   SS  CLK_LO   lane flops mean 516.5 ps, -73.5 ps from the 590 ps balance point, below 540.0 ps
   FUNC_106   SS  CLK_LO   trunk to 8 partition pins 311.6 to 324.7 ps, partition tree 216.8 to 217.1 ps
   SCAN_SHIFT SS  SCAN_CLK skew    73.0 ps over  29540 sinks, 528.2 to 601.2 ps
   FAIL FUNC_212 SS CLK_HI lane flops mean: 528.7 ps over 20408 sinks, at least 540.0 ps
   FAIL FUNC_106 SS CLK_LO lane flops mean: 516.5 ps over 20408 sinks, at least 540.0 ps
   FAIL SCAN_SHIFT FF SCAN_CLK skew: 125.8 ps over 29540 sinks (295.1 to 420.9 ps), limit 100 ps

Every sink is within 590 ps and CLK_HI's skew is within 100 ps at every corner. The lane flops' mean misses 540 ps
in both modes, because the routed trunk now comes 40.9 ps below the tree step's estimate, which knows neither the
spacing rule nor the twins' distance. SCAN_CLK misses at FF alone, where the HCLK scan leg's chain speeds up more
than the trunk (pending row clock_skew).

The ECO started on this database and measured 393 hold endpoints below 6 ps (run full-1: 593), 6 slow nets and 30
clock nets with a slow pin at TT, padded 6 CLK_LO pins (lines 6 and 7 needed none), moved the host's lockup latch
(591.2 ps on its leaf) and sized 14 drivers on 54 setup endpoints within 25 ps. It was stopped in its route,
since the tree of this run misses the lane mean and the next build starts again from the tree step.

Next change
===========

``LANE_MEAN_PS`` rises from 570 to 588 ps (flow/lepidolite_ec/config.mk). The padding stops within 8 ps of the
target, so the tree step takes a third root buffer, which adds about 20 ps to the estimate and aims at a routed
mean near 550 ps. The tree step alone, on this run's placed top with that setting (stopped in its repair), read
532.8, 549.1, 569.7 and 590.2 ps with none to three buffers and stopped at three, and delayed the taps to 570.2 ps.
With the gap of this run, the routed mean would come near 549 ps and the latest sink near 575 ps.

ec_line-eco-10
==============

The partition was built again from the same inputs as run ec_line-full-1, on 8 threads with its ECO on 4, and came
out the same: the ECO routed on its first attempt (0 violations), and ``signoff run signoff/ec_line.toml -j 3``
gives SIGNOFF PASS, 29 passed (record passes against run ec_line-full-1's rows), setup +19.6 ps, hold +1.0 ps at FF
(line_sample_valid to ``u_head.pending[1]`` in SCAN_SHIFT), output hold +1.6 ps at ``coef_inc_im[7]`` in FUNC_106
at FF, cell area 3,581.7 um2, IR drop 0.34%, power 3.813 mW.

What did not run
================

- The top's ECO route, trim round and sign-off, check-flat, the top's scan flush, check-detours, check-targets and
  the hand-off views on this layout.
- A route with the new lane-mean target.
