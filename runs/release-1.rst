=================================
Release 1.0, first whole run
=================================

Run release-1 is ``make signoff`` (``flow/signoff.sh``) on a clean clone of
commit 6a50a10, started at 08:12 UTC with an empty build folder on the 15
cores and 47 GB of the build machine. It did not finish. The top's detailed
route was ended by the kernel's out-of-memory killer, so the run has no
sign-off verdict, no project checks and no hand-off views.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Started (UTC)
     - Result
   * - Partition synthesis to detailed route
     - 08:12
     - done at 08:47
   * - Partition ECO
     - 08:47
     - done at 09:14
   * - Top synthesis (partition views of global placement)
     - 08:17
     - done
   * - Top floorplan and placement (partition views of the routed partition)
     - 08:49
     - done
   * - Top clock tree
     - 09:08
     - done
   * - Top global route
     - 09:19
     - done, no overflow
   * - Top detailed route, 12 threads
     - 09:37
     - killed at 10:08 (signal 9), peak 24.6 GB

The kernel log names the router::

   Out of memory: Killed process 17013 (openroad.bin) total-vm:25370132kB, anon-rss:24555700kB

An ECO of the top on another build folder (run lepidolite_ec-eco-2) routed
beside it at the same time with 25 GB, and the two routers did not fit in the
machine's memory. ``flow/signoff.sh`` then stopped as written::

   build: FAIL (exit 2), 6953 s, see build/release/build.log
   build failed: nothing to sign off

While the run was in its top stages, its checkout was moved forward twice, to
commits 7cf9963 and 0d698a3, which change only the ECO's placement padding.
The run ended before its ECO stage, so no stage that ran read a changed file.

What the run showed
===================

The partition rebuilt exactly. Its final netlist after the ECO is the same
file, byte for byte, as that of run ec_line-eco-5, which the records and the
pending list cite.

The top did not rebuild the database of run lepidolite_ec-route-4. The
synthesized netlist is the same file, but placement and every later stage
differ:

.. list-table:: Top stages of the clean run against run lepidolite_ec-route-4 (flow metrics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Clean run
     - route-4
     - Change
   * - Estimated wire after detailed placement (um)
     - 924,272
     - 815,639
     - +13.3%
   * - Cell and macro area after detailed placement (um2)
     - 114,938
     - 114,755
     - +0.2%
   * - Setup WNS after detailed placement (ps)
     - -243.0
     - -158.4
     -
   * - Global route wire (um)
     - 1,080,239
     - 978,772
     - +10.4%
   * - Setup WNS after global route, flow's two-corner session (ps)
     - -324.2
     - -93.8
     -

Run lepidolite_ec-route-4 placed the top at 02:54 to 03:10 UTC and routed it
globally at 03:57, with the constraints as they stood then. Two later commits
changed the constraints that placement and repair read: fc881e3 keeps the
line-port offset from ever loosening a budget, and 6a9bd20 bounds the scan
inputs in the functional modes. The database of run lepidolite_ec-route-4 was
not placed again after them, so ``make`` does not rebuild it from committed
files. The clean run places against the tighter budgets, repairs more paths
and ends with longer wire. Every top figure that names run
lepidolite_ec-route-4 or the ECO on it (run lepidolite_ec-eco-2) comes from
that earlier placement.

Not run
=======

Sign-off of both levels, ``make check-reset``, ``check-scan``,
``check-clocks``, ``check-flat``, ``check-targets``, ``checks-bad`` and
``make handoff`` did not run in this run. The partition's whole sign-off with
the release bars ran on the database of run ec_line-eco-5 (run
ec_line-release-2), and ``make handoff`` on the databases of runs
ec_line-eco-5 and lepidolite_ec-route-4 (run handoff-2). The top's ECO on
another build (run lepidolite_ec-eco-2) gave no routed database.

Sign-off with the release bars
==============================

The partition's whole sign-off with the release bars (``signoff run
signoff/ec_line.toml --release``) ran on the database of run ec_line-eco-5.
The first such run (ec_line-release-1) failed only because the pending row of
the window bench's gate-level runs matched nothing: the bench fix passes all
24 gate-level runs. With the row removed, run ec_line-release-2 ends::

   SIGNOFF PASS ec_line: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its figures lie within the record of run ec_line-eco-6 (record 22 of 22):
setup +18.3 ps and hold +0.5 ps over every mode and corner, 3,542.2 um2 of
cells, 3.72 mW.

The top's run with the release bars reads the routed database before the ECO
(``-D variant=base``), because no ECO attempt gave a routed database (runs
lepidolite_ec-route-4 and lepidolite_ec-eco-2). Every open item of the pending
list fails under the release bars, so it cannot pass. Run
lepidolite_ec-release-1 ends::

   SIGNOFF FAIL lepidolite_ec (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, constrained, record

Rtl, slack, clocks and electrical are the open rows of the pending list. The
window bench's gate-level runs pass 24 of 24 and levels passes, as the
partition's run passes. Constrained failed only because the pending row of the
FUNC_106 crossing bound matched nothing, and the row is removed. Record fails
because runs/signoff.csv holds the top's figures of the old outline (run
lepidolite_ec-eco-1); it was not written again, since the release run will give
a layout of its own.

Next run
========

The release run starts again from a clean clone of the release commit, with
no other job on the machine. It will give a top layout of its own, which the
README and the integration notes will then cite.
