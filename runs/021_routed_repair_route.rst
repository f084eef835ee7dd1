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

Each repair (``flow/scripts/stripe_eco.tcl``, ``bridge_eco.tcl`` and
``bridge_eco_incremental.tcl``) now notes every signal net's pins and every
cell's master and place before it repairs (``flow/scripts/eco_nets.tcl``),
and afterwards frees the wires of each net whose pins changed or whose cells
moved or took another layout; a threshold swap keeps the layout. It writes
``6_0_eco_placed.odb``, and ``flow/scripts/eco_route.tcl`` routes it in a
session of its own. The ``eco_route`` function of ``flow/flow.mk`` drives
it: a pin that the router finds without access point (DRT-1231) goes on a
list whose nets are freed too in the next session, up to four times, and after
that, or on any other failure, every signal net is routed again. The
sign-off tool's notes on routed repairs (section "ECOs") describe the
freeing and the retry; a second route in one session had stopped with
DRT-0300 (run record 017).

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
the pin and started a second session, which was stopped with the trial. So
the stripe's repair routes its changed nets, and both of the top's repairs
route every signal net again in the route session (commit 0578781), as
before.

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
for each top's sign-off (``TOP_JOBS=7``), which run side by side.
