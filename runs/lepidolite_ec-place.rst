===================================
lepidolite_ec: placement of the top
===================================

Run lepidolite_ec-place-1
=========================

The first placement of the top used the committed RTL of the trial netlist and the partition's views from its own
placement (``ec_line`` abstract, ideal clocks). The top's own logic synthesized to 38,125 cells, and the die is
584.28 x 292.14 um. Setup at SS missed by far in both functional modes::

   worst slack max -868.6
   u_window/cycle[0] -> u_window/u_product_re/u_partial.product_carry[19]   -868.6
   1,355 endpoints below -44 ps

The violating endpoints were grouped by start and end. Every group below was caused by one of four things.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Group
     - Worst (ps)
     - Cause
   * - ``u_window/cycle[0]`` to the three multipliers' first stage (248 endpoints)
     - -868.6
     - One select flop fans out over the window region to all operand muxes, and the Booth rows and carry-save tree
       follow in the same cycle.
   * - ``u_store/window_line_stage`` and ``host_line_far`` to ``window_data`` and ``host_data_far``
     - -794.7
     - The read-back selects one of eight line stores across the whole band, about 500 um, in one cycle.
   * - Inside each line store (``read_data``, ``request_*``, ``decode_syndrome``), 950 endpoints
     - -507.9
     - The bank select flops drive 33 to 41 loads along the 177 um channel before the SEC-DED decode, and the
       arbitration is about 16 gates deep.
   * - ``u_store/host_word_far`` to the increment queues
     - -438.0
     - The host request is broadcast from the band's west end to all eight stores in one cycle.
   * - ``stage2_tone`` and ``pass_b`` to the ring and the request logic
     - -294.9
     - Fanout of two control flops to 48-bit registers across the region.
   * - ``line3_sample_valid`` to ``u_line3``
     - -191.0
     - The port buffer was placed 183 um along the edge from its pin: 260 of the 1,272 line port buffers lay more than
       30 um from their pins.
   * - ``rst_n`` to the east line stores' synchronizers
     - -136.0
     - The reset pin is on the west edge, 550 um from the east stores, against a bound of one CLK_HI period.

Fixes for the next run:

* The window engine selects each multiplier's operand a cycle ahead into a register beside the multiplier, with
  its own copy of the select flops, and the accumulate products are summed in a stage of their own.
* The read-back is an OR of per-store answers that are zero between reads, registered once in each SRAM column and
  once across the columns. Host requests cross the band in three registered hops.
* Each bank forms its syndrome in the SRAM cycle with local select copies, correction moves to the next cycle, and
  the arbitration chooses the next request a cycle ahead.
* Port buffers of the line pins are moved beside their pins before legalization.
* The ``rst_n`` bound is two CLK_HI periods, with the reason in the constraints.

Not checked in this run: hold, clock trees (ideal clocks), routing, FUNC_106 with the partition's own FUNC_106 view
(the top read the FUNC_212 view in both modes).

Run lepidolite_ec-place-2
=========================

The first re-pipelining round brought the top's own logic to 41,004 cells in synthesis and 46,800 placed cells
(6,442 scan flops, 74 clock gates, 108,498.9 um2, 64.3% of the core). The worst setup slack at SS rose from -868.6
to -498.1 ps, but the total got worse, because more paths now sit between -150 and -400 ps::

   worst slack max -498.1     tns max -315581.2    (FUNC_212)
   worst slack max -498.1     tns max -318508.2    (FUNC_106)

The -498.1 ps path is not a real one. ``scan_in[16]``, timed on CLK_HI in the functional modes, reached the scan
input of an HCLK flop, and OpenSTA took the 5 ps between the nearest edges of the two unrelated clocks. The
constraints now declare the chain's two crossings between the clocks false in the functional modes, with the
reason beside them, and chain 16 crosses only once, into the host's HCLK flops at its end. The port buffers now lie
beside their line pins, and the ``line3_sample_valid`` path no longer shows among the worst.

.. list-table:: Worst groups after round 1, FUNC_212, SS
   :header-rows: 1
   :widths: 45 12 43

   * - Group
     - Worst (ps)
     - Cause
   * - Inside the line stores (about 1,000 endpoints)
     - -391.6
     - From the syndrome register through the compare with 39 columns and the OR trees into the increment add, in a
       store spread along a channel about 190 um long.
   * - Line stores to the column registers
     - -310.1
     - The answers and ECC flags left the store through logic before they crossed to the column.
   * - Window multipliers (about 250 endpoints)
     - -322.9
     - Each operand register drives 48 Booth-row inputs spread across the window region.
   * - ECC events to the host counters
     - -208.3
     - The event crossed from the stores to the host at the band's west end in one hop.

The second round, in the RTL now, gives correction and error class a register stage of its own, moves the add and
the check-bit encode into cycles of their own in two increment slots with forwarding, registers every answer at
the store's edge, stores the window factors as Booth digits at each multiplier, and adds a hop for status and ECC
events. Its wire-free slack at SS is positive in every group; it has not been placed yet. Tone latency rises from
10 to 11 lane cycles, within the limit of 15.

