Release 1.0: how its run was made, and the sign-off record
==========================================================

Release 1.0 is commit 74bb9b7 with the databases of run 34. This record
keeps how run 34 came about, which the README no longer carries, and the
renewal of ``runs/signoff.csv`` from full sign-off runs on run 37's builds.

Run 34, a resumed run
---------------------

Run 34 is ``make signoff`` in a clean clone, resumed with
``SIGNOFF_RESUME=1`` on several commits (run records 019 and 020).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Threads
     - Kept or built
   * - Stripe and revision B's stripe, to sign-off
     - e23a446 (run 28)
     - 6
     - built once and kept on every resume, since no file that the stripe
       reads changed (fingerprint eb35591ab163cbc3)
   * - Top placement
     - d8f1329 (a resume of run 28)
     - not recorded
     - kept by the flow's file targets, since no file that placement reads
       changed after it
   * - Top from the clock tree to GDS, with a buffer at each stripe's clock
       pin
     - 69703d5
     - 12
     - built
   * - ``runs/signoff.csv`` for ``bridge`` and ``bridge_revb``
     - 74bb9b7
     - 
     - ``signoff run --only placement,routing --record``, since the top's cell
       area came out 2.1% under the file's figure (4,119.0 against
       4,207.9 um2)
   * - Every sign-off step and own check, and ``--release`` on all four
       configurations
     - 74bb9b7
     - 3 jobs
     - run

Commit 74bb9b7 changes nothing but ``runs/signoff.csv``. ``make signoff``
ended with 8 passed and 1 failed, ``own-checks``, which failed on
``clock-report`` alone. ``signoff run --release`` gave SIGNOFF PASS on
``stripe``, ``stripe_revb``, ``bridge`` and ``bridge_revb``. ``lock`` was not
applicable in the clone, which has no locked copy beside it, and ``signoff
lock`` passes on the project itself.

Because its steps come from three commits, run 34 is not one uninterrupted
run. Run 37 (run record 022) is one, from a clean clone of commit 0f0956b,
and reads run 34's figures at every level. It was not run with
``--release``, so release 1.0 stays commit 74bb9b7.

The flat hold miss of run 28
----------------------------

Run 28 missed flat hold at FF by 7.4 ps on ``scan_in[3]`` into stripe 0,
where sign-off on the stripe's views read +14.1 ps (run record 019). The
stripe's views are written with an ideal edge at its clock pin, while the top
drove each pair of pins from one buffer 69 um from each, which gave 101.5 ps
of slew at FF. The stripe's first tree buffer then took 18 ps more than the
view counts (run record 020).

Commit 69703d5 ends each trunk with a buffer 4 um below each stripe's pin.
In run 34 the pins see 11.5 to 11.9 ps at FF and 20.2 to 20.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure (FF)
     - Run 28
     - Run 34
   * - Slew at ``u_stripe0/clk``
     - 101.5 ps
     - 11.9 ps
   * - ``scan_in[3]`` to ``fifo_data[789]``, flat
     - -7.4 ps
     - +18.6 ps
   * - The same path on the views
     - +14.1 ps
     - +21.8 ps
   * - Worst flat hold, revision A and B
     - -7.4 ps and -7.5 ps (``shift``)
     - +1.6 ps and +1.8 ps

The ring clock's pins were not changed, and ``u_stripe0/ring_clk`` still sees
91.9 ps of slew at FF.

Thread counts
-------------

The flow's results are taken to be the same at any thread count, because
three comparisons agree and not because it was proved:

- runs 36 and 37 took the stripe's detailed route at 14 threads through the
  same router violation counts as run 34 at 6 (8,310, 1,625, 1,378, 61, 8, 8,
  1, 1, 0), and run 37 its routed repair as well, with the same slack;
- a trial of commit 015a7af's stripe repair at 11 threads on run 34's routed
  stripe repeated all seven router passes of run 34's repair and its
  +8.28 ps (run record 021);
- run 37 built the top at 14 threads through the same first repair counts as
  run 34 at 12 (13,775, 2,194, 1,521, 87 and on), with the same sign-off
  figures.

Each is a single comparison, so a result that depends on thread scheduling
could still go unseen.

Cell growth from synthesis
--------------------------

Run 13's stripe added 5,961 cells between synthesis and the routed netlist,
3,524 buffers and 2,046 hold cells among them, with the spares' 100 gates and
8 flip-flops. Run 22's stripe, which runs 28, 34 and 37 repeat, adds 2,781,
with 1,052 hold buffers, since linked flip-flops share their clock path.

The sign-off record on run 37's builds
--------------------------------------

Run 34's renewal of ``runs/signoff.csv`` ran with ``--only
placement,routing``, so it left the top's slack and power at run 24's figures.
The file was renewed from one full ``signoff run CONFIG --record -j 4`` of
each configuration, one after the other, on run 37's builds. They ran in a
clone of commit fb85308, which differs from run 37's commit 0f0956b only in
the README and the run records, with a copy of run 37's build folder (without
its sign-off reports, own checks and hand-off), so that run 37's own folder
stayed as it was. The tops read the stripes' reports of these same runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Wall time
     - Setup at SS
     - Hold at FF
   * - ``stripe``
     - SIGNOFF PASS, 27 passed
     - 15 min 49 s
     - +8.28 ps
     - +12.73 ps
   * - ``stripe_revb``
     - SIGNOFF PASS, 28 passed
     - 18 min 27 s
     - +6.63 ps
     - +10.93 ps
   * - ``bridge``
     - SIGNOFF PASS, 28 passed
     - 63 min 25 s
     - +5.79 ps
     - +8.52 ps
   * - ``bridge_revb``
     - SIGNOFF PASS, 28 passed
     - 47 min 41 s
     - +5.79 ps
     - +8.52 ps

Each run counts one check fewer than in run 37, because ``record`` is not
applicable when it writes the file. Every figure of the four reports equals
run 37's, apart from the RTL simulation time. The file changed only in the
tops' rows:

.. list-table::
   :header-rows: 1

   * - Figure (``bridge`` and ``bridge_revb``)
     - Before
     - After
   * - ``setup_slack_ns``
     - 0.014812 and 0.014812
     - 0.005788 and 0.005788
   * - ``hold_slack_ns``
     - 0.005692 and 0.005692
     - 0.008522 and 0.008522
   * - ``power_mw``
     - 333.191 and 333.21
     - 333.044 and 333.067

The stripes' rows were already run 37's figures and did not change. The
runs were not made with ``--release``.
