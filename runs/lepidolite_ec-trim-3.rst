====================================================
lepidolite_ec-trim-3 and -trim-4: two trim rounds
====================================================

Run lepidolite_ec-trim-3 is the trim round of commit c1a4755 on the database of run lepidolite_ec-eco-9, and run
lepidolite_ec-trim-4 a second round on its result (commit e922293). Both use the RTL of commit 16b4fc8 and the
partition of run ec_line-eco-11.

First round (run lepidolite_ec-trim-3)
======================================

The round measured the ECO's database at SS and FF in every mode, and clock pins in FUNC_212 at TT from 58 ps. It
chained the 15 hold endpoints below 3 ps with one BUFx2 each (the worst ``u_store/head_shift_stage[17]`` SI at
-4.4 ps), took the window leaf's driver from BUFx8 to BUFx16f and gave that leaf a second driver for its six far
registers::

   eco: 15 hold endpoints below 3 ps, 0 slow nets, 1 clock nets with a slow pin
   eco: second driver eco_clock_clone_12 (BUFx16f_ASAP7_75t_SL) for clock net clock_pad_clkbuf_leaf_14_clk_hi_sinks_window_regs_0_0_out, 6 of 20 loads at 274.4 295.2 um, the farthest 58.1 um away

The route of the touched nets took 69 minutes on 12 threads in eight passes over the die (626 violations after the
first, 0 after the last). The flow's final report reads setup +20.5 ps.

``signoff run signoff/lepidolite_ec.toml -j 12 --record`` (signoff 1.6d): SIGNOFF FAIL, 26 passed. Setup passes
(+20.5 ps at SS), clock slew passes (56.1 ps at most, so the pending row on it was stale), drc, lvs, ir (0.94%) and
the rest pass. Three kinds of item fail::

   fail hold/FUNC_212/FF: -0.014633 ns (at least 0), u_store/host_word_far[12]$_DFF_P_/QN to u_store/window_delta_half[32]$_DFF_P_/SI; 1 of 20270 endpoints miss, by 0.01463 ns in all
   fail hold/FUNC_212/TT: -0.0084 ns (at least 0), u_store/host_word_far[12]$_DFF_P_/QN to u_store/window_delta_half[32]$_DFF_P_/SI; 1 of 20270 endpoints miss, by 0.0084 ns in all
   fail ec_line: build/signoff/ec_line/report.json says PASS, but changed since: rtl/ec_line_store.sv

The same hold path fails in SCAN_SHIFT. The FUNC_106 tool rows read -427.4 ps on 856 endpoints (SS106), -344.1 ps
on 857 (FF106) and -369.6 ps on 857 (TT106).

The hold miss comes from the round's own clock edit. ``host_word_far[12]`` is one of the six registers that moved to
the new driver, which sits among them, while ``window_delta_half[32]`` stayed on the neighbouring leaf 15. An
OpenSTA session at FF in FUNC_212 on both databases (the same libraries, views and parasitics as the round's
measurement) reads the path so:

.. list-table::
   :header-rows: 1

   * - Database
     - Launch clock at ``host_word_far[12]``
     - Capture clock at ``window_delta_half[32]``
     - Hold slack
   * - lepidolite_ec-eco-9
     - 374.4 ps
     - 395.1 ps
     - +12.0 ps
   * - lepidolite_ec-trim-3
     - 355.3 ps
     - 395.3 ps
     - -14.6 ps

The launch clock came 19.1 ps earlier, and its sharper edge took the register's clock-to-output from 39.0 to 31.6
ps. Reconvergence pessimism stayed at 40.5 ps. The round had measured hold before its clock edit, and at +12.0 ps
the path lay outside its 5 ps margin. The levels item fails because the partition's sign-off ran before commit
5f1f7a2, which changed a comment in the line store.

``make check-clocks-lepidolite_ec`` on this layout fails only on SCAN_CLK's skew at FF (124.9 ps over 29,540 sinks,
308.2 to 433.1 ps), as after the ECO. The lane flops' means are 549.6 ps (FUNC_212) and 556.8 ps (FUNC_106), and
every sink lies within 584.9 ps. ``make check-scan-lepidolite_ec`` passes (18 of 18 chains).

Fix
===

