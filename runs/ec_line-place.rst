=======================================
ec_line: first synthesis and placement
=======================================

Run ec_line-place-0
===================

The first synthesis of the partition at ``HEAD_TAPS`` = 12 gave 34,253 cells and 4262.6 um2, above the planned 25,000.
Timing-driven global placement reported the head's adder tree and the tone engine's increment multiplier as the worst
paths, both about 30 stages deep::

   WNS -148.9 ps   endpoint u_head.total[33]
   -129.1 ps       endpoint u_tone.u_increment_0.low_partial[23]
   repair stopped at -122.685 with 523 endpoints failing

The cause was in the RTL. The multipliers formed whole products in one stage and added them in the next, so each stage
held a carry chain. The run was stopped and the multipliers were rebuilt: the first stage registers Booth partial products
reduced to carry-save form, and the second stage holds one carry-save tree and a single add. The same change removed about
5,900 cells.

Two faults of the constraints showed in the next trial. OpenSTA's ``check_setup`` reported 2,744 register pins with multiple
clocks, because a clock gate whose enable is held at 0 by case analysis still passes its clock in OpenSTA. Both functional
modes now add ``set_disable_timing -from CLK -to GCLK`` on the unused leg's gate, with the reason beside it. ``scan_en``,
held constant by case analysis, drove 2,752 scan-enable pins with no buffer, so the flow now reads its own SDC in which
``scan_en`` is free and budgeted, and the net gets a buffer tree.

Run ec_line-place-1
===================

The rebuilt RTL synthesized to 28,392 cells and 3571.3 um2 (2,788 flops, 32 clock gates). The outline was derived at 58%:
3571.3 um2 plus 203.2 um2 for the scan flops gives a core of 6508.8 um2, 141.804 x 45.90 um, aspect 3.09. That is about
11% larger than the plan's 136 x 44 um, and the top floorplan takes the new size.

.. list-table::
   :header-rows: 1

   * - Figure
     - ec_line-place-0
     - ec_line-place-1
   * - Cells after synthesis
     - 34,253
     - 28,392
   * - Cells after placement
     - not reached
     - 29,125
   * - Utilization
     - not reached
     - 59.7%
   * - WNS FUNC_212
     - -148.9 ps (global placement)
     - -13.2 ps
   * - TNS FUNC_212
     - not read
     - -362.9 ps
   * - WNS FUNC_106
     - not read
     - +341.9 ps
   * - Cells by threshold (LVT, RVT, SLVT)
     - not read
     - 21.4%, 71.4%, 7.2%

The worst path runs from ``u_link.head_shift[1]`` to ``u_head.taps[1][11]``: 30 stages, 187 ps of them buffering the step
shift out to twelve barrel shifters, then the shift, a 17-bit add and the clamp. It arrives at 844.9 ps against 831.6 ps.
A local copy of the shift inside the head is the next RTL change. The only other failing path is the tone estimate's final
add (-1.5 ps). Placement repair raised utilization from 58% to 59.7%.

Not run: clock tree, hold repair, routing, SCAN_SHIFT slack (the flow's timer leaves the shift-mode lane flops behind the
gated leg untimed), power and IR drop.

Head length
===========

``HEAD_TAPS`` is the size parameter that moves the partition most. A generic Yosys synthesis of the partition, run twice
with only the package changed, gave 26,820 cells at 12 taps and 23,100 at 8, a ratio of 0.861. Scaled to the flow's 28,392
cells at 12 taps, 8 taps comes to about 24,450, 10 taps to about 26,400 and 12 taps stays at 28,392. Eight taps is nearest
the planned 25,000, so ``HEAD_TAPS`` was set to 8. The bench passed the same runs at 8 taps as at 12, and its window run
measured 65,890 cycles per visit of a 212 line (2 x 4096 x 8 = 65,536 plus overhead).

Run ec_line-place-2
===================

The flow's synthesis at 8 taps gave 24,676 cells and 3110.6 um2 (2,554 flops, 30 clock gates). The outline was derived
again at 58%: 3110.6 um2 plus 186.2 um2 of scan flops makes a 5684 um2 core of 159 rows by 2452 sites (132.41 x 42.93 um),
inside a die of 133.488 x 44.01 um, close to the plan's 136 x 44 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ec_line-place-1 (12 taps)
     - ec_line-place-2 (8 taps)
   * - Cells after synthesis
     - 28,392
     - 24,676
   * - Cells after placement
     - 29,125
     - 24,451
   * - Die
     - 142.884 x 46.98 um
     - 133.488 x 44.01 um
   * - Utilization
     - 59.7%
     - 58.5%
   * - WNS / TNS FUNC_212
     - -13.2 / -362.9 ps
     - -4.1 / -4.1 ps
   * - WNS FUNC_106
     - +341.9 ps
     - +359.6 ps
   * - Cells by threshold (LVT, RVT, SLVT)
     - 21.4%, 71.4%, 7.2%
     - 19.7%, 73.1%, 7.2%

The one failing endpoint is the tone estimate's final add, from ``u_tone.u_estimate_1.product_carry[6]`` to
``u_tone.estimate_re[31]``. The step shift into the head taps now passes. Report lines::

   worst slack max -4.1
   tns max -4.1
   cells: 24451 placed (2554 scan flops, 30 clock gates), 3305.8 um2
   core: 132.41 x 42.93 um, utilization 58.5%
