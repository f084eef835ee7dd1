The top's second repair and the swaps' lost wires
=================================================

Run 29 (run record 017) passed the top's clock slew and setup at sign-off,
but missed hold by 0.7 ps at FF on two scan links: the second routed repair
had repaired hold to +10.0 ps and then routed all 27,270 signal nets again,
and the router moved 153 of the 719 clock nets. This record tries two
answers on run 29's first repair at 4 threads. It finds that the
hold loss came from the second repair's view of the nets it splits, not from
the reroute, and that the threshold swaps of the third repair had dropped
wires in every run so far and misjudged their own gain.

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
free its threads for run 32, so it gave no sign-off figure.

Run 32: only the changed nets routed again
------------------------------------------

Run 32 applied the method of run 30 (trial patch
``runs/017_def_reroute_trial.patch``) with a hold margin of 10 ps. The
repair destroys the wires of the nets whose pins changed, and of the nets
that lost wires in its placement or incremental global route, and writes
the patched top as DEF. A scratch session read from that DEF holds every
other routed net, the clock nets among them, as special wires with the same
shapes and routes the changed nets around them. Held nets that stand in
the router's violations are freed and the route runs again:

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

The stage took 53 minutes at 4 threads, against 1 hour 44 minutes for run
29's, with its full reroute, at 6. After the swaps, ``signoff run --only
slack,clocks`` read setup +8.4 ps at SS, hold +0.5 ps at FF and clock slew
35.6 ps at TT, each check failing only on its pending row, which had no
miss under it. The setup figure was false and the thin hold came from the
repair's own view, for the reasons below.

``signoff run --only drc,antenna,routing,lvs,electrical,parasitics`` on the
same result then failed (its DRC was stopped unfinished):

.. code-block:: text

   FAIL  lvs          fail opens: 136 of 28437 nets open
   FAIL  parasitics   fail SS: 136 of 28389 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  routing      fail opens: 136 of 28435 signal nets open
                      fail rules/Corner_Spacing/M2: 49
                      fail rules/Corner_Spacing/M3: 78

Of the 127 corner spacing violations, 126 stand between a net that the
scratch session routed and a held one, so the router does not keep that
rule against special wires. The method stays out of the flow.

The swaps' lost wires
---------------------

The 136 open nets were not the router's. The second repair's result has
wires on all of them, and the third repair's result has none. The swap
stage ran ``repair_timing`` with the incremental global router open, which
the resizer needs for a swap, and that session drops the wires of every net
on a cell whose threshold it swaps. The stage then wrote that session's
database. The stage's own checks compared cells, not wires. The same
happened in every run of the stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells swapped
     - Nets left without wires
     - Sign-off figures read on them
   * - 23 (trial of commit 2efb856)
     - 8
     - not counted
     - setup +5.8 ps, hold +6.3 ps
   * - 29
     - 10
     - 30 (the 30 unannotated nets of its sign-off timing)
     - setup +7.7 ps, hold -0.7 ps
   * - 32
     - 40
     - 136
     - setup +8.4 ps, hold +0.5 ps

A net without wires carries no parasitics at sign-off, so these setup
figures are optimistic. Run 29's hold miss stands, since the swap stage
read it on the second repair's complete result before any swap.

Since commit c3e044a the stage writes its swaps into a fresh copy of the
second repair's routed database, cell by cell (``swapMaster``), and
``flow/scripts/bridge_wire_check.tcl`` then compares the result with the
second repair's: every cell in the same place with the same function, and
every net with the same wires. On run 32's old result it names the 136
nets and fails, and on the fixed stage's result on the same data:

.. code-block:: text

   [INFO FLW-0970] Before the swaps: setup -29.8 ps, hold +0.5 ps, TNS -98.3 ps
   [INFO FLW-0970] After the swaps: setup +5.0 ps, hold +0.5 ps, TNS 0.0 ps
   [INFO FLW-0973] Swapped the threshold of 40 cells
   bridge_wire_check: 40 cells swapped, 28435 nets with the same wires, no cell moved: PASS

The repair's view of a split net
--------------------------------

The second repair had read hold at +10.0 ps or better everywhere, yet the
path from ``send_data[175]`` to ``u_write_tap2.q[47]`` came to +0.5 ps with
every clock wire kept. A session that repeats the repair and reports the
path shows why. The repair reads sign-off's extraction but gives the
resizer no parasitics source (``EST-0027``). A net that the repair splits
with a new buffer then keeps its whole extracted network, minus the pins it
lost, and the new buffer's net has no wire at all. At FF:

.. list-table::
   :header-rows: 1

   * - Item
     - Repair's view
     - Sign-off
   * - Load of ``_03456_`` (launching ``QN``, split by ``load_slew9145``)
     - 14.93 fF
     - 1.35 fF
   * - ``CLK`` to ``QN``
     - 67.3 ps
     - 37.7 ps
   * - Data arrival
     - 323.1 ps
     - 288.4 ps
   * - Clock arrivals, launch and capture
     - 243.9 ps, 274.1 ps
     - 244.1 ps, 274.2 ps
   * - Slack
     - +39.7 ps
     - +0.5 ps