Not checked in this run: hold, clock trees, routing.

Run lepidolite_ec-place-3
=========================

The second round placed with 50,067 cells (8,280 scan flops, 106 clock gates, 109,236.6 um2, 64.7% of the core;
SLVT 16.8%). The total negative slack fell by a factor of eight, and 382 endpoints remain below -44 ps::

   worst slack max -325.6     tns max -38042.3     (FUNC_212, SS)

.. list-table:: Worst groups after round 2, FUNC_212, SS
   :header-rows: 1
   :widths: 45 12 43

   * - Group
     - Worst (ps)
     - Cause
   * - Partitions' ``scan_out`` pins to the block's ``scan_out`` ports (16 endpoints)
     - -325.6
     - Timed on CLK_HI in the functional modes across up to 580 um. The scan ports carry data only in SCAN_SHIFT,
       so the functional modes now leave them out, with the reason in the constraints.
   * - Window multipliers, Booth digit flops to the first stage (about 150 endpoints)
     - -174.4
     - The digit flops still fan out over the multiplier's cells, which the window region spreads at 65% density.
   * - Inside the line stores (about 220 endpoints)
     - -142.5
     - The store's add cycle, in a store still spread along its channel.
   * - Window accumulate into the ring
     - -68.1
     - The 48-bit add of the ring's head.

The top is not yet within the placement goal of -44 ps. The run went on to the clock tree, to measure the trunks
and the balance of the top's taps against the partitions (run lepidolite_ec-cts-1).

Run lepidolite_ec-place-4
=========================

The third round (commits 2c6aff8 to b838167) cut the three groups above in the RTL:

- The window multipliers register the Booth rows after the first compressor level (9 rows to 6) and finish the tree
  in the next cycle. The engine takes the extra stage, and a pass B result that finds its bank free goes out without
  the queue register, so the visit stays at 67,658 cycles.
- The line store's grants, its add operand selects and each bank's write data selects come from flops of their own
  instead of a decode of the request's kind and slot. The window delta takes one more register in each column.
- The phasor operand selects are decoded a cycle earlier, one flop for every 8 bits, and the ring head's add takes
  its sign from two flop copies.

The top was synthesized and placed from these commits in a work folder of its own, with the flow files of this
repository and the partition views of run ec_line-route-1. Slack is read with placement parasitics, the scan ports
left out as the functional constraints do.

.. list-table:: FUNC_212 at SS, the top's own logic
   :header-rows: 1

   * - Figure
     - Previous RTL, placed again
     - Run lepidolite_ec-place-4
   * - Worst setup slack
     - -161.6 ps
     - -3.4 ps
   * - Endpoints below -44 ps
     - 469
     - 0
   * - TNS
     - -45,172 ps (738 endpoints)
     - -3.4 ps (1 endpoint)
   * - Synthesized cells of the top's own logic
     - 44,432
     - 45,310

The one endpoint left is the store's reset synchronizer output into ``window_read_done_column[2]``, which is reset
fanout. FUNC_106, read on the same placement with the partition's FUNC_106 view (``flow/lib/mode_timing.tcl``), gives
the same figure::

   worst slack max -3.4     worst slack min 39.9     tns max -3.4     (FUNC_106, SS)

A first probe read FUNC_106 with the partition's FUNC_212 view and showed -251.2 ps on the line ports, which that
view gets wrong in this mode. The top is placed within the goal of -44 ps in both functional modes. The placement left 115 slew violations, 95 of them on the duplicated
digit flops' buffers in ``u_window``, for the later stages to repair. The clock tree, routing, hold and SCAN_SHIFT of
this RTL were not run yet.

Run lepidolite_ec-place-5: the frozen RTL with the partition after its ECO
--------------------------------------------------------------------------

The top was built again from synthesis in ``build/lepidolite_ec`` at RTL freeze (commit ca0cf16), with the views
that the partition's ECO wrote and the M6 strap pairs moved 1.1 um south (offset 4.807 um in ``pdn.tcl``), so that
each pair stands 1.17 um clear of the pin bands along the outer edges of both partition rows. The straps were read
back from the floorplan database::

   VSS M6 5.203 5.491     VDD M6 5.587 5.875     south row pins 7.04 to 7.15 um
   VSS M6 286.003 286.291                        north row pins 284.72 to 284.83 um

.. list-table:: Placed top, SS
   :header-rows: 1

   * - Figure
     - Run lepidolite_ec-place-5
   * - Worst setup slack, FUNC_212 and FUNC_106
     - -1.9 ps in both (two endpoints, TNS -3.3 ps)
   * - Worst hold slack before the tree
     - +40.4 ps
   * - Placed cells
     - 50,425 (8,922 scan flops, 108 clock gates), 109,421.7 um2
   * - Core utilization
     - 64.8% of 583.20 x 291.06 um
   * - Threshold mix
     - LVT 32.5%, RVT 52.7%, SLVT 14.7%

The worst endpoints are the host's uncorrectable-error counters, fed from the line store's event flops of lines 7 and
3 across the band (``uncorrectable_event[7]`` to ``uncorrectable_count[2]``).
