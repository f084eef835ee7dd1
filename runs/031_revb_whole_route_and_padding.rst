Revision B's stripe on estimated wires with a whole global route, and the top's cell padding
============================================================================================

This record covers run 51, revision B's stripe ECO of commit 807d653 on
run 50's routed revision A stripe (run record 030), which passed sign-off
once its pending rows were taken out, trial t5, the top of commit 807d653
with one site of padding on each side of every cell in detailed placement,
whose detailed route came down to 109 violations in four passes, and trial
t6, t5's tree database routed with M2 kept freer at global route. No RTL
changed, and no flow change of the top was committed.

Revision B's stripe: the repair on estimated wires, then a whole global route
-----------------------------------------------------------------------------

Run record 030 found the cause of revision B's misses (the repair read
sign-off's extraction of revision A, which has no wires for the patch's
nets) and a repair on wires estimated from placement that reached +5.2 ps,
but its incremental global route took none of the changed nets. Commit
807d653 puts that estimate and repair back into
``flow/scripts/stripe_revb_eco.tcl`` (as in ``runs/030_revb_estimate_trial.patch``)
and replaces the incremental global route by a whole ``global_route
-allow_congestion`` after the new and resized cells are placed. Every signal
net's wires were already taken up for the detailed route (``REVB_REROUTE =
all``), so the whole route costs the detailed route nothing more; the clock
nets keep their wires. The ECO now stops (FLW-0967) if a net with two or
more pins has no guides after that route.

Run 51 ran ``make stripe-revb-final``, ``make stripe-revb-views`` and
``signoff run signoff/stripe_revb.toml -j 3`` at 8 threads in a scratch copy
of the working tree of commit 807d653, whose ``build/stripe`` was run
50's final stripe (commit 88dafa0, the same stripe files) and whose
parasitics were run 50's sign-off extraction
(``STRIPE_REVB_PARASITICS``). The ECO's own lines::

  [INFO FLW-0987] Patch created 122 cells
  worst slack max -158.85        (estimate of the 369 changed nets, before repair)
  [INFO FLW-0968] Estimated the wires of 369 nets from placement
  worst slack max 5.17           (after repair)
  worst slack min 7.45
  [INFO FLW-0989] Cells added 139, resized 15, removed 159
  [INFO FLW-0990] Rerouting 13446 nets, 474 of them with changed pins
  [INFO FLW-0966] Every net with two or more pins has a global route

The detailed route left 9,898, 1,646, 1,226, 41, 5, 4, 3, 3 and 0
violations in 1 h 48 min at 8 threads (the flow of commit 88dafa0: 9,823
and so on to 0 in about 1 h 35 min at 10 threads), and every net was routed.
After the new extraction the worst setup slack read -6.77 ps, and the
threshold step kept 57 swaps to LVT. That step's own session then read
-945.49 ps after its first round, while the database that it wrote reads
+8.63 ps in the flow's final report and in a fresh session that loads it
with the same extraction and constraints. The cause of that reading was not
found; the swaps were judged one at a time against it, and sign-off judges
the result. The whole step took 2 h 0 min; the views 1 min.

