Second routed repair of the top
===============================

Run 15's top missed setup by 41.7 ps on two endpoints and hold by 20.1 ps on
16 endpoints at FF. Its routed repair had read the flow's own extraction, saw
no wire on the nets that it changed, and then routed every net again, clock
nets too, which moved the clock arrivals that it had timed (run record 008).

Run 19 adds a second repair, ``make bridge-eco2``, on run 15's repaired
database, as the closing help's section on ECOs describes it:

- ``make bridge-eco-parasitics`` extracts the first repair's result with
  ``signoff run --only parasitics`` on a copy of the top's configuration that
  names that database, so the repair reads sign-off's own ``SS.spef`` and
  ``FF.spef`` and sees every unchanged wire as sign-off does.
- The clock nets are ``dont_touch``. A cell on a clock net whose size the
  repair changes is put back (none was), and a threshold swap, which keeps the
  cell's layout, is not counted as a change.
- Every unchanged cell is ``LOCKED`` around ``detailed_placement``.
- With ``BRIDGE_ECO2_HOLD_CLOCKS = 1``, each clock net's wire is turned into
  special wires of the same shapes, so that the router takes it as a fixed
  obstacle, and is given back in a session of its own after routing
  (``flow/scripts/bridge_eco_release.tcl``), which stops if any clock wire
  differs in shape count or coordinates. The flow leaves it at 0 (below), and
  the repair then counts the clock nets that the router moved.

The repair itself, on sign-off's extraction:

.. code-block:: text

   worst slack max -41.73
   worst slack min -20.12
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
   [INFO RSZ-0051] Resized 28 instances: 12 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0046] Found 111 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 133 hold buffers.
   worst slack max 20.18
   worst slack min 10.02
   [INFO FLW-0930] Put back the size of 0 cells on clock nets
   [INFO FLW-0932] Repair added 145 cells, resized 7, swapped the threshold of 15 and touched 290 nets

Routing
-------

Five attempts failed, each after 10 to 35 minutes:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Held wires
     - Outcome
   * - 19a
     - clock nets, as special nets with their guides
     - DRT-0218, the router found no pin of a special net to join its guides to
   * - 19b
     - every untouched net, as special nets without guides
     - 28 shorts on M2 that the router could not move past, then killed for
       memory (25 GB) in its fifth pass
   * - 19c
     - clock nets without guides, a retry after DRT-1231
     - DRT-1231 on ``u_stripe_merge.word_data[3][9]`` SI, an untouched scan
       link torn up by a later pass; the retry in the same session stopped
       with DRT-0300
   * - 19d
     - clock nets without guides, every signal net routed again
     - routed with 0 violations in 33 minutes, then the session crashed
       (double free) before the clock nets got their wires back
   * - 19e
     - as 19d, the release in a session of its own
     - the same crash, before the routing session wrote its database

Attempt 19e shows that the crash is inside the router's return with special
clock nets. Run 19 is the
same repair with the clock nets left to the router
(``BRIDGE_ECO2_HOLD_CLOCKS = 0``), every signal net routed again from the kept
guides, which gives every pin fresh access points:

.. code-block:: text

   [INFO FLW-0942] Routing 28111 signal nets again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0945] The router changed 172 of 715 clock nets that it was free to move

The route took about 70 minutes on 8 threads beside other runs.

Results
-------

``signoff run`` with ``--only parasitics,slack,clocks,electrical`` on run
19's database (a copy of ``signoff/bridge.toml`` that names it) against the
whole run 15:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 93 s
   FAIL  slack        34 of 36 items passed, 93 s
         fail hold/func/SS: -0.003754 ns (at least 0), scan_in[46] to u_control_registers.u_ring_node.data[5]$_DFFE_PP_/SI; 1 of 10111 endpoints miss
         fail hold/shift/SS: -0.003754 ns (at least 0), the same path
   PASS  clocks       16 of 16 items passed, 218 s
   figures: period_ns=0.94118 setup_slack_ns=0.019178 hold_slack_ns=-0.003754

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 19
   * - Setup, worst at SS
     - -41.7 ps, 2 endpoints
     - +19.2 ps
   * - Hold at FF
     - -20.1 ps, 16 endpoints
     - passes
   * - Hold at SS
     - -1.4 ps, ``scan_in[46]`` to a ring node ``SI``
     - -3.8 ps, the same path
   * - Cells (standard cells of the top)
     - 28,545
     - 28,690
   * - Flow report after the repair
     - setup -41.7 ps, hold -20.1 ps
     - setup +19.2 ps, hold +5.3 ps

The clock gate ``_39494_`` now meets its enable, since no setup path of the
run is under +19.2 ps; the repair saw that net's wire in sign-off's
extraction. Which of its moves mended the path was not read. The one miss
left is an input port: ``scan_in[46]`` reaches its first flip-flop
3.8 ps early at SS, a path that the flow's constraints do not time as
sign-off's ``shift`` budget does, and that run 15 missed by 1.4 ps.

What was not checked
--------------------

- Only sign-off's parasitics, slack, clocks and electrical groups ran on run
  19, not a whole run: DRC, LVS, IR drop, equivalence and the rest are not
  judged, and run 15 stays the top's signed-off database. Run 19's GDS was
  not written.
- The hold miss at ``scan_in[46]`` is not repaired.
- 172 clock nets were moved by the router; their arrivals were read only
  through sign-off's timing, which passes ``clocks``.
- Attempts 19a to 19e were not repeated with other router settings, and the
  crash with special clock nets was not traced.
