==================================================================
lepidolite_ec-route-5: the new top placement routed and signed off
==================================================================

Run lepidolite_ec-route-5 takes the top of run lepidolite_ec-grt-6 (port
buffers, clock roots and their select gates beside their pins, 20% repair
margins, the port budgets read again after the tree's balancing; see
:doc:`lepidolite_ec-grt-5`) from its global routes to a routed, filled and
ECO-mended database, and signs it off. The partition is release-2's (the same
committed files: no partition file changed since the release commit). The
flow files of the top up to global routing are those of commit c7816fa, which
the later commits leave unchanged; the second ECO and the sign-off ran on
commit 05b6ab8. This is not a run of ``make signoff`` from a clean clone: the
stages ran one by one on the saved databases, on 12 threads for the routers
and 10 for sign-off.

Verdict
=======

The top after the second ECO, default bars, ``--record``::

   SIGNOFF FAIL lepidolite_ec (not signed off): 25 passed; failed: slack, record; open: clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

record fails only on its pending row, which this run's figures (written to
runs/signoff.csv) make obsolete. levels was open because the partition's
sign-off record, release-2's, predates commit f9e4159: the command counts
rtl/ec_window_multiply.sv among the partition run's inputs. A new sign-off of
the partition on the present RTL follows in the section Partition. drc, lvs, routing, grid, ir,
power, rtl, equiv, crossings, gatesim, bench, coverage and mutants pass.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Took
     - Result
   * - Detailed route, 12 threads (peak 25.0 GB)
     - 66 min
     - 0 violations, 947,589 um of wire
   * - Fill, final report and GDS (partition views of its ECO)
     - 9 min
     - flow report: setup WNS -51.5 ps, TNS -232.9 ps, 350 hold and 19 slew
       violations (two corners)
   * - ECO measurement, three modes at SS and FF, one session each
     - 3 min
     - hold misses (FF): FUNC_212 287 (-33.7 ps), FUNC_106 911 (the
       partitions' ideal-edge budgets, left alone), SCAN_SHIFT 568 (-75.4 ps,
       left alone)
   * - First ECO: 393 chains at each endpoint cell's origin, whole top routed
       again
     - 64 min
     - routed clean; flow report: setup WNS -205.9 ps, TNS -19,129 ps,
       98 slew violations
   * - Second ECO: the same 393 chains at each endpoint's pin (commit 05b6ab8)
     - 77 min
     - routed clean (0 violations, peak 26.5 GB); flow report: setup WNS
       -36.9 ps, TNS -171.3 ps, 72 hold and 20 slew violations
   * - Sign-off of the top after the second ECO, ``--record``, 10 threads
     - 46 min
     - SIGNOFF FAIL, 25 passed: slack fails, record fails on a pending row left over, clocks, electrical and levels are open under their pending rows

The first ECO
=============

The ECO put each hold chain at the location of the endpoint's instance. For a
cell that is beside its pin, but for a partition it is the block's origin,
up to 136 um from the pin (u_line1: origin at 154.8, 244.1 um, pin
line_tone_rx_re[12] at 244.7, 290.9 um). The chain's last buffer then drove
the wire back to the pin: 317 ps of slew and 113 ps in that buffer at SS.
The flow's report went from -51.5 to -205.9 ps of setup and its TNS from
-233 to -19,129 ps. The stopped sign-off run on it read -230.8 ps at 278 line
inputs in FUNC_212 at SS, and 41 slew pins at SS, among them an ECO chain's
input before a line-store SRAM at 555 ps. Release-2's ECO had the same fault:
its flow report went from TNS -1,633 ps before the ECO to -44,075 ps after it,
and its worst setup path (-237.7 ps at sign-off, line0_tone_rx_re[12]) ran
through such a chain, beside the stranded port buffers that the flow now
avoids. The ECO now takes the pin's own location (``flow/lib/eco.tcl``).