Sign-off (``signoff run signoff/stripe_revb.toml -j 3``, 32 min) passed every
check but two, which failed only because the pending rows of commit 88dafa0
had nothing left to cover::

  FAIL  electrical   13 of 14 items passed, 241 s
          fail pending/slew/*: nothing fails under the pending row stripe_revb:electrical:slew/*: remove the row
  FAIL  slack        36 of 37 items passed, 242 s
          fail pending/setup/func/SS: nothing fails under the pending row stripe_revb:slack:setup/func/SS: remove the row
  OPEN  record       18 of 19 items passed, 0 s
          fail eco_cells_added_or_moved: 149, recorded as 54 (within 1.08) [open: ...]
  SIGNOFF FAIL stripe_revb (not signed off): 26 passed; failed: slack, electrical; open: record; not applicable: lock, antenna, rebuilt, levels, faults

Its figures: setup +8.6 ps (``func``, SS), hold +9.6 ps (FF), 145 cells
added, 4 moved (149 against the limit of 250), 70 resized, 165 removed,
13,380 cells placed, 2,585.7 um2, 57.8%, IR drop 0.29%, 0 router and 0 DRC
violations, clock slew 33.4 ps. The three rows ``stripe_revb:slack``,
``stripe_revb:electrical`` and ``stripe_revb:record`` were taken out of
``signoff/pending``, and a second sign-off with ``--record`` on the same
files (``-j 4``, 26 min) passed and wrote revision B's 17 figures into
``runs/signoff.csv``::

  SIGNOFF PASS stripe_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

CI (``.ci/run`` on a clean clone, empty home, ``JOBS=3``) passed on commit
807d653: 14 passed, 0 failed, 47 min 47 s.

Trial t5: one site of padding around each cell of the top
---------------------------------------------------------

The scratch changes of t5 and t6 stand in
``runs/031_top_padding_m2_trial.patch``, which applies to the top flow of
commit 807d653 (t5 had all but its M2 line). Trial t5 built the top of commit 807d653 (the same top files as commit
57d5693) in a scratch copy of the tree, on run 50's final stripe views
(written one corner a session, from an SDC without a driving cell), at 7
threads, with two changes in the scratch copy only:

- ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``: one site of padding on each
  side of every cell wherever the flow legalises, so that neighbouring cells'
  pins stand at least two sites apart. Run records 028 and 029 found the
  first detailed pass's violations on M2 to M4, where the cells' pins are
  reached.
- The scan output step's incremental global route
  (``flow/scripts/bridge_grt_finish.tcl``) was allowed to end congested
  (``-allow_congestion``), because it stopped with GRT-0116 on this
  placement as it had in run 48 (see below).

A first start with the same padding in global placement as well
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) spread the placement into the
channels between the stripes up to y = 155 um: the sixteen flip-flops of
``u_timing_generator.window_high_less`` stood at x = 415 um and x = 554 um,
the tree builder put the three buffers of their clock gate's tree between
them at the stripes' top edge (y = 185.5 um), where no row lies within the
legaliser's reach, and the tree step stopped with DPL-0036. That padding was
taken out again.

.. list-table::
   :header-rows: 1

   * - Stage of t5
     - Result
   * - Placement
     - 41,545 cells and 6,799 um2 below y = 31 um; about 5,900 cells and
       900 um2 in the channels and margins, up to y = 130 um; setup +0.17 ps
   * - Tree step
     - -342.9 ps before repair; -14.1 ps (TNS -41.1 ps) and hold +9.8 ps
       after it, with 424 hold buffers
   * - Global route
     - 0 overflows in its own route (five extra iterations); setup -0.11 ps
       (TNS -0.11 ps), hold +0.16 ps; wire M2 232,031, M3 191,360, M4
       214,483, M6 124,685 units of demand
   * - Scan output step
     - 14 scan outputs taken from their flip-flops, 62 buffers removed; the
       incremental route ended congested (GRT-0115, overflow not counted)
   * - Detailed route, ``-droute_end_iter 3``
     - 23,388, 3,625, 2,630 and 109 violations after passes 0 to 3 (46, 63,
       44 and 24 min at 7 threads); wire 459,167 um

The scan output step stopped t5's first global route with GRT-0116, as in
run 48. Its congestion lay over stripe 1: the first route's report after
five iterations lists nets such as ``net9670``, whose driver stands in the
channel at x = 144 um and whose loads stand in the next channel at x = 276
um, both at y = 57 um, so that its straight route crosses tiles over the
stripe that have no horizontal capacity. The placer puts connected logic in
two channels without knowing that the stripes between them block M2 to M6.
The first route clears such nets in its extra iterations, and the step's
incremental route, which has none, cannot.

Where the violations lie, from the router's reports after passes 2 and 3
(``python3 scripts/drc_tiles.py``, which maps a report onto bands and 20 um
tiles, and which stops on a line that it cannot read: tried on a report
with a stray line and on an empty one, it exited with an error both times)::

  2630 violations in 5_route_drc.rpt-2.rpt
  band               M1     M2     M3     M4     M5     M6     V2     V3     V4     V5  total
  y 0-5               1     49     43      1      0      0      0      3      0      2     99
  y 5-10              1    194    120     26      0      0      0      8      3      1    353
  y 10-15             7    154    103     50      4      0      0      5      5      2    330
  y 15-20             5    266    156     53      1      0      0      8      3      0    492
  y 20-25             4    254    183     81      6     13      0     12      8      2    563
  y 25-31             2    184    152    115      6      0      0     16     11      1    487
  y 31-40             0     35     16      0      1      0      0      0      1      0     53
  y 40-200            1    141     89     12      1      0      1      5      3      0    253
  types: Lef58EolKeepOut 968, Metal Spacing 669, Recheck 415, Short 256, Lef58SpacingEndOfLine 222, Lef58CutSpacingTable 99, Cut Short 1

  109 violations in 5_route_drc.rpt
  band               M1     M2     M3     M4     M5     M6     V3     V4  total
  y 0-10              0     11      4      4      0      0      0      0     19
  y 10-20             0     22      8      3      0      0      0      0     33
  y 20-31             1     22     15      6      1      2      1      2     50
  y 31-40             0      0      1      0      0      0      0      0      1
  y 40-200            0      1      5      0      0      0      0      0      6

After pass 2 the violations lie all along the strip, at every height and in
every 20 um column, with the most at x = 420 to 500 um and x = 140 to 180
um (up to 216 in a column), and with no link to the column's pin count
(4,000 to 7,000 signal pins a column of 20 um by 30 um, 10 to 13 a square
um). 757 of the 2,630 are spacing between a signal wire and a supply net,
512 of them on M3: the top's grid joins its M2 rails to its M5 straps every
2.7 um with stacked vias, whose M3 and M4 pads stand in the signal tracks,
as in the stripe.

Pass 3 took the count from 2,630 to 109 in 24 minutes. Run 46's top had
left 2,850 after its third pass and had not ended its fourth after about
4 h, which is what the statement that the top's detailed route does not
converge rested on. This trial shows the fourth pass ending in 24 minutes.
Whether the padding or the other differences from run 46 (final stripe
views, the chain ends beside their ports, the thread count) made that pass
short is not separated: the padding changed the first pass only from about
24,300 to 25,700 violations (run 46, t2, t4) to 23,388, and the second and
third passes from 3,714 and 2,850 (run 46) to 3,625 and 2,630.

A ``detailed_route`` started again on t5's routed database at 8 threads,
with no end to its passes, ran a whole first pass over the kept wires in 35
minutes and left 1,087 violations, more than the 109 it started from. It
was stopped in its next pass when this record was written, so t5's route
has no later count.

Trial t6: M2 kept freer at global route
---------------------------------------

Trial t6 took t5's tree database and ran global route again with M2 derated
by 45% instead of 15% (``set_global_routing_layer_adjustment M2 0.45`` in
``flow/scripts/bridge_route_prepare.tcl`` of the scratch copy), at 5
threads, so that long horizontal wires move from M2 to M4 and M6. In the
stripe, whose route converges, M2 carries 16% of its capacity at global
route against the top's 31%. With t6's setting the global route moved
56,578 units of demand off M2 (232,031 to 175,453), onto M4 (242,950) and
M6 (150,265), with no overflow; the scan output step's incremental route
ended without congestion; setup +0.10 ps, hold +0.11 ps. The detailed
route's first pass left 20,619 violations against t5's 23,388 (M2 10,722
against 13,619)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    425      0    211      0     43      0      5      0
  EOL                  0    825      0    166      0    216      0     14      0      4      0      0
  Metal Spacing       26    369      0   1734      0    837      0     85      0     37      0      0
  Recheck             15   3498      0   2056      0    551      0     89      0     15      0      3
  Short                0   1185     49    482     29    789     24     89      5    130      0      1
  eolKeepOut           0   4845      0    578      0   1083      0     70      0     36      0      0

The second pass had reached 70% of its work with 8,598 violations (t5 at
70%: 9,958) when it was stopped for this record, so t6 has no later count.

What this leaves
----------------

- Revision B's stripe of the mended RTL is signed off on its own (run 51),
  with its record renewed. It rests on run 50's stripe, built from commit
  88dafa0's stripe files, which are those of commit 807d653.
- The top's detailed route is no longer known not to converge: in t5 it
  reached 109 violations after its fourth pass, in 2 h 58 min at 7 threads.
  The next run routes the top without an end to its passes, on the final
  stripe views, with the padding of t5 and the M2 derating of t6 in the
  flow, and with the scan output step's route mended so that it does not
  stop on nets that cross a stripe.
- The placer still puts connected logic in different channels, whose nets
  then cross over a stripe in the global route's first tries.
- Run 46's long fourth pass is not explained.
