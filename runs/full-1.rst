=====================================================================
full-1: make signoff on the lane's reset mends, partition signed off
=====================================================================

Run full-1 is ``make signoff`` from a clean clone of commit 16b4fc8, the RTL with the two mends of the lane after
``rst_n`` (design review rows G1 and G2): the sample front takes samples from the first cycle with
``line_tone_ready`` high, and the CLK_HI leg of the lane mux waits for the CLK_LO leg's own reset. It started at
17:26 on 15 cores without sign-off arguments. Its sub-runs are ec_line-full-1 and lepidolite_ec-full-1. The
partition is built and signed off. The top is routed and its ECO had started when the run was stopped; the trim
round, the top's sign-off, the top's checks and the hand-off views have not run on this layout.

What the run met
================

The partition's ECO stopped in its route with DRT-1231 on a pin of a net that it had not touched::

   [ERROR DRT-1231] Pin u_tone.u_estimate_2.product_carry\[11\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 646 DRT-1231

``flow/build.sh`` did not stop there. Its partition stages run in a function called before ``||``, where ``set
-e`` does not act, so it marked the ECO done and make signoff started the partition's sign-off on a database that
did not exist (SIGNOFF FAIL, 6 passed, every layout check on the missing ``eco/6_final.odb``). Commit c7aebf9 stops
the partition's pipeline at a failed stage and gives the partition's ECO the trim round's retry: the pin goes on a
list whose nets lose their wires too, and the ECO runs again, at most four times. In this build folder the ECO was
then run again by hand with that retry (``make ec_line-eco``), the ECO's mark removed until it finished, and the
partition signed off again; the top's pipeline went on by itself. The clone's bench and check scripts were brought
to commit 3663e36 (``tb/``, ``designs/``, ``flow/checks.mk``, ``scripts/clock_insertion.tcl``) before that
sign-off, so it ran the bench with the two new reset tests; ``flow/build.sh``, which was running, stayed as it was.

Stage marks (UTC)::

   ec_line         synth 17:26  floorplan 17:28  gpl 17:29  place 17:32  cts 17:34  final 17:37
                   eco 18:09, failed 18:27; again by hand 18:48 to 20:13 (three attempts)
   lepidolite_ec   synth 17:33  floorplan 18:11  place 18:13  cts 18:26  grt 18:38
                   route 18:58 to 20:47 (108 min on 12 threads, beside the partition's ECO)
                   finish 20:48  eco 20:58

ec_line-full-1
==============

Synthesis gives 25,083 cells. The ECO's three attempts each listed 91 hold endpoints below 2 ps and two slow nets,
which it split (net4137, 59 of 118 loads; ``test_mode``, 16 of 31), and no setup endpoint within 20 ps. The first
attempt stopped on the SI pin above and the second on ``u_tone.tone_stage8[63]``'s D pin; the third routed with 0
violations.

``signoff run signoff/ec_line.toml --record -j 4`` (signoff 1.6d): **SIGNOFF PASS**, 28 passed. A run before it
without ``--record`` failed only on record: the exceptions cover 12 endpoints where 16 were recorded, since the
CLK_HI leg's reset synchronizer is gone, and power read 3.813 mW against 3.730 mW recorded (2.2% over, 2% allowed).

.. list-table::
   :header-rows: 1

   * - Item
     - ec_line-eco-9
     - ec_line-full-1
   * - Setup, SS
     - +20.9 ps
     - +19.6 ps (``u_head.stage_valid[2]`` to a head multiplier's product sum)
   * - Hold
     - +2.4 ps (coef_inc_im[9] output, FUNC_106, FF)
     - +1.0 ps (line_sample_valid to ``u_head.pending[1]``, SCAN_SHIFT, FF); output hold +1.6 ps at
       coef_inc_im[7] in FUNC_106 at FF
   * - Cell area, share of the core
     - 3,596.6 um2, 57.6%
     - 3,581.7 um2, 57.3%
   * - IR drop, VDD and VSS
     - 0.45%
     - 0.34%, 0.32%
   * - Power (workload, TT)
     - 3.730 mW
     - 3.813 mW

The project's checks on the partition: ``make check-scan-ec_line`` passes (2 of 2 chains return their pattern), and
``make check-clocks-ec_line`` passes with every figure judged at SS, TT and FF: pin to latest lane flop 223.4 ps in
FUNC_212 and 224.9 ps in FUNC_106 at SS (250 ps share), lane flops' mean 205.5 ps, SCAN_CLK skew 27.8 ps at SS,
27.3 ps at TT and 37.6 ps at FF. ``make check-reset`` passes on the RTL.

lepidolite_ec-full-1
====================

The top's RTL is unchanged. Its route finished with 0 violations. The flow's final report reads setup -21.9 ps
(TNS -75.4 ps) before the ECO.

``make check-clocks-lepidolite_ec`` on this routed top before its ECO fails at SS on insertion and skew:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - lepidolite_ec-route-7 (before its ECO)
     - lepidolite_ec-full-1 (before its ECO)
   * - Trunk to the partition pins, CLK_HI
     - 339.2 to 360.2 ps
     - 361.1 to 391.4 ps
   * - Lane flops' mean, FUNC_212 and FUNC_106
     - 546.3 ps, 535.0 ps
     - 569.4 ps, 543.1 ps
   * - CLK_HI sinks
     - 499.6 to 581.0 ps, skew 81.4 ps
     - 530.0 to 643.0 ps, skew 113.0 ps; lane flops of lines 0 and 1 up to 603.1 and 607.3 ps
   * - SCAN_CLK skew
     - 90.3 ps
     - 130.9 ps at SS, 155.0 ps at TT, 175.6 ps at FF

The tree step padded each trunk root with two buffers to the lane flops' mean of 570 ps in its own estimate (568.7
ps, 568.9 ps in run lepidolite_ec-route-7). The target assumes that the routed mean comes out about 24 ps below
that estimate, as it did in runs lepidolite_ec-route-5 and -route-7; here it came out at the estimate, with the
trunk 22 to 31 ps later at every partition pin. The trunk's horizontal wires are on M6 and its verticals on M5 (189
um of the CLK_HI centre net, 178 um of CLK_LO's), which the clock nets' layers (M5 to M7) allow; a vertical on M7
would carry less resistance. Which layers run lepidolite_ec-route-7's verticals took is not known, since that
database is gone.

Stage by stage, the routed trunk at SS (extracted, FUNC_212) follows the tree step's estimate (placement parasitics,
clock wires at M6's resistance) within 10 ps, except in the north-west quadrant, which feeds lines 0 and 1:

.. list-table::
   :header-rows: 1

   * - Input of
     - CLK_HI estimate, routed
     - CLK_LO estimate, routed
   * - north buffer
     - 242.7 ps, 247.9 ps
     - 228.2 ps, 235.8 ps
   * - north-east buffer
     - 311.2 ps, 316.9 ps
     - 292.3 ps, 296.9 ps
   * - north-west buffer
     - 312.1 ps, 332.9 ps
     - 292.7 ps, 310.6 ps
   * - line 0 and line 1 buffers
     - 362.4 and 362.1 ps, 386.4 and 390.0 ps
     - 342.8 and 342.5 ps, 360.7 and 365.9 ps
   * - line 2 to 7 buffers
     - 361.0 to 362.4 ps, 361.1 to 369.2 ps
     - 342.1 to 343.0 ps, 325.6 to 341.9 ps

The CLK_HI north net, whose two legs lead to the north-east and north-west buffers, carries 52.8 fF against the south
net's 40.0 fF for nearly the same resistance (4.09 and 4.02 kohm in the SPEF). The extra is coupling to the other
trunk: one node of the CLK_HI north net carries 11.4 fF to CLK_LO's north net and 7.8 fF to CLK_LO's north-west net,
so the twin trunks run beside each other on that leg, which the estimate, without neighbours, cannot see. The south
net has no such coupling. Sign-off counts coupling as load, although the two clocks switch together. Keeping the
twins apart on the north-west leg is the next change to try; the lane-mean target is not changed until that is
measured.
The host's leaf reaches 643.0 ps at the lockup latch ``scan_lockup_16``, which the ECO moves ahead of its leaf
buffer.

The ECO measured 593 hold endpoints below 6 ps, three slow nets and 30 clock nets with a slow pin at TT, padded the
CLK_LO pins with 10 buffers (the partition pins' CLK_HI arrival 383.9 to 415.4 ps at SS in its measurement), moved
the lockup latch and sized 17 drivers on 65 setup endpoints within 25 ps, then started the route of the whole top.

What did not run
================

- The top's ECO route, its trim round, the top's sign-off, ``make check-clocks``, ``check-flat``, ``check-scan``
  of the top, ``check-detours``, ``check-targets`` and ``make handoff`` on this layout: the run was stopped.
- The power-up overlap of the lane mux legs (the specification, section Resets) is stated, not simulated.
