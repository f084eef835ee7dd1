Stripe setup repair after routing
=================================

Run 18 ordered the scan chains along the clock tree and took the stripe from
59.2% to 57.7% of the core with 1,051 hold buffers, but it missed setup at
sign-off by 22.2 ps on 32 bank pins, and one scan input ended 3.6 ps over the
slew limit. Run 22 is run 18's routed database after a changed routed repair
(``make stripe-eco``), which now repairs slew, then setup by threshold swaps
and sizing, then hold. It passes sign-off at 57.7% of the core with 1,052
hold buffers, setup +8.3 ps at SS and hold +12.7 ps at FF. The first whole
run failed ``record`` alone, since the cell area and the wire length moved
with the scan order, and a run with ``--record`` reads SIGNOFF PASS.

The flow is run 18's (``runs/010_stripe_scan_order.patch``, which still
applied to commit 18304bf) up to the routed repair, and both are in the flow
from commit b386f26. Placement, the tree, global and detailed routing were
not run again for run 22. Commit c8a7534 then changed the routed repair once
more (the extraction is read ahead of the constraints, run record 013), which
run 22 did not have.

Cause
-----

The routed repair of the flow repaired hold alone, with no setup margin to
trade. On run 18 it read -22.16 ps of setup on the flow's extraction, added
one hold buffer (``scan_in[5]`` into ``u_output_fifo.fifo_data[1831]``, -3.1
ps under the flow's constraints) and left setup where it was. It was stopped when it began to route every signal net again.

The setup misses were on write data, addresses and chip enables of the banks.
At global route the repair had met setup at +2.3 ps and then added hold
buffers for the 35 ps that the bank pins ask for. Legalising them moved
cells up to 18.5 um, and setup stood at -14.5 ps when global route ended. In
the worst path, two ``BUFx2`` hold buffers drove long wires to bank 7
(``hold4652`` took 96.6 ps at SS for 25.6 fF). On sign-off's extraction of run
18, read with the flow's constraints, the worst hold slack was 13.8 ps at the
banks' ``wd_in`` pins, 13.9 ps at ``ce_in``, 15.0 ps at ``we_in`` and 21.1 ps
at ``addr_in``. The pins kept more hold than the 5 ps that the stripe needs,
and setup had been spent for it.

Fix
---

``flow/scripts/stripe_eco.tcl`` now runs three repairs in order before it
places and routes the change:

.. list-table::
   :header-rows: 1

   * - Repair
     - Setting
     - Run 22
   * - ``repair_design``
     - ``STRIPE_ECO_SLEW_MARGIN`` 10 (slew and capacitance, percent)
     - 3 buffers on 2 nets
   * - ``repair_timing -setup``, moves ``vt_swap``, ``sizeup`` and ``swap`` only
     - ``STRIPE_ECO_SETUP_MARGIN`` 10 ps
     - 89 cells resized (78 to LVT, 11 up), 2 pin swaps; -22.16 to +10.24 ps
   * - ``repair_timing -hold``, setup margin 0
     - ``STRIPE_ECO_HOLD_MARGIN`` 5 ps
     - 1 hold buffer; worst hold +7.6 ps

The setup repair adds and removes no buffer, so every hold buffer stays. Cells
that changed master are no longer locked around ``detailed_placement``, so a
resized cell may move. As before, any change routes every signal net again
from the kept guides: 13,579 nets, 0 violations after the 6th iteration, 75
minutes at 6 threads on a machine under a load of about 17.

.. code-block:: text

   worst slack max -22.16
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0051] Resized 89 instances: 11 up, 0 up match, 0 down, 78 VT
   worst slack max 10.24
   [INFO RSZ-0032] Inserted 1 hold buffers.
   worst slack min 7.57
   [INFO FLW-0971] Repair added 4 cells, changed 83 and touched 199 nets
   [INFO FLW-0975] Rerouting 13579 nets

The flow's final report after the repair reads setup +8.28 ps at the slow
corner (bank 9 ``wd_in[56]``), hold +12.73 ps at the fast corner (bank 3
``wd_in[0]``) and no slew or capacitance violator.

Figures
-------

Cells are standard cells without taps and fillers, and the area is theirs.
Utilisation is from ``make check-final``.

