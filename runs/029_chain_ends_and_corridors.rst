Chain ends, M6 corridors and the top's strip, run 49 and trials t3 and t4
=========================================================================

Run 48 (run record 028) left three open items in the top: the tree step's
chain order moved chain ends up to 233 um from their ``scan_out`` ports, the
scan output step's incremental route stopped global route with GRT-0116, and
the detailed route of the mended top does not converge within a session's
reach. This record covers the flow change for the first, a trial of the M6
corridors for the third that was taken back, and run 49, a clean ``make
signoff`` of commit daa9b6d.

The build folder of run 48 did not survive the machine change before this
session, so every build below starts from an empty folder.

Chain ends beside their ports
-----------------------------

The top's scan ports stand together at the middle of the south edge, while
each chain's share of the tree walk lies in one part of the strip. Commit
ee2109a adds ``flow/scripts/bridge_scan_ends.tcl`` to the tree step, after
the order along the tree: a chain whose last flip-flop stands more than
``BRIDGE_SCAN_END_REACH`` (20 um) from its port ends on the nearest
flip-flop of the same clock that ends no chain and is no synchroniser stage,
which leaves its own chain. The script traces every chain again through its
ports and stops on a chain that does not trace as stitched, a scan output
not fed from its chain's last flip-flop, or a changed flip-flop count. Its
first version had a bracket missing in that check and stopped the tree step
of trial t3 (``invalid bareword "getName"``); commit 843caa5 mends it.

In trial t3 (below), the tree step's own report::

  [INFO FLW-0946] Chain 42 ends on u_rs_decoder.correction\[14\]$_SDFFCE_PN0P_, 220.4 um from its port
  [INFO FLW-0953] Chain 42 ends on u_timing_generator.stripe_walk\[1\].u_stripe_walker.line_words\[34\]$_SDFFCE_PN0P_ from chain 40, 1.7 um from its port (was 220.4 um)
  [INFO FLW-0953] Chain 51 ends on u_timing_generator.stripe_walk\[1\].u_stripe_walker.u_band_placer.room\[43\]$_SDFFE_PP1P_ from chain 56, 5.8 um from its port (was 191.3 um)
  [WARNING FLW-0954] Chain 46 keeps its end 34.4 um from its port
  [INFO FLW-0958] Moved 14 chain ends beside their ports

Fourteen of the twenty ``clk`` chains ended 33.7 to 220.4 um from their
ports after the tree order and end 1.3 to 5.8 um from them after the move.
Chain 46 is the only ``ring_clk`` chain, so no other share can lend it a
flip-flop; its port keeps half of the 10 ns ring period. After the tree
step's repair no ``scan_out`` port was among the failing endpoints (run 48:
five, -142.9 ps). After global route the scan output step took 17 scan
outputs from their flip-flops past 61 repair buffers, and its incremental
route passed (trial t4: 15 outputs, 52 buffers).

M6 corridors over the stripes, tried and taken back
---------------------------------------------------

