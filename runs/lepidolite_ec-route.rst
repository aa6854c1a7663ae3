=======================
Top routing, frozen RTL
=======================

Runs lepidolite_ec-grt-2 and lepidolite_ec-grt-3 route the tree of run lepidolite_ec-cts-2 globally. Run
lepidolite_ec-route-2 started detailed routing from run lepidolite_ec-grt-3 on eight threads. Its first pass ended
with 16,542 violations; the build machine was shut down during its second pass, and its work area was lost with it.

Global routing
--------------

Global routing itself had no overflow and used 10.9% of the resources, most of it on M3 (24.9%)::

   M3             2370925        590117           24.89%             0 /  0 /  0
   Total         13557019       1477119           10.90%             0 /  0 /  0

The stock repair after it was stopped in run lepidolite_ec-grt-2. Setup repair ended at -36.7 ps, and hold repair
then found 1,055 endpoints (worst -49.2 ps) and ran past 1,000 passes, one buffer a pass, with its worst endpoint
fixed at -33.7 ps and TNS no longer falling::

    440 |       0 |     797 |            0 |    +0.1% | -33.687 | -1751.120 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D
   1020 |       0 |    1342 |            0 |    +0.1% | -33.687 | -1748.203 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D

``grt_pre.tcl`` now bounds the repair: setup repair takes at most 200 passes, and hold repair a budget of 1% of the
instances in buffers, after which it stops with RSZ-0060 and keeps what it inserted. Run lepidolite_ec-grt-3 spent
that budget on 782 hold buffers::

   final |       0 |     782 |            0 |    +0.1% | -33.687 | -1760.052 | u_store/g_line[4].u_line/increment_delta[27]$_DFF_P_/D
   worst slack max -36.66     tns max -212.26     (FUNC_212, SS, global route parasitics)

The setup misses are the line ports' inputs into the partitions, 71 endpoints across the eight copies
(``line_sample_valid`` of u_line0 is the worst). The port's input budget counts from the block's mean clock arrival,
while the partition asks 147.5 ps of setup at its pin, so the miss does not depend on the top's placement. The hold
misses are the line stores' link registers, which capture the partitions' increment outputs (``increment_delta``,
``read_index``) on registers of the top's tree that sit later than the partition's lane flops. Timing was not met
at global route. Detailed routing was started nonetheless, to bring the whole sign-off of the top within this
round, and the misses stand in ``signoff/pending``.
