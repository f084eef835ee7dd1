Run 37: one uninterrupted clean make signoff
=============================================

Run 37 is ``make signoff`` from a clean clone of commit 0f0956b (the flow of
commit 015a7af, run 34's routed repairs), started with
``NUM_CORES=14 STRIPE_NUM_CORES=14 JOBS=4 TOP_JOBS=7 SIGNOFF_RESUME=0`` in
an empty environment and an empty home, and left to run to its end without
a resume. Every step of ``make signoff`` ran on the one commit, from
synthesis of both levels to the hand-off views. The figures below are from
its sign-off reports (``build/signoff/*/report.json``) and its logs.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall time
     - Result
   * - Stripe to GDS and its views (14 threads)
     - 07:58
     - 1 h 43 min (detailed route 40 min, routed repair with its route
       42 min)
     - router violations 0
   * - Stripe sign-off (4 jobs, lowered priority)
     - 09:41
     - 17 min
     - SIGNOFF PASS, 28 passed: setup +8.3 ps, hold +12.7 ps, 13,258 cells,
       2,566.6 um2, 57.7%, static drop 0.245%
   * - Revision B of the stripe, patch and full reroute, and views
     - 09:58
     - 1 h 35 min
     - routed clean
   * - Revision B's stripe sign-off
     - 11:33
     - 51 min (beside the top's build)
     - SIGNOFF PASS, 29 passed: setup +6.6 ps, hold +10.9 ps, 13,250 cells
   * - Top to GDS, its three routed repairs and revision B's top (14 threads)
     - 09:41
     - 2 h 59 min
     - router violations 0
   * - Scan shift, four-state reset simulations, hand-off
     - 12:40
     - 11 min
     - pass; hand-off 24 views a revision with manifests
   * - Top sign-off, both revisions (7 jobs each, side by side)
     - 12:40
     - 38 min
     - ``bridge`` and ``bridge_revb`` SIGNOFF PASS, 29 passed each: setup
       +5.8 ps at SS, hold +8.5 ps at FF, 27,565 cells, 4,119.0 um2, static
       drop 2.33%
   * - Own checks; flat timing of revision B's top
     - 13:18
     - 14 min
     - own checks fail on ``clock-report`` alone (the pending clock skew
       rows); flat timing setup +5.8 ps, hold +1.6 ps at FF (revision B
       +5.5 ps and +1.8 ps)

``make signoff`` ended at 13:32, 5 h 34 min after it started, with "9
passed, 1 failed: own-checks". The failure is ``clock-report``, whose
misses are the pending rows ``stripe_clock_skew`` and ``bridge_clock_skew``;
``check-final`` reports the top's free-area utilisation (24.7%) as a known
miss, the pending row ``bridge_free_area_utilisation``.

Against run 34
--------------

Run 37 repeats run 34's results figure for figure at every level: the
stripe's setup +8.28 ps and hold +12.73 ps, revision B's +6.63 ps and
+10.93 ps, the top's +5.79 ps and +8.52 ps with 27,565 cells and 308,205 um
of wire, the flat timing, the pick loop (+8.3 ps) and the clock report
(``clk`` 50.8 ps within the stripe, 129.9 ps within the top; ``ring_clk``
183.4 ps within the top at SS). The stripe's detailed route and repair
passed through the same router violation counts as run 34's at 6 threads,
and the top's first repair through the same counts as run 34's at 12
(13,775, 2,194, 1,521, 87, ...), so the top's result at 14 threads matches
its result at 12 in this run; this is one comparison, not a proof of thread
independence. Sign-off's ``record`` check passed on all four
configurations against ``runs/signoff.csv`` unchanged.
