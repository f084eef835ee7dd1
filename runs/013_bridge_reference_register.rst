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

The tree steps still read the constraints before they estimate the wires
of the built tree, so the repairs at the tree and at global routing count the
ports from a register picked without wires. Only the routed repairs were
changed, since they decide what sign-off sees.
