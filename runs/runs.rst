Runs
====

Every implementation run that decided something, newest last. Slack is the
worst setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derate, 10%
on the SRAMs and 28 ps of uncertainty, from the flow's own report after
detailed placement with estimated wires and ideal clocks, or from the clock
tree and global routing stages where the stage says so, or from sign-off's
own extraction where marked. Paths through the SRAMs are estimates, since
their views are typical only. Hold, overflow and DRC are not measured before
the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - da920ad
     - stripe
     - detailed placement
     - -4.8
     - -19.3
     - not run
     - not run
     - not run
     - 1,465 (synthesis)
   * - 2
     - dbe36c5
     - stripe
     - detailed placement
     - +5.9
     - 0
     - not run
     - not run
     - not run
     - 2,257
   * - 3
     - dbe36c5
     - bridge
     - detailed placement
     - +1.9
     - 0
     - not run
     - not run
     - not run
     - 3,542
   * - 4
     - dbe36c5
     - stripe
     - clock tree (failed)
     - -297
     - -34,081
     - -378 ps
     - not run
     - not run
     - 2,257 and 3,025 hold buffers
   * - 5
     - 0f6abb0
     - stripe
     - detailed placement
     - -11.9 (+10.9 in ``func``)
     - -859
     - not run
     - not run
     - not run
     - 2,245
   * - 6
     - 0f6abb0
     - bridge
     - detailed placement
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - 3,531

   * - 7
     - 0f6abb0
     - stripe
     - clock tree, own hooks
     - -88.7
     - -7,825
     - +3.0 ps
     - not run
     - not run
     - 2,245 and 2,426 hold buffers
   * - 8
     - 0f6abb0
     - stripe
     - global route; detailed route stopped in progress
     - -47.7 (-93.7 on ``scan_en``)
     - -1,002
     - 0 ps, both corners
     - 0
     - 4,151 router violations after two iterations
     - 2,245 and 2,859 hold buffers
   * - 9
     - 3797808, banks moved by hand
     - stripe
     - GDS and sign-off
     - +8.9 (sign-off)
     - 0
     - -1.0 ps (one scan link)
     - 0
     - 0
     - not recorded
   * - 10
     - hooks of 54e533b in development, run 9's views
     - bridge
     - global route
     - -11.1
     - not recorded
     - -0.35 ps
     - 0
     - not run
     - 29,709 cells after the tree
   * - 11
     - eb9ca41
     - stripe
     - GDS, hold ECO and sign-off
     - +9.5 (sign-off)
     - 0
     - +3.9 ps (fast)
     - 0
     - 0
     - 2,757 (15,072 cells)
   * - 12
     - eb9ca41, run 11's views
     - bridge
     - GDS and sign-off, before its hold ECO
     - -36.5 (sign-off)
     - -80.5
     - -9.1 ps (fast, 66 endpoints)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 4,047 (26,825 cells)
   * - 13
     - 749db20
     - stripe
     - GDS, hold ECO and sign-off (SIGNOFF PASS)
     - +14.7 (sign-off)
     - 0
     - +0.8 ps (fast)
     - 0
     - 0
     - 2,853 (16,438 cells)
   * - 14
     - 8944b64, run 13's views
     - bridge
     - detailed route, stopped for the grid of run 15
     - -0.2 (global route)
     - -0.2
     - -4.5 ps (global route)
     - 0
     - not run
     - not recorded
   * - 15
     - 2943b19, run 13's views
     - bridge
     - GDS, routed repair and sign-off (SIGNOFF OPEN, slack)
     - -41.7 (sign-off)
     - -44.3
     - -20.1 ps (fast, 16 endpoints)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 4,197 (28,545 cells)
   * - 16
     - 2943b19 and a second ECO pass not in the flow, on run 15
     - bridge
     - ECO detailed route, stopped with DRT-1231
     - +30.0 (ECO estimate)
     - 0
     - +10.0 ps (ECO estimate)
     - 0
     - stopped at 1,168 router violations
     - 162 cells added
   * - 17
     - b20cd18's patch (``010_stripe_scan_order.patch``, leaf delays included)
     - stripe
     - detailed route, routed repair stopped
     - -13.8 (flow extraction)
     - not recorded
     - -9.3 ps (fast, flow extraction)
     - 0
     - 0
     - 2,593 (13,099 cells at global route)
   * - 18
     - b20cd18's patch (``010_stripe_scan_order.patch``)
     - stripe
     - GDS and sign-off of the routed database (SIGNOFF FAIL, slack and one slew)
     - -22.2 (sign-off, 32 endpoints)
     - -231
     - +3.6 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 2,566 (13,254 cells, 57.7%)
   * - 19
     - 4e4c5f8 (``make bridge-eco2``), on run 15
     - bridge
     - second routed repair; sign-off's timing groups only (slack fails on one hold path)
     - +19.2 (sign-off)
     - 0
     - -3.8 ps (SS, 1 endpoint); FF passes
     - 0
     - 0 (router)
     - 28,690 cells, 145 added
   * - 20
     - 939892d, revision B on run 13
     - stripe_revb
     - functional ECO, GDS and sign-off (SIGNOFF PASS)
     - +9.5 (sign-off)
     - 0
     - +5.2 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 2,855 (16,437 cells, 61 added)
   * - 21
     - 411bc1b (``make bridge-eco2``, hold margin 20 ps), on run 15
     - bridge
     - second routed repair and whole sign-off (SIGNOFF OPEN, slack alone)
     - +1.1 (sign-off)
     - 0
     - -1.4 ps (SS, 1 endpoint, ``scan_in[46]``); FF passes
     - 0
     - 0 (sign-off ``drc`` passes)
     - 4,310 (1,545 cells added)
   * - 22
     - b386f26 (routed repair of the new flow), on run 18's routed stripe
     - stripe
     - routed repair, GDS and whole sign-off (SIGNOFF PASS)
     - +8.3 (sign-off)
     - 0
     - +12.7 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 2,567 (13,258 cells, 1,052 hold buffers; 57.7%)
   * - 23
     - c58fcea, resumed on 1cbd860 (``make signoff`` from a clean clone)
     - both, both revisions
     - both levels to GDS and whole sign-off: stripe and stripe_revb SIGNOFF PASS, also with ``--release``; bridge and bridge_revb FAIL on slack and clocks
     - stripe +8.3, top -12.4 (sign-off)
     - top -30.5 (6 endpoints)
     - stripe +12.7 ps, top +6.6 ps (fast)
     - 0
     - 0 (router, both levels)
     - stripe 2,567 (13,258 cells); top 4,343 with taps (flow)
   * - 24
     - c8a7534 (``make bridge-eco2``), on run 15
     - bridge
     - second routed repair and whole sign-off (SIGNOFF PASS)
     - +14.8 (sign-off)
     - 0
     - +5.7 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 4,208 (28,687 cells, 142 added)
   * - 25
     - c8a7534 (``make bridge-revb-final``), run 24's top around run 20's stripe
     - bridge_revb
     - GDS merge and whole sign-off (SIGNOFF PASS)
     - +14.8 (sign-off)
     - 0
     - +5.7 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 4,208 (the top of run 24)
   * - 26
     - b386f26 (``make stripe-revb-final``), revision B on run 22
     - stripe_revb
     - functional ECO, GDS and whole sign-off (SIGNOFF PASS with ``--record``)
     - +6.6 (sign-off)
     - 0
     - +10.9 ps (fast)
     - 0
     - 0 (sign-off ``drc`` passes)
     - 2,569 (54 cells added or moved)
   * - 27
     - 1cbd860 with ``runs/015_bridge_tree_trial.patch``, on run 15's placement
     - bridge
     - clock tree and global route, trial (not in the flow)
     - -70.2 at global route before its repair
     - not read
     - -19.8 ps before the repair (its hold repair stopped)
     - 0
     - not routed
     - not read (27,433 cells; clk spread 50.0 ps on global-route wires)
   * - 28
     - e23a446 (``make signoff`` from a clean clone, the stripe at 6 threads)
     - stripe, stripe_revb
     - stripe to GDS and whole sign-off (SIGNOFF PASS), netlist equal to runs 22 and 23; revision B's ECO; stopped ahead of the top
     - +8.3 (sign-off)
     - 0
     - +12.7 ps (fast)
     - 0
     - 0 (router)
     - 2,567 (13,258 cells)
   * - 29
     - 087f216, on run 23's placement, 6 threads
     - bridge
     - tree step with the leaf drivers moved, routing and all three routed repairs (trial)
     - -1.5 at global route, -31.7 routed, +7.7 after the swaps (sign-off ``slack``, 30 nets without wires, record 018)
     - 0 after the swaps
     - -0.7 ps (fast, sign-off ``slack``, 2 endpoints); clock slew passes
     - 0
     - 0 (router)
     - 4,366 with taps (flow)
   * - 30
     - 087f216 with ``runs/017_def_reroute_trial.patch``, on run 23's first repair
     - bridge
     - second routed repair rerouting only the changed nets (trial)
     - -11.9 (sign-off)
     - -19.7 (3 endpoints)
     - +6.4 ps (fast)
     - 0
     - 0 (router)
     - not read
   * - 31
     - d8f1329, on run 29's first repair, 4 threads
     - bridge
     - second routed repair with hold repaired to 15 ps; stopped during its full reroute
     - +4.0 in the repair's session
     - not read
     - +15.0 ps in the repair's session (606 hold buffers)
     - not read
     - not routed
     - not read (625 cells added)
   * - 32
     - 5b17d62's flow (run 30's method), on run 29's first repair, 4 threads
     - bridge
     - second routed repair routing only the changed nets (three rounds), swaps (trial)
     - -29.8 before the swaps, +8.4 after them (sign-off ``slack``, 136 nets without wires)
     - 0 after the swaps
     - +0.5 ps (fast, sign-off ``slack``); clock slew passes (35.6 ps at TT); all 719 clock nets kept
     - 0
     - 0 (router); sign-off ``routing`` fails: 136 opens (the swaps' lost wires), 127 corner spacing
     - not read (71 cells added)
   * - 33
     - 7aab419, on run 29's first repair, 3 threads
     - bridge
     - second routed repair with its changed nets estimated again; stopped during its reroute, since run 28 repeated it
     - +21.0 in the repair's session
     - not read
     - +10.0 ps in the repair's session (40 hold buffers)
     - not read
     - not routed
     - not read (80 cells added)
   * - 28
     - 7aab419 (``make signoff`` resumed, the top at 12 threads)
     - bridge, bridge_revb
     - top to GDS, all three routed repairs, whole sign-off of both revisions (SIGNOFF PASS each), own checks
     - +5.7 (sign-off)
     - 0
     - +7.6 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 4,146.6 (27,927 cells)
   * - 34
     - 69703d5 (run 28's clone resumed, the top at 12 threads from its clock tree); sign-off on 74bb9b7
     - bridge, bridge_revb
     - top to GDS with a buffer at each stripe's clock pin, all three routed repairs, whole sign-off of both revisions, own checks; ``--release`` on all four configurations (SIGNOFF PASS each)
     - +5.8 (sign-off)
     - 0
     - +8.5 ps (fast, sign-off); flat +1.6 ps
     - 0
     - 0 (sign-off ``drc``)
     - 4,119.0 (27,565 cells)
   * - 35
     - 76c6426, trials on run 34's routed databases (stripe 6 threads, top 8)
     - stripe, bridge
     - routed repairs routing only their changed nets: the stripe's clean after 5 router passes (33 min); the top's first repair stopped with DRT-1231 in its third pass; a clean run on the commit stopped in the stripe's global route
     - +5.72 (stripe, flow's final report)
     - 0 (stripe)
     - not read
     - not read
     - 0 router violations (stripe)
     - not read
   * - 36
     - 0578781 (clean ``make signoff``; stripe 14 threads, top 12)
     - stripe
     - stripe to GDS in 1 h 27 min with the repair routing its 202 changed nets, sign-off (SIGNOFF PASS, 28 passed)
     - +5.7 (sign-off)
     - 0
     - +13.7 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 2,566.6 (13,258 cells)
   * - 36
     - 0578781, as above
     - stripe_revb
     - patch and full reroute on run 36's stripe, sign-off (SIGNOFF FAIL on ``slack`` alone, 28 passed)
     - -10.6 (sign-off, 3 endpoints into a bank's write data)
     - -19.3
     - +9.4 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - not read
   * - 36
     - 0578781, as above
     - bridge
     - top routed and its first routed repair (776 cells) routed clean in a session of its own; stopped in the second repair's route, since revision B had failed; the flow then went back to run 34's repairs (015a7af)
     - not read
     - not read
     - not read
     - not read
     - 0 router violations after the first repair
     - not read
   * - 37
     - 0f0956b (clean ``make signoff``, uninterrupted; 14 threads at both levels)
     - stripe, stripe_revb
     - stripe to GDS in 1 h 43 min, revision B's patch, both sign-offs (SIGNOFF PASS, 28 and 29 passed)
     - +8.3 (sign-off); revision B +6.6
     - 0
     - +12.7 ps (fast, sign-off); revision B +10.9 ps
     - 0
     - 0 (sign-off ``drc``)
     - 2,566.6 (13,258 cells)
   * - 37
     - 0f0956b, as above
     - bridge, bridge_revb
     - top to GDS in 2 h 59 min with all three routed repairs, both sign-offs (SIGNOFF PASS, 29 passed each), own checks (fail on ``clock-report`` alone), hand-off; 5 h 34 min in all
     - +5.8 (sign-off)
     - 0
     - +8.5 ps (fast, sign-off); flat +1.6 ps
     - 0
     - 0 (sign-off ``drc``)
     - 4,119.0 (27,565 cells)
   * - 38
     - ffa939f (designed clock structure; run 37's placement, 11 threads)
     - bridge
     - sign-off: SIGNOFF FAIL on ``electrical`` (``ring_clk`` node input slew 362.4 ps against 320 ps) and ``clocks`` (60.9 ps at TT against 60 ps); flat hold -7.1 ps at FF
     - +9.56 (sign-off)
     - 0
     - +8.14 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 4,182.1 (27,265 cells)
   * - 40
     - trials of 0d1e87a's changes on run 37's placement
     - bridge
     - global route, four trials (run record 024)
     - -25.6 to -11.4 (global route)
     - not recorded
     - 0.0 to +0.1 ps
     - 0
     - not run
     - not recorded
   * - 41
     - 0d1e87a, ef8eb73 and 5402c46 taken in during the run, 4d9e5c0 after its stop
     - bridge
     - second routed repair, ended by the end of the session; no sign-off
     - -25.60 (global route); +20.28 in the second repair's own view
     - not recorded
     - 0.00 ps (global route); +12.00 ps in the second repair's view
     - 0
     - 0 (detailed route)
     - not recorded
   * - 42
     - ba2c3d1 (stripe to sign-off, stripe built on 4d9e5c0, 12 threads)
     - stripe, stripe_revb
     - both sign-offs (SIGNOFF PASS, 28 and 29 passed)
     - +8.3 (sign-off); revision B +6.6
     - 0
     - +12.7 ps (fast, sign-off); revision B +10.9 ps
     - 0
     - 0 (sign-off ``drc``)
     - 2,566.6
   * - 42
     - 2ee9610 (RTL of b9c51d8, release 1.0's flow, 14 threads)
     - bridge
     - global route, stopped by GRT-0116 (run record 025)
     - -180.8 (clock tree step)
     - -49,695.9
     - +9.8 ps (clock tree step)
     - 199
     - not run
     - 43,361 cells (synthesis)
   * - 43
     - 2ee9610's top with the designed clock structure of 4d9e5c0, on run 42's placement (11 threads)
     - bridge
     - global route, stopped by GRT-0116 (run record 025)
     - -59.5 (clock tree step)
     - -655.1
     - +9.6 ps (clock tree step)
     - 80
     - not run
     - 43,361 cells (synthesis)
   * - 44
     - 2ee9610's placement; release 1.0's tree with balanced gates and leaves (trial, run record 026)
     - bridge
     - clock tree step, before repair
     - -187.4
     - -76,268.5
     - not measured
     - not run
     - not run
     - 43,361 cells (synthesis)
   * - 45
     - f23b028 (RTL of d581678, designed clock structure, 8 and 6 threads; trial, run record 026)
     - bridge
     - detailed route, stopped by the session's end
     - -41.5 (global route)
     - -352.9
     - +0.75 ps (global route)
     - 0
     - not measured
     - 7,918 (global route, 55,990 cells)
   * - 46
     - 402c849 (RTL of 5010196, SLVT for repair, chains ended near their ports; placed on the placed stripe's views, tree and global route on run 46's routed stripe, 6 threads; trial, run record 027)
     - bridge
     - global route
     - -37.4 (global route)
     - -39.6
     - +0.19 ps (global route)
     - 0
     - not run
     - 7,646 (global route, 47,629 cells without taps)
   * - 46
     - e9ec527 (stripe of the freeze at 5010196, 8 threads; trial, run record 027)
     - stripe
     - sign-off (SIGNOFF FAIL on slack, the ring check of e9ec527's bench and record)
     - -1.0 (sign-off)
     - -1.0
     - +10.7 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 2,582.3
   * - 47
     - 20b96cd (clean ``make signoff``, stripe at 8 threads; stopped by the session's end, run record 028)
     - stripe
     - routed repair's route (repair +19.85 ps, hold +8.51 ps)
     - -20.77 (before the routed repair)
     - not kept
     - +8.51 ps (routed repair)
     - 0
     - 0 (detailed route)
     - not kept
   * - 48
     - ce70b68, resumed on 27685b1 (clean ``make signoff``, stripe at 10 threads, run record 028)
     - stripe
     - sign-off (SIGNOFF FAIL on the cell record alone, 27 passed)
     - +3.8 (sign-off)
     - 0.0
     - +7.5 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 2,583.3
   * - 48
     - 27685b1 (clean ``make signoff``, top at 14 threads, run record 028)
     - bridge
     - global route, stopped by GRT-0116 in the scan output step
     - -142.9 (clock tree step, five ``scan_out`` ports)
     - -250.9
     - +10.04 ps (clock tree step)
     - 0 (first route), congestion after the scan output step
     - not run
     - 44,097 cells (synthesis)
   * - t2
     - 27685b1's top on views of run 48's placed stripe (5 threads; trial, run record 028)
     - bridge
     - detailed route, first pass (24,753 violations), then stopped
     - -134.7 (clock tree step, trial views)
     - -3,120.8
     - +8.80 ps (clock tree step)
     - 0
     - 24,753 (first pass)
     - 8,035 cells' area without taps (global route)
   * - c1
     - efd26d4 (stripe with 28 M6 corridors, 10 threads; trial start of ``make signoff``, run record 029)
     - stripe
     - detailed route, first pass, then stopped
     - -69.5 (global route)
     - -2,238.2
     - +12.3 ps (global route)
     - 0
     - 11,507 (first pass)
     - 2,684.5
   * - c2
     - 843caa5 (stripe with 14 M6 corridors, 10 threads; trial start of ``make signoff``, run record 029)
     - stripe
     - detailed route, second pass, then stopped
     - -44.5 (global route)
     - -1,065.0
     - +6.3 ps (global route)
     - 0
     - 9,367 and 2,101 (passes 0 and 1)
     - 2,674.7
   * - t3
     - 843caa5's top flow on a stripe view with 28 corridors (5 threads; trial, run record 029)
     - bridge
     - global route
     - -94.0 (global route, trial views)
     - -415.3
     - -0.17 ps (global route)
     - 0
     - not run
     - 
   * - t4
     - 843caa5's top flow, the same as daa9b6d's, on a stripe view with 14 corridors (4 to 6 threads; trial, run record 029)
     - bridge
     - detailed route, first pass (second pass at half its work, 16,809, when run record 029 was written)
     - -103.8 (global route, trial views)
     - -1,527.5
     - +0.02 ps (global route)
     - 0
     - 25,666 (first pass)
     - 
   * - 50
     - 88dafa0 (stripe at 10 threads, in the order of ``make signoff``; run record 030)
     - stripe
     - sign-off (SIGNOFF PASS, 28 passed)
     - +3.8 (sign-off)
     - 0.0
     - +7.5 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 2,583.3
   * - 50
     - ef63330 (revision B's ECO with the estimate, on run 50's stripe, 10 threads; run record 030)
     - stripe_revb
     - ECO's detailed route (0 violations), then stopped with FLW-0993: changed nets left unrouted
     - +5.17 (ECO repair, estimated wires on the changed nets)
     - 0.0
     - +7.45 ps (ECO repair)
     - not measured
     - 0 (detailed route)
     - 
   * - rb1
     - ef63330's revision B ECO on run 50's stripe before its routed repair (4 threads; trial, run record 030)
     - stripe_revb
     - detailed route, first pass (10,324 violations), then stopped
     - +5.13 (ECO repair, estimated wires on the changed nets)
     - 0.0
     - +5.71 ps (ECO repair)
     - not measured
     - 10,324 (first pass)
     - 
   * - 51
     - 807d653 (revision B's ECO with the estimate and a whole global route, on run 50's stripe, 8 threads; run record 031)
     - stripe_revb
     - sign-off (SIGNOFF PASS, 28 passed, record renewed)
     - +8.6 (sign-off)
     - 0.0
     - +9.6 ps (fast, sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 2,585.7
   * - t5
     - 807d653's top flow with one site of padding each side of every cell in detailed placement, and the scan output step's route allowed to end congested (7 threads, on run 50's stripe views; trial, run record 031)
     - bridge
     - detailed route, four passes (``-droute_end_iter 3``)
     - -0.11 (global route)
     - -0.11
     - +0.16 ps (global route)
     - 0 (first route); not counted after the scan output step
     - 23,388, 3,625, 2,630, 109 (passes 0 to 3)
     - 
   * - t6
     - t5's tree database, global route again with M2 derated by 45% (5 threads; trial, run record 031)
     - bridge
     - detailed route, first pass; second pass stopped at 70% of its work (8,598)
     - +0.10 (global route)
     - 0.0
     - +0.11 ps (global route)
     - 0
     - 20,619 (first pass)
     - 

RTL freeze
----------

The RTL is frozen at commit 5010196. It holds the replay mend of commit
b9c51d8 (review findings R14 and R15), the top's 57 scan bits of commit
d581678, the walks' take-back of counts after an error cuts a line (R16) and
the stripe's read mark (R17). Against d581678 it matches cycle for cycle
over nine of the twelve bench runs. It differs in ``ring``, where stripe 0
writes a word two bands ahead below its read mark, and in ``cut`` and
``seam``, whose new cases the frozen RTL fails (``make lockstep
LOCKSTEP_COMMIT=d581678`` on commit 648ce1f). The first freeze, commit f8ccf23,
holds the RTL of runs 9 to 37. Later RTL changes need a reason from a
report, a review or a failing test, and must match the frozen RTL cycle for
cycle over the whole bench (``make lockstep``).

Records
-------

- :doc:`001_first_placement`: runs 1 to 3, the FIFO depth, both outlines and
  the first slack.
- :doc:`002_stock_clock_tree`: run 4, the hold repair that ran out of buffers.
- :doc:`003_scan_chains`: runs 5 and 6, more chains, and the pick loop.
- :doc:`004_stripe_clock_tree_and_route`: runs 7 to 9, the stripe's own
  clock tree hooks, the first routing and the bank moves.
- :doc:`005_stripe_routed`: run 11, the stripe routed to GDS with the bank
  placement in the flow, its hold ECO and its sign-off.
- :doc:`006_bridge_routed`: runs 10 and 12, the top's clock tree, routing
  and sign-off.
- :doc:`007_stripe_ir_drop`: the stripe's static drop, the grid that
  halves it, and run 13, which passes the stripe's sign-off.
- :doc:`008_bridge_closure`: runs 14 to 16, the top's grid, clock tree
  and routed repair.
- :doc:`009_pick_loop`: the pick loop with revision B, placed as a trial,
  and the lockstep match with the frozen RTL.
- :doc:`010_stripe_scan_order`: runs 17 and 18, scan chains ordered along the
  stripe's tree, kept out of the flow for a setup miss.
- :doc:`011_bridge_second_repair`: run 19, the top's second routed repair on
  sign-off's extraction.
- :doc:`012_revision_b_eco`: run 20, revision B patched into the routed
  stripe.
- :doc:`013_bridge_reference_register`: runs 21 and 24, the register that
  the top's port budgets count from, read without wires by the routed
  repairs.
- :doc:`014_stripe_setup_repair`: run 22, the stripe's routed repair of
  setup, which brings the scan order along the tree into the flow.
- :doc:`015_bridge_tree_trial`: run 27, the top's tree balanced branch by
  branch, through global route as a trial.
- :doc:`016_clean_signoff`: run 23, the clean ``make signoff``, its stage
  tables and the top's setup and clock slew misses.
- :doc:`017_bridge_clock_leaves`: runs 28 to 30, the top's clock leaf
  drivers, the threshold swaps on the routed top and a reroute of only the
  changed nets.
- :doc:`018_bridge_changed_nets_route`: runs 31 to 33, a larger hold
  margin against routing only the changed nets in the top's second repair,
  the repair's stale view of the nets it splits, and the wires and the gain
  that the threshold swaps misjudged.
- :doc:`019_signoff_run28`: run 28 to its end, both levels of both
  revisions signed off, and the own checks.
- :doc:`020_bridge_stripe_pin_buffers`: the stripe's views against flat
  timing on a scan input into stripe 0, and run 34, the top built again with
  a buffer at each stripe's clock pin.
- :doc:`021_routed_repair_route`: run 35, the routed repairs routing only
  their changed nets, as trials on run 34's databases, and run 36, a clean
  ``make signoff`` of the result.
- :doc:`022_clean_signoff_run37`: run 37, one uninterrupted clean
  ``make signoff`` on a single commit, which signs off both levels of both
  revisions.
- :doc:`023_release_1_0_history`: how run 34, release 1.0's run, was resumed
  across commits, the flat hold miss of run 28, the thread-count comparisons,
  and ``signoff.csv`` renewed by full sign-off runs on run 37's builds.
- :doc:`024_clock_structure_runs38_41`: runs 38 to 41, the top's designed
  clock structure, which missed sign-off, and the return to release 1.0's
  flow.
- :doc:`025_replay_pace`: the replay mended to keep the link's pace, the
  timing fix that followed its first placement, and runs 42 and 43, which
  lay out the mended top up to global route with each of the two clock
  trees.
- :doc:`026_bridge_tree_and_congestion`: runs 44 and 45, the top's clock tree
  trials, the congestion at the second descriptor list, and the scan order
  along the tree.
- :doc:`027_cut_line_and_read_mark`: the walks' take-back after a cut line,
  the stripe's read mark, the freeze at 5010196 and run 46, a trial of the
  mended stripe and top.
- :doc:`028_clean_signoff_run48`: the stripe's routed setup margin, the scan
  outputs after global route and the top's kept stages, runs 47 and 48 of
  ``make signoff`` on the mended RTL, and where the top's detailed route
  spends its time.
- :doc:`029_chain_ends_and_corridors`: the top's chain ends beside their
  ports, the M6 corridors over the stripes that were tried and taken back,
  trials t3 and t4 and run 49.
- :doc:`030_log_table_case_and_revb_estimate`: the bench case that looks up
  every logarithm table entry, revision B's ECO estimating the patch's wires
  before its repair, trial rb1 and run 50.
- :doc:`031_revb_whole_route_and_padding`: revision B's stripe ECO routed
  globally anew after its repair on estimated wires, run 51 (revision B's
  stripe signed off on the mended RTL), and trials t5 and t6 of the top.

The layout pictures are ``stripe_placed.png`` and ``bridge_placed.png``,
written by ``make images`` from the databases of runs 5 and 6, and
``stripe_routed.png`` from the final stripe of run 23 (run 28's stripe has
the same netlist), ``bridge_routed.png`` from run 34's final top, and
``stripe_revb_routed.png`` from run 20's, ``stripe_revb_routed_run51.png``
from run 51's (revision B's stripe of the mended RTL), and ``bridge_grt_run46.png`` from
run 46's top after global route, and ``bridge_grt_t4.png`` from trial t4's
top after global route (run record 029). The routed ones come from
``scripts/layout_image.tcl`` with ``IMAGE_DB`` set to the final database,
reduced with ``convert`` as ``make images`` does.
