Clean make signoff
==================

Run 23 is ``make signoff`` in a clean clone of the repository with an empty
home directory, the build folder empty at the start. It began on commit
c58fcea at 6 threads (``NUM_CORES=6``, ``JOBS=4``), was stopped by a landing
during the stripe's routed repair, and was resumed with ``SIGNOFF_RESUME=1``
on commit 1cbd860 at 12 threads. Commit 1cbd860 changes only the README, the
run records, ``runs/signoff.csv`` and ``signoff/pending``, so the build
fingerprint of ``make signoff`` stayed 03a3ef90f9d36286 and every finished
build step was kept. The sign-off steps read the pending list of 1cbd860.

Stripe
------

The stripe was placed, given its tree and routed at 6 threads, and its
routed repair, views and everything after ran at 12 threads. It is run 22
again, figure for figure: 13,258 cells, cell area 2,566.6 um2, setup +8.3 ps
at SS, hold +12.7 ps at FF, 187,928 um of wire. Revision B's functional ECO
on it gives run 26's figures again (54 cells added, setup +6.6 ps, hold
+10.9 ps).

.. list-table::
   :header-rows: 1

   * - Step (``make signoff``)
     - Started
     - Result
   * - ``stripe-final`` (to the routed repair, first part)
     - 23:03, 26 December
     - stopped at 01:53 in the routed repair's reroute
   * - ``stripe-final`` (resumed), ``stripe-views``
     - 02:23
     - routed repair 0 violations, views written at 03:20
   * - sign-off of ``stripe``
     - 03:20
     - SIGNOFF PASS, 28 passed
   * - ``stripe-revb-final``, ``stripe-revb-views``
     - 03:38
     - ECO, reroute and views
   * - sign-off of ``stripe_revb``
     - 05:07
     - SIGNOFF PASS, 29 passed

The flow's own figures, stage by stage (``scripts/stage_table.py`` on the
clone's logs). The clock tree row is the flow's report right after the tree
builder, ahead of the tree step's own hook and its repair, and the finish row
is the routed database before the routed repair. The routed repair's own time
is not logged; it ran from 02:24 to 03:19.

.. list-table:: stripe, stage by stage (written by scripts/stage_table.py)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells with taps
     - Wall time
   * - floorplan
     - +100.0
     - 0.0
     - -20.6
     - 
     - 
     - 1849.8
     - 10545
     - 0:01
   * - global placement
     - -189.6
     - -20096.9
     - +3.7
     - 
     - 
     - 2299.1
     - 13957
     - 0:02
   * - placement repair
     - -139.9
     - -23117.2
     - +5.2
     - 
     - 
     - 2318.8
     - 14186
     - 0:01
   * - detailed placement
     - +15.0
     - 0.0
     - +5.2
     - 
     - 
     - 2322.0
     - 14199
     - 0:01
   * - clock tree
     - -239.8
     - -9329.0
     - -338.1
     - 
     - 
     - 2535.7
     - 14892
     - 0:04
   * - global route
     - -14.5
     - -20.4
     - +6.1
     - 0
     - 
     - 2646.5
     - 16040
     - 0:09
   * - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 1:42
   * - finish
     - -22.2
     - -231.2
     - +6.9
     - 
     - 
     - 2646.5
     - 16040
     - 0:03
   * - routed repair (eco)
     - +8.3
     - 0.0
     - +8.6
     - 
     - 
     - 2647.5
     - 16044
     - repair not timed, report 0:02

Top
---

The top was placed, given its tree and routed at 12 threads, from 03:20 to
07:10, around the stripe's views of the same run. Its first routed repair
ran from 05:15 to 06:01 and the second, on sign-off's extraction of the first one's result (06:10 to
07:10), each routed every signal net again.

.. list-table:: bridge, stage by stage (written by scripts/stage_table.py)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells with taps
     - Wall time
   * - floorplan
     - +154.3
     - 0.0
     - -42.2
     - 
     - 
     - 3100.5
     - 23378
     - 0:01
   * - global placement
     - +27.1
     - 0.0
     - -32.1
     - 
     - 
     - 3719.4
     - 31112
     - 0:09
   * - placement repair
     - -51.6
     - -352.4
     - -32.1
     - 
     - 
     - 3729.5
     - 31208
     - 0:01
   * - detailed placement
     - +12.2
     - 0.0
     - -32.2
     - 
     - 
     - 3729.6
     - 31209
     - 0:03
   * - clock tree
     - -604.7
     - -42921.1
     - -565.1
     - 
     - 
     - 4037.3
     - 32143
     - 0:10
   * - global route
     - +0.6
     - 0.0
     - +0.1
     - 0
     - 
     - 4288.8
     - 34583
     - 0:08
   * - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 1:15
   * - finish
     - -25.3
     - -261.8
     - -13.7
     - 
     - 
     - 4288.8
     - 34583
     - 0:06
   * - routed repair (eco)
     - -71.9
     - -481.4
     - -10.5
     - 
     - 
     - 4336.1
     - 35146
     - repair not timed, report 0:06
   * - routed repair (eco2)
     - -12.4
     - -30.5
     - +2.4
     - 
     - 
     - 4342.8
     - 35225
     - repair not timed, report 0:05

