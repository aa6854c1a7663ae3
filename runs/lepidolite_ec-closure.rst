=========================================
lepidolite_ec: new outline, tree and grid
=========================================

These runs rebuild the top on the outline of the specification's revision (596.16 x 298.08 um, 177,700 um2, goal at
most 179,000 um2), with the revised clock structure (specification, section Clock tree), the registers kept as
written in synthesis (run lepidolite_ec-synth-2) and the new top grid (run lepidolite_ec-grid-1). The partition
views come from run ec_line-eco-3's base database up to global routing and from run ec_line-eco-5 at the final
report. ORFS runs on 8 threads, detailed routing on 12.

Clock tree
==========

The first pass measured, routed and extracted at SS (run lepidolite_ec-eco-1, runs/lepidolite_ec-clocks.rst)::

   FUNC_212 SS CLK_HI skew 130.3 ps; lane flops 616.3 to 684.8 ps; top registers 609.8 to 723.2 ps
   trunk to the partitions 374.3 to 401.7 ps; partition tree 283 ps; register leaves 60 to 93 ps within a tap

The trunk's stages on that database gave the stage-delay curve of the specification (32.5 ps over 58 um of wire,
65 ps over 145 um), whose least delay per micron lies near 140 um. Each cause then got its own change:

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - Trunk repeaters every 60 um, 0.56 ps/um
     - Repeaters every 140 um (``TRUNK_STAGE_UM``), trunk nets at double spacing on M6 and M7
   * - Lane mux and module gates in ICGx1 (87 ps and 38 ps)
     - ICGx4, OR2x6 and ICGx3 in SLVT (runs/ec_line-outline.rst)
   * - One tap per column at the band's centre, leaf nets of up to 232 um across the band
     - A tap in each line store's channel, the window region and the host region, 30 um clusters
   * - Register leaves 60 to 93 ps apart within a tap
     - Each tap delayed until its latest group of sinks reaches the target, then a buffer chain ahead of every
       early group's own pins
   * - HCLK tree 550 ps ahead of CLK_HI in SCAN_SHIFT
     - A chain on the SCAN_CLK leg of the HCLK root mux, sized from the functional gap
   * - Root select gate (AND2x2) driving all three roots at 622 ps slew
     - Select gates beside the roots in x6 cells

Run lepidolite_ec-cts-4, the first tree of the new outline on the old grid, read the trunk at 344 to 345 ps to the
partitions' pins with one root buffer, the lanes' mean at 531.5 ps, and the top's registers at 465 to 599 ps (tree
step estimate, SS). Its saved trees (``4_1_trees.odb``) then served as the test bed for the group balancing, which
first overshot to 833.5 ps on two SRAM clock pins, because the chain buffers sat at the SRAM's corner, 80 um from
its clock pin. Placed on their driver, they gave group means of 499.6 to 545.5 ps.

Run lepidolite_ec-cts-5 is the tree of the final scripts on the new grid::

   trunk root: lane flops' mean 531.3 ps, target 535.0 ps, 0 buffers on each leg
   clock leaves: round 0, group means 422.4 to 535.1 ps, target 511.3 ps, 746 buffers added
   clock leaves: round 1, group means 480.2 to 547.6 ps, target 511.3 ps, 81 buffers added
   host clock: HCLK registers 409.8 ps behind the CLK_HI registers, 16 buffers on the SCAN_CLK leg of _789_

