=================
Hand-off views
=================

Run handoff-1 built the hand-off views of both levels with ``make handoff-lepidolite_ec`` from the final databases of
runs ec_line-eco-2 (partition) and lepidolite_ec-eco-1 (top), the eco variants that sign-off reads. The ECO database
of the top predates the ECO script that also holds each chain to the slow corner's setup, so it carries the -200.8 ps
setup miss of run lepidolite_ec-eco-1. The views were written by commit 57ac204, and the comparison below ran with
commit fb2e2bc. Sessions ran on two threads each, one at a time.

.. list-table:: Build
   :header-rows: 1

   * - Level
     - Sessions
     - Time
   * - ``ec_line``
     - 3 SDC and 9 model sessions
     - 5 minutes
   * - ``lepidolite_ec``
     - 3 SDC and 9 model sessions
     - 10 minutes

Each folder under ``build/handoff/`` holds the GDS, the abstract, nine timing models, three resolved SDC files, the
netlist, one SPEF with a link for each corner, the pin list and the name of the database and commit. The block's GDS
is the flow's merged GDS with the eight partitions.

Timing models
=============

The first models were written from each mode's own SDC, which measures the clock tree for the port budgets. That
timing update changed the models. Every clock-to-output arc of the partition came out 11.4 ps later at SS than in
the partition's own views, which are written from an SDC without port budgets::

   < values("403.58490,407.77438,415.41110,430.23041,459.60715,518.21808,635.33203");   mode SDC
   > values("392.22263,396.41211,404.04883,418.86810,448.24484,506.85583,623.96979");   views.sdc

Flat timing of the same netlist gives 404.0 ps at ``coef_inc_toggle`` with its 4 fF load. The table of the
``views.sdc`` model reads 403.6 ps there, and that of the mode SDC 411 ps. The arrival that write_timing_model takes
after an earlier update still holds the output's external load, which the model then adds again. The view sessions
therefore read the budgets against ideal clocks, which needs no update, and the resolved SDC of each mode is written
in a session of its own. The FUNC_212 model at SS from the mode SDC is now the same as the partition's view, apart
from its library name.

The partition's first SCAN_SHIFT models held 14 arcs, against 848 now. The kit's clock gates carry a ``when`` on
their clock arc, so OpenSTA passes no edge through a gate whose test enable is held at 1, and in shift the registers
behind every gate fell out of the model. The view sessions now read the sequential cells without that condition, as
the ECO's measurement and the flat timing already did. The functional models did not change.

Models against flat timing
==========================

``make check-liberty`` runs ``scripts/flat_timing.tcl -arcs`` on the hand-off netlists and SPEF (the partition once for
each copy at the top), without derates or driving cells, and measures each line and AHB-Lite port's setup, hold and
clock-to-output as write_timing_model defines them. ``scripts/compare_liberty.py`` then reads the models, evaluates
each clock-to-output table at the pin's own capacitance plus the SDC's 4 fF, and fails on any difference beyond
8 ps, the hold uncertainty of every clock.

The partition's models agree with its flat timing within 1.4 ps in every mode at both corners (4,256 arcs). The
block's models agree at the line ports in the functional modes, and at the AHB-Lite inputs in every mode, but fail in
two places. Each top session took about 4 minutes and 3.7 GB.

.. list-table:: Block model minus flat timing (ps), run handoff-1
   :header-rows: 1

   * - Mode and corner
     - Line setup
     - Line hold
     - Line clock-to-output
     - AHB-Lite setup and hold
     - AHB-Lite clock-to-output
   * - FUNC_212 SS
     - -4.8 to +1.1
     - -1.9 to +3.5
     - -5.0 to -3.5
     - -0.0 to +0.0
     - -10.3 to -1.6
   * - FUNC_212 FF
     - -1.6 to +0.8
     - -1.3 to +1.0
     - -3.2 to -2.0
     - -0.1 to +0.0
     - -12.2 to -2.5
   * - FUNC_106 SS
     - -4.9 to +0.9
     - -1.9 to +3.6
     - -4.9 to -3.4
     - -0.0 to +0.0
     - -10.3 to -1.6
   * - FUNC_106 FF
     - -1.7 to +0.7
     - -1.3 to +1.1
     - -3.2 to -1.9
     - -0.1 to +0.0
     - -12.2 to -2.5
   * - SCAN_SHIFT SS
     - +19.0 to +41.7
     - -1.9 to +3.5
     - -5.0 to -3.5
     - -0.0 to +0.1
     - -10.4 to -1.7
   * - SCAN_SHIFT FF
     - +16.1 to +33.2
     - -1.3 to +0.9
     - -3.2 to -2.0
     - +0.0 to +0.0
     - -12.2 to -2.6

The check ends::

   compare_liberty: FAIL FUNC_212 FF: clock_to_output of HRDATA[23] (fall data, HCLK rise) differs by -12.2 ps,
   model 253.5 ps, flat 265.7 ps

