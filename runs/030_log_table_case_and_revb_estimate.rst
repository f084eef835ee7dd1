Logarithm table case, revision B's estimate before repair, and run 50
======================================================================

A clean ``make signoff`` of commit 88dafa0 failed revision B's stripe on
items that ``signoff/pending`` did not cover, and a one-line fault of the
top's RTL passed every test in CI:

.. code-block:: text

   stripe_revb:electrical:slew/func/SS: 31 pins over; worst _16112_/B 0.3791 ns (at most 0.32), _16136_/B 0.3785 ns (at most 0.32)
   stripe_revb:electrical:slew/shift/SS: 31 pins over; worst _16112_/B 0.3791 ns (at most 0.32), _16136_/B 0.3785 ns (at most 0.32)
   stripe_revb:record:eco_cells_added_or_moved: 130, recorded as 54 (within 1.08)
   stripe_revb:record:setup_slack_ns: -0.14199, recorded as 0.006634 (within 0.0188)
   stripe_revb:slack:setup/func/SS: -0.14199 ns (at least 0), u_replay_sequencer.queue_valid[0]$_SDFF_PP0_/QN to _16837_/ENA; 3 of 8726 endpoints miss, by 0.1452 ns in all

   rtl/top/gf_log.v, line 79:  8'h45: logarithm = 8'd221;  ->  8'h45: logarithm = 8'd220;

This record covers the bench case that shows the fault, the cause of
revision B's misses and a change that repairs them but does not yet route,
and run 50, a build of the stripe of commit 88dafa0 at 10 threads whose
revision B step ran with that change (commit ef63330). The change was taken
back afterwards and stands as ``runs/030_revb_estimate_trial.patch``, which
applies to revision B's ECO of commit 88dafa0 and of every later commit
(``git diff 88dafa0`` on ``flow/scripts/stripe_revb_eco.tcl``). No RTL
changed.

The logarithm table at the ports
--------------------------------

The decoder looks up log(S0) and log(S1) of each lane in eight ``gf_log``
tables, four for S0 and four for S1, each serving lane l and then lane l + 4
a cycle later (Link chapter, Location and the block decision). The bench's
corrected blocks before commit dbc5402 carried 16 random magnitudes in all,
so most table entries were never looked up. On the table with the fault
above, all twelve runs of the bench passed (the bench built on a copy of the
RTL with the fault, run against the cases of commit 88dafa0).

Commit dbc5402 adds error case 8 to the ``errors`` run, ahead of the band
field wrap: a frame of two full lines whose blocks 1 to 128, all payload,
carry one correctable byte in every lane. In block k lane l has the magnitude
alpha^(k + 60 l) and lane l + 4 the magnitude alpha^(k + 128 + 60 l), both in
the same word (2, 13, 21 or 28 by lane pair), so every table takes each
nonzero value once as S0 and once as S1. The generator asserts this for all
eight tables. A wrong entry moves a fix to the next or previous word, or makes
the block uncorrectable, and a pixel word or a counter then differs from the
model. The entry for zero reaches no output, since the decoder flags a zero
syndrome apart and neither the fix nor the block decision reads its
logarithm.

With the fault, the ``errors`` run now fails on pixel word 326 of line 500
(``make bench-fault``, which plants the fault with
``tests/faults/gf_log_entry.sh`` and builds the bench with
``tb/bench_rtl.sh``; it runs in CI). The other eleven runs are unchanged.
On the RTL as it stands the twelve runs pass; the ``errors`` run takes about
0.4 s of Verilator's time, as before. ``signoff run signoff/bridge.toml --only
lock,design,bench,coverage,mutants`` on commit dbc5402: coverage 99.28% of
lines and 99.36% of branches (99.2% before), mutants 29 of 30 and 20 of 20
with survivor 28 as before. CI (``.ci/run``, clean clone, empty HOME,
``JOBS=3``) passed on dbc5402: 14 passed, 0 failed, 50 min 15 s.

Revision B's misses
-------------------

Revision B's ECO reads sign-off's extraction of revision A and repairs the
patch before it routes every signal net again. The extraction has no
parasitics for the patch's new nets, and an old net that gains pins keeps its
old wires only. The repair therefore saw the new cells drive their pins'
capacitance alone and found nothing to mend; sign-off, on the routed and
extracted patch, found what the estimate below shows.

The patch is the same from every build of the stripe of 5010196, since it is
derived from the synthesis and the routed netlist's names: 122 cells created
and 63 spares used in every run below, 185 cells in all, six new registers on
spare flip-flops. The masters are those of revision B's synthesis (128 of the
gates ``x1``, 51 ``x2``), placed at the middle of what they connect to.

A scratch script stopped the ECO after the patch on run 50's clock tree
database, with no parasitics read and then with every net estimated from
placement::

  worst slack max 104.59                      (no wires)
  worst slack max -147.31, tns max -4920.87   (estimate_parasitics -placement)
  _15548_/Y   404 ps, and ten loads that the patch gave it (_16112_/B, _16136_/B, spare_gate_20/A, revb_cell_222/B, ...)
  u_write_queue.entry_data[81]/QN 408 ps;  port_buffer_scan_out_1/A 435 ps

The worst path runs from ``u_replay_sequencer.queue_valid[0]`` through
``place3765`` (fanout 15), ``_10068_``, ``_10069_``, ``revb_cell_8``,
``revb_cell_12`` (an ``OR3x1`` driving 20 pins, 25.4 fF, 230 ps of slew),
``spare_gate_5``, ``revb_cell_146``, ``revb_cell_160`` and ``spare_gate_47``
into ``_16837_/ENA``. Those are the names that sign-off reported on commit
88dafa0.

