Runs 35 and 36: the routed repairs' route, and a clean run that fits a session
===============================================================================

Run 34's clean ``make signoff`` would have taken about seven hours: the
stripe 3 h 10 min at 6 threads, the top 2 h 30 min at 12 and about 1 h 15 min
of sign-off, own checks and hand-off after it. Of the stripe's time, 2 h 45 min
was detailed routing, half of it the routed repair's, which routed every
signal net again for 4 new and 83 changed cells. This record measures routing
only the changed nets (run 35, trials on run 34's routed databases), and
names the thread counts of run 36, the clean run on the result.

The route of a routed repair
----------------------------

Commit 76c6426 made each repair (``flow/scripts/stripe_eco.tcl``,
``bridge_eco.tcl`` and ``bridge_eco_incremental.tcl``) note every signal
net's pins and every cell's master and place before it repaired
(``flow/scripts/eco_nets.tcl``), and afterwards free the wires of each net
whose pins changed or whose cells moved or took another layout (a threshold
swap keeps the layout). It wrote ``6_0_eco_placed.odb``, and
``flow/scripts/eco_route.tcl`` routed it in a session of its own, driven by
an ``eco_route`` function in ``flow/flow.mk``: a pin that the router found
without access point (DRT-1231) went on a list whose nets were freed too in
the next session, up to four times, and after that, or on any other failure,
every signal net was routed again. The sign-off tool's notes on routed
repairs (section "ECOs") describe the freeing and the retry; a second route
in one session had stopped with DRT-0300 (run record 017). Commit 0578781
kept routing only the changed nets for the stripe and routed every signal
net in the route session for the top, and commit 015a7af took the whole
change back out (below); the scripts remain in commit 0578781.

Run 35, trials on run 34's routed databases
-------------------------------------------

Both trials ran the new repair on the same routed databases as run 34's
repairs, the stripe's at 6 threads and the top's first repair at 8, beside
each other and beside run 35's clean run (about 28 threads on 15 cores for
part of the time).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stripe, every net (run 34)
     - Stripe, changed nets (run 35)
     - Top's first repair, every net (run 34)
     - Top's first repair, changed nets (run 35)
   * - Nets routed
     - 13,579
     - 202 (around 13,579 kept wires)
     - 26,130
     - 1,783 (around 26,130 kept wires)
   * - Violations after the router's passes
     - 8,430, 1,733, 1,380, 70, ...
     - 1,035, 441, 416, 3, 0
     - 13,775, 2,194, 1,521, 87, ...
     - 8,781, 1,009, then DRT-1231
   * - Route time
     - 1 h 20 min (6 threads)
     - 33 min (6 threads, shared cores)
     - 31 min (12 threads)
     - stopped after 33 min in the third pass (8 threads, shared cores)
   * - Worst setup slack after the repair (the flow's final report)
     - +8.28 ps
     - +5.72 ps
     - not reached
     - not reached

The router's first pass works over the whole die either way, so it takes as
long as a full route's; the gain comes from fewer passes. On the stripe the
route ended clean after five passes. On the top the passes took as long as a
full route's, and the third stopped with DRT-1231 on
``u_dispatcher.hold1[80]``'s scan enable pin, an untouched net of 41 pins,
with 41 cells on freed nets within 3 um of the flip-flop. The retry found
the pin and started a second session, which was stopped with the trial.
Commit 0578781 therefore kept routing only the changed nets for the stripe
alone.

A third trial held every kept wire as the sign-off tool's notes on routed
repairs describe (section "ECOs"): on the stripe's placed repair, each of the
13,579 nets with a wire got special wires of the same shapes (3 s), so that
the router takes them as fixed obstacles and routes only the 202 freed nets.
Its first pass still took 4 min 24 s at 4 threads on shared cores, and the
passes after it read 335, 41, 19, 5, 5 and then 1 violation in each of five
more passes, which the router could not clear against the held wires; it was
stopped after eleven passes, without a database. Holding only the wires away
from the changed cells would leave the router room, and was not tried.

Run 35, the clean run started on commit 76c6426 with the top's repairs also
routing only their changed nets, was stopped in the stripe's global route
when the top's trial read as above; it left no result.

Run 36
------

Run 36 is ``make signoff`` from a clean clone of commit 0578781, with the
stripe at 14 threads (``STRIPE_NUM_CORES=14``: nothing else runs while the
stripe builds), the top at 12, 4 sign-off jobs beside the top's build and 7
for each top's sign-off (``TOP_JOBS=7``). The stripe's branch (its sign-off
and revision B) was set to a lower priority by hand (``renice``) once the top
started; commit 923a51c makes that part of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall time
     - Result
   * - Stripe to its views (14 threads)
     - 02:48
     - 1 h 27 min (detailed route 41 min 50 s; the repair's route 202 nets)
     - final report: setup +5.72 ps
   * - Stripe sign-off (4 jobs)
     - 04:15
     - 16 min
     - SIGNOFF PASS, 28 passed: setup +5.7 ps, hold +13.7 ps, 13,258 cells,
       2,566.6 um2, 57.7%, static drop 0.245%
   * - Revision B of the stripe, patch and full reroute (14 threads, lowered
       priority)
     - 04:31
     - 1 h 37 min
     - routed clean; 49 cells added, 56 removed
   * - Revision B's sign-off
     - 06:08
     - 17 min
     - SIGNOFF FAIL, 28 passed, ``slack`` failed: setup -10.6 ps at SS in
       ``func``, 3 of 8,694 endpoints, from ``read_band[1]`` into
       ``u_bank_array.store[5].u_bank.u_macro/wd_in[47]``
   * - Top: synthesis to global route (12 threads)
     - 04:15
     - 26 min (clock tree 8 min 30 s)
     -
   * - Top: detailed route and report
     - 04:41
     - 43 min (route 38 min)
     - clean
   * - Top: first routed repair, every net routed in a session of its own
     - 05:24
     - 45 min (repair 3 min, route 37 min, report 5 min)
     - 776 cells added (run 34: 456); routed clean
   * - Top: second routed repair
     - 06:09
     - stopped at 06:52, 40 min into its route, in the third pass
     - 144 cells added

The stripe's repair reads the same routed stripe as run 34's: at 14 threads
the stripe's detailed route passed through the same violation counts as run
34's at 6 (8,310, 1,625, 1,378, 61, 8, 8, 1, 1, 0), and the repair read the
same slack before it (-22.16 ps) and made the same changes (4 cells added,
83 changed). Its route of the changed nets then matched run 35's trial pass
for pass.

Revision B's patch starts from revision A's routed stripe and routes every
signal net again (``STRIPE_REVB_REROUTE=all``). After that route its own
session read -72.7 ps of setup, against -41.0 ps on run 34's stripe, and its
threshold swaps left -10.6 ps at sign-off where run 34's left +6.6 ps. The
patch's setup thus rests on wires that the reroute draws afresh, and run
36's stripe left it 31.7 ps further behind before the swaps.

Run 36 was stopped at 06:52 during the top's second repair, since its
revision B could no longer pass and the top's sign-off could not end before
the landing. Commit 015a7af takes the flow back to run 34's routed repairs,
which route every signal net in the repair's own session (commit 185ba9f),
so that ``make signoff`` again builds the stripe from which revision B passed.
A trial of that commit's ``make stripe-eco`` at 11 threads on run 34's routed
stripe passed through the same violation counts as run 34's repair at 6
threads in all seven router passes (8,430, 1,733, 1,380, 70, 15, 15, 0), in
41 min 43 s, and its final report reads the same worst setup slack, +8.28 ps.

Time of a clean run
-------------------

From run 34's steps and run 36's, a clean ``make signoff`` with the flow of
commit 015a7af takes about 5 h 30 min on 15 cores: the stripe about 1 h 50 min
at 14 threads (its two detailed routes 42 and about 41 minutes), the top
about 3 h at 12 to 14 threads (its three detailed routes 38, 37 and about
45 minutes), and about 50 minutes of the top's sign-off and own checks after it.
Run 36 ran no step of the top's sign-off, so the last figure comes from run
34 at 4 jobs and is not measured at 7.
