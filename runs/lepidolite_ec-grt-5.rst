==========================================================
lepidolite_ec-grt-5 and -6: port buffers beside their pins
==========================================================

Run lepidolite_ec-grt-5 takes the top from its floorplan to global routing
on the same synthesized netlist and the same partition views (the routed
partition before its ECO) as the release run release-2, with three changes
to the top's placement. It is judged at global routing against the release
run's top at the same stage. Both are the flow's own two-corner reports
(5_global_route.rpt), not sign-off figures. The run used six threads beside
the release run, which used eight, so the placements also differ for that
reason.

The fault
=========

Global placement leaves a port's buffer anywhere on the straight path
between the pin and the cells behind it, since every spot on that path gives
the same wire length. Where a port's nets pull nothing, the clock and test
inputs, the buffer stays where it started. Read on the databases after
global placement (openroad, each port's nearest cell pin):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - lepidolite_ec-route-4
     - release-2
   * - Ports whose buffer stands more than 30 um from the pin (of 1,408)
     - 126
     - 565
   * - Farthest
     - HRDATA[18], 181 um
     - line3_rx_sample[1], 412 um
   * - SCAN_CLK's buffer
     - at (6.5, 0.8) um, 153 um from its pin at y 148.5 um
     - not read
   * - Line ports detouring by more than 50 um (``make check-detours``)
     - 0 of 1,272
     - 457 of 1,272, the worst by 816.4 um

``flow/lepidolite_ec/adopt.tcl`` moved the line-port buffers under their pins,
but only before detailed placement. The resizer's repair runs before that,
on the long nets, and its repair buffers then stayed where the long nets had
run. On the first clean run (release-1), line2_tone_tx_re[15] passed seven
cells over about 700 um to reach a partition pin 7 um from its port, and
global routing ended at -324.2 ps. On run lepidolite_ec-route-4, the SCAN_CLK
buffer at the die's corner drove the shared clock select gate across the
die: 443.5 ps of slew at SS, the worst electrical item of its sign-off. HRDATA's
port buffers drove up to 181 um of port wire, which the block's timing model
cannot carry (the model_hrdata row of the pending list).

The changes
===========

- ``flow/lepidolite_ec/port_buffers.tcl``, from the hook after global
  placement (``place_post.tcl``): every port buffer moves beside its pin,
  inside the core, before the resizer's repair. A line port's chain of repair
  buffers that detours by more than 50 um would be removed first (none was on
  this run).
- ``flow/lepidolite_ec/clock_roots.tcl``: the clock root muxes and their
  select gates move beside the clock pins in the same hook, as the trunk step
  moved them before, so that the repair finds the SCAN_CLK and test_mode
  nets into them short. The trunk step calls it again and gives them strong
  cells. The host clock's search for its SCAN_CLK leg now looks six cells
  deep.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%: the resizer repairs inside the
  limits by that much, since routing lengthened nets beyond the placement
  estimate (42 pins over 320 ps at SS on run lepidolite_ec-route-4, after
  repair to 290 ps).

A fourth change was tried and dropped: the clock tree step with the stock
flow's ``-repair_clock_nets``, for the long leaf nets behind small clock gates
that break the 60 ps clock slew at TT. The tree step then stopped with
``[ERROR RSZ-3006] Failed to insert buffer before loads for net
clk_hi_trunk_1_out``, since the trunk nets are do-not-touch.

Results at global routing
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow report, two corners)
     - release-2 (without)
     - lepidolite_ec-grt-5 (with)
   * - Setup WNS after detailed placement, ideal clocks (ps)
     - -243.1
     - -160.0
   * - Setup TNS after detailed placement (ps)
     - -8,873.8
     - -1,533.5
   * - Wire after detailed placement, estimate (um)
     - 906,188
     - 867,390
   * - Ports with the buffer more than 30 um away
     - 565
     - 1 (HTRANS[0], which drives nothing)
   * - Setup WNS after the tree's repair (ps)
     - -299.0
     - -142.2
   * - Setup WNS at global route (ps)
     - -324.2
     - -119.1
   * - Setup TNS at global route (ps)
     - -4,767.3
     - -1,377.2
   * - Setup violations at global route
     - 77
     - 19
   * - Slew violations at global route
     - 65
     - 6
   * - Hold violations at global route
     - 8
     - 7
   * - Global route wire (um), overflow
     - 1,076,427, 0
     - 1,051,993, 0

The worst path left is line2_sample_valid into u_line2: 17.9 ps from the port
to the partition pin through one BUFx6f, and the partition's view asks
176.1 ps of setup at that pin, so its window from the port's budget is the
short one of the pending list (the line_sample_valid row). It needs the
partition's path from that pin to be shorter, not a change at the top.

Run lepidolite_ec-grt-6: the budgets read again after the tree
================================================================

The worst path of run lepidolite_ec-grt-5 showed an input external delay of
510.1 ps at line2_sample_valid, 0.4 x 884.57 ps plus a PHY offset of 156.2 ps.
Sign-off counted 67.2 ps of offset on run lepidolite_ec-route-4. The tree
step (``flow/lepidolite_ec/cts_post.tcl``) read the constraints once, right
after the trees were built, and then delayed the taps and leaves to the lane
flops' mean, which moved the top's registers from group means of 417.4 to
528.7 ps to 499.3 to 550.8 ps. The offset, the PHY's 590 ps less the top
registers' mean, was thus taken from the tree before balancing, and the
repair that follows and every later stage read the line inputs about 90 ps
too tight (and the line outputs' hold too loose by the same offset at FF).

Run lepidolite_ec-grt-6 repeats the tree step and global routing on run
lepidolite_ec-grt-5's placement, with the constraints read a second time after
the balancing and before the repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow report, two corners)
     - lepidolite_ec-grt-5
     - lepidolite_ec-grt-6
   * - Setup WNS after the tree's repair (ps)
     - -142.2
     - -142.2
   * - Setup TNS after the tree's repair (ps)
     - -3,475.3
     - -2,737.8
   * - Setup WNS at global route (ps)
     - -119.1 (line2_sample_valid)
     - -102.4 (u_store/uncorrectable_event[3] to
       u_host.u_registers/uncorrectable_count[1])
   * - Worst line input at global route (ps)
     - -119.1
     - -0.5 (line1_sample_valid)
   * - Setup TNS at global route (ps)
     - -1,377.2
     - -720.0
   * - Setup violations at global route
     - 19
     - 18
   * - Hold violations at global route
     - 7
     - 1
   * - Slew violations at global route
     - 6
     - 6

The worst path is now one inside the top: an SRAM error event of line
store 3, at the east end of the band, to the host's error counter at the west
end, about 550 ps of buffered wire with input slews up to 350 ps on the way.
It passed on run lepidolite_ec-route-4, where the two ends stood closer.

Not done
========

Both runs stopped at global routing. Detailed routing, the ECO and sign-off of
this placement did not run, because the release run's own routers held the
machine's memory at the time. The changes land after the release commit, so
the release run does not contain them.