.. list-table::
   :header-rows: 1

   * - Routed database
     - Run 13
     - Run 18
     - Run 22
   * - Cells, area
     - 16,438, 2,852.7 um2
     - 13,254, 2,565.7 um2
     - 13,258, 2,566.6 um2
   * - Hold buffers
     - 4,273
     - 1,051
     - 1,052
   * - LVT cells
     - not recorded
     - 1,406
     - 1,483
   * - Utilisation
     - 59.2%, fails the band
     - 57.7%
     - 57.7%
   * - Routed repair
     - hold only
     - not run
     - as above
   * - Wire length
     - 172,956 um
     - 187,930 um
     - 187,928 um

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Run 13
     - Run 18
     - Run 22
   * - Setup, ``func``, SS
     - +14.7 ps
     - -22.2 ps (32 endpoints)
     - +8.3 ps
   * - Hold, FF
     - +0.8 ps
     - +3.6 ps
     - +12.7 ps
   * - Hold, SS
     - not recorded
     - +8.4 ps
     - +26.7 ps
   * - Worst slew at SS (limit 320 ps)
     - passes
     - 323.6 ps, 1 pin over
     - 265.9 ps
   * - Static drop
     - 0.34%
     - 0.245%
     - 0.245%
   * - Verdict
     - SIGNOFF PASS
     - fails ``slack``, ``electrical`` and ``record``
     - fails ``record`` alone

``signoff run signoff/stripe.toml``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 524 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed
   FAIL  record       16 of 18 items passed, 0 s
         fail cell_area_um2: 2566.6, recorded as 2852.7 (within 57.1)
         fail wire_length_um: 1.8793e+05, recorded as 1.7326e+05 (within 3.47e+03)
   SIGNOFF FAIL stripe (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The worst paths are ``read_enable[2]`` into bank 9's ``wd_in[56]`` for setup
(+8.28 ps), ``u_write_queue.entry_data[0]`` into bank 3's ``wd_in[0]`` for
hold at FF (+12.73 ps), and ``scan_in[1]`` into a scan input for hold at SS
(+26.69 ps). ``record`` fails because the cell area and the wire length moved
with the scan order, by more than its 2%. A second whole run with
``--record`` wrote the new figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Checks
------

``make check-final FINAL_LEVELS=stripe`` passes every item, utilisation 57.7%
and no SLVT cell (RVT 11,775, LVT 1,483). ``make scan-check-stripe`` shifts
all nine chains (``SCAN CHECK PASS: stripe, 9 chains``). ``make clock-report
CLOCK_LEVELS=stripe`` on sign-off's parasitics reads a ``clk`` spread of
50.8 ps at SS (3,811 clock pins, 296.1 to 346.9 ps) and 43.5 ps at FF, and
fails its 35 ps budget. ``ring_clk`` passes with 17.0 ps.

Global route with a setup margin
--------------------------------

The cause at global route was tried as well, from the same placed database
(variant ``r22a``): ``SETUP_SLACK_MARGIN`` 10 ps for the tree step and global
route, and ``SLEW_MARGIN`` 20% for the design repair at global route.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 18
     - ``r22a``
   * - Setup, slow corner
     - -14.5 ps
     - +8.5 ps
   * - Hold, after the bank margin came off
     - +19.1 ps
     - -2.3 ps (bank 3 ``we_in``)
   * - Hold buffers (tree step)
     - 1,051 (272)
     - 1,116 (244)
   * - Cells, area
     - 13,254, 2,565.7 um2
     - 13,346, 2,575.6 um2
   * - Slew repair
     - 29 buffers on 15 nets
     - 55 buffers on 24 nets
   * - Overflow
     - 0
     - 0

With the margin, global route ended with setup met, but the hold repair
stopped on bank 3's write enable at -2.3 ps, against the 22 ps asked
for (``RSZ-0064``). That is most likely the setup margin binding on the same
pin, which was not traced. Its detailed route was stopped to free the
machine for the clean build (run 23). The change is therefore not in the
flow.

Not done
--------

- Run 22 was not built from placement with the changed flow. Its routed
  database is run 18's, made by the same flow up to the routed repair.
- The clock skew stays above the 35 ps of the timing plan.
- ``r22a`` was not routed to a result that could be signed off, and its own
  routed repair was not run.
- Run 18's unused buffer ``rebuffer4016`` (``net4015``, one pin) is still in
  the database.
- The routed repair still routes every signal net again for any change.