Commit e922293 splits the trim into two rounds. The first (variant trim_1) is the round above. The second (variant
trim) measures the first round's database at SS and FF in every mode and chains hold alone, with no clock edit, or
takes the first round's layout as it is when nothing lies below 3 ps. Run lepidolite_ec-trim-3's database was
copied into the trim_1 folder, so the second round started from it.

Second round (run lepidolite_ec-trim-4)
=======================================

The second round measured run lepidolite_ec-trim-3's database at SS and FF in every mode and found the one endpoint
below 3 ps, which it delayed with three BUFx2::

   eco: 1 hold endpoints below 3 ps, 0 slow nets, 0 clock nets with a slow pin
   eco: delayed u_store/window_delta_half[32]$_DFF_P_/SI (-14.6 ps) with 3 BUFx2_ASAP7_75t_R

The next closest endpoints stood at 3.0 ps (a coefficient SRAM's wd_in[0]) and 3.1 ps (the host's window_run SI) at
FF. The route took 68 minutes on 12 threads (308 violations after the first pass, 0 at the end), and the round about
80 minutes with its measurement, final report and GDS. The flow's final report reads setup +20.6 ps.

The partition's sign-off was run again on the present files (``signoff run signoff/ec_line.toml -j 3``, same
layout as run ec_line-eco-11): SIGNOFF PASS, 29 passed, setup +19.6 ps, hold +1.0 ps, IR drop 0.34%.

``signoff run signoff/lepidolite_ec.toml -j 12 --record`` took 36 minutes. A first start stopped at the slack check,
which failed only on the two pending rows that no longer had anything under them (hold at FF and clock slew at TT);
both rows were removed and the run started again::

   OPEN  slack        51 of 54 items passed, 410 s
   PASS  clocks       15 of 15 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN lepidolite_ec (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lepidolite_ec-eco-9
     - lepidolite_ec-trim-3
     - lepidolite_ec-trim-4
   * - Setup at SS, every mode
     - +20.3 ps
     - +20.5 ps
     - +20.6 ps
   * - Hold at FF, FUNC_212 and SCAN_SHIFT
     - -4.4 ps on 5
     - -14.6 ps on 1
     - +2.9 ps
   * - Hold at TT, FUNC_212 and SCAN_SHIFT
     - passed
     - -8.4 ps on 1
     - +9.0 ps
   * - Clock pin slew at TT
     - 86.9 ps on 6
     - 56.1 ps
     - 56.1 ps
   * - Static IR drop, top
     - passed
     - 0.94%
     - 0.94%

Slack stays open only under the FUNC_106 tool rows (-427.4 ps on 856 endpoints at SS106, -344.1 ps at FF106,
-369.6 ps at TT106). The worst hold outside them is +2.9 ps at FF, from a host control register into the host's
window_run SI. Setup is +20.6 ps at SS, power 157.5 mW.

The project's checks on this layout:

- ``make check-clocks-lepidolite_ec``: every insertion limit and both lane means pass (549.6 and 556.8 ps, sinks
  511.9 to 584.9 ps); only SCAN_CLK's skew at FF fails (125.0 ps, pending row clock_skew).
- ``make check-flat``: PASS in every mode at SS and FF, setup +19.5 ps, hold +2.9 ps. The closest path through a
  partition pin is line 3's coef_inc_im[1] into the store at +5.9 ps (FF, FUNC_106). The pending row on flat timing
  was removed.
- ``make check-scan-lepidolite_ec``: 18 of 18 chains return their pattern.
- ``make check-detours``: PASS.
- ``make check-targets``: PASS, SLVT 13.0% in the partition, 16.1% in the top and 13.7% over all 272,005 cells,
  static IR drop 1.28% over both levels (0.34 + 0.94).

``make handoff`` wrote every view of both levels from the trim variant and read them back into OpenROAD (PASS).
Its comparison of the block's models with flat timing fails in SCAN_SHIFT alone, on 1,398 of 27,312 arcs beyond
8 ps (1,176 at SS, 222 at FF), up to 16.2 ps (pending row model_scan_shift); the partition's models agree within
8 ps on all 4,256 arcs. The make stopped at that comparison, so ``make handoff-bad`` was run on its own and passed.
``make check-reset`` (the four-state reset run, three orders) passes on the present RTL.

What did not run
================

- ``make signoff`` from a clean clone: the rounds ran on the build folder of run lepidolite_ec-route-9, with run
  lepidolite_ec-trim-3's results copied into the trim_1 folder so that the second round started from them.