The clocks, the uncertainty and the constraints agree, so the stale network
alone makes the difference. The scan link that missed by 0.7 ps in run 29
(``u_rs_decoder.entry_data2[56]`` to ``u_descrambler.delay39[4]``) has the
same shape: its launching net, split by the hold buffer ``hold9170``, read
7.69 fF in the repair and 1.76 fF at sign-off. Across all 10,286
endpoints, 106 start at a driver with part of its extraction. So the loss
that run 31's larger margin was meant to cover came from the repair's view,
not from the reroute.

Since commit 7aab419 the second repair sets the parasitics source to
placement after reading the extraction (``est::set_parasitics_src
placement``), so that every net it changes is estimated again and every
other net keeps sign-off's extraction. In the repair's session on run 29's
first repair, ``_03456_`` then reads 0.34 fF of wire (sign-off 0.39 fF), no
driver is left with part of its extraction, and hold repair inserts 40
buffers (52 before) and puts one on each of the two paths above. Hold is
repaired to 10 ps again. The first repair keeps its view: with the same
setting it stopped in ``repair_timing`` with ``GRT-0703``, and the second
repair, on sign-off's extraction of its result, mends what it misjudges.

The swaps' own view
-------------------

Run 32's swaps, written correctly into a fresh copy, read -20.1 ps at SS at
sign-off (2 endpoints, ``u_rs_decoder.decode2_valid`` to
``u_rs_decoder.log0[22]``), where the swap session had read +5.0 ps. A new
session that reads the swapped database with the same extraction reads
-20.09 ps, equal to sign-off, while reading the extraction again inside the
swap session left its +5.0 ps unchanged. Since commit 7aab419 each round of
swaps is a session of its own, which times the database as sign-off does
before it swaps, and the rounds stop when setup has its 5 ps margin, when a
round finds no swap, or after six. On run 32's data the second round read
the true -20.1 ps and found no further swap:

.. code-block:: text

   [INFO FLW-0970] Round 1: setup -29.8 ps, hold +0.5 ps, TNS -98.3 ps
   [INFO FLW-0973] Round 1 swapped the threshold of 40 cells
   [INFO FLW-0970] Round 2: setup -20.1 ps, hold +0.5 ps, TNS -22.1 ps
   [INFO FLW-0973] Round 2 swapped the threshold of 0 cells

The failing path launches at 552.6 ps at SS from the port register tree
(``clk_regs``) and captures at 395.7 ps under clock gate ``_39529_``, the
skew that stood against run 23's failing path as well, and every logic cell
on it already has the low threshold. Swaps cannot close it.

Run 33 took the second repair of commit 7aab419 onto run 29's first repair
at 3 threads. Its session read setup +21.0 ps and hold +10.0 ps after
adding 80 cells (40 hold buffers), with no driver left with part of its
extraction. It was stopped during its reroute, since run 28's top had
reached the same repair by then: run 28's first repair read exactly run
29's figures (-12.70 ps and -35.34 ps on sign-off's extraction), so its
placement, tree and routing at 12 threads match run 29's at 6, and its
second repair read the same +21.0 ps and +10.0 ps.

The register tree's setup paths
-------------------------------

On run 32's data with the corrected swaps, all 20 worst setup endpoints
launch from ``clkbuf_leaf_4_clk_regs`` (``u_rs_decoder.decode2_valid`` and
``decode2_lost`` at 552 ps at SS) and capture under clock gate ``_39529_``
at 393 to 397 ps. The register tree carries every ungated ``clk``
flip-flop (1,475 sinks, of which 491 have paths to the top's ports, the
stripes or the memories), and the tree builder's 21 delay buffers, three
of them ahead of the register tree, line up its mean with the gated
leaves' (525.0 ps against 525.5 ps). The failing pair stands at the two
ends of the spread: 85.6 ps of late arrival, and 71.3 ps of derate on the
capture path, since the two clock paths share only the ``clk`` port and no
reconvergence credit applies. As a trial through global route on run 29's
placement (not in the flow), balancing every gated branch to the mean in
the tree step took that path's skew from 146.9 to 98.7 ps, but a clock
gate enable (``_39472_``) then missed setup by 20.6 ps at global route
because the router put two of its long nets on M2 instead of M4 (run 29:
+9.4 ps on that path), and the step overshot where gates share a net.
This is the known skew miss of the top (``bridge_clock_skew``), and its fix
is open.

What the flow takes
-------------------

The second repair routes every signal net again, as before, with its
changed nets estimated again and hold repaired to 10 ps, and the swaps run
one round a session and keep every wire (commit 7aab419). Commits 5b17d62
and 66f3676 had brought run 32's method into the flow, and d8f1329 the
15 ps margin; c3e044a and 7aab419 took them out before any run finished
with them. Run 28 goes on from its finished stripes with the top of commit
7aab419. The setup miss of the register tree's paths is not addressed by
this record.
