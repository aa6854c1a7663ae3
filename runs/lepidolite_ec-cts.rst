=========================================
lepidolite_ec: clock trunks and top trees
=========================================

The top's clock script builds the twin CLK_HI and CLK_LO trunks by hand before the tree builder runs, and the tree
builder then builds only the register trees below the top's four taps, below HCLK's root and below every clock gate.
Figures are at SS with placement parasitics, clock wires estimated on M6.

Run lepidolite_ec-cts-0
=======================

The first trial ran on the placement of run lepidolite_ec-place-1 and failed three times before its trees were
measured. The tree builder could not legalize 769 of its buffers and dummy loads, because the placement regions keep
every cell of no group out of them::

   [ERROR DPL-0036] Detailed placement failed.

The regions guided global placement alone, so the clock script now drops them first. The root muxes, which
synthesis flattens into AO21x1 gates, lay at the die's south-west corner, 140 um from their pins, and the
partitions' clock pins were then reached at 553 to 558 ps. The script now moves each root mux beside its pin and
gives it the AO21x2 SLVT gate, and the trunk repeaters are BUFx24 SLVT every 60 um instead of BUFx16f every 90 um.
A single tap at the die's centre gave a tree nine levels deep over 2,292 sinks, so the top's sinks now hang on four
taps at the partitions' column positions.

Run lepidolite_ec-cts-1
=======================

On the placement of run lepidolite_ec-place-3 the trunk reaches the eight partitions' clock pins with a mean of
about 364 ps, and the lane flops behind them, 270 ps further in (run ec_line-route-0), at about 634 ps. Each tap
then took six to eight BUFx4 delay buffers to bring the top's registers to the same mean::

   clock tap 0: lane flops 634.4 ps, top registers 609.4 ps, gap 24.9 ps, 6 buffers
   clock tap 1: lane flops 634.4 ps, top registers 629.5 ps, gap 4.9 ps, 6 buffers
   clock tap 3: lane flops 634.4 ps, top registers 630.9 ps, gap 3.5 ps, 8 buffers

The insertion of about 634 ps is 44 ps over the 590 ps limit. The trunk takes about 364 ps where the plan gave the
root mux and trunk 270 ps: each 60 um stage of M5 to M7 costs about 45 ps.

The first repair after this tree chased 9,081 endpoints at up to -1,504 ps. Nearly all were ``scan_en`` to the
scan enables, which the flow's constraints timed on CLK_HI with 40% of the period across the whole die. The enable
is constant in every mode that sign-off times, so the flow now leaves its paths out and only buffers the net.
With that, the tree started its repair from::

   worst slack max -227.0     worst slack min -76.0     tns max -58919.6

After the tree's own repair the worst setup slack was -148.1 ps and hold -5.7 ps, with placement parasitics.

Run lepidolite_ec-grt-1
=======================

Global routing of the same database had no overflow, with 11.2% of the resources used (M3 the most, at 24.9%), and
the clock nets on M5 to M7. The repair that follows it, capped at 500 moves as in the partition, took 41 minutes::

   final | ... | -66.594 | -2576.7 | -3473.3 | 72 | u_store/g_line\[5\].u_line/g_slot...
   [INFO RSZ-0032] Inserted 1460 hold buffers.
   final | ... | -26.616 | -569.697 | u_store/g_line[1].u_line/read_index[2]$_DFF_P_/D

So the top stood at -66.6 ps of setup (72 endpoints) and -26.6 ps of hold at SS on global-route parasitics when
detailed routing started. Detailed routing was still in its first iteration when this record was written, so no
router count, extracted timing or GDS of the top exists yet.

Run lepidolite_ec-route-1
=========================

This run built the top from the RTL with the store fix of review case C7 (commit 4bc814d, the RTL before the third
round), on the partition views of run ec_line-route-1, eight threads, from synthesis to detailed routing.

The tree's balancing ended with the four taps within 5 to 9 ps of the lane flops' 634.3 ps, but its repair left a
hold miss that the first tree did not have::

   worst slack max -133.2     worst slack min -81.8     tns max -16618.7

