===============================
Lepidolite-EC integration notes
===============================

Lepidolite-EC reaches the chip as one hard block, ``lepidolite_ec``. It holds
eight copies of the line partition ``ec_line``, one for each G.fast line, in
two rows of four. Between the rows lie the sixteen coefficient SRAMs, the
window engine and its twiddle SRAM, and at the west end of that band the host
slave and the clock roots. The block meets eight PHYs along its north and south
edges, and the PLL, the AHB-Lite fabric and the tester along its west edge.
What you see at the ports and registers is given in the interface
specification (Lepidolite-EC interface), and the design behind it in the
specification (Lepidolite-EC specification).

The block is not signed off. Release 1.0 (commit 8fa546a) was built and
judged from a clean clone in run release-2. The partition passes its whole
sign-off with the release bars. The top is routed with no router violation
after its hold ECO, but it misses the items listed under Not signed off. The
figures in these notes are those of run release-2 unless another run is
named. The release's top placement left port buffers far from their pins,
which the flow after the release corrects (runs lepidolite_ec-grt-5 and -6);
that placement has not been routed.

The SRAM views are abstracts, with LEF and a typical-only Liberty model and no
layout. The figures that rest on them (SRAM power, IR drop, the band size,
and slack at SRAM pins) are marked as estimates.


Outline and orientation
=======================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Block die
     - 596.16 x 298.08 um (177,703 um2)
   * - Partition die
     - 137.16 x 46.98 um (6,443.8 um2)
   * - Core margin inside the die
     - 0.54 um

The sizes are those of run release-2.

The block is built in R0. Lines 0 to 3 stand in the north row from west to
east, and lines 4 to 7 in the south row, mirrored about the x axis (MX), with
line n+4 below line n. Place the block with the PHYs of lines 0 to 3 along its
north edge, those of lines 4 to 7 along its south edge, and the PLL and the
fabric to its west. In any other orientation the PHYs meet the pins on other
edges or in the reverse order.

The band height and the SRAM column widths come from the SRAM abstracts
(20.33 x 166.6 um for each coefficient SRAM), and the outline is an estimate
until views of the real SRAMs are in. The GDS of the block leaves the SRAM
cells empty, and the chip must merge the SRAM layouts into them.

.. list-table:: Block pins
   :header-rows: 1
   :widths: 18 36 10 36

   * - Edge
     - Ports
     - Layer
     - Placement
   * - North
     - ``line0_*`` to ``line3_*``, 636
     - M5
     - Straight outside the partition pin, within the span of that
       partition
   * - South
     - ``line4_*`` to ``line7_*``, 636
     - M5
     - As on the north edge
   * - West, centre
     - ``HCLK``, ``CLK_HI``, ``CLK_LO``, ``SCAN_CLK``, ``rst_n``,
       ``HRESETn``, north to south
     - M4
     - 1.152 um pitch, centred on half the die height
   * - West, above
     - AHB-Lite, 92
     - M4
     - 0.576 um pitch
   * - West, below
     - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - M4
     - 0.576 um pitch

The counts are those of run release-2, and the block pin order
(``make handoff``) lists every pin with its edge, layer and position. Each line's pins
run from west to east in the PHY order (``phy_lo``, ``sample_valid``,
``tx_ref``, ``rx_sample``, ``clean_valid``, ``rx_clean``, ``tone_valid``,
``tone_ready``, ``tone_index``, ``tone_tx_re``, ``tone_tx_im``, ``tone_rx_re``,
``tone_rx_im``, ``err_valid``, ``err_re``, ``err_im``, ``clk_lo``), each bus
from bit 0. The south row is mirrored only in y, so both edges keep this
order.


Keep-outs and halos
===================

Inside the block each partition and SRAM carries a 2 um placement halo, and the
core rails and straps of the top stop 2 um short of each SRAM. A strip 6 um
deep along the north and south edges holds the port buffers of the top between
the die edge and the partitions' line pins. Each partition abstract blocks M1 to
M5 over the whole partition.

