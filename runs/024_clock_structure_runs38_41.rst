Runs 38 to 41: the top's designed clock structure
=================================================

Commits ffa939f to 4d9e5c0 built the top's clock trees as designed
structures, an equal-branch spine under each clock with its nodes under the
stripes' clock pins, taps at a quarter of the stripe pitch and every branch
padded to the stripes' port registers, and raised the routed repairs' hold
margins. The aim was the timing plan's 35 ps of clock skew (pending rows
``stripe_clock_skew`` and ``bridge_clock_skew``). No run of that flow passed
sign-off. The top is built again with release 1.0's tree and repairs from
commit 269d415 on, and the scripts of these runs are kept in
``flow/tree_structure``.

Every run started from run 37's placement of the top, on run 37's stripe and
views, in a clone of the commit named. The databases and logs of these runs
were under the development machine's build folder and did not survive it, so
the figures below are those written down during the runs, and no report
lines can be quoted beyond them.

What each commit changed
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ffa939f
     - The spine, taps and pad chains (``bridge_clock_structure.tcl``,
       ``bridge_clock_balance.tcl``); the stripe's views carry its port
       registers' clock arrivals; the clock gates' enables checked at the tree
       step and global route
   * - 28c8076
     - A threshold swap that costs hold is undone instead of stopping the
       flow, with a hold floor of 10 ps across the stripes' edges
   * - 0d1e87a
     - ``ring_clk``'s root run repeated every 70 um; leaf buffers farther than
       10 um from the middle of their flip-flops moved there; the second
       repair's hold margin raised from 10 to 12 ps
   * - ef8eb73
     - Both routed repairs keep 25 ps more hold on ``ring_clk`` paths
   * - 5402c46
     - The swaps' hold floor across the stripes' edges raised to 12 ps
   * - 4d9e5c0
     - The enable check on the routed database ahead of its repairs reports
       without stopping

Run 38
------

