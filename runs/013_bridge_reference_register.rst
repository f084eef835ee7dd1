Reference register of the top's port budgets
=============================================

Run 19 left one hold miss at sign-off, ``scan_in[46]`` into the scan input of
``u_control_registers.u_ring_node.data[5]``, 3.8 ps short at SS. Its repair
had reported every endpoint at +10 ps or better. Run 21 repeated the second
repair with a hold margin of 20 ps on the view that the full reroute moved
that path by about 14 ps.

Run 21
------

Run 21 is ``make bridge-eco2`` of commit 411bc1b on run 15, on 6 threads.
The repair took many more cells for the wider margin, and the worst setup
slack came down with them:

.. code-block:: text

   [INFO RSZ-0046] Found 1373 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 691 hold buffers.
   worst slack max 12.76
   worst slack min 20.01
   [INFO FLW-0932] Repair added 1545 cells, resized 7, swapped the threshold of 15 and touched 2933 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0945] The router changed 178 of 715 clock nets that it was free to move

Its whole sign-off run (``signoff run signoff/bridge.toml --record``) passed
every check but slack, on the same path as run 19:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 230 s
         fail hold/func/SS: -0.00139 ns (at least 0), scan_in[46] to u_control_registers.u_ring_node.data[5]$_DFFE_PP_/SI; 1 of 10111 endpoints miss
         fail hold/shift/SS: -0.00139 ns (at least 0), the same path
   figures: ... setup_slack_ns=0.001094 hold_slack_ns=-0.00139 ...
   SIGNOFF OPEN bridge (not signed off): 28 passed; open: slack

Cause
-----

A repair that met the path by 20 ps and a sign-off that misses it by 1.4 ps
do not differ by wire. The port budgets of ``constraints/bridge/ports.sdc``
count from ``at_mean_arrival``, which picks the register whose clock arrival
is nearest the mean of its clock, and it measures the arrivals when the
constraints are read. Every routed repair read the constraints first and the
extraction after, so the register was picked from arrivals without wires.
A session on run 21's database with sign-off's extraction shows the two
orders:

.. list-table::
   :header-rows: 1

   * - Order
     - ``ring_clk`` reference
     - ``clk`` reference
     - Hold of the path, SS
     - Hold of the path, FF
   * - Constraints, then extraction (the repairs until now)
     - ``ring_out_valid``
     - ``desc_read_address[0]``
     - +76.5 ps
     - +69.5 ps
   * - Extraction, then constraints
     - ``u_reset_tree.u_core_ring_sync.stage1``
     - ``u_stripe_merge.word_data[2][13]``
     - -1.39 ps
     - +8.4 ps

The second order picks the register that sign-off names in its
``effective.sdc`` for ``ring_clk`` and gives sign-off's figure to the
hundredth of a picosecond. The capture flip-flop sits behind clock gate
``_39480_``, 93 ps of clock later than the reference register, so the path
needs about 90 ps of wire and buffer after the port, and the repair never
saw that it lacked any.

Fix
---

The five routed repair scripts (``bridge_eco.tcl``,
``bridge_eco_incremental.tcl``, ``stripe_eco.tcl``, ``stripe_revb_eco.tcl``
and ``stripe_revb_vt.tcl``) now read the extraction ahead of the
constraints (commit c8a7534). The second repair's hold margin goes back to
10 ps, since the 20 ps of run 21 only added cells.

The stripe's tree step still reads the constraints before it estimates the
built tree's wires, so its repairs at the tree and at global routing count
the ports from a register picked without wires. Only the routed repairs were
changed, since they decide what sign-off sees.

Run 24
------

Run 24 is ``make bridge-eco2`` of commit c8a7534 on run 15, on 6 threads:
the same repair as run 19 with the extraction read first.

.. code-block:: text

   [INFO RSZ-0046] Found 108 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 130 hold buffers.
   worst slack max 20.18
   worst slack min 10.02
   [INFO FLW-0932] Repair added 142 cells, resized 7, swapped the threshold of 15 and touched 284 nets
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0945] The router changed 171 of 715 clock nets that it was free to move

Its first whole sign-off run passed all 36 timing items and failed only the
pending list's own item, since ``bridge:slack`` no longer matched a miss. With
that row removed, the whole run (``signoff run signoff/bridge.toml
--record``) reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 380 s
   PASS  drc          3 of 3 items passed, 3677 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4207.9 wire_length_um=3.1025e+05 power_mw=333.19 period_ns=0.94118 setup_slack_ns=0.014812 hold_slack_ns=0.005692 ...
   SIGNOFF PASS bridge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run 25 is run 24's top with its GDS merged again with revision B's stripe of
run 20 (``make bridge-revb-final``), signed off with revision B's views:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4051 s
   figures: ... cell_area_um2=4207.9 ... setup_slack_ns=0.014812 hold_slack_ns=0.005692 ...
   SIGNOFF PASS bridge_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's stripe views leave the top's timing as revision A's, to the
picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 19
     - Run 21
     - Run 24
   * - Hold margin of the second repair
     - no second repair
     - 10 ps
     - 20 ps
     - 10 ps, extraction read first
   * - Cells added by the second repair
     -
     - 145
     - 1,545
     - 142
   * - Setup at SS (sign-off)
     - -41.7 ps
     - +19.2 ps
     - +1.1 ps
     - +14.8 ps
   * - Hold at SS, ``scan_in[46]`` path
     - -1.4 ps
     - -3.8 ps
     - -1.4 ps
     - met
   * - Worst hold (sign-off)
     - -20.1 ps (FF)
     - -3.8 ps (SS)
     - -1.4 ps (SS)
     - +5.7 ps
   * - Verdict
     - OPEN (slack)
     - timing groups only
     - OPEN (slack)
     - SIGNOFF PASS

``make flat-timing`` on run 24 with run 13's stripes passes: setup +14.3 ps
at SS and hold +0.7 ps at FF in ``func``. ``make cg-enables`` passes at both
levels, the closest enable ``_39494_`` at +28.0 ps.

What was not checked
--------------------

- ``make clock-report`` was not run on run 24; its tree is run 15's with 171
  clock nets routed again.
- The tree steps were not changed; the stripe's still reads the constraints
  before it estimates the built tree's wires.
- Run 24's top stands on run 13's stripe, not on the stripe that the flow now
  builds (run 22).
