=============
Design review
=============

The plan was worked through concrete failing cases before design work began,
which gave findings R1 to R9. The refinements of the specification were then
reviewed the same way, which gave cases C1 to C7. The revision of the plan after
the first full pass (outline at 58% of the routed cells, the re-derived clock
budget, matched scan-shift trees and the top grid) was reviewed once more,
which gave B1 to B4. The specification's refinement of that revision (the
outline's sizes, the trunk's repeater spacing, the partition's mux cells, the
register taps, the host clock's chain) was reviewed in turn, which gave E1 to
E6. Probes and the flat timing of the mended top after that gave F1 to F6, and two faults of the lane after
``rst_n``, with bench runs written from the interface, gave G1 and G2. Every row gives the failing
case, its severity, the fix or the reason that there is none yet, and the test
or run that covers it. Rows still marked pending wait for the clock tree, the
IR analysis or the netlist runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host write to LINE_CTRL[3] is open in the crossing with request and
       acknowledge both at 1. ``rst_n`` alone clears the CLK_HI half, which
       then sees a request it has not served and carries out the write again,
       so line 3 changes profile unasked. ``HRESETn`` alone in mid-write makes
       a phantom access the same way, and a transfer started before HCLK has
       seen ``rst_n`` reaches logic in reset.
     - high
     - Either reset clears both halves, each synchronized into the other
       half's clock. CLK_HI-side transfers get ERROR until both resets are
       released.
     - Passed on RTL (bench at HEAD_TAPS = 8); the netlist runs come with the first routed netlists. Bench runs reset_each and reset_min apply each reset alone in
       every cycle of a crossing, with a register readback that shows no
       replay.
   * - R2
     - The host changes the profile while the PHY still sends at 212. The
       PHY's valids on CLK_HI edges between CLK_LO edges are never captured,
       and on the way back each 106 valid is taken twice. With the PHY first,
       a clean valid held across the clock pause is taken two or three times.
     - high
     - New port ``line_phy_lo``. The lane switches only when ``cfg_clk_lo``
       and ``line_phy_lo`` agree, the FIFO and pipelines are empty and every
       output valid is low. ``line_clk_lo`` changes on the first edge of the
       new clock and the PHY follows it.
     - Passed on RTL (bench at HEAD_TAPS = 8); the netlist runs come with the first routed netlists. Bench runs switch_host_first and switch_phy_first switch one
       line 212 to 106 to 212 while the others run, on RTL and netlist, and
       count every sample and tone. Run mixed keeps lines in both profiles.
   * - R3
     - A lane on CLK_LO is reset. The CLK_HI leg comes on after two CLK_HI
       edges while the CLK_LO leg goes off only after two CLK_LO edges, so for
       one CLK_LO period the lane clock is the OR of both clocks, with a low
       pulse far shorter than half a CLK_HI period.
     - medium
     - Reset turns the CLK_LO leg off and forces the CLK_HI request. The
       CLK_HI leg's enable has no reset and comes on only through the
       interlock, once the CLK_LO leg is seen off. The force comes from the
       CLK_LO leg's synchronized reset (G2). The minimum ``rst_n`` length
       covers it. From a random power-up state the legs may overlap during
       the first three CLK_LO cycles of ``rst_n`` (specification, section
       Resets); that state is not simulated.
     - Passed on RTL (bench at HEAD_TAPS = 8); the netlist runs come with the first routed netlists. Bench runs reset_each and reset_min reset lanes in 106
       operation and from random start states, with the pulse-width monitor of
       the switch runs.
   * - R4
     - Valids at lane cycles 0, 1 and 2 keep to three in eight cycles, but the
       head takes one sample every two cycles and the single front register
       loses the second sample.
     - medium
     - Valids must be at least two lane cycles apart. A closer valid is
       dropped and sets the sticky SAMPLE_DROP bit.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench run burst checks the drop bit and that the other
       samples are unharmed.
   * - R5
     - Four 20.33 um SRAMs and two 20 um store channels make a 121.3 um
       column. At a 148 um column pitch this leaves 20 um store channels,
       26.7 um gaps between columns and 14.3 um band ends, all over the 12 um
       limit.
     - high
     - 12 um store channels give 105.3 um columns, set 12 um apart. The spare
       band width goes into two placement regions (window engine at the
       centre, host at the west end).
     - The floorplan check in CI measures every channel (run in CI from this landing on). The floorplan check in CI measures every channel.
   * - R6
     - Lane-mux leg enable flops on the raw leg clocks see only the trunk
       (about 250 ps) while the lane flops see about 490 ps. The 240 ps spread
       breaks the 100 ps skew limit on real paths, which would also need about
       200 ps of hold buffering.
     - high
     - The leg enable flops are clocked from taps delayed to the lane tree's
       latency, and the ICGs stay on the raw legs.
     - Measured, not met. Inside the partition the leg enable flops and the
       lane flops are within the partition's skew (sign-off of run
       ec_line-eco-1 passes clocks). Across the top the CLK_HI sinks spread
       over 480 ps (``make check-clocks-lepidolite_ec`` on run
       lepidolite_ec-cts-3), against 100 ps.
   * - R7
     - Liberty gives 75 to 96 ps for the ICG and combining gate, where 40 ps
       was planned, and the root test mux (about 40 ps) was left out. Only
       15 ps of the 590 ps insertion limit remained.
     - medium
     - Budget of 40 + 230 + 90 + 200 = 560 ps. The first partition clock tree
       is measured against its 290 ps share before the top floorplan is
       frozen.
     - Measured, not met. The partition's tree takes 268.7 ps on average and
       290.8 ps at the latest (run ec_line-route-1). From the block pins the
       lane flops sit at about 634 ps with the flow's clock wire estimate and
       772 to 812 ps with the platform's (run lepidolite_ec-cts-3), against
       590 ps.
   * - R8
     - The phasor step runs through two-stage multipliers, so one chain steps
       every second cycle and a 212 visit takes 196,608 cycles instead of
       98,304.
     - medium
     - Two tones are interleaved on alternate cycles through the same six
       multipliers.
     - Passed on RTL: 65,890 cycles for a 212 visit at 8 taps (bench at HEAD_TAPS = 8). Bench run window measures and prints the cycles per visit.
   * - R9
     - The twiddle SRAM has one write enable for all 64 bits, so a 32-bit
       write of one half overwrites the other half.
     - medium
     - A 64-bit staging register. A low-half write loads it and a high-half
       write stores the whole word.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench run host loads the whole table and reads it back.
   * - C1
     - The line ports are timed from the block's own mean clock arrival, but
       the PHY is balanced to 590 ps. A lane tree that comes out at 560 ps
       shifts the PHY's data by 30 ps against the port budget, and no timing
       report shows it.
     - medium
     - Open. The flow targets a lane-tree insertion close to 590 ps, and the
       port budgets stay as the specification's limits state them.
     - Measured. With the budgets counted from the mean arrival, the line
       inputs into the partitions miss setup by 21.1 ps on the routed top
       (21 endpoints, run lepidolite_ec-route-3) and by 30.8 ps in flat
       timing. The budgets are kept as the specification's limits state
       them.
   * - C2
     - A lane in the 106 profile is reset and returns to CLK_HI while the PHY
       still holds ``line_phy_lo`` at 1. The next profile write of 1 matches
       that stale request, the lane switches with no PHY taking part, and the
       line hangs.
     - high
     - ``phy_aligned`` is cleared by reset and set once ``line_phy_lo`` equals
       ``line_clk_lo``, and switch requests are ignored until then. After an
       unrequested change of ``line_clk_lo`` the PHY realigns.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench runs switch_phy_first and reset_each.
   * - C3
     - The host preloads coefficients of a line, or changes its profile,
       while the window engine visits it. Pass B then applies increments
       computed from the old coefficients or the old profile and corrupts the
       line's response.
     - high
     - The engine stops only at the end of a visit. WINDOW_BUSY shows the
       visit, a host coefficient write to the visited line gets ERROR, and a
       profile change is held until the visit ends.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench run window, which also
       writes a coefficient in the first settle cycle of a visit, the last
       cycle in which the write is taken, and checks that the visit waits
       for it.
   * - C4
     - The IR analysis of the top grid has no load for the partitions, so the
       top's 1.7% share would be checked without the partitions' current.
     - medium
     - The top's IR run carries each partition's power from that
       partition's own run.
     - Closed. In the top's sign-off run lepidolite_ec-release-1 (the
       routed database of run lepidolite_ec-route-4), the grid solver's
       script of the ir check (ir/VDD.tcl of that run's output) gives each of
       u_line0 to u_line7 3.7196 mW, the power of the partition's own
       sign-off run (ec_line-release-2, 3.72 mW), and the power check
       notes "each ec_line counts with the 3.72 mW of its own run". With
       that load the top drops 1.12% on VDD and 1.08% on VSS.
   * - C5
     - A crossing reset of 2 HCLK plus 2 CLK_HI cycles can end before the far
       half's synchronizer has passed it on, because an asynchronous reset may
       just miss an HCLK edge. One half then keeps its old toggle, which is
       the replay of R1.
     - high
     - The crossing needs 4 HCLK plus 2 CLK_HI cycles. ``HRESETn`` must be low
       for at least 5 HCLK cycles and ``rst_n`` for at least 24 CLK_HI cycles.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench run reset_min.
   * - C6
     - The master writes in the first HCLK cycle after ``HRESETn`` rises. A
       slave held in reset for two more cycles by its synchronizer answers
       OKAY, and the write is acknowledged and lost.
     - medium
     - The HCLK-side AHB logic uses ``HRESETn`` directly as its synchronous
       reset, since AHB releases it synchronously to HCLK.
     - Passed on RTL (bench at HEAD_TAPS = 8). Bench run reset_each makes an access in the first cycle after
       each reset.
   * - C7
     - Line 3 runs in the 212 profile and its PHY sends tones back to back,
       all with even indices, so every lane increment goes to one bank. A
       queued lane increment always wins over the host, and each increment
       holds the bank from its read to its write, so a host write to
       COEF[3][2000] on that bank waits more than 64 HCLK cycles and does not
       finish. The interface allows 16 HCLK cycles of wait states.
     - medium
     - A host write no longer waits for the bank to be free of increments.
       When it is chosen it cancels every increment of the same word that has
       already read it, and the host takes only cycles in which no write and
       no lane increment can be chosen, so the lane queue's bound stands. The
       specification's count bounds the store wait at 27 CLK_HI cycles, which
       gives at most 14 HCLK wait states against the interface's 16.
     - Bench run host_wait loads one bank with back-to-back lane increments
       and checks every host access against 16 wait states and its data. It
       fails on the RTL before the fix and passes on RTL. The same run then
       sends back-to-back tones to one word and to two words of one bank on
       every line, and the host writes and reads those words meanwhile. Each
       lane and host read is checked against the values that the word may
       hold, and every word is read back against the reference image. The
       run fails if a line sends no increment four lane cycles behind one of
       the same word, the case in which the store must add to the sum held
       for the earlier increment. It also aims accesses at every CLK_HI phase
       of the lane's increments and holds each to 16 wait states (9 at most
       seen).
   * - B1
     - The east partitions' clock pins are about 616 um of balanced route
       from the west pins. At the measured 0.5 ps/um after the root mux the
       trunk takes 364 ps, so a 260 ps trunk share is faster than any
       measurement, and with a 290 ps partition share the latest lane flop
       is at 614 ps, over the 590 ps cap.
     - high
     - Trunk at most 290 ps, with repeater spacing from a measured
       stage-delay curve on the trunk's layer. Lane mux and partition tree
       at most 250 ps to the latest lane flop, so at most 580 ps in total.
       The old 290 ps partition share is removed.
     - Measured on run lepidolite_ec-route-4 (``make check-clocks``, SS):
       the trunk reaches the partitions' pins at 330.1 to 355.8 ps with the
       root mux, over the 330 ps of root mux and trunk, and the latest lane
       flop at 570.8 ps, within 590 ps. Open for the trunk's share.
   * - B2
     - Lane flops at 500 to 550 ps, a host register at 450 ps and an SRAM
       clock pin at 600 ps each sit within 100 ps of every lane flop, so a
       rule that compares each sink with the lanes passes 150 ps of CLK_HI
       skew and an SRAM over the 590 ps cap.
     - high
     - The requirements' rule, per mode and domain over every sink (top
       registers, SRAM clock pins, leg flops and the lane flops of all eight
       partitions): the latest minus the earliest at most 100 ps, and every
       sink at most 590 ps from its block pin.
     - Measured on run lepidolite_ec-route-4: CLK_HI 499.7 to 570.8 ps
       (skew 71.1 ps) in FUNC_212 and CLK_LO 473.5 to 540.6 ps (67.1 ps) in
       FUNC_106 pass. SCAN_CLK spreads over 162.4 ps in SCAN_SHIFT, open.
   * - B3
     - With the lane flops' mean at 510 ps the PHY's data is valid at
       590 + 354 = 944 ps, but the constraints assume 864 ps. The block is
       credited 80 ps of setup, and its outputs reach the PHY 80 ps early in
       the hold direction.
     - medium
     - The lane flops' mean is at least 540 ps. The line-port constraints
       carry the offset between 590 ps and the mean arrival (input -max grows
       by it, output -min falls by it), and the specification states the
       PHY's latency at TT and FF.
     - The line-port lines of the top's constraints. The lane flops' mean is
       539.3 ps in FUNC_212 and 496.7 ps in FUNC_106 (run
       lepidolite_ec-route-4), so the 540 ps is missed, by 0.7 and 43.3 ps;
       506.5 ps in FUNC_212 on run lepidolite_ec-route-5. ``make
       check-clocks`` now fails a mean under 540 ps (its bad case, run on run
       lepidolite_ec-route-5's databases against 600 ps, fails at 506.5 ps),
       and the partition's own line inputs carry the top's share, with the
       offset at its bound of 50 ps (run ec_line-eco-7). Met on run
       lepidolite_ec-eco-3: 554.2 ps in FUNC_212 and 552.6 ps in FUNC_106,
       after the ECO's pads bring each partition's CLK_LO pin level with its
       CLK_HI pin (``make check-clocks`` passes).
   * - B4
     - A core sized from the routed cell area puts placement near 53%, while
       the floorplan setting and the CI check judge utilization at
       placement. The two checks disagree, and about 8,500 um2 of die rides
       on the choice.
     - medium
     - The 58% is a sign-off figure, measured on the routed database that is
       signed off. The CI floorplan check holds placement to the figure
       derived from it, and the die-area ceilings stay.
     - Measured. The partition on the new outline is placed at 52.9% (floorplan
       check) and routed at 56.7% (sign-off's cell area, run ec_line-eco-5).
   * - E1
     - The core is sized from the routed cells, so the placed partition sits
       at 53.2% of its 6,246 um2 core, and the routed one at 57.6%, not at
       58%.
     - medium
     - None. The 58% is a sign-off figure on the routed database (B4), and
       the CI check holds placement to 53.6% within a point, the figure that
       the first pass's growth from placement to routing gives.
     - Floorplan check in CI (52.9% placed) and the routed partition
       (56.7%, run ec_line-eco-5).
   * - E2
     - The farthest partition pin is 617 um from the root. The stage-delay
       curve gives 284 ps of trunk after the root mux, 6 ps inside its
       share, and it leaves out the H's branch points, which cost up to
       37 ps on the first pass.
     - medium
     - Trunk nets at double spacing on M5, M6 and M7, the twins 5.4 um
       apart with strap pairs between them, clock nets routed on M5 to M7.
       The spacing rule was malformed and gave no spacing until commit
       8e88a6b. The shares are judged on the routed trunk.
     - ``make check-clocks`` on run lepidolite_ec-route-4: trunk with root
       mux 330.1 to 355.8 ps at SS, against 325.6 to 327.0 ps estimated at
       global routing. The routed branches differ by 25.7 ps. On run
       lepidolite_ec-route-8, with the rule in force: 327.1 to 336.6 ps
       (two root pad buffers included), branches within 9.5 ps. On run
       lepidolite_ec-route-9: 347.6 to 355.9 ps (three), within 8.3 ps.
   * - E3
     - Between SRAM columns 1 and 2 the band holds a gap of 75.7 um, and
       beside the twiddle SRAM 29.5 um, wider than 12 um.
     - medium
     - None in this outline. The plan gathers the spare band width into two
       placement regions that the window engine's 18,000 cells fill, and the
       floorplan check exempts them. Moving the window engine to a band end
       would need a register stage on its request and answer paths.
     - Floorplan check in CI (37 channels, widest 12.00 um, regions
       exempt).
   * - E4
     - CLK_HI and CLK_LO enter on separate pins, so lane-to-top paths in
       FUNC_106 share no clock path, and the 5% derate acts on both full
       latencies (about 55 ps, against the 29 ps of the cycle budget). Host
       registers behind a long tap chain lose common path the same way.
     - low
     - None before measurement. Setup at SS and hold at FF are timed on the
       routed top with derates on full latencies, and flat timing times the
       lane-to-top paths across both levels.
     - Top sign-off slack in FUNC_106 (run lepidolite_ec-route-4) and
       ``make check-flat``.
   * - E5
     - The HCLK delay chain sits after the root mux, so it is not free in the
       functional modes: it takes about 450 ps of the AHB outputs' 1,700 ps.
     - low
     - The chain moves to the SCAN_CLK leg of the HCLK root mux, so the
       functional HCLK tree keeps its latency. On the first tree step with the
       chain after the root mux, the HRESETn bound to the CLK_HI synchronizer
       missed by 18.8 ps for that reason.
     - SCAN_SHIFT port skew and hold in the top's sign-off, ``make
       check-clocks`` in SCAN_SHIFT.
   * - E6
     - A lane mean of at least 540 ps with the latest lane flop at most
       580 ps needs the partition's latest flop within 40 ps of its mean,
       and the plan's trunk and partition shares give a mean nearer 500 ps,
       which widens the line-port offset by 90 ps.
     - low
     - The tree step pads both trunks at their roots until the lane mean
       reaches 548 ps. The first partition's latest lane flop was 22 ps after
       its mean.
     - ``make check-clocks`` on run lepidolite_ec-route-4: lane mean
       539.3 ps (FUNC_212) and 496.7 ps (FUNC_106), latest lane flop 570.8 ps.
       The padding added no buffer, since the tree step's estimate read
       531.3 ps against its 527 ps floor. Open.
   * - F1
     - A partition's CLK_HI and CLK_LO pins are driven by twin trunks from
       ports of their own, with no common path, so a hold check between the
       partition's two legs takes one trunk's late arrival against the
       other's early one: up to 52.3 ps at SS and 43.1 ps at FF on run
       lepidolite_ec-eco-4, where the pins themselves lie within 10.4 ps.
       The partition's crossings between its legs (scan hops into the other
       leg, the link registers behind the link inputs in FUNC_106, the legs'
       enables) passed its own sign-off with its pins level.
     - medium
     - The partition's constraints give hold between CLK_HI and CLK_LO,
       both ways, 60 ps for the top's spread on top of each clock's 8 ps,
       and its ECO delays those crossings (commit 49aa6fe; the
       specification, section Clocks and modes).
     - ``make check-flat`` on run lepidolite_ec-eco-5 (partition run
       ec_line-eco-8): no crossing inside a partition misses; hold in
       FUNC_106 at FF -0.2 ps, on a top endpoint (run lepidolite_ec-eco-4:
       -24.0 ps inside line 1). Met.
   * - F2
     - The top's ECO measures the routed top, then routes the whole top
       again; endpoints that had passed the measurement by a few ps move by
       up to 8 ps and miss.
     - low
     - The ECO measures hold within 10 ps and chains every endpoint below
       6 ps, and sizes drivers on paths within 25 ps of setup (commit
       4b2544a); it takes the logic of paths within 20 ps of setup to SLVT
       (commit 49aa6fe). A trim round after it measures the ECO's own
       database, chains what misses below 3 ps and routes only its own
       nets (commit ce8b608). A clock leaf that the round strengthens moves
       its registers' clock after the round's measurement, so a second
       round measures the first one's layout and chains hold alone (commit
       e922293).
     - Sign-off hold at FF in FUNC_212: -3.0 ps on 18 endpoints with a
       5 ps measurement (run lepidolite_ec-eco-3), -0.8 ps on 5 with 10 ps
       (run lepidolite_ec-eco-4), -0.2 ps on 3 (run lepidolite_ec-eco-5),
       -1.1 ps on 5 (run lepidolite_ec-eco-7); after the trim round's 28
       buffers +3.0 ps in FUNC_212 and +2.5 ps in SCAN_SHIFT, setup at SS
       +15.6 ps (run lepidolite_ec-trim-1, sign-off). The round's route
       stopped once on DRT-1231 and then took seven passes over the whole
       die, about 80 minutes. On the present RTL: -4.4 ps on 5 after the
       ECO (run lepidolite_ec-eco-9), -14.6 ps on 1 after the first trim
       round's second clock driver (run lepidolite_ec-trim-3), +2.9 ps
       after the second round (run lepidolite_ec-trim-4, sign-off). Met.
   * - F3
     - The ECO's reroute of the whole top puts other wires beside the clock
       trunks, whose routed wires stay the same, and their coupling moves
       every sink of a trunk.
     - medium
     - Keeping the trunks' wires (commit f67cf64, run
       lepidolite_ec-eco-6) changed nothing and was taken back (commit
       5d694ef). The only sink without room was the host's lockup latch,
       whose active edge is its falling one, which the tree and its pads
       do not balance (F4); the ECO now hangs it ahead of its leaf buffer
       (commit 022d51f).
     - ``make check-clocks`` on runs lepidolite_ec-eco-5 and -eco-6: the
       wire between the CLK_HI trunk's first two buffers rose from 17.2 to
       20.5 fF with the same resistance and took 5.5 ps more at SS, every
       CLK_HI sink came about 8 ps later, and the host's last lockup latch
       reached 590.2 ps and 590.7 ps against 590 ps. On run
       lepidolite_ec-eco-7 the trunk came 7.2 ps earlier than on run
       lepidolite_ec-eco-5 and check-clocks passes, the latest sink at
       575.5 ps. The coupling still moves every sink by up to 8 ps a
       reroute. Met for the check; the movement stays.
   * - F4
     - A lockup latch opens on its clock's falling edge, which arrives
       about 16 ps after the rising edge at SS, and it sat on a leaf pad
       that brought its group's rising edge to the target: 590.2 ps
       against 570.9 ps for the latest other register of the top.
     - low
     - The top's ECO moves a latch whose clock arrives after 575 ps at SS
       on either edge to the net ahead of its leaf buffer
       (flow/lepidolite_ec/lockup_lift.tcl, commit 022d51f).
     - ``make check-clocks`` on run lepidolite_ec-eco-7: scan_lockup_16 at
       540.0 ps in FUNC_212 and FUNC_106; chain 16 still returns its
       pattern (``make check-scan``) and SCAN_SHIFT holds at SS. Met.
   * - F5
     - The partition's timing views carry no derate inside the partition,
       since the STA's model writer sets set_timing_derate aside, so the
       top reads a check at a partition pin without the 5% on the
       partition's part of the path. On line_sample_valid, whose sign path
       runs about 300 ps inside the partition behind the top's two hold
       buffers, the top's sign-off read +15.6 ps where flat timing read
       -9.0 ps (run lepidolite_ec-trim-1).
     - medium
     - line_sample_valid's input -min in the partition is -50 ps, 20 ps
       more than the other line inputs, so the partition's ECO delays the
       short branches to the pending flags and the top needs no hold
       buffer before the sign path (commit 57e652a; the specification,
       section Timing budget, which also states the views' missing
       derate). Flat timing stands in for the missing part at every pin.
     - A view written from the same database with the derate added to its
       constraints came out byte for byte the same. ``make check-flat``
       on run lepidolite_ec-trim-2 (partition run ec_line-eco-9): setup
       passes in every mode, line_sample_valid at +32.2 ps, and the top
       chains no hold buffer on that pin; hold at FF in FUNC_106 misses by
       0.9 ps on one partition output into a top register that the top's
       measurement read at +4.5 ps. Met for line_sample_valid; open for
       the other pins, where flat timing stands in.
   * - F6
     - A clock leaf whose registers lie close to its driver but for one or
       two far away: a window leaf of 16 registers had 14 within 13 um of
       its BUFx8 and two 63 and 66 um away, which kept 61.2 ps at TT
       against 60 ps, below the 70 um that gave a leaf a second driver,
       whose loads were the farther half by count.
     - low
     - The second driver takes the loads within half the farthest
       distance of the farthest load, from 60 um, and a leaf gets another
       while its loads still reach beyond that, up to three drivers
       (commit e8a1176 and 57e652a).
     - Sign-off of run lepidolite_ec-trim-2 (on run lepidolite_ec-eco-8,
       11 second drivers, none a third): clock pin slew at TT 55.4 ps,
       none of 9,067 pins over 60 ps, and clocks passes. Met.
   * - G1
     - After ``rst_n`` a PHY that keeps its cadence holds
       ``lineN_sample_valid`` high from the release until the first cycle
       with ``lineN_tone_ready`` high. The sample front took a valid in the
       first lane cycle after the lane reset released, one cycle before
       ``line_tone_ready`` (a register on the same reset) rose, so the lane
       gave one cancelled sample a lane edge early and dropped the valid of
       the first ready cycle with SAMPLE_DROP set.
     - medium
     - The sample front accepts valids from a one-cycle delayed copy of the
       lane reset, the first cycle in which ``line_tone_ready`` is high
       (commit 16b4fc8).
     - Bench run reset_each, its second part (six resets in mid-traffic,
       every line holding a sample through each): on the RTL before commit
       16b4fc8 every line
       gave its cancelled sample five lane edges after the held sample with
       SAMPLE_DROP at 1, after every reset; on that commit it passes.
   * - G2
     - ``rst_n`` falls while a switch to CLK_LO has turned the CLK_HI leg off
       and the CLK_LO request is still in its enable synchronizer. The
       CLK_HI leg's synchronized reset forced the CLK_HI request after two
       CLK_HI edges, before the CLK_LO leg's reset had cleared that
       synchronizer, so both legs ran together and ``lineN_clk_lo`` rose on
       a CLK_HI edge that is no CLK_LO edge and fell one CLK_HI cycle later.
     - high
     - The CLK_LO leg's synchronized reset forces the CLK_HI request, and
       it also clears a CLK_LO request inside the synchronizer, so the
       CLK_HI leg comes on only after the CLK_LO leg has stopped (commit
       16b4fc8). A switch that meets the reset may finish first, and the
       lane then runs on CLK_LO alone until that reset stops it.
     - Bench run reset_min, its second part (384 placements of the fall of
       ``rst_n``, 8 to 55 CLK_HI cycles after the write in eighths of a
       cycle): on the RTL before commit 16b4fc8 ten placements from 15.0 to
       17.25 cycles failed, ``line0_clk_lo`` rising off a CLK_LO edge 3.6
       to 4.4 ns after ``rst_n`` fell; on that commit it passes, with the
       lane switched before the reset in 275 placements and inside it in 48.
       The power-up overlap is not simulated.