The whole sign-off of ``bridge`` and of ``bridge_revb`` fails on two checks,
the same in both:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.012428 ns (at least 0),
                 u_rs_decoder.decode2_lost$_DFFE_PP_/QN to u_rs_decoder.log1[14]$_DFFE_PP_/D;
                 6 of 10159 endpoints miss, by 0.03048 ns in all
   FAIL  clocks  fail slew/func/TT: 62.022 ps (at most 60),
                 u_parser.current_last_line[8]$_DFFE_PP_/CLK; 17 of 4665 pins over

In the flow's report, the failing path launches at 547.4 ps at SS from a
flip-flop on the ungated register tree, behind the tree builder's four delay
buffers, and captures at 420.4 ps (1,361.5 ps less the period) under clock
gate ``_39529_``. Its 762 ps of data path would pass with a balanced tree. The second routed repair
read -71.9 ps on sign-off's extraction of the first repair's result and
repaired it to +20.2 ps (79 cells added, 18 resized, 26 threshold swaps).
It then routed all 27,118 signal nets again, and the router changed 151 of
the 719 clock nets, which it was free to move since holding them as special
nets crashed the router on run 15's top. The flow's own report of the result
reads the same -12.4 ps as sign-off. Runs 24 and 25, the same flow on run
15's placement around run 13's stripe, passed with +14.8 ps, so the margin
that the reroute takes varies from one placement to the next.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the clone's final databases:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``stripe``
     - SIGNOFF PASS (run once ``make signoff`` had signed off the stripe, while the top was built)
   * - ``stripe_revb``
     - SIGNOFF PASS (likewise)
   * - ``bridge``
     - not run, since ``make signoff`` fails its sign-off
   * - ``bridge_revb``
     - not run, likewise

The ``lock`` check reads N/A in the clone, since the locked limits are not
beside it. ``signoff lock`` in the development checkout, whose ``signoff`` folder
holds the same limits files, passes (2 of 2 locked files equal).

Threshold swap trial
--------------------

Since a threshold swap keeps a cell's layout, the last setup misses can be
repaired on the routed top with no wire changed. ``runs/016_threshold_trial.tcl``
reads run 23's routed top with sign-off's extraction, holds the clock nets
and lets ``repair_timing`` swap thresholds alone. It swapped 8 cells and
read setup +5.7 ps at SS with hold unchanged at +6.6 ps, and TNS 0. It
writes no database and was not signed off.

It cannot mend the clock slew miss. The 11 flip-flops of
``u_parser.current_last_line`` sit 25 to 31 um west of their leaf driver
``clkbuf_2_1_0__20958_``, a ``BUFx24`` that the tree builder placed beside
its dummy load ``clkload164``. The driver's output slew is 21 ps and the
flip-flops' 64 ps at SS on sign-off's extraction, so the wire sets it. The
leaf's driver has to move to its loads, or the leaf be split, as the tree
step already does for leaves over its slew limit, before the route.

What failed or was not checked
------------------------------

- The top fails sign-off in both revisions (slack and clocks), so
  ``signoff run --release`` was not run on ``bridge`` or ``bridge_revb``, and
  release 1.0 is not made.
- The tops' sign-offs had passed 24 checks each (among them design, bench,
  coverage, mutants, gatesim, equivalence, LVS, IR, routing and electrical)
  and failed slack and clocks when the landing stopped the run. Their
  ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` checks had not
  reported, and ``make signoff``'s own checks and hand-off had not started,
  so none of these is recorded for run 23.
- The stripe's ``--release`` runs were made once ``make signoff`` had signed
  off each stripe, while the top was still being built, not after the whole
  run.
- The run spans two sessions and two thread counts. The stripe's figures
  equal run 22's, which was routed at 6 threads.