Up to 31 of the 68 AHB-Lite clock-to-output arcs in each mode, all of them at HRDATA, miss by more than 8 ps, and the
model is early, which is optimistic for setup at the fabric. ``HRDATA[23]`` leaves its BUFx2 through 4.7 kOhm of wire
and 22.8 fF, most of it coupling, so the 4 fF at the pin sees that resistance. write_timing_model adds a load to the
driver's own delay table and leaves out the wire between driver and pin. The line outputs, whose buffers sit in the
strip at the die edge, stay within 5 ps. Buffers placed at the west pins would remove the miss. That is a change to
the top's placement, which this run did not make.

Every line input's setup in SCAN_SHIFT is 16 to 42 ps late in the block model, which is pessimistic. The partition's
SCAN_SHIFT constraints create SCAN_CLK on both CLK_HI and CLK_LO, and write_timing_model relates every arc to both
pins with one value::

   ('line_sample_valid', 'setup', 'CLK_HI', 'rise', 'rise') 147.1
   ('line_sample_valid', 'setup', 'CLK_LO', 'rise', 'rise') 147.1

At the top the two pins see SCAN_CLK at different times, and the arc on the earlier pin wins, although the lane's
registers are clocked through the CLK_HI leg in shift. A SCAN_SHIFT view of the partition with SCAN_CLK on CLK_HI
alone would mend it. That is a change to the partition's constraints, which this run did not make. Both misses stand
in ``signoff/pending``.

The first comparison searched each input port alone and took over 10 minutes a session at the top without
finishing. One search from all inputs, with 64 paths kept at each endpoint, then made the HADDR setup arcs of the
model up to 475 ps later than flat timing, because the HRDATA registers gather paths from more inputs than that. A
single search by port gave 590.0 ps at ``HADDR[0]``, against 590.0 ps in the model. The script now keeps 16 paths an
endpoint and searches every input in the fan-in of a full endpoint again alone (33 inputs at the top).

Read back and pin order
=======================

``make handoff-read`` reads each level's abstract and its nine models into OpenROAD and holds the models' pins and
directions to the abstract's::

   read_views: lepidolite_ec_SCAN_SHIFT_TT, 1410 pins against 1410 in the abstract
   read_views: note: the models declare the supply VDD as input, the abstract as inout
   read_views: PASS

write_timing_model declares VDD and VSS as plain input pins without a ``pg_pin`` group. A chip netlist that connects
the supplies to the block will show them as signal connections. This is listed, not mended.

The pin lists put every line pin in the PHY's order, bit 0 first, and each row's lines from west to east::

   pin_order: 1272 line pins checked against the PHY's order
   pin_order: PASS

.. list-table:: Pins
   :header-rows: 1

   * - Level
     - North
     - South
     - West
     - Supply straps
   * - ``ec_line``
     - 159 (line)
     - 113 (link, clock, test)
     -
     - 50 (M5)
   * - ``lepidolite_ec``
     - 636 (lines 0 to 3)
     - 636 (lines 4 to 7)
     - 136 (clocks, resets, AHB-Lite, test)
     - 58 (M9)

Bad cases
=========

``make handoff-bad`` ran each check on a bad input, and each failed as it should::

   read_views: FAIL ec_line_FUNC_106_TT has no pin line_clk_lo
   compare_liberty: FAIL FUNC_212 SS: setup of line_tx_ref[3] (rise data, CLK_HI rise) differs by +50.0 ps,
   model -36.0 ps, flat -86.0 ps
   pin_order: FAIL line pins of the partition out of the PHY's order: line_rx_sample[3] stands where
   line_tx_ref[3] should

What was not checked
====================

``make handoff`` and ``make signoff`` were not run as a whole. The views came from ``make handoff-lepidolite_ec``, and
``make handoff-read``, ``make check-liberty`` and ``make handoff-bad`` ran after it. The TT models were written but
not compared with flat timing. The abstracts were read back but not placed in a
chip floorplan, and the GDS was not read again. The resolved SDC files were not read into a session of their own.
The models carry no derate, no driving cell and the latest clock-to-output only, so hold at a block output must be
checked with the chip's own margins.


Run handoff-2
=============

Run handoff-2 is ``make handoff`` on the databases of runs ec_line-eco-5 and
lepidolite_ec-route-4 (the top before an ECO). Every view was written. The
partition's models agree with flat timing within 8 ps at every line-port arc
in all three modes at SS and FF (4,256 arcs)::

   compare_liberty: PASS, every arc within 8.0 ps

The block's comparison first failed because no arc list of SS had been
written. The constraints of the top looped over the kit's corners with a
variable named ``corner``, which overwrote the flat session's own, so the SS
session wrote its arcs under the FF name, while ``flat_timing.tcl`` reported
PASS. The loop variable is renamed (commit 8109297). That the flat script
passed without its arc lists is a weakness of the script that is not yet
mended. Run again, the block's comparison reads all 27,312 arcs and fails at
3,547 of them, as in run handoff-1 at HRDATA (clock-to-output up to 11.6 ps
early) and at the line inputs in SCAN_SHIFT. The differences by port were not
broken down in this run.