The stopped run also read what the second ECO does not change: rtl passes 6 of
6 items (the window multiplier's constant bit, commit f9e4159), crossings 12
of 12 (the entry for chain 16's host register), equiv, lvs, grid, macros,
parasitics and corners pass; output setup and setup at FF pass, so those two
pending rows go.

Results
=======

Sign-off figures of the top (``signoff run signoff/lepidolite_ec.toml
--record``), against the release run on the earlier placement. Each item is at
SS unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - release-2
     - lepidolite_ec-route-5
   * - Setup, FUNC_212
     - -237.7 ps, 368 endpoints (line inputs)
     - -36.9 ps, 13 endpoints (u_store/host_word_near[11] to
       host_word_far[11])
   * - Setup at FF and TT, FUNC_212
     - -18.9 ps (FF), -96.1 ps (TT)
     - pass
   * - Output setup
     - -115.6 ps, 3 endpoints
     - pass
   * - Setup, FUNC_106 (SS106)
     - -231.2 ps, 52 endpoints (SRAM write enables behind chains)
     - -36.9 ps, 5 endpoints (the same host_word path)
   * - Hold, FUNC_212 at FF
     - -51.8 ps, 24 endpoints
     - -33.2 ps, 16 endpoints (line_sample_valid)
   * - Hold, FUNC_212 at SS and TT
     - -22.1 ps (SS, 3), -39.5 ps (TT, 8)
     - pass (SS), -21.2 ps (TT, 3)
   * - Hold, SCAN_SHIFT at FF
     - -93.4 ps, 440 endpoints
     - -75.1 ps, 147 endpoints (u_host.u_registers/command_address[5] D)
   * - Hold, SCAN_SHIFT at SS
     - -54.9 ps, 19 endpoints
     - -36.6 ps, 12 endpoints (HRESETn to the reset synchronizer's D)
   * - Hold, FUNC_106 (tool row)
     - -452.1 ps (SS106)
     - -430.1 ps (SS106), 856 endpoints
   * - Slew over 320 ps
     - 115 pins, worst 1,193 ps
     - 10 pins, worst 466.6 ps (u_store/host_word_far[11] D)
   * - Clock pin slew at TT, 60 ps
     - 105.3 ps, 123 pins
     - 103.5 ps, 221 of 9,051 pins (u_host.u_registers/u_hreset.u_sync.meta)
   * - rtl
     - 2 of 9,207 registers differ
     - pass, 6 of 6 items
   * - crossings
     - chain 16's end unlisted
     - pass, 12 of 12
   * - levels
     - fail (ran beside the partition's run)
     - open: the partition's run predated commit f9e4159, whose RTL file is among its inputs
   * - Verdict
     - SIGNOFF FAIL, 23 passed
     - SIGNOFF FAIL, 25 passed

Of the 13 setup misses in FUNC_212 at SS, the worst five in the sign-off's
path report (timing/FUNC_212/SS/setup.rpt) are u_store/host_word_far[11]
(-36.9 ps, from host_word_near[11] through a wire whose slew at the D pin,
466.6 ps, is also the run's worst), the line_sample_valid pins of u_line4 and
u_line5 (-34.0 ps) and the host's uncorrectable_count[1] and [2] (-33.9 ps,
the store-to-host error-counter path).


Partition
=========

The partition's own sign-off run of release-2 predated commit f9e4159, so the
top's levels check found it stale. The partition was signed off again on the
same layout with the present RTL (``signoff run signoff/ec_line.toml``, 12
threads, 17 min)::

   SIGNOFF PASS ec_line: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Setup +18.3 ps and hold +0.5 ps, as in release-2; its record check matched
runs/signoff.csv on 22 of 22 figures. The top's levels check, run alone after
it (``--only levels``), passes its item on the partition. A later change of any
RTL file, such as commit f932486, makes that record stale again for the command.

Checks of the project
=====================

On the database after the second ECO, with the commit of the sign-off run:

- ``make check-clocks``: PASS. Skew at SS: CLK_HI 85.8 ps over 29,405 sinks
  (460.3 to 546.1 ps), CLK_LO 66.0 ps in FUNC_106, HCLK 6.1 ps, SCAN_CLK
  95.3 ps in SCAN_SHIFT (497.7 to 593.0 ps); at FF SCAN_CLK spreads over
  144.5 ps. Every functional sink is within 590 ps. The lane flops' mean is
  506.5 ps in FUNC_212 and 484.6 ps in FUNC_106, short of the 540 ps of the
  specification's clock plan (release-2: 544.9 ps); the check reports the
  mean but does not judge it. The tree step's estimate was 531.3 ps.
- ``make check-flat``: FAIL. Setup -62.4 ps at SS in FUNC_212 on 71
  endpoints, all line_sample_valid to the head's sign registers inside the
  partitions, -36.9 ps in FUNC_106 (the host_word path); hold -25.3 ps at FF
  in FUNC_212 (49, line_sample_valid), -23.0 ps in FUNC_106 (147), -75.1 ps in
  SCAN_SHIFT (94) and -23.7 ps at SS in SCAN_SHIFT (9).
- ``make check-scan``: PASS, 18 of 18 top chains and 2 of 2 partition chains
  return their patterns on the final netlists.
- ``make check-reset``: PASS. ``make check-detours``: PASS, every line port
  within 0.3 um of its straight distance (release-2: 103 ports over 50 um).
- Not run on this database: ``make handoff`` and ``make check-targets``.

What stays open
===============

- line_sample_valid: setup -62.4 ps flat and hold -33.2 ps at FF at the
  top, so the window between the port's budget and the partition's pin is
  too short for a chain. The partition's path from that pin to its head's
  sign registers is 363 ps with 84 ps to spare at the partition's own budget,
  which lacks the top's PHY offset (83.5 ps on this run). The partition's
  line-input budget must carry it, so that its repair shortens that path.
- The host_word path's slew and setup (466.6 ps, -36.9 ps): the ECO lists
  slow nets but splits none (``ECO_SPLIT_NETS=0``).
- SCAN_SHIFT hold, which the ECO leaves alone: D-pin checks of the host's
  registers behind the HCLK scan leg (-75.1 ps at FF), the partitions' line
  pins, SI pins and SRAM write data (-22 to -39 ps, -12.5 ps and -9.9 ps in
  the ECO's measurement before its edits).
- Clock pin slew at TT on leaf nets of small gated groups, and the lane
  flops' mean below 540 ps.
- The store-to-host error-counter path: -102.4 ps at global route, -51.5 ps
  routed before the ECO, -33.9 ps at sign-off. Its input register (commit
  f932486) is in the RTL after this run and not in this layout.