``make check-clocks-estimate`` on its global route (run lepidolite_ec-grt-6, SS, the flow's wire estimate)::

   FUNC_212 SS CLK_HI skew 55.3 ps over 29405 sinks, 498.6 to 553.9 ps
   FUNC_212 SS CLK_HI lane flops mean 530.8 ps, -59.2 ps from the 590 ps balance point
   FUNC_212 SS CLK_HI trunk to 8 partition pins 325.6 to 327.0 ps, partition tree 221.4 to 221.5 ps
   FUNC_106 SS CLK_LO skew 29.3 ps over 20432 sinks, 503.7 to 533.0 ps

With the correlation of runs/lepidolite_ec-clocks.rst (routed about 10 ps later than this estimate at the lanes and
about 30 ps at the top's sinks), the routed tree should come out near 530 to 585 ps with about 60 ps of skew.
Routed and extracted (``make check-clocks`` on run lepidolite_ec-route-4, at SS)::

   FUNC_212   SS  CLK_HI   skew    71.1 ps over  29405 sinks, 499.7 to 570.8 ps
   FUNC_212   SS  CLK_HI   lane flops mean 539.3 ps, -50.7 ps from the 590 ps balance point
   FUNC_212   SS  CLK_HI   trunk to 8 partition pins 330.1 to 355.8 ps, partition tree 214.7 to 215.0 ps
   FUNC_106   SS  CLK_LO   skew    67.1 ps over  20432 sinks, 473.5 to 540.6 ps
   FUNC_106   SS  CLK_LO   lane flops mean 496.7 ps, -93.3 ps from the 590 ps balance point
   SCAN_SHIFT SS  SCAN_CLK skew   162.4 ps over  29532 sinks, 793.3 to 955.7 ps, over
   FAIL SCAN_SHIFT SS SCAN_CLK skew: 162.4 ps over 29532 sinks (793.3 to 955.7 ps), limit 100 ps

.. list-table:: Clock tree at SS, routed and extracted
   :header-rows: 1

   * - Figure
     - Run lepidolite_ec-eco-1
     - Run lepidolite_ec-route-4
   * - CLK_HI sinks, FUNC_212
     - 592.9 to 723.2 ps
     - 499.7 to 570.8 ps
   * - CLK_HI skew
     - 130.3 ps
     - 71.1 ps
   * - CLK_LO sinks, FUNC_106
     - 593.1 to 650.9 ps
     - 473.5 to 540.6 ps
   * - CLK_LO skew
     - 57.8 ps
     - 67.1 ps
   * - SCAN_CLK skew, SCAN_SHIFT
     - 640.7 ps
     - 162.4 ps
   * - Trunk to the partitions' pins, CLK_HI
     - 374.3 to 401.7 ps
     - 330.1 to 355.8 ps
   * - Partition tree to the latest lane flop
     - 283 ps
     - 215 ps
   * - Spread of the register leaves within a tap
     - 60 to 93 ps
     - 28.5 to 59.1 ps

Against the estimate at global routing the lanes came 8.5 ps later on average and the top's registers 5.8 ps later
(mean), less than the 10 and 30 ps that the first tree's correlation gave. The trunk's branches now differ by 25.7 ps
routed where the estimate gave 1.4 ps, so the latest partition pin sets the latest lane flop.

Both functional modes pass the rule at SS. SCAN_SHIFT does not: the host tap's registers spread over 127.2 ps in
shift against 59.1 ps in FUNC_212, and the HCLK registers come 47 ps before the CLK_HI registers' mean, since their
chain was sized from the functional gap with a fixed stage delay. The lane flops' mean misses the 540 ps that the
PHY's balance asks by 0.7 ps in FUNC_212 and by 43.3 ps in FUNC_106, where the CLK_LO trunk, with no top register
on it, is about 35 ps faster than CLK_HI and both got the same padding (none). The check reports the offset against
590 ps at every corner, while the constraints use the PHY's latency of each corner (476.5 ps TT, 417.0 ps FF).

Global routing
==============

Run lepidolite_ec-grt-5 held the clock nets to M6 and M7. Global routing could not clear its overflow: it disabled the
non-default rules of the store channels' and the window's clock nets one after another, and was stopped after about
60 extra iterations. Every vertical clock wire in a 12 um channel then needed M7 between the M7 straps. Run
lepidolite_ec-grt-6 allows M5 to M7 for clocks, so every horizontal clock wire still takes M6, and routed with no
overflow (11.08% of the resources used). Its repair left setup at -0.3 ps at SS (``u_line3/line_sample_valid``, with
one corner loaded and global-route parasitics). The hold repair spent its budget of 834 buffers and left -22.3 ps
on a line input at FF, which the flow reads with the slow corner's port offset.

The line-port offset of the specification shows in that path: the input's budget is 402.5 ps, 354 ps and the 48.7 ps
between 590 ps and the top registers' mean (541 ps at this stage).

Detailed routing
================

Run lepidolite_ec-route-4 routed with 0 violations after five optimization passes and a stubborn-tile pass (11,545 violations
after the first pass, 2,496 after the second), in 1 h 22 min on 12 threads beside other runs. Fill, the final
report and the GDS merge with the partitions of run ec_line-eco-5 took 8 minutes.

Sign-off
========

The whole sign-off run of the routed database before the ECO (``signoff run signoff/lepidolite_ec.toml -D
variant=base``, run lepidolite_ec-route-4) is the first with FUNC_106 on corners of its own, which carry the
partition's FUNC_106 view. Its failed and open items::

   fail setup/FUNC_212/SS: -0.00942 ns (at least 0), line3_sample_valid to u_line3/line_sample_valid; 5 of 20321
   fail hold/FUNC_212/FF: -0.029665 ns (at least 0), line1_sample_valid to u_line1/line_sample_valid; 176 of 20238
   fail hold/FUNC_106/SS106: -0.44902 ns (at least 0), line1_sample_valid to u_line1/line_sample_valid; 865 of 20238
   fail hold/SCAN_SHIFT/FF: -0.11832 ns (at least 0), u_host.u_ahb.request_address[5]$_DFFE_PP_/QN to
        u_host.u_registers/command_address[5]$_DFF_P_/D; 929 of 20319 endpoints miss
   fail slew/FUNC_212/SS: 42 pins over; worst _786_/A 0.4435 ns (at most 0.32)
   fail slew/FUNC_212/TT: 83.668 ps (at most 60), u_host.u_registers/g_line[5].control[0]$_DFF_P_/CLK; 67 of 9051
   fail crossings/FUNC_106: CLK_HI to CLK_LO: no bound on the paths to u_line0/scan_in[1], u_line1/scan_in[1]
   fail registers: 2 of 9207 registers' next states differ from the RTL
   fail final/test=window: fails from seed3, ones: BENCH FAIL ... the visit starts of line 6 were not learned

.. list-table:: Top sign-off, first routed run of each outline
   :header-rows: 1

   * - Item
     - Run lepidolite_ec-eco-1 (after its ECO)
     - Run lepidolite_ec-route-4 (before the ECO)
   * - Setup, FUNC_212, SS
     - -200.8 ps
     - -9.4 ps (5 line inputs)
   * - Hold, FUNC_212, FF
     - -5.5 ps (-27.0 ps before the ECO)
     - -29.7 ps (176 line inputs)
   * - Hold, SCAN_SHIFT
     - -604.5 ps
     - -118.3 ps at FF
   * - SCAN_CLK port skew
     - 575.1 ps (limit 500 ps)
     - passes
   * - Pins over the 320 ps slew limit at SS
     - 184 (worst 621.7 ps)
     - 42 (worst 443.5 ps)
   * - Clock pin slew at TT
     - 84.3 ps on 3 pins
     - 83.7 ps on 67 pins
   * - Registers not proved against the RTL
     - 3,059 of 8,895
     - 2 of 9,207
   * - Static IR drop, top grid
     - 2.03% VDD, 3.42% VSS (eco_tie variant)
     - 1.12% VDD, 1.08% VSS
   * - Grid, open supply pins
     - 84
     - none
   * - FUNC_106 line inputs, hold (ideal CLK_LO budgets)
     - -594.0 ps
     - -449.0 ps

The grid, IR and FUNC_106 sdc rows of ``signoff/pending`` matched nothing in this run and were removed. The hold
misses are the ECO's work, and its first run on this database is the next step. DRC (360 of 1,800 windows, no class of error beyond a stock block's), LVS,
routing, power, crossings and the mutants (29 of 30, 20 of 20) pass. The run ends SIGNOFF FAIL with 20 checks
passed; the others are gatesim, slack, constrained, levels (the partition's run of ec_line-eco-6 failed its
gate-level runs) and record (the outline's new figures are not recorded), with rtl, clocks and electrical open.

After the run, the window bench's fix passed the top's gate-level runs on the same database (``signoff run
--only gatesim``: 24 of 24), and the scan inputs' bound passed the early check of the top's constraints
(constrained 26 of 26). ``make check-targets`` reads a summed IR drop of 1.51% (0.38% partition, 1.12% top),
13.7% SLVT cells and 12.00 um channels; ``make check-flat`` reads setup -34.1 ps at SS and hold down to -39.9 ps
at FF in the functional modes and -118.3 ps in SCAN_SHIFT, all before the ECO.

ECO
===

The hold ECO (``make lepidolite_ec-eco``, run lepidolite_ec-eco-2) starts from the routed database of run
lepidolite_ec-route-4. Its measurement sessions found hold misses within 2 ps at 454 endpoints outside the
partitions' FUNC_106 pins. Two changes to its rules came from reading the lists:

* The partitions' pins were left alone in every mode. Their FUNC_212 misses at FF are real (183 pins) and now get
  chains, while their FUNC_106 misses, which come from the ideal CLK_LO budgets, are still left (1,712 pin and
  corner pairs).
* A flat 60 ps of setup at the corner that listed a miss left three line_sample_valid pins and five SRAM address
  pins unmended. Each chain now keeps 40 ps of setup after its own cost, 8 ps a buffer at FF and 20 ps at SS.

The line_sample_valid pins of lines 0, 1 and 2 and 4 to 7 still take no chain, because the ECO's slow-corner check
finds their setup at SS already negative::

   eco: left u_line1/line_sample_valid (-29.7 ps), slow setup -70.6 ps below 120 ps
   eco: left u_line3/line_sample_valid (-5.8 ps), slow setup -95.0 ps below 60 ps

Their window, from the port's budget to the partition's pin, is shorter than setup and hold together need. A
delay at the top cannot mend it.

.. list-table:: ECO attempts on run lepidolite_ec-route-4's database
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Change
     - Result
   * - 1
     - Rules above, 400 chains and 617 buffers
     - Detailed route stopped in its third pass: ``[ERROR DRT-1231] Pin
       u_store/g_line\[6\].u_line/read_index\[0\]$_DFF_P_/SI does not have access point``
   * - 2
     - Padding by master for the 24 buffers whose hierarchical names get_cells did not resolve
     - ``check_placement`` failed its padding check (DPL-0033) on the start database's own buffers
   * - 3
     - Padding by master dropped again before the check
     - The same DRT-1231 on the same pin, after 58 minutes
   * - 4
     - No chain on SI pins in SCAN_SHIFT
     - Stopped by hand: the functional modes' lists still brought 23 SI pins in
   * - 5
     - No chain on any SI pin (``ECO_HOLD_SKIP_PINS``), 430 endpoints
     - The same DRT-1231 on the same pin, in the same pass

No new cell lies within 6 um of the flop in its row or the five rows on either side, so padding was not the cause.
The 24 buffers whose names did not resolve are the chains before SRAM pins, which insert_buffer places inside the
SRAM wrappers' hierarchy, and not the chains on SI pins, as attempt 4 had assumed. Attempt 5 had no chain on any SI
pin and failed the same way. The failing pin's net is not one that the ECO touched. The router appears to compute
no access point for pins whose nets keep their routes from the start database, and fails when a later pass rips
such a net up; that is not yet shown. Each attempt took about an hour of routing, so the ECO stops here after five,
and the top's figures stay those of the routed database before it (run lepidolite_ec-route-4).

What was not run
================

No attempt of the top's hold ECO gave a routed database, so the sign-off run reads the routed database before the
ECO (``-D variant=base``). A full detailed route after the ECO's edits, with every net's wire removed, would
compute pin access for every pin and is the next attempt.