The stripes block M1 to M6 over the die from y = 31 um up, so every
horizontal wire of the top runs in the strip under them. Commit ee2109a let
the stripe keep the middle of each gap between its M6 strap pairs free of its
own wiring by a routing obstruction (28 corridors of 2.33 um, 65 um of the
core's 152 um), and its layout view opened them to the top less a guard of
0.1 um a side. Its first version ran in the power grid hook ahead of
``pdngen``, found no strap and stopped the floorplan (``FLW-0959 Found 0 M6
straps``); commit efd26d4 moved it after the grid. Commit 843caa5 halved the
corridors to every second gap, and commit daa9b6d took them out again. The
stripe's figures at global route, each from a clean build folder at 10
threads:

.. list-table::
   :header-rows: 1

   * - Stripe
     - Commit
     - M6 used at global route
     - WNS, TNS at global route (ps)
     - Detailed route, passes 0 and 1
   * - no corridors (as run 48)
     - a02b85b (repeated in run 49 on daa9b6d)
     - 15.07% of 321,150
     - -17.7, -21.3 (run 48)
     - 8,576, 1,683 (run 48)
   * - 28 corridors
     - efd26d4
     - 24.67% of 164,862
     - -69.5, -2,238.2
     - 11,507 (18 min), not reached
   * - 14 corridors
     - 843caa5
     - 18.28% of 243,006
     - -44.5, -1,065.0
     - 9,367, 2,101

With 28 corridors the worst paths were the write data wires to the banks
(``u_bank_array.store[6].u_bank.u_macro/wd_in[62]``, -97.5 ps in an
estimate on the global route database, with 163.7 ps in one wire buffer's
stage). The top made no use of the corridors. On trial t4's tree database
(14 corridors open in the view), a global route with the flow's derating of
15% on every layer gave no overflow and put 664 units of demand on M7 out of
692,013 (0.10%); trial t3 with 28 corridors, 674 (0.07%). A wire that uses a
corridor needs M7 to climb to it, so the top's global route sent no wire
over the stripes. With the strip alone derated further (M2 0.5, M3 0.3, M4
0.4, M6 0.4 below y = 31 um) the route overflowed and had not cleared after
21 of 30 extra iterations, when the trial was stopped. The strip is bound by
its local wiring, not by long horizontal wires that could leave it, so the
corridors cost the stripe timing for nothing, and they were taken out. The
stripe's files are those of run 48 again (fingerprint 58e8082d92ad1796).
The corridors with 14 gaps stand in ``runs/029_stripe_corridors_trial.patch``,
written by ``git diff daa9b6d 843caa5`` on the stripe's three files, which
applies to commit daa9b6d with ``git apply``.

Trials t3 and t4
----------------

Both trials built the top of this session's flow in a scratch checkout at 5
threads (4 for t4's placement), on stripe views written from run 49's first
start's placed stripe (timing views) and port clock arrivals from the
stripe's global route with estimated wires, with the tree step's enable stop
turned into a warning in the scratch checkout only, as in trial t2. t3 read a
stripe layout view with 28 corridors open, t4 one with 14.

.. list-table::
   :header-rows: 1

   * - Stage (trial views)
     - t3
     - t4
   * - Placement
     - +4.23 ps
     - +0.01 ps
   * - Tree step before repair
     - -361.4 ps
     - -387.0 ps
   * - Tree step after repair
     - -135.3 ps (TNS -3,223.9), hold +10.06 ps, 801 hold buffers
     - -126.4 ps (TNS -3,811.5), hold +5.97 ps
   * - Clock gate enable after the tree step
     - -28.8 ps (warning in the trial)
     - -33.9 ps (warning in the trial)
   * - Global route
     - 0 overflow; -94.0 ps (TNS -415.3), hold -0.17 ps
     - 0 overflow; -103.8 ps (TNS -1,527.5), hold +0.02 ps

The worst path in t3's global route database runs from ``panel_te`` into
``u_timing_generator.u_te_sync.stage1``, bounded to one core period from
the port's arrival at the registers' mean clock arrival (787.8 ps here),
through two wire buffers that drive 28.7 and 42.4 fF and reach the
synchroniser with 243.5 ps of slew. Next come ``scan_in`` ports
into stripe 0 (-51.2 to -14.8 ps), which run 48's tree step, on the final
stripe views, did not list. Trial t2 (run record 028), on the same kind of
views, read -134.7 ps after its tree step, as t3 and t4 do.

The top's detailed route in trial t4
------------------------------------

Trial t4's global route database was routed in detail at 6 threads with
``-droute_end_iter 3 -drc_report_iter_step 1`` beside run 49's stripe. The
first pass took 1 h 5 min and left 25,666 violations, as trial t2's (24,753)
and run 46's (24,267) had, with the chain ends moved and 14 corridors open::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    438      0    271      0     46      0      4      0
  EOL                  0   1202      0    254      0    256      0     22      0      4      0      1
  Metal Spacing       30    572      0   2037      0    848      0     98      0     24      0      2
  Recheck             18   3747      0   2385      0    568      0     63      0      6      0      0
  Short                0   2211     83    637     35    773     33    106      4    124      0      2
  eolKeepOut           0   6603      0    800      0   1227      0    114      0     15      0      3

Wire: 460,134 um in all, 118,529 um on M2 and 119,311 um on M3. The second
pass had reached half of its work with 16,809 violations after 36 minutes
when the session landed; run 46's top had left 3,714 after its second pass.

Run 49
------

Run 49 started at 01:37 on commit daa9b6d in a clean clone with an empty
home directory and an empty build folder, ``NUM_CORES=10 STRIPE_NUM_CORES=10
JOBS=3 TOP_JOBS=7``::

  signoff: commit daa9b6daae71444674507b6e9c8a8986fe2ef022, build files 57f628370ea7ddd2 (stripe 58e8082d92ad1796), checked files 7180fca4f0863ac4

Its stripe has run 48's files and thread count, and its detailed route read
run 48's counts pass for pass: 8,576, 1,683, 1,446, 84, 13, 12 and 12 violations. The
session landed while that route went on, so nothing later of run 49 is
recorded here. Four earlier starts of ``make signoff`` in this session are
the trials above: one on a02b85b, stopped at the stripe's global route to
take the corridors in; one on ee2109a, whose stripe floorplan stopped on
FLW-0959; and c1 and c2 on efd26d4 and 843caa5.

CI (``.ci/run`` on a clean clone, empty home, ``JOBS=3``) passed on efd26d4
and on daa9b6d, 13 passed and 0 failed each.

What this leaves
----------------

- The top's chains end beside their ports, and no ``scan_out`` port failed
  after the tree step in t3 and t4. Chain 46 keeps 34.4 um, within its ring
  period.
- The strip is bound by its local wiring: the first pass of the detailed
  route leaves about 25,700 violations, all but about 700 on M2 to M4 and
  their vias, whatever the long wires may do. What the later passes leave, and where, is the next
  thing to measure: with ``-drc_report_iter_step 1`` this router wrote no
  report after the first pass.
- The top's worst paths in the trials (``panel_te`` into its synchroniser,
  ``scan_in`` into stripe 0) come from trial views, as in t2, and are judged
  again on the stripe's final views in run 49's top.