The top routes signals up to M7 across the whole die and lays its supply mesh
on M8 and M9 over the whole die. Plan no chip wiring and no chip cells over
the outline, and reach the pins from outside the die edge on their layers.


Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals and clocks
     - Supply
   * - ``ec_line``
     - M1 to M5
     - M1 and M2 rails, M5 straps that are its supply pins
   * - ``lepidolite_ec``
     - M1 to M7, clock nets on M5 to M7, the trunks at double spacing on M5,
       M6 and M7
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

The routed top of run release-2 has 1,059,930 um of signal wire on M2 to M7
and none on M8 or M9.


Power
=====

Supply pins and bumps
---------------------

The block has one supply domain, VDD and VSS, at 0.7 V in the TT corner of the
kit. Its supply pins are the M9 straps of its mesh, 1.6 um wide and running
north to south, with one strap of each rail every 10 um. VSS straps lie on
x = 7.5 + 10k um and VDD straps on x = 12.5 + 10k um, and the M8 straps below
them follow the same pattern in y, so that each bump stands on a crossing of
its own rail. The top joins the partitions' M5 straps from its M6 straps, and
the SRAMs' M4 pins through a separate set of M5 straps.

Feed each rail from flip-chip bumps at a 50 um pitch. The VDD bumps stand at
(12.5 + 50i, 12.5 + 50j) um from the south-west corner of the die, and the VSS
bumps half a pitch away in both directions, at (37.5 + 50i, 37.5 + 50j) um. The
IR analysis feeds each bump on the nearest M9 strap of its rail, never over a
whole strap. On this outline that gives 72 feed points on each rail.
``scripts/bump_sources.py`` writes the points from the routed database into
the sign-off configuration of the top, and must be run again whenever the
outline changes.

Static IR drop
--------------

The drops of the two levels add, and the 2.5% limit per rail is shared out
between them.

