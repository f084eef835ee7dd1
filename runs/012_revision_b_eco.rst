Revision B patched into the routed stripe
=========================================

Run 20 put revision B (``eco/revb.patch``) into the signed-off stripe of run
13 by script, with no new placement or clock tree. ``make revb-synth``
synthesises the patched RTL with the stripe's own configuration. ``make
stripe-revb-final`` compares that netlist with the routed one, patches the
difference into ``build/stripe/final.odb``, repairs timing, routes, swaps
thresholds for setup and streams the result to ``build/stripe_revb/final.*``.
``make stripe-revb-views`` writes the views for the top.

How the patch is found
----------------------

No tool computes a functional patch, and the two syntheses share no gate or
net names. ``flow/scripts/eco_patch.py`` simulates both netlists on 65,536
random states, with registers matched by name, and pairs every net of the new
synthesis with a routed net of the same function. Where a changed net has a
routed counterpart that equals it while the new registers are at zero
(``issue`` of the replay sequencer is the first), the loads that need the new
function move to a copy of the new logic. The inputs of the new registers are
copied from the new synthesis down to nets that the routed stripe already has.
Gates left without a load are removed, and each new gate takes a free spare of
its function beside the pick where one lies within 30 um.

.. code-block:: text

   eco_patch: new registers: 6 (fifo_level_high u_write_queue.wait_count[0] ... [4])
   eco_patch: endpoints: 4898; changed: 24
   eco_patch: endpoints that differ with the new registers at zero: 0
   eco_patch: round 0: 10 first changed nets, cut of 13, 5 substituted, 13 pins moved, 31 cells so far
   eco_patch: every endpoint matches the changed synthesis over 65536 random states
   eco_patch: new cells: 89; dead cells removed: 13
   eco_patch: spares used: 43

The six new flip-flops are spare ``SDFHx1`` cells, built on ungated ``clk``
leaves at placement, renamed after their registers and each put into the scan
chain ahead of its nearest chained flip-flop. The patch came to 83 gates, 37
of them spares. The new logic is larger than the specification's estimate of
about 80 gates, because the count's inputs are copied as the new synthesis
built them rather than from the refusal signals that the stripe already has.

Repair, routing and thresholds
------------------------------

The patch read +3.3 ps of setup and -9.8 ps of hold on a new scan link before
repair. Nine hold buffers and one threshold swap followed, and the repaired
netlist was compared with the new synthesis again (``eco_patch: check
PASS``).

Rerouting only the 204 nets whose pins had changed did not converge. The
router read 1,038 violations after its first pass and 454 after its second,
and stopped in its third with DRT-1231 on ``u_write_queue.entry_data[25]/D``
and ``u_ring_node.address[4]/SE``, which the patch did not touch, after 38
minutes. The ECO therefore routes every signal net again along the kept
guides, as the revision A hold repair does, and keeps the clock wires
(``STRIPE_REVB_REROUTE = all``). That took 83 minutes on four threads and
ended with no violation.

The full reroute cost setup. Sign-off read -24.7 ps at SS, and the flow's
timing 142 failing endpoints, the worst from ``read_band[1]`` through the band compare and the pick to the write
enable of bank 8, a path that the patch did not change. ``repair_timing``
could not mend it on the routed database: every swap it makes reaches the
global router, which took up the wires of 72 nets, and without the
incremental global route it stopped with a segmentation fault.
``flow/scripts/stripe_revb_vt.tcl`` swaps RVT cells of the failing paths to
LVT by their masters, one at a time, and keeps a swap only if every path
through the cell keeps 5 ps of hold and the worst setup slack does not drop.
It kept 148 swaps, and no wire changed.

.. code-block:: text

   [INFO FLW-0979] Round 1: kept 126 swaps, undid 6 for hold and 19 for setup, ...
   [INFO FLW-0979] Round 2: kept 22 swaps, undid 0 for hold and 3 for setup, ...

The worst slack that this session prints after the swaps (-972 ps) is wrong.
A fresh session on the written database reads +9.5 ps of setup and +4.9 ps of
hold, as sign-off does.

Sign-off
--------

The first whole ``signoff run signoff/stripe_revb.toml`` passed 28 checks and
failed ``record`` alone, since ``runs/signoff.csv`` had no row for
``stripe_revb``. The run with ``--record`` wrote the 17 rows and ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS stripe_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Equivalence proves the final netlist against the revision B synthesis, and
``rtl`` against the patched RTL in ``build/revb/rtl``. The bench ran on the
patched RTL with every run passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (revision A)
     - Run 20 (revision B)
   * - Setup, ``func``, SS
     - +14.7 ps
     - +9.5 ps
   * - Hold, ``func``, FF
     - +0.8 ps
     - +5.2 ps
   * - Cells placed, cell area
     - 16,438, 2,852.7 um2
     - 16,437, 2,855.1 um2
   * - Utilisation of the core
     - 59.17%
     - 59.18%
   * - Cells added, removed, resized, moved
     -
     - 61, 62, 147, 0
   * - Nets rerouted
     -
     - 12,670
   * - Wire length
     - 173,264 um
     - 174,870 um
   * - Power, static drop
     - 74.87 mW, 0.335%
     - 74.88 mW, 0.335%
   * - DRC, LVS
     - pass
     - pass
   * - Mutants caught, all and control
     - 93.3%, 75.0%
     - 86.7%, 70.0%

The 61 added cells are 46 new gates, nine hold buffers and the six renamed
spare flip-flops. The 62 removed are 43 tie cells of used spares, 13 dead
gates and the six spare names. ``make scan-check-stripe`` passes on the final
netlist (nine chains, chain 1 with 479 flip-flops and chain 2 with 475), and
``make stripe-revb-check`` compares the final database with the new
synthesis again.

Open and unchecked
------------------

- The control mutants of revision B's draw sit at the 70% limit (14 of 20).
  Survivors include ``level_high`` stuck at 0 and an inverted
  ``band_hold_now`` in the count's logic, since no bench run makes the rule
  act.
- Run 20 was not made in one ``make stripe-revb-final``. The ECO script was
  edited while its routing ran, and its last lines then read text of the
  edited file after the database had been written. Report, threshold swaps,
  report and GDS were then run by hand in the order that the target now
  gives. The committed ECO script differs from the one that ran by the check
  that each new flip-flop sits on an ungated ``clk`` leaf and by keeping
  renamed spares locked. Both were run up to repair, with the same patch,
  chains and check.
- The threshold pass is greedy and reads an incremental timing state that
  is wrong after many swaps, so its own hold and setup guards may have judged
  some swaps on stale figures. Sign-off's figures above are the ones to use.
- The top was not rebuilt or signed off on the new views.
  ``signoff/bridge_revb.toml`` holds the routed revision A top against them
  and was only validated.
- The lock check could not compare anything in the working copy, which has
  no locked folder beside it.
