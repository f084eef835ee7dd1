The top's second repair routes only the nets it changed
=======================================================

Run 29 (run record 017) passed the top's clock slew and setup at sign-off,
but missed hold by 0.7 ps at FF on two scan links: the second routed repair
had repaired hold to +10.0 ps and then routed all 27,270 signal nets again,
and the router moved 153 of the 719 clock nets. This record tries two
answers on run 29's first repair, both at 4 threads, and takes the second
into the flow.

Run 31: a larger hold margin
----------------------------

Commit d8f1329 raised the second repair's hold margin from 10 to 15 ps, to
cover the 10.7 ps that run 29's reroute took. In the repair's own session:

.. code-block:: text

   [INFO RSZ-0046] Found 607 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 606 hold buffers.
   worst slack max 3.97
   worst slack min 15.00
   [INFO FLW-0932] Repair added 625 cells, resized 25, swapped the threshold of 71 and touched 1272 nets

With 10 ps the same repair added 71 cells and left setup at +19.9 ps
(run 29). The run was stopped during its reroute of every signal net, to
free its threads, once run 32 was under way; it gave no sign-off figure.

Run 32: only the changed nets routed again
------------------------------------------

Run 32 applied the method of run 30 (trial patch
``runs/017_def_reroute_trial.patch``) with a hold margin of 10 ps. The
repair destroys the wires of the nets whose pins changed, and of the nets
that lost wires in its placement or incremental global route, and writes
the patched top as DEF. A scratch session read from that DEF holds every
other routed net, the clock nets among them, as special wires with the same
shapes and routes the changed nets around them. Held nets that stand in
the router's violations are freed and the route runs again. The routed
nets' wires are copied back into the patched database, and the release
step stops if any held net's wires differ from the first repair's:

.. code-block:: text

   [INFO FLW-0932] Repair added 71 cells, removed 0, resized 25 and rewired 167, swapped the threshold of 71, touched 217 nets and removed 0
   [INFO FLW-1101] 400 nets to route, 183 of them lost their wires without a change of pins
   [INFO FLW-1113] Detailed route of 400 nets took 976 s
   [ERROR FLW-0923] 42 router violations remain after the repair, 25 held nets in them
   [INFO FLW-1113] Detailed route of 425 nets took 824 s
   [ERROR FLW-0923] 15 router violations remain after the repair, 4 held nets in them
   [INFO FLW-1113] Detailed route of 429 nets took 981 s
   [INFO FLW-1115] Routed 429 nets with no violation
   [INFO FLW-0939] 27960 held nets kept their wires, 719 of them clock nets

The second repair's stage took 53 minutes at 4 threads, against 1 hour 44
minutes for run 29's, with its full reroute, at 6. The swap stage, on
sign-off's extraction of the result:

.. code-block:: text

   [INFO FLW-0970] Before the swaps: setup -29.8 ps, hold +0.5 ps, TNS -98.3 ps
   [INFO FLW-0970] After the swaps: setup +5.0 ps, hold +0.5 ps, TNS 0.0 ps
   [INFO FLW-0973] Swapped the threshold of 40 cells

``signoff run --only slack,clocks`` on the swapped top (the configuration
of commit 5b17d62, whose pending rows still listed run 23's misses):

.. code-block:: text

   slack   setup/func/SS  pass  0.008387 ns, u_rs_decoder.decode2_valid to u_rs_decoder.log0[26]
   slack   hold/func/FF   pass  0.000499 ns, send_data[175] to u_write_tap2.q[47] (D)
   slack   pending/*      fail  nothing fails under the pending row bridge:slack: remove the row
   clocks  slew/func/TT   pass  35.636 ps (at most 60), u_stripe_merge.word_data[0][69]; 0 of 4665 pins over
   clocks  pending/*      fail  nothing fails under the pending row bridge:clocks: remove the row

Both checks pass but for their pending rows, which commit d9a3b3a removes.
The repair's session read hold at +10.0 ps or better everywhere, so the
route took 9.5 ps from the path ``send_data[175]`` to
``u_write_tap2.q[47]``, with every clock wire kept. The net from the
launching flip-flop (``_03456_``) is among the 429 routed again, and its
capture flip-flop sits on the register tree, which shares no buffer with the
launch, so no reconvergence credit applies. Why the net lost 9.5 ps was not
traced further; the path passes by 0.5 ps, a thin margin.

What the flow takes
-------------------

Commit 5b17d62 brings run 32's method into ``make bridge-eco2`` with the
10 ps hold margin, and commit 66f3676 allows five route rounds, since runs
30 and 32 each needed all three that the trial allowed. The flow's route
scripts are ``flow/scripts/bridge_eco_reroute.tcl``,
``bridge_eco_free.tcl``, ``bridge_eco_routes.tcl`` and
``bridge_def_net_routes.py``.