.. list-table:: Static IR drop per rail (estimates)
   :header-rows: 1
   :widths: 30 18 30 22

   * - Level
     - Share
     - Measured
     - Run
   * - ``ec_line``
     - 0.8%
     - 0.38%
     - ec_line-eco-6
   * - ``lepidolite_ec`` grid
     - 1.7%
     - 1.12% on VDD, 1.08% on VSS
     - lepidolite_ec-route-4 (release-2: 0.95% and 0.98%, without the
       partitions' load)
   * - Both levels
     - 2.5%
     - 1.51%
     - both (``make check-targets``)

The analysis starts from ideal supplies at the bumps. The drop in the bumps,
the package and the board is therefore outside the 2.5% of the block, and no
share of the 2.5% is left to the chip. You must budget that drop at the chip
level on top of the block's 2.5%. The worst drop of the top lies at the first
CLK_HI trunk buffer beside the clock roots, where the mesh under the bumps
carries the current of the root cells.

Power per mode
--------------

The sign-off command computes the power of bench run workload on the routed
netlist in FUNC_212 at TT. The run keeps all eight lines in the 212 profile at
the sample cadence with one tone every four lane cycles, while the window
engine visits lines 2 and 6 and the host writes coefficients beside the
traffic. The activity is averaged over the whole run of 13,198 ns, of which
the traffic fills 9,177.5 to 13,153.5 ns. Sustained traffic is therefore
likely to draw more.

.. list-table:: Power, FUNC_212, TT, bench run workload (run lepidolite_ec-route-4)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mW
   * - Eight partitions, each at the 3.72 mW of its own run (ec_line-eco-6)
     - 29.8
   * - Seventeen SRAMs, from their Liberty model (estimate)
     - 54.0
   * - Seventeen SRAMs, at the specification's 3.0 mW for each coefficient
       SRAM and 1.5 mW for the twiddle SRAM (estimate)
     - 49.5
   * - Top cells outside the partitions and SRAMs
     - 23.3
   * - Block (estimate)
     - 156.6

The table is that of run lepidolite_ec-route-4, whose sign-off counted each
partition at its own run's power. The top's sign-off of run release-2 ran
beside the partition's and read none of it, so its 127.5 mW leaves out the
partitions' 29.8 mW.

The command adds the specification's SRAM figures to what the Liberty model
states. Each SRAM is therefore counted at about 6.2 mW, and the SRAM share is
likely high. FUNC_106 and SCAN_SHIFT have no power figure, because the workload
keeps all lanes in the 212 profile and no bench run gives the activity of a
shift.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 30 16

   * - Pin
     - Frequency
     - Source
     - Relation
     - Uncertainty, setup / hold
   * - ``CLK_HI``
     - 1,130.496 MHz (884.567 ps)
     - chip PLL
     - lanes in the 212 profile, top always
     - 25 / 8 ps
   * - ``CLK_LO``
     - 565.248 MHz (1,769.134 ps)
     - same PLL, divided by 2
     - synchronous, edges aligned with CLK_HI, lanes in the 106 profile
     - 50 / 8 ps
   * - ``HCLK``
     - 250 MHz
     - fabric
     - asynchronous
     - 100 / 8 ps
   * - ``SCAN_CLK``
     - 100 MHz
     - tester
     - shift only
     - 8 ps hold

Insertion
---------

The limit is 590 ps from the ``CLK_HI`` and ``CLK_LO`` pins to each flop and
SRAM clock pin in both functional modes, and the PHYs are balanced to that
figure. The sign-off command reports the mean arrival at the top registers,
and the sign-off run of the partition the mean at its lane flops, counted from
its clock pin.

.. list-table:: Clock arrival at SS in ps, routed and extracted (run release-2, make check-clocks)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Sinks, from the block pin
     - Earliest
     - Mean
     - Latest
   * - Lane flops of the eight partitions, CLK_HI (FUNC_212)
     - 514.4
     - 544.9
     - 583.8
   * - Top registers, CLK_HI (FUNC_212)
     - 481.8
     - 508.9
     - 550.3
   * - SRAM clock pins, CLK_HI
     - 512.2
     - 525.9
     - 544.6
   * - Lane flops of the eight partitions, CLK_LO (FUNC_106)
     - 476.6
     - 505.2
     - 543.8
   * - Host registers, HCLK
     - 97.2
     - 101.4
     - 105.4
   * - Every sink, SCAN_CLK (SCAN_SHIFT)
     - 771.0
     -
     - 879.0

At TT the lane flops' mean is 449.0 ps and at FF 398.7 ps (FUNC_212). Every
sink is within the 590 ps limit in both functional modes. CLK_LO spreads over
67.2 ps in FUNC_106 and passes the 100 ps skew rule; CLK_HI spreads over
102.0 ps in FUNC_212 and SCAN_CLK over 108.0 ps in SCAN_SHIFT, both open (see
Not signed off). Insertion and skew for each of the eight placements, each
mode and corner are in runs/lepidolite_ec-clock-placements.txt.

Balance with the PHY
--------------------

Balance each PHY's line-side clock to 590 ps at SS, 476.5 ps at TT and 417.0 ps
at FF, counted from the same point of the chip clock tree as the clock pins of
the block. These figures scale 590 ps as the mean arrival at the top CLK_HI
registers scaled between the corners (663.8, 536.0 and 469.1 ps, run
lepidolite_ec-eco-1).

The line-port budgets count from the mean clock arrival at the registers
of the block and carry an offset, the PHY's latency less that mean. The input
-max delay grows by the offset and the output -min delay falls by it
(specification, section Clock tree). The specification keeps the mean at
540 ps or more, so the offset is at most 50 ps. It never loosens a budget:
with the registers later than the PHY the budgets stay at 40% of the period.
In run release-2 the top registers' mean is 508.9 ps at SS, so the line
inputs' budget is 354 ps plus 81.1 ps.

CLK_LO alignment
----------------

Take CLK_LO from the divide-by-2 output of the PLL, with each of its rising
edges on a rising edge of CLK_HI at the block pins. Both clocks are declared on
their pins with the same origin (CLK_LO rises at 0 and falls at 884.567 ps),
carry no source latency, and all paths between them are timed. An offset
between the two pins is therefore covered only by the clock uncertainty. In
FUNC_106 the lanes launch on CLK_LO into the top CLK_HI registers and back,
with one CLK_HI period for each crossing.

HCLK and SCAN_CLK
-----------------

HCLK is asynchronous to both lane clocks. It reaches the CLK_HI logic only
through the host crossing's toggle handshake and the reset synchronizers, so
you can take it from any fabric clock of 250 MHz. Its insertion is about
94 ps at SS in the functional modes. In shift the HCLK root mux takes SCAN_CLK
through a delay chain of its own, so that the host registers shift close to
the CLK_HI registers.

With ``test_mode`` at 1 the root muxes beside the west pins put SCAN_CLK on the
CLK_HI, CLK_LO and HCLK trees, and in each partition it passes the lane mux's
CLK_HI leg.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Pin
     - Release
     - Low for at least
     - Timing at the pin
   * - ``rst_n``
     - asynchronous, synchronized in each domain
     - 24 CLK_HI cycles (21.2 ns)
     - Wire to the synchronizers bounded to two CLK_HI periods. In
       SCAN_SHIFT a data input on SCAN_CLK with 4 ns outside the block.
   * - ``HRESETn``
     - synchronous to HCLK
     - 5 HCLK cycles (20 ns)
     - 2.2 ns input delay, like the bus

Both are active low. They may overlap and may be released in either order.
``rst_n`` clears the lanes, the lane muxes, the store, the window engine and
the CLK_HI registers, and ``HRESETn`` clears the AHB slave and the HCLK
registers. The SRAM contents survive both (specification, section Resets). In
test mode the reset synchronizers pass ``rst_n`` straight to the flops.


Line ports
==========

.. list-table:: Line-port budgets outside the block
   :header-rows: 1
   :widths: 16 24 32 28

   * - Ports
     - Clock
     - Setup (-max)
     - Hold (-min)
   * - Inputs
     - lane clock of the line
     - 40% of the lane period (354 ps at CLK_HI, 708 ps at CLK_LO), plus the
       offset
     - 0
   * - Outputs
     - lane clock of the line
     - 40% of the lane period
     - 0, less the offset

The lane clock is CLK_HI in FUNC_212 and CLK_LO in FUNC_106. Lines in mixed
profiles add no paths, since lanes talk only to the top. Every line output
comes from a flop. The constraints drive each input with a BUFx4 and load each
output with 4 fF.

.. list-table:: Worst line-port slack in ps (run release-2, after the ECO)
   :header-rows: 1
   :widths: 18 18 20 16 28

   * - Check
     - Mode, corner
     - Sign-off
     - Flat
     - Port
   * - Input setup
     - FUNC_212, SS
     - -237.7
     - -316.8
     - ``line0_tone_rx_re[12]``
   * - Input hold
     - FUNC_212, FF
     - -51.8
     - -35.9
     - ``line1_sample_valid``
   * - Input hold
     - FUNC_106, FF
     - tool limit
     - -20.3
     - ``line1_sample_valid``
   * - Output setup
     - FUNC_212, SS
     - -115.6
     - not listed
     - ``line2_err_im[1]``
   * - Output hold
     - FUNC_212, FF
     - +52.2
     - not listed
     - ``line3_tone_ready``

The input setup misses come from the release's placement, which reached 103
line ports' partition pins through buffer chains that detour by more than
50 um. On the earlier placement of run lepidolite_ec-route-4, whose port
buffers stood beside their pins, the input setup was -9.4 ps (5 line
inputs, ``line3_sample_valid``) and the output setup +109.8 ps.

The sign-off column times each partition by its Liberty view, and the flat
column (``make check-flat``) by its netlist and parasitics. The flat summary
lists the worst paths through partition pins, and no line output is among them.
The setup misses are all at ``lineN_sample_valid``, whose paths inside the
partition ask for more setup and hold together than the budget's window
leaves. The hold misses at FF lie at 176 line inputs, of which the others miss
by at most 6.9 ps and are the ECO's work. The sign-off command cannot time FUNC_106 at the top (see Not signed
off), and the flat timing stands in for it.

