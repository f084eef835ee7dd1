The top's clock leaves and threshold swaps
==========================================

Run 23's top missed sign-off on two checks (run record 016): setup by
12.4 ps at SS and clock slew at TT (62.0 ps on 17 pins against 60 ps). This
record traces both to their causes, adds a fix for each to the flow, and
tries a routed repair that reroutes only the nets it changed.

Note that the swap stage as written here left the nets of every swapped
cell without wires (run record 018), so the sign-off figures read after the
swaps in this record (run 23's trial and run 29) are optimistic for setup
and pessimistic for hold. The swap stage read the same hold on the complete
database before any swap.

Clock slew at the leaves
------------------------

The 17 pins belong to two leaves of clock gate ``_39505_``, whose drivers the
tree builder left where its branches meet. The tree step's slew check reads
placement estimates, which charge a leaf's wire far less than the router
builds it, so neither leaf was split or moved. Figures are the worst
flip-flop clock slew at SS on each leaf of run 23:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Flip-flops
     - Driver to their centre
     - Placement estimate
     - Global-route estimate
     - Routed, sign-off's extraction
   * - ``clknet_2_1_0__20958_``
     - 11
     - 32.1 um
     - 34.4 ps
     - 96.2 ps
     - 64.9 ps
   * - ``clknet_2_0_0__20958_``
     - 10
     - 66.9 um
     - 68.2 ps
     - 59.2 ps
     - 64.8 ps

The second leaf read over the tree step's 50 ps limit, but as one group of
flip-flops it drew only the warning ``FLW-0965``. No other leaf's
flip-flops passed the limit at sign-off.

The tree step now moves the driver of every leaf whose loads are all
flip-flops to their centre, with its dummy loads, when it stands more than
``BRIDGE_CLOCK_DRIVER_REACH`` (15 um) from it. The long-wire repair that
follows buffers the driver's input net where needed.

Run 29 took run 23's placed top through the tree step and global route with
this change, at 6 threads. The step moved 44 drivers, up to 65.8 um. At
global route the worst flip-flop leaf read 42.6 ps at SS against 96.2 ps in
run 23, and after detailed routing the worst flip-flop clock pin read
40.9 ps at SS on the flow's extraction (66.7 ps in run 23). Setup at global
route was -1.5 ps (run 23 +0.6 ps), hold -5.2 ps (+0.1 ps), with no
overflow.

Threshold swaps on the routed top
---------------------------------

The second routed repair reads sign-off's extraction of the first repair's
result, but the nets it changes have no parasitics in that session
(``EST-0027``, wire load models, so no wire at all), and it reroutes every
signal net afterwards. In run 23 it read +20.2 ps and sign-off -12.4 ps.

A third repair, ``make bridge-eco3``, now follows it in ``bridge-final``.
``make bridge-eco2-parasitics`` extracts the second repair's result as
sign-off does, and ``flow/scripts/bridge_eco_swap.tcl`` lets
``repair_timing`` swap thresholds only, with every clock net held. A swap
keeps the cell's layout, so no cell moves and no wire changes, and the
stage fails if any cell changes in another way or if hold falls below 5 ps.
On run 23's top:

.. code-block:: text

   [INFO FLW-0970] Before the swaps: setup -12.4 ps, hold +6.6 ps, TNS -30.5 ps
   [INFO FLW-0970] After the swaps: setup +5.7 ps, hold +6.6 ps, TNS 0.0 ps
   [INFO FLW-0973] Swapped the threshold of 8 cells

``signoff run --only slack,clocks`` on the result read setup +5.8 ps at SS
and hold +6.3 ps at FF. The slack check failed only because the pending row
``bridge:slack`` no longer had a miss under it, and the clock slew miss stood
unchanged, since no wire moved.

Run 29 routed and repaired
--------------------------

Run 29 went on from global route through detailed routing, the finishing
steps and the routed repairs, at 6 threads. The clock tree row is the
builder's own report, ahead of the tree step, and the finish row the routed
database before the first repair.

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
     - 0:09
   * - global route
     - -1.5
     - -6.0
     - -5.2
     - 0
     - 
     - 4294.5
     - 34621
     - 0:06
   * - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 1:22
   * - finish
     - -31.7
     - -277.9
     - -11.8
     - 
     - 
     - 4294.5
     - 34621
     - 0:06
   * - routed repair (eco)
     - -12.7
     - -97.3
     - -35.3
     - 
     - 
     - 4359.2
     - 35408
     - repair not timed, report 0:06
   * - routed repair (eco2)
     - -5.9
     - -7.1
     - -1.2
     - 
     - 
     - 4365.9
     - 35479
     - repair not timed, report 0:05
   * - routed repair (eco3)
     - +7.7
     - 0.0
     - -1.2
     - 
     - 
     - 4365.9
     - 35479
     - repair not timed, report 0:06

After detailed routing the worst flip-flop clock pin read 40.9 ps at SS on
the flow's extraction, against 66.7 ps in run 23, with no router violation.
The first repair's reroute of every signal net left setup at -12.7 ps and
hold at -35.3 ps (run 23: -71.9 ps and -10.5 ps). The second repair, on
sign-off's extraction of that result, read +19.9 ps and +10.0 ps after
adding 71 cells, resizing 25 and swapping 71, and then routed all 27,270
signal nets again, and the router changed 153 of the 719 clock nets. On
sign-off's extraction of that result the swap stage read setup -5.9 ps and
hold -0.7 ps, and its 10 swaps took setup to +7.3 ps with hold unchanged:

.. code-block:: text

   [INFO FLW-0970] Before the swaps: setup -5.9 ps, hold -0.7 ps, TNS -7.1 ps
   [INFO FLW-0970] After the swaps: setup +7.3 ps, hold -0.7 ps, TNS 0.0 ps
   [INFO FLW-0973] Swapped the threshold of 10 cells

So the second repair's reroute took 10.7 ps of hold that it had repaired,
which the swaps cannot give back, since they only speed cells up.
``signoff run --only slack,clocks`` on the result:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -0.00067 ns (at least 0),
                 u_rs_decoder.entry_data2[56]$_DFFE_PP_/QN to u_descrambler.delay39[4]$_DFFE_PP_/SI;
                 2 of 10111 endpoints miss, by 0.000928 ns in all
   FAIL  clocks  fail pending/*: nothing fails under the pending row bridge:clocks: remove the row
   figures: period_ns=0.94118 setup_slack_ns=0.007694 hold_slack_ns=-0.00067

The clock slew check now passes (it fails only on its pending row, which no
longer has a miss under it), setup passes at +7.7 ps, and hold misses by
0.7 ps on two scan links in both modes. The worst of them runs from
``u_rs_decoder.entry_data2[56]`` through the hold buffer ``hold9170``
(``BUFx2``), and every cell on the three worst hold paths already has the
regular threshold, the slowest that the flow loads, so no swap can mend
them. They need cells added after the last reroute, routed on their own.

Rerouting only the changed nets
-------------------------------

Run 30 tried the routed repair that the closing guide describes, on run 23's
first repair result. The repair session wrote a DEF with only the changed
nets' wires removed. A scratch session read it, made every other routed net
special, and routed the rest, and the routes were spliced back into the
patched database. The scripts are in ``runs/017_def_reroute_trial.patch``,
which applies to commit 087f216's flow. The route and release steps ran by
hand with the target's commands, not end to end through ``make``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, second repair
     - Run 30
   * - Nets routed
     - 27,118
     - 316
   * - Clock nets kept
     - 568 of 719
     - 716 of 719
   * - Detailed route
     - 52 min, one route, 12 threads
     - 65 min, three rounds, 4 threads
   * - Router violations at the end
     - 0
     - 0
   * - Sign-off setup at SS
     - -12.4 ps, 6 endpoints
     - -11.9 ps, 3 endpoints
   * - Sign-off hold
     - +6.6 ps
     - +6.4 ps

Held nets caught in the router's violations had to be freed and routed in
later rounds (18 after the first round, 4 after the second). Keeping the
wires changed the result by 0.5 ps, so the reroute is not what took the
margin, and the flow keeps its full reroute followed by the threshold swaps.
The router's first passes still sweep the whole die, so three rounds saved
no time.

What failed or was not checked
------------------------------

- Run 29 ran the tree step at 6 threads on run 23's placement, which was
  placed at 12, so its figures are a trial and not those of a ``make
  signoff``.
- The swap stage fails if swaps lower hold below 5 ps, but it does not undo
  a swap that does.
- In run 30, 72 nets whose pins did not change lost their wires during the
  repair session's placement or incremental global route, and were routed
  again. The cause was not traced.
- Run 29's sign-off ran the slack and clocks checks only, not a whole run.
- ``make signoff`` was not run on this flow in this record. Run 28, the
  clean ``make signoff`` of commit e23a446, built the stripe (identical
  netlist to runs 22 and 23) and was stopped before the top, whose flow
  changed after that commit.