Run 38 is the flow of ffa939f at 11 threads, from the tree step to sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Clock tree step
     - +0.27
     - +9.92
     - 1,640 hold buffers, 4 min
   * - Global route
     - -1.23 (``panel_te`` port budget only)
     - +1.20
     - 0 overflow, 29 buffers, 5 min
   * - Detailed route
     -
     -
     - 0 violations, 44 min
   * - First repair (own view)
     - -54.88 to +30.07
     - -1.71 to +10.01
     - 325 cells, 168 hold buffers
   * - Second repair (sign-off's extraction of the first)
     - +2.06 to +21.28
     - +3.02 to +10.03
     - 82 cells, 8 resized, 2 swapped
   * - Threshold swaps
     - +9.6
     - +8.1
     - no swap
   * - Sign-off
     - +9.56
     - +8.14
     - 27,265 cells, 4,182.1 um2

Sign-off failed on two checks:

- ``electrical``: the input of ``clkstruct_ring_clk_node`` saw 362.4 ps of
  slew at SS (358.3 ps at TT, 358.4 ps at FF) against 320 ps. The root of
  ``ring_clk`` drove the 194.7 um to the spine's centre alone, and the
  placement estimate saw none of that slew.
- ``clocks``: 7 of 4,665 clock pins saw up to 60.9 ps of slew at TT against
  60 ps, the flip-flops of ``u_parser`` under clock gate ``_39505_``, whose
  leaf buffer ``clkbuf_2_0_0__20958_`` stood 67.7 um from them.

Flat timing of the result (``make flat-timing``) passed ``func`` at +9.6 ps
of setup at SS and +6.0 ps of hold at FF, and failed ``shift`` at FF:
-7.1 ps from ``scan_in[17]`` into stripe 1 and -5.8 ps from ``scan_in[8]``
into stripe 0. Sign-off on the views read +16.0 ps for the first of them.
16.0 ps of the 23.1 ps gap came from the register that the port's budget
counts from (sign-off's at 413.6 ps, the flat session's at 397.6 ps) and
7.1 ps from the derates inside the stripe. A path out of stripe 1
(``u_stripe1/out_data[4]``) read 11.9 ps less hold flat than on the views
(+6.0 against +17.9 ps), where run 37's worst such gap was 6.9 ps.

``make clock-report`` on the final top gave setup pairs of ``clk`` up to
109.0 ps within the top and 67.8 to 86.2 ps across the stripes' edges,
``ring_clk`` 105.7 ps, and hold pairs at FF up to 57.5 ps and 43.3 to
51.8 ps, against 35 ps and 24 ps. The stripes' clock pins read 17.2 to
18.3 ps of slew at SS and 9.9 to 11.3 ps at FF (run 37: up to 98.1 ps at
stripe 0).

Runs 39 and 40: trials through global route
-------------------------------------------

Run 39 was a first set of trials of the same kind. Its figures were kept
only in a draft of this record that did not survive the development machine,
and they are not given here. The trials of run 40 changed one cause at a time
on run 37's placement and stopped at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome at global route
   * - A
     - Sink clusters of 12 and 20 um
     - the enable check stopped the flow at -0.7 ps
   * - B
     - ``ring_clk`` root repeated every 70 um
     - ``ring_clk`` registers 96.7 ps earlier (631.8 against 728.5 ps mean),
       ``clk`` spread 40.2 ps
   * - C
     - B and leaf buffers moved within 10 um
     - 74 leaves moved, 1,550 hold buffers, ``clk`` spread 63.4 ps,
       ``ring_clk`` 64.0 ps, setup -25.6 ps (``panel_te`` only), hold 0.0 ps
   * - D
     - B and leaf buffers moved within 30 um
     - 13 leaves moved, spreads 48.0 and 47.4 ps, setup -11.4 ps, hold
       +0.1 ps

A moved leaf buffer lengthens its parent's net, so the moves widened the
spread at global route. The router also put parts of one branch on M2 and M3:
the pin of stripe 0 read 317.2 to 337.4 ps at SS at global route across the
runs of one placement. Trial C became commit 0d1e87a.

Run 41
------

Run 41 is the flow of 0d1e87a, with ef8eb73 taken in during global route and
5402c46 during the first repair. Its tree step repeated trial C (+0.25 ps,
+9.91 ps, 1,550 hold buffers). At global route setup was -25.60 ps on the
``panel_te`` budget and hold 0.00 ps, with 22 hold buffers. Detailed routing
ended with 0 violations after 41 minutes.

The routed database ahead of its repairs then stopped the flow in its enable
check, at -4.4 ps into clock gate ``_39472_``. Setup elsewhere was still
below zero at that point, which the routed repairs mend and sign-off judges,
so commit 4d9e5c0 made that check report without stopping, and the run went
on from the routed database. The first repair took -67.41 ps of setup and
-6.39 ps of hold to +30.22 ps and +10.00 ps in its own view, with 552 cells
and 372 hold buffers. The second repair read -24.94 ps and -0.89 ps on
sign-off's extraction of that result and took them to +20.28 ps and +12.00 ps
in its own view, with 80 hold buffers. The session ended during its reroute,
and with it the run. Run 41 has no sign-off.

At its tree step, ``make clock-report`` gave setup pairs of ``clk`` up to
86.5 ps within the top and 71.9 to 78.0 ps across the stripes' edges,
``ring_clk`` 55.5 ps, and hold pairs at FF up to 55.0 ps.

Outcome
-------

The structure removed run 38's two sign-off misses at the tree step, but the
skew that it balances at the tree step does not survive routing: the clock
pairs of run 38's final top are no closer to 35 ps than release 1.0's, the
routed repairs lose up to 28 ps of setup between their view and sign-off's
extraction, and flat hold across the stripes' edges fell to -7.1 ps. With
two runs and no pass, the top goes back to release 1.0's flow, which passed
sign-off in runs 34 and 37. The clock skew rows stay pending.