Profile switch
--------------

A lane changes its clock only when the host and the PHY both ask for it, and
only while the PHY has stopped. The host writes LINE_CTRL[N].PROFILE_LO, and
the PHY drives ``lineN_phy_lo``, in either order.

#. The PHY completes its last sample and tone at the old profile, then sets
   ``lineN_phy_lo`` to the new profile, still on the old clock, and offers
   nothing more.
#. Once the two requests agree and differ from ``lineN_clk_lo``, and the
   lane's FIFO and pipelines are empty, the lane drops ``lineN_tone_ready``
   and switches.
#. ``lineN_clk_lo`` changes on the first edge of the new lane clock.
#. On that change the PHY moves its clock to the new profile and resumes.

No output valid is high across the switch, and the lane clock never has a
pulse shorter than half a CLK_HI period. What the PHY must do after ``rst_n``
is given in the interface specification, section Profile switch, and the
sample and tone protocols in its section Line protocols.


Host bus
========

The host port is a 32-bit AHB-Lite slave on HCLK. Its inputs (``HSEL``,
``HADDR[17:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``, ``HWDATA``,
``HREADY``, ``HRESETn``) and outputs (``HREADYOUT``, ``HRESP``, ``HRDATA``)
each have 2.2 ns outside the block, counted from the mean HCLK arrival at the
host registers, and 0 ns for hold.

.. list-table:: Responses
   :header-rows: 1
   :widths: 55 45

   * - Transfer
     - Wait states
   * - HCLK-side register (ID, HOST_STATUS), IDLE or BUSY
     - none
   * - CLK_HI-side register, coefficient or twiddle word
     - ``HREADYOUT`` low until done, at most 16 HCLK cycles
   * - The same beside full-rate lane increments on its bank
     - 8 to 9 measured (bench run host_wait)
   * - ERROR
     - two cycles, the first with ``HREADYOUT`` low

The count in the specification bounds the wait in the store at 18 wait states
(specification, section Host wait in the store), and the limit of 16 rests on
measurement. Bursts are carried out as single words, and ``HTRANS[0]`` is not
read. HBURST, HPROT and HMASTLOCK are not ports. A CLK_HI-side access gets
ERROR until HOST_STATUS.CROSSING_READY is 1 after a reset.


Scan
====

All chains shift on SCAN_CLK with ``test_mode`` and ``scan_en`` at 1. Hold
``test_mode`` at 0 and ``scan_en`` at 0 in functional operation.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 24 20 32

   * - Chains
     - Through
     - Flops per chain
     - Chain file of run
   * - 2N and 2N+1
     - line N (0 to 7)
     - 1,279
     - ec_line-eco-5
   * - 16 and 17
     - the top
     - 4,525
     - release-2

The flow stitches the chains at global placement, and the ECO runs keep them.
The block has 29,514 scan flops, and a load of the longest chain takes 4,525
shifts (45.3 us at 100 MHz). Each
chain has an odd number of inverting stages, and ``scan_out`` gives the
complement of the bit shifted in. The ports have 40% of the SCAN_CLK period
(4 ns) outside the block each way, and the AHB-Lite ports keep their 2.2 ns in
shift. Capture with ``scan_en`` at 0 is not a mode of the constraints and is
not timed.

Chain 16 runs through the CLK_HI flops into the host's HCLK flops and ends on
the ``HRDATA`` register. A lockup latch (``scan_lockup_16``) sits where it
crosses, and it adds no shift cycle. A shift of each chain on the final
netlist returns its pattern (``make check-scan``, run
release-2)::

   check_scan: 18 of 18 chains return their pattern


Not signed off
==============

Each row of the pending list is given with the figure of the release run and
the best figure of any run where that differs. Run lepidolite_ec-route-5 is
the top placed again after the release, with its port buffers beside their
pins and its ECO chains at their pins (runs/lepidolite_ec-route-5.rst). Rows marked tool are limits of
the sign-off command, for which the project's flat timing stands in.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Run release-2
     - Best, run
   * - Setup at SS, FUNC_212
     - -237.7 ps on 368 endpoints, line inputs behind detouring port buffers
       and ECO chains placed at the partitions' origins
     - -9.4 ps on 5 line inputs (line_sample_valid), lepidolite_ec-route-4;
       -36.9 ps on 13, lepidolite_ec-route-5
   * - Output setup at SS, FUNC_212
     - -115.6 ps on 3 line outputs
     - +109.8 ps, lepidolite_ec-route-4; passes, lepidolite_ec-route-5
   * - Setup at SS106, FUNC_106
     - -231.2 ps on 52 endpoints, SRAM write enables behind hold chains
     - +3.7 ps, lepidolite_ec-route-4; -36.9 ps on 5 (host_word path),
       lepidolite_ec-route-5
   * - Hold at FF, FUNC_212
     - -51.8 ps on 24 endpoints after the ECO (line_sample_valid), whose
       window is too short for setup and hold together
     - -33.2 ps on 16, lepidolite_ec-route-5
   * - Hold in SCAN_SHIFT
     - -93.4 ps at FF on 440 endpoints, D-pin checks of scan flops that
       sample SI in shift
     - -75.1 ps on 147, lepidolite_ec-route-5
   * - FUNC_106 line budgets (tool)
     - Counted from the ideal CLK_LO, as the top holds no CLK_LO register;
       line inputs -452.1 ps hold at SS. Flat, hold -20.8 ps at FF
     - the same
   * - CLK_HI skew, 100 ps
     - 102.0 ps at SS (481.8 to 583.8 ps)
     - 71.1 ps, lepidolite_ec-route-4; 85.8 ps, lepidolite_ec-route-5
   * - SCAN_CLK skew, 100 ps
     - 108.0 ps at SS (771.0 to 879.0 ps)
     - 95.3 ps (144.5 ps at FF), lepidolite_ec-route-5
   * - Clock pin slew at TT, 60 ps
     - 105.3 ps on 123 pins
     - 83.7 ps on 67 pins, lepidolite_ec-route-4
   * - Slew at SS, 320 ps
     - 115 pins over, the worst 1,193 ps
     - 42 pins, 443.5 ps, lepidolite_ec-route-4; 10 pins, 466.6 ps,
       lepidolite_ec-route-5
   * - Flat timing over both levels
     - Setup -316.8 ps (FUNC_212, SS), -231.2 ps (FUNC_106, SS). Hold
       -37.0 ps (FUNC_212, FF), -20.8 ps (FUNC_106, FF) and -93.4 ps
       (SCAN_SHIFT, FF)
     - Setup -34.1 ps, lepidolite_ec-route-4; setup -62.4 ps, hold
       -25.3 ps (FUNC_212, FF) and -75.1 ps (SCAN_SHIFT, FF),
       lepidolite_ec-route-5
   * - Scan chain 16's end
     - An HCLK register before scan_out[16], read as an unlisted crossing
     - passes with the entry naming any host register, lepidolite_ec-route-5
   * - RTL comparison of the top
     - 2 of 9,207 registers, a reset-less constant flop tied off by
       synthesis
     - passes, lepidolite_ec-route-5 (the RTL takes the bit as a constant)
   * - Block models against flat timing, 8 ps
     - 11,889 of 27,312 arcs over 8 ps: line inputs' setup and hold by up
       to 125 ps at the detouring ports, every line input in SCAN_SHIFT,
       HRDATA clock-to-output up to 13.0 ps early
     - 3,584 arcs (SCAN_SHIFT line inputs 48 to 56 ps late, HRDATA up to
       13.6 ps early), handoff-2
