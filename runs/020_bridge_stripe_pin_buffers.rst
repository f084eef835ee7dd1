Run 34: a buffer at each stripe's clock pin
===========================================

Run 28's flat timing missed hold at FF on a scan input into stripe 0, where
sign-off on the stripe's Liberty views passed (run record 019). This record
traces the difference, and run 34 builds the top again with the cause
removed.

The difference between the views and flat timing
------------------------------------------------

Both sessions timed the same routed top of run 28 at FF in ``shift``, one
with the stripe's views (``TIMING_LEVEL=views``) and one flat with the
stripes' netlists and extraction (``TIMING_LEVEL=bridge``), through
``scripts/timing_load.tcl``. The path runs from the port ``scan_in[3]`` into
``u_stripe0`` and ends on the scan input of
``u_output_fifo.fifo_data[789]``:

.. list-table::
   :header-rows: 1

   * - Figure (FF, ``shift``)
     - Views
     - Flat
   * - Slew at ``u_stripe0/clk``
     - 101.5 ps
     - 109.7 ps at the stripe's first buffer
   * - Delay of the stripe's first tree buffer ``clkbuf_0_clk``
     - 19.3 ps, with an ideal edge (the stripe alone, as its views are written)
     - 37.5 ps
   * - Hold requirement inside the stripe (clock arrival plus hold time less data delay, from the pin)
     - 102.0 ps (the view's ``hold_rising`` arc)
     - 129.9 ps
   * - Slack
     - +14.1 ps (sign-off), +15.5 ps (this session)
     - -7.4 ps

The view is written with an ideal edge at the stripe's clock pin, since a
driving cell there would be counted into every arc (``signoff help
closing``). The top drove each pair of stripe clock pins from one buffer
midway between them, about 69 um from each, so the edge at the pin was
101.5 ps long at FF. The stripe's first buffer then took 18 ps more than the
view counts, and its flip-flops were clocked later than the top's sign-off
assumed. Timed alone with a 105 ps input transition on ``clk``, the stripe
clocks ``fifo_data[789]`` 19.7 ps later than with an ideal edge, which is
most of the 27.9 ps gap. The rest was not split further; the early derate
of the top's constraints, which flat timing applies to the stripe's data
path and the view's check arc does not carry, accounts for about 3.6 ps of
it. The stripe timed alone on the flow's extraction and on sign-off's gave
the same slack on this path (+40.5 ps).

The change
----------

Commit 69703d5 ends each trunk of the stripes' clock with one buffer for
each stripe, 4 um below its clock pin (``flow/scripts/bridge_cts.tcl``), so
that the four pins are reached through the same four stages. Nothing else
in the flow changed.

Run 34
------

Run 34 is run 28's clone resumed with ``SIGNOFF_RESUME=1`` on commit
69703d5, at 12 threads (``NUM_CORES=12``, ``JOBS=3``). The stripe's build
steps were kept, since its fingerprint (eb35591ab163cbc3) did not change,
and the top's placement was kept by the flow's file targets; the top was
built again from its clock tree, from 20:26 to 22:56. Its cell area came out
2.1% under the figure in ``runs/signoff.csv`` (4,119.0 against 4,207.9 um2),
so ``make signoff`` was stopped as the top's sign-off began, the top's
figures were written with ``signoff run --only placement,routing --record``
for ``bridge`` and ``bridge_revb`` (commit 74bb9b7), and the run was resumed
on that commit, which changes only ``runs/signoff.csv``, so that every
sign-off step and own check ran on it.

The tree step's own estimate at placement put the stripes' clock pins
22 ps later at SS and 2 ps later at FF than in run 28 (FLW-0955), and the
top's registers 25.7 ps and 38.4 ps ahead of the stripes' registers; as in
run 28, its delay chain gave no better balance, so none was inserted.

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
   * - clock tree
     - -604.7
     - -42921.1
     - -565.1
     -
     -
     - 4037.3
     - 32143
     - 0:07
   * - global route
     - +0.1
     - 0.0
     - +0.1
     - 0
     -
     - 4287.5
     - 34547
     - 0:04
   * - detailed route
     -
     -
     -
     -
     - 0
     -
     -
     - 0:35
   * - finish
     - -31.3
     - -678.9
     - -9.5
     -
     -
     - 4287.5
     - 34547
     - 0:04
   * - routed repair (eco)
     - -54.0
     - -1500.4
     - -1.8
     -
     -
     - 4329.1
     - 35003
     - repair not timed, report 0:04
   * - routed repair (eco2)
     - -21.1
     - -56.8
     - +6.4
     -
     -
     - 4339.3
     - 35126
     - repair not timed, report 0:04
   * - routed repair (eco3)
     - +5.8
     - 0.0
     - +6.4
     -
     -
     - 4339.3
     - 35126
     - repair not timed, report 0:04

The stages before the tree are run 28's own. At global route the top read
+0.1 ps of setup and +0.1 ps of hold, where run 28 read -1.5 ps and
-5.2 ps. The first routed repair added 456 cells (262 hold buffers; run 28
787 and 602), the second 123 (97 hold buffers), and the threshold swaps
changed 27 cells in their first round and stopped after the second:

.. code-block:: text

   [INFO FLW-0970] Round 1: setup -21.1 ps, hold +8.5 ps, TNS -56.8 ps
   [INFO FLW-0973] Round 1 swapped the threshold of 27 cells
   [INFO FLW-0970] Round 2: setup +5.8 ps, hold +8.5 ps, TNS 0.0 ps
   [INFO FLW-1134] No more swaps after round 1

The stripes' clock pins
-----------------------

Timed on the views with sign-off's extraction of run 34's top
(``TIMING_LEVEL=views``, ``shift``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at FF
     - Arrival at FF
     - Slew at SS
     - Arrival at SS
   * - ``u_stripe0/clk``
     - 11.9 ps
     - 162.9 ps
     - 20.4 ps
     - 292.2 ps
   * - ``u_stripe1/clk``
     - 11.6 ps
     - 168.4 ps
     - 20.3 ps
     - 298.2 ps
   * - ``u_stripe2/clk``
     - 11.5 ps
     - 150.6 ps
     - 20.3 ps
     - 274.4 ps
   * - ``u_stripe3/clk``
     - 11.5 ps
     - 149.8 ps
     - 20.2 ps
     - 273.4 ps

Flat, the stripe's first buffer now takes 21.5 ps (19.3 ps in the view),
and the path from ``scan_in[3]`` to ``fifo_data[789]`` reads +18.6 ps flat
and +21.8 ps on the views (-7.4 ps and +14.1 ps in run 28).

The west trunk's pins arrive 13 to 18 ps after the east trunk's at FF,
where the tree step's placement estimate put all four within 2 ps; the
trunks' wires were not compared further.

The ring clock's pins were not changed: ``u_stripe0/ring_clk`` still sees
91.9 ps of slew at FF and 98.1 ps at SS, from a leaf of the stock tree about
106 um away, while the other three see 11.7 to 30.1 ps. Flat timing passes on
the ring clock's paths; the same view error applies to them.

Flat timing
-----------

``make flat-timing`` on run 34 (the top with the stripes' netlists and
sign-off's extraction of both levels):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
     - Worst hold path
   * - A
     - +5.8 ps
     - +1.6 ps
     - ``u_stripe2/out_data[29]`` to ``u_stripe_merge.word_data[2][29]``
   * - B
     - +5.5 ps
     - +1.8 ps
     - the same

Revision B's figures come from ``make flat-timing`` with revision B's
netlists and extraction, the target that commit 0a6f0b7 later names
``flat-timing-revb``; on run 28 the same session missed hold by 7.5 ps in
``shift`` and 4.3 ps in ``func``. The worst hold path across the boundary
now leaves a stripe rather than entering one: the stripes' flip-flops are
clocked earlier flat than before, and the top's hold margin on paths out of
the stripes is 1.6 ps flat.

Sign-off
--------

``make signoff`` resumed on 74bb9b7 ended with ``signoff: 8 passed, 1
failed: own-checks``. ``signoff run --release`` ran on the same commit and
builds, in the same clone, after the run's build steps.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Setup at SS
     - Hold at FF
     - ``signoff run --release``
   * - ``stripe``
     - SIGNOFF PASS, 28 passed
     - +8.3 ps
     - +12.7 ps
     - SIGNOFF PASS
   * - ``stripe_revb``
     - SIGNOFF PASS, 29 passed (54 cells added, 0 moved)
     - +6.6 ps
     - +10.9 ps
     - SIGNOFF PASS
   * - ``bridge``
     - SIGNOFF PASS, 29 passed
     - +5.8 ps
     - +8.5 ps
     - SIGNOFF PASS
   * - ``bridge_revb``
     - SIGNOFF PASS, 29 passed
     - +5.8 ps
     - +8.5 ps
     - SIGNOFF PASS

``lock`` is not applicable in the clone, which has no locked copy beside
it; ``signoff lock`` passes on the project itself. The top's figures from
sign-off: 27,565 placed cells, cell area 4,119.0 um2, 308,205 um of wire,
clock slew 36.2 ps at its worst flip-flop pin, static drop 2.21% on VSS and
2.33% on VDD, 333.0 mW, ``clk`` skew 181.6 ps (run 28: 27,927 cells,
4,146.6 um2, 35.5 ps, 194.6 ps).

Own checks: ``check-final`` passes (the stripe at 57.7% of its core; the
top at 24.7% of its free area, known miss R13), ``ir-sum`` passes (2.58% on
VDD, 2.44% on VSS for both levels), ``flat-timing`` passes (above),
``cg-enables`` and ``report-pick`` pass (+8.3 ps into the bank pins), and
``clock-report`` fails:

.. list-table::
   :header-rows: 1

   * - Relation (``func``, SS)
     - Run 34
     - Run 28
   * - ``clk`` within each stripe
     - 50.8 ps
     - 50.8 ps
   * - ``clk`` within the top
     - 129.9 ps (76.0 ps at FF)
     - 141.8 ps
   * - ``clk`` across the stripes' ports
     - 83.4 to 109.8 ps (58.7 to 73.7 ps at FF)
     - 69.8 to 113.4 ps
   * - ``ring_clk`` within the top
     - 183.4 ps
     - 196.6 ps
   * - ``ring_clk`` across the stripes' ports
     - 49.6 to 108.7 ps
     - 77.6 to 120.6 ps

The clock report puts each stripe's first clock cell 261 to 285 ps after
the port at SS and finds that an entry 32 to 59 ps earlier would centre the
stripes' port registers on the top's. The tree step's delay chain between
the top's registers and the stripes inserted no buffer (above), and the
pin buffers made the stripes' entry later at SS.