The worst hold paths run between two registers of one line store's slot, whose clock gates hang on different leaves
of the tap's tree. One gate's clock pin sits on a long leaf wire, so its registers are clocked about 270 ps after the
launching register's::

   52.2  730.5 ^ clkbuf_leaf_2_clk_hi_sinks_2/Y (BUFx16f_ASAP7_75t_SL)
  180.9  911.4 ^ u_store/g_line[2].u_line/g_slot[0].u_sum_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The gates' own delay from clock to gated clock is 43 to 66 ps at SS, so the 181 ps is the wire from the leaf
buffer to the gate. Hold repair stopped at 752 buffers with the miss unresolved. The tree script should place the
top's clock gates beside the leaf that drives them, or give each gate a leaf of its own, before the next run.

Global routing had no overflow (11.2% of the resources used). Its repair, capped at 500 moves, ended at::

   final | ... | -96.339 | -2669.6 | -4674.4 | 110 | u_store/g_line\[5\].u_line/g_bank\[0\].u_sram/u_ram/wd_in[6]
   [INFO RSZ-0032] Inserted 1034 hold buffers.
   final | ... | -26.502 | -400.294 | u_store/g_line[2].u_line/g_slot[0].sum[13]$_DFF_P_/SI

Detailed routing took 3 hours 58 minutes on eight threads (23.8 GB at its peak) and ended its 64 passes with 36
violations, from 10,239 after the first::

   [INFO DRT-0199]   Number of violations = 36.

Of these, 26 are shorts and 8 metal spacing, and 32 of them lie against VDD or VSS shapes, four beside the
partitions u_line4 and u_line7. The router could not clear wires that meet the grid there; where the grid's shapes
leave too little room is the next thing to read in the layout. The fill, final report and GDS then ran; the GDS merges
the partition's GDS from before its ECO. No sign-off run of this top exists yet.

Run lepidolite_ec-cts-2: the frozen RTL
---------------------------------------

The tree of run lepidolite_ec-place-5 was built with the same scripts. The taps took six to eight delay buffers each
to meet the lane flops' latency, and the repair in the hook then closed setup and nearly closed hold, with 3,437 hold
buffers::

   clock tap 3: lane flops 634.4 ps, top registers 633.5 ps, gap 0.8 ps, 8 buffers
   before repair:  worst slack max -157.5     worst slack min -59.4     tns max -2975.3
   after repair:   worst slack max +0.6       worst slack min -1.6      tns max 0.0

The clock gate on a long leaf wire of run lepidolite_ec-cts-1 did not come back, and the gates were not moved. Insertion
and skew with the platform's wire estimate (``make check-clocks-lepidolite_ec``) are still far from the targets:

.. list-table:: Insertion from the block pins, FUNC_212, platform estimate
   :header-rows: 1

   * - Sinks
     - Mean
     - Range
   * - Top registers on CLK_HI (8,833)
     - 797.3 ps
     - 504.1 to 1,023.2 ps
   * - Top SRAMs (17)
     - 731.4 ps
     - 674.2 to 767.6 ps
   * - Lane flops of each partition (2,554 a copy)
     - 772.8 to 777.6 ps
     - 754.0 to 799.7 ps
   * - Skew over every CLK_HI sink
     - 519.1 ps
     -

Trunk repeater spacing was then tried on a copy of the placement of run lepidolite_ec-place-4 (same RTL, flow estimate with
clock wires on M6). The lane flops' latency falls with fewer repeaters, but not below the target:

.. list-table:: Lane flop latency against the trunk's repeater spacing
   :header-rows: 1

   * - Spacing
     - Lane flops, flow estimate
     - Setup and hold after the hook's repair
   * - 60 um (as built)
     - 634.4 ps
     - -46.6 ps, +5.5 ps
   * - 120 um
     - 595.6 ps
     - -46.7 ps, +0.8 ps
   * - 180 um
     - 596.4 ps
     - -46.7 ps, +1.1 ps

The routed top keeps the 60 um spacing. A spacing of 120 um saves 39 ps for the next run, and the rest of the gap
lies in the H below the die's centre and in the partition's own 270 ps. The top's register trees spread over
519 ps, because the tree builder balances each tap's registers and gates among themselves only. Neither insertion
nor skew is met.
