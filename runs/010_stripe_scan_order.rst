Stripe hold buffers and scan order
==================================

Run 13 passed sign-off with 16,438 routed cells and 59.2% of the core, 0.2
points over the band that ``make check-final`` allows around 56%. Placement
held 56.0%. The 3.2 points in between came from the clock tree and from 4,273
hold buffers (371 um2). The hold buffers were traced from their outputs to the
pins they feed: 3,275 fed only scan inputs (``SI``), 439 scan inputs and
logic, 475 logic or data inputs alone and 84 the bank pins. None fed
``scan_en``.

The flow change of runs 17 and 18 is not in the flow, since run 18 misses
setup at sign-off (below). It stands as ``runs/010_stripe_scan_order.patch``,
which ``git apply`` puts on the flow of commit 939892d (run 13's stripe flow)
to repeat the runs, and is the starting point of the next stripe run.

Cause
-----

A scan link is a flip-flop's ``QN`` wired straight to the next ``SI``. At the
fast corner an ``SDFHx1`` takes about 38 ps from clock to ``QN``. Hold needs
8 ps of uncertainty, the scan input's hold time of about 5 ps, and the gap
between the late and early derates (1.05 and 0.95) on every clock buffer below
the point where the two clock paths part. The chains were cut by location
after placement, and neighbours on a chain often sat under different clock
gates, so their paths parted at the top of the tree. In a first trial the
chains were ordered by clock arrival, which left 1,996 scan inputs under 5 ps
of hold slack against 1,760 before. One of its links, between two flip-flops
4.6 ps apart in early arrival:

.. code-block:: text

   Startpoint: u_output_fifo.fifo_data[709]$_DFFE_PP_ (via gate _16354_)
   Endpoint: data_pair$_DFFE_PP_ (via gate _16363_)
     211.1   data arrival time (clock 173.0, QN +37.9, wire +0.1)
     210.5   capture clock (late)
       8.0   clock uncertainty
      -7.3   clock reconvergence pessimism
       4.7   library hold time
     215.8   data required time
      -4.8   slack (VIOLATED)

Equal arrival does not help while the two paths part high in the tree. A
common path does.

Fix
---

``flow/scripts/scan_reorder.tcl``, run from the tree step's hook before any
hold repair, walks each clock's tree from its port and cuts the walk into the
clock's chains. A leaf's flip-flops follow each other in a nearest-neighbour
path, and among the branches of a net the nearest one within 10 ps of the
latest one left comes next. Each chain keeps its ports, its clock and its
length (473 and 474 on ``clk``, 82 on ``ring_clk``), and a synchroniser's
first stage still stands directly ahead of its second. Scan inputs under 5 ps
of hold before repair fell from 1,760 to 3, and all hold misses from 1,233 to
157 (run 18, tree step). The scan wiring grows from about 6,400 to 20,400 um
between cell origins, and global routing from 199,940 to 214,896 um.

The same hook rebuilds each bank's clock chain. Each bank tries one to six
stages of ``BUFx24``, ``BUFx16f`` or ``BUFx12f`` and keeps the one nearest the
flip-flops' mean arrival, and the chain now starts beside the clock gate's
pin. Global route asks for 22 ps of hold at flip-flop pins and 35 ps at bank
pins (derivation below).

Run 17 also delayed early leaves of the tree by a copy of their driver, and
took its bank buffers down to ``BUFx4``. Both made the skew worse, and a
leaf buffer on ``read_enable[2]`` cost 13.8 ps of setup into bank 5 after
routing. Its routed hold repair was stopped and both were taken out for run 18.

Figures
-------

Cells are standard cells without taps, as the README counts them, and the
area is their area. Utilisation is cells, taps and banks over the core, as
``scripts/check_floorplan.tcl`` computes it. Hold misses count endpoints under
0 ps at either corner. The intermediate rows come from the tree step's log
(``FLW-0976``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 17
     - Run 18
   * - Placement (one database)
     - 11,413 cells, 2,241.2 um2, 56.0%
     - same
     - same
   * - Tree, before repair
     - not recorded
     - 12,106 cells, 1,210 hold misses
     - 12,106 cells, 1,210 hold misses
   * - Banks clocked
     - not recorded
     - 12,274 cells (leaves delayed), 1,365 misses
     - 12,163 cells, 1,233 misses
   * - Chains reordered
     - not done
     - 131 misses
     - 157 misses
   * - Tree repair (5 ps)
     - 14,195 cells, 2,683.9 um2, 2,049 hold buffers, 58.3%
     - 12,433 cells, 2,538.6 um2, 155 hold buffers, 57.5%
     - 12,447 cells, 2,501.2 um2, 272 hold buffers, 57.3%
   * - Global route repair
     - 16,382 cells, 2,848.6 um2, 4,217 hold buffers, 59.1%
     - 13,099 cells, 2,593.2 um2, 778 hold buffers, 57.8%
     - 13,254 cells, 2,565.7 um2, 1,051 hold buffers, 57.7%
   * - Routed (run 13 after its routed hold repair)
     - 16,438 cells, 2,852.7 um2, 4,273 hold buffers, 59.2%
     - 13,099 cells, 57.8%, before its routed repair, which was stopped
     - 13,254 cells, 2,565.7 um2, 1,051 hold buffers, 57.7%, routed repair not run

.. list-table::
   :header-rows: 1

   * - Timing
     - Run 13
     - Run 17
     - Run 18
   * - Global route, setup (slow) and hold (fast)
     - -1.5 ps, +10.5 ps
     - +0.7 ps, +13.8 ps
     - -14.5 ps, +19.1 ps
   * - Routed, flow extraction, before the routed repair
     - +14.7 ps, -7.5 ps
     - -13.8 ps, -9.3 ps
     - -22.2 ps, +6.9 ps
   * - Sign-off, setup (``func``, SS) and hold (FF)
     - +14.7 ps, +0.8 ps (after its routed repair)
     - not run
     - -22.2 ps (32 endpoints, 231 ps in all), +3.6 ps
   * - Clock skew ``clk``, routed, slow and fast
     - 58.7 ps, 50.0 ps
     - 67.1 ps, 59.6 ps (flow extraction)
     - 52.7 ps, 45.7 ps
   * - Detailed route wire length and time
     - 172,956 um, 73 min
     - 64 min, 0 violations
     - 187,930 um, 72 min, 0 violations

Run 18 fails sign-off on setup. Its worst path runs from ``read_enable[2]``
on the ungated register tree into bank 7's write data, through two hold
buffers that the global route repair added for the bank pins' 35 ps:

.. code-block:: text

   0.3231   read_enable[2]$_SDFF_PP0_/CLK
   0.8919 v hold4442/Y (BUFx2_ASAP7_75t_R)          +33.6 ps
   1.1268 v hold4652/Y (BUFx2_ASAP7_75t_R)          +96.6 ps, 25.6 fF
   1.1640   data arrival time at wd_in[18]
   1.2248   bank 7 clock, through four BUFx16f
   1.1418   data required time
  -0.0222   slack (VIOLATED)

A ``BUFx2`` driving the wire to the bank pin costs about 97 ps here. The
extra 13 ps of hold at the bank pins is therefore too much on the write data
path, whose setup the repair at global route saw at -14.5 ps and did not
recover. Sign-off also found one slew of 323.6 ps against 320 ps, at
``u_output_fifo.pack_data[5]`` ``SI``, at the end of a long scan link.

``signoff run signoff/stripe.toml`` on run 18's routed database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 355 s
         fail slew/func/SS: 1 pins over; worst u_output_fifo.pack_data[5]$_DFFE_PP_/SI 0.3236 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 355 s
         fail setup/func/SS: -0.022156 ns (at least 0), read_enable[2]$_SDFF_PP0_/QN to u_bank_array.store[7].u_bank.u_macro/wd_in[18]; 32 of 8682 endpoints miss, by 0.2312 ns in all
   PASS  ir           2 of 2 items passed, 524 s
   PASS  drc          3 of 3 items passed, 733 s
   SIGNOFF FAIL stripe (not signed off): 22 passed; failed: gatesim, size, equiv, slack, electrical, record

Hold reads +3.6 ps at FF and +8.4 ps at SS, the static drop 0.245%, the
utilisation 57.7%, the wire 187,931 um. ``record`` fails because the figures
differ from run 13's record. ``size``, ``equiv`` and ``gatesim`` stopped
because ``build/stripe/synth.v`` was missing from this build. Run again once
it was copied in (``--only size,equiv,gatesim``):

.. code-block:: text

   PASS  size         2 of 2 items passed, 12 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  gatesim      16 of 16 items passed, 194 s

Hold margin at global route
---------------------------

The hold slack of every endpoint at the fast corner was read twice on run 13:
from its global route database with the global route estimate, and from its
routed database with the flow's extraction. Both reproduce the flow's own
figures (+10.49 ps and -7.52 ps). Of the endpoints within 30 ps at global
route, the routed slack was lower by:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 13 count
     - Median loss
     - 99%
     - Largest
     - Run 17 largest
   * - Scan inputs
     - 1,722
     - 0.3 ps
     - 7.8 ps
     - 13.2 ps
     - 20.6 ps (3,041 endpoints, 99% within 2.5 ps)
   * - Other flip-flop inputs
     - 250
     - 0.6 ps
     - 16.0 ps
     - 16.6 ps
     - 17.9 ps
   * - Bank pins
     - 191
     - 8.9 ps
     - 28.6 ps
     - 29.5 ps
     - 23.6 ps

The routed stripe must keep 5 ps of hold, since flat timing at the top reads
a block's hold a few ps worse than the block alone. Global route therefore
asks for 5 + 17 = 22 ps (``HOLD_SLACK_MARGIN``), and for 13 ps more at the
bank pins (``STRIPE_BANK_HOLD_EXTRA``), given as extra hold uncertainty on the
bank clock pins for the repair and taken off before the constraints are
written. A uniform 35 ps was tried first. It found 4,234 endpoints under the
margin, most of them scan links within one leaf, which keep about 25 ps, and
was stopped.

On run 17, 8 endpoints came out of routing under 5 ps, 4 of them negative,
all bank enables (``we_in`` and ``ce_in``) that the global route repair had
left at 13.8 to 17.4 ps, short of its 35 ps, because the pick loop's setup
bounds them. The margin held everywhere else.

Clock skew
----------

The skew was judged at the global route estimate, without derates, in
sessions that build the tree and route it globally from the placed database
(``clock_tree_synthesis`` and the hook as in the flow, then ``global_route``
and ``estimate_parasitics -global_routing``). The spread counts the
flip-flops and the banks of ``clk``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow corner
     - Fast corner
   * - Tree builder alone, banks unclocked
     - 39.0 ps
     - 32.2 ps
   * - Run 13's global route database
     - 49.7 ps
     - 39.9 ps
   * - Run 17's global route database
     - 54.7 ps
     - 43.3 ps
   * - Bank chains as in run 13, no leaf delays
     - 61.0 ps
     - 48.6 ps
   * - Chains from the gate's pin, buffers down to ``BUFx4``
     - 40.3 ps (flip-flops), banks up to 68 ps late
     - 31.8 ps (flip-flops)
   * - Chains from the gate's pin, ``BUFx24`` to ``BUFx12f`` (run 18)
     - 46.3 ps
     - 36.8 ps
   * - The same with the leaf delays of run 17
     - 54.8 ps
     - 39.7 ps

The first buffer of each bank chain used to stand a fraction of the way to the
bank, so the gate's net carried that wire, and the gate's flip-flops
(``_16352_``, 96 of them) became the latest of the stripe. Weaker bank
buffers matched the registers in the tree step's estimate and came late at
global route. The remaining spread is between the gated groups that the tree
builder leaves about 40 ps apart. The leaf delays were judged on the tree
step's estimate and overshot at global route.

Scan enable
-----------

The flow already gives ``scan_en`` its shift budget: ``constraints/stripe/flow.sdc``
sets its late input delay to the functional period less half the 10 ns shift
period. On run 13 the smallest setup slack at any ``SE`` pin was 3,716 ps at
global route and 3,785 ps routed, the smallest hold slack 43.0 ps and 31.2 ps,
and no hold buffer fed an ``SE`` pin. No repair work went to ``scan_en``, so
the constraint was left as it is.

Checks on run 18
----------------

``make check-final FINAL_LEVELS=stripe`` passes every item, utilisation
57.7% (``check_floorplan: all passed``). ``make scan-check-stripe`` shifts all
nine chains (``SCAN CHECK PASS: stripe, 9 chains``, lengths 473 and 474 on
``clk``, 82 on ``ring_clk``). ``make clock-report`` with sign-off's
parasitics reads ``clk`` 296.0 to 348.7 ps on the flip-flops and 313.2 to
323.8 ps on the banks at the slow corner, so 52.7 ps of skew, and fails its
35 ps budget as before.

Not done
--------

- The routed hold repair (``make stripe-eco``) was not run on run 18. The
  flow's extraction read +6.9 ps of hold at the fast corner, over the repair's
  5 ps, so it would have added nothing, but sign-off read +3.6 ps.
- Setup at sign-off is missed by 22.2 ps (above). The next run should lower
  ``STRIPE_BANK_HOLD_EXTRA`` or keep the repair's hold buffers off the write
  data pins, and buffer long scan links at the launching flip-flop.
- The skew stays above the 35 ps of the timing plan. The gated groups that the
  tree builder leaves about 40 ps apart were not balanced.
- The reorder leaves one buffer without loads (``rebuffer4016`` in run 18),
  which fed a scan input before.
- Run 17's routed repair was stopped, and run 17 was not signed off.
- Sign-off's ``size``, ``equiv`` and ``gatesim`` groups ran apart from the
  whole run (above), so no single run shows all groups.
