Stripe routed to GDS
====================

Run 11 took the stripe from synthesis to GDS with the flow as committed:
the bank placement of ``flow/scripts/stripe_macros.tcl`` now puts every bank
pin on an M4 track, stacks the banks apart by the M4 spacing of their supply
rails and keeps the M5 straps clear of the pins, all read from the database.
Run 9 needed a script outside the repository for the same moves.

Faults met on the way
---------------------

The clock tree stopped twice with RSZ-3009 on ``scan_in[0]``, whose only load
was a ``dont_touch`` port buffer. The port buffers are now left free. It then
stopped with RSZ-0060 after 2,981 hold buffers (2,102 endpoints, -68.1 ps
before repair), most of them on scan links between leaf clusters. With the
HB delay cells freed in the tree step, the repair fitted.

.. code-block:: text

   global route: overflow 0 on every layer (17.4% used, 197,183 um)
   slow setup WNS -7.6 ps TNS -8.2 ps (3 endpoints), scan_en paths met, hold met at both corners

Detailed routing ended with 0 violations in about 44 minutes on six threads,
without DRT-0255. After extraction hold read -2.79 ps on 41 endpoints at the
fast corner. The hold ECO (``flow/scripts/stripe_eco.tcl``, ``make
stripe-eco``) added 42 hold buffers on the routed database. Rerouting only the
touched nets stopped twice with DRT-1231 on the ``SE`` pin of a flip-flop
that no new cell was near, so the ECO reroutes every signal net from the kept
guides, which takes about as long as the first detailed route.

Sign-off
--------

``signoff run signoff/stripe.toml`` on the final database gave SIGNOFF FAIL,
with 26 checks passed and only ``ir`` failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 0.60629 % (at most 0.5), 4.24 mV at clkbuf_bank_11_4 (108.378, 27.54)
         fail drop/VDD: 0.588 % (at most 0.5), 4.12 mV at clkbuf_bank_11_4 (108.378, 27.27)

The bench changed while that run's mutant group ran, so bench and mutants
were run again on the final bench alone (``--only design,bench,mutants``):
28 of 30 and 15 of 20 caught. The drop is diagnosed in
:doc:`007_stripe_ir_drop`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (moved banks, by hand)
     - Run 11
   * - Setup, slow corner, ``func``
     - +8.9 ps
     - +9.5 ps
   * - Hold, fast corner
     - -1.0 ps
     - +3.9 ps
   * - Shift mode setup, slow corner
     - not run
     - +4,622 ps
   * - Clock latency, register skew (slow, sign-off)
     - 299 ps, 36.2 ps
     - 304 ps, 50.0 ps
   * - Router and DRC markers
     - 0, 0
     - 0, 0
   * - Cells and cell area, routed
     - not recorded
     - 15,072, 2,757 um2
   * - Utilisation of the core
     - not recorded
     - 58.7%
   * - Static drop, VSS and VDD
     - not run
     - 0.61%, 0.59%

The die is 128.466 x 154.170 um (19,806 um2) and the core 126.306 x
152.010 um (19,200 um2). ``make check-final`` passes on the final stripe
(outline, pins, chains, halos, 0% SLVT). ``make clock-report`` reads a
``clk`` skew of 52.5 ps at the slow corner and 46.5 ps at the fast one,
against the 35 ps that the timing plan leaves, while sign-off's setup and
hold both pass.