The trial (commit ef63330, taken back)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the patch, the changed ``flow/scripts/stripe_revb_eco.tcl`` estimates every net
from placement once, which sets the estimator up, reads the extraction again
over it, and then estimates each net whose pins changed
(``est::estimate_parasitic_net``, FLW-0968: 369 nets). Every net that the
repair changes is estimated again as it changes, and the others keep the
extraction. On the clock tree database with an estimate written as SPEF
standing in for the extraction, this gave -147.31 ps, the same as the full
estimate, so the mix takes the estimate on the changed nets. Slew and
capacitance are repaired to 90% of the limit (``STRIPE_ECO_SLEW_MARGIN``, as
revision A's routed repair does), since the patch's cells are not legalised
yet.

Two orders were tried first and failed on run 50's routed stripe before its
routed repair (``5_route`` of run 50, ``6_final.spef``):

- The estimate with the global route opened before the patch, as the ECO
  had it: ``repair_timing`` stopped with GRT-0703 (no segment connects to the
  pin position), with and without ``est::set_parasitics_src placement``.
- The patch routed by ``global_route -end_incremental`` and the changed nets
  estimated from the global route: ``repair_design`` stopped with RSZ-0074
  (the global route of ``net3098`` reaches 1 of its 3 pins).

The routed stripe's guides do not reach every pin that its wires reach, so a
repair that reads them stops. Commit ef63330 therefore opened the global
route only after the repair, and handed every net whose pins changed to it
(``grt::add_net_to_route``, FLW-0967), since those changes came before it
was opened.

Trial rb1 ran the ECO of commit ef63330 on that routed stripe before its routed repair
(-20.77 ps at sign-off's corner set, from the flow's extraction), at 4
threads: estimate -158.48 ps (TNS -7,262.9), 14 pins over the slew limit;
repair +5.13 ps setup, +5.71 ps hold, 145 cells added, 46 resized, 170
removed (this stripe also needed revision A's own repair); the global route
took 473 nets with changed pins and the detailed route's first pass left
10,324 violations. It was stopped there to free the cores for run 50's
revision B step.

Run 50
------

A clean build of commit 88dafa0's stripe in an empty folder, at 10 threads,
driven by hand in the order of ``make signoff`` (stripe, views, sign-off,
revision B) rather than by ``make signoff``, since the top was not wanted.
Revision B's step pulled commit ef63330 first, and its parasitics came from
``signoff run signoff/stripe.toml --only parasitics`` (136 s), so that the
ECO could run beside revision A's views and sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Result
   * - Synthesis to global route
     - 15:13
     - 21 min; the stripe's detailed route began at 15:34
   * - Detailed route
     - 15:34
     - 1 h 34 min; 8,576, 1,683, 1,446, 84, 13, 12, 12 and 0 violations,
       the counts of runs 48 and 49
   * - Routed repair and its route
     - 17:12
     - -20.77 ps to +19.85 ps, hold +8.51 ps (3 cells added, 121 changed);
       route 8,751, 1,590, 1,385, 74, 3, 3 and 0; final database at 18:28
   * - Views, then revision A's sign-off (2 jobs, beside revision B)
     - 18:32
     - SIGNOFF PASS, 28 passed: setup +3.8 ps at SS, hold +7.5 ps at FF,
       13,400 cells placed, 2,583.3 um2, 57.8%, static drop 0.28%; setup,
       hold and cell area as in run 48
   * - Revision B's ECO (commit ef63330)
     - 18:32
     - before the estimate +3.22 ps, after it -158.85 ps (TNS -395.2);
       repair +5.17 ps setup, +7.45 ps hold; 139 cells added, 15 resized,
       159 removed; the detailed route left 9,823, 1,624, 1,182, 74, 12, 8,
       8, 5 and 0 violations (1 h 36 min), and the ECO then stopped with
       FLW-0993: nets left unrouted

Commit ef63330 opened the global route after the repair and handed each net
whose pins changed to it with ``grt::add_net_to_route``. The closing
incremental global route printed nothing, so it routed none of them: the
patch's new nets had no guides, and the detailed route, which ended with 0
violations, left them unrouted. The call does not mark a net as changed for
the incremental route.

A second form, in the trial patch, takes one pin of each changed net off and
puts it back once the global route is open. Run on run 50's final stripe up
to the closing incremental global route, it left 59 signal nets without
guides (``net5120``, ``revb_net_1`` and others), and the global route again
printed nothing. Its detailed route was not run. The commit after ef63330
returns ``flow/scripts/stripe_revb_eco.tcl`` to its form of commit 88dafa0,
so revision B's ECO routes clean and misses setup and slew as above; the
rows ``stripe_revb:slack:setup/func/SS``, ``stripe_revb:electrical:slew/*``
and ``stripe_revb:record`` of ``signoff/pending`` carry the figures of
commit 88dafa0.

What was not run: revision B's views and sign-off on run 50; the top, flat
timing, the netlist simulations and the hand-off; the trial patch's detailed
route.

A way to route the changed nets after such a repair is still to be found:
the incremental global route takes only nets that change while it is open,
and the repair stops on the routed stripe's guides while it is open. A
whole global route after the repair (``global_route -allow_congestion`` in
place of the incremental pair, the trial patch otherwise unchanged) was run
on run 50's final stripe up to the route: it routed all 13,446 nets in 9 s
with no overflow (M3 29.2% used, 198,912 um), and no signal net was left
without guides. Its detailed route, with the clock nets' wires kept and
every other signal net routed again, was not run, so whether the router
keeps the clock wires with the new guides is not known. The other candidate,
the estimate and repair in a session of their own that writes the repaired
netlist, followed by its replay inside the open global route, was not tried.
