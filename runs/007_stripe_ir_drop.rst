Stripe static IR drop
=====================

The first sign-off of the routed stripe (run 11, before its hold ECO) read
more static drop than the stripe's 0.5% share of the 3% limit:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 0.60643 % (at most 0.5), 4.24 mV at clkbuf_bank_11_4 (108.378, 27.54)
         fail drop/VDD: 0.58814 % (at most 0.5), 4.12 mV at clkbuf_bank_11_4 (108.378, 27.27)

The banks themselves dropped about 2.4 mV. Every cell above 3.5 mV sat in a
row next to a bank's south end, at the east end of a channel, where the rows
stop at the bank's halo. The M5 straps stand 5.4 um apart, and the strap
nearest the halo falls inside it and gets no via onto the rails. The last few
microns of each such row are then fed along the M1 and M2 rails alone, which
are 18 nm wide, from a strap up to 5.3 um away. The buffers that drive each
bank's clock are placed exactly there, next to the bank's clock pin, and draw
the most current of any cell in the stripe (24 uW for the worst).

Two grids were tried on the same routed stripe, with sign-off's own instance
powers and supply points, by rebuilding only the grid in a scratch copy:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VSS drop
     - VDD drop
   * - 0.12 um wide, 5.4 um pitch (run 11)
     - 0.61%
     - 0.59%
   * - 0.216 um wide, 5.4 um pitch
     - 0.55%
     - not run
   * - 0.12 um wide, 2.7 um pitch
     - 0.29%
     - 0.26%

Wider straps change little, because the drop is in the rails between the
straps. Halving the strap pitch halves the longest rail run and brings both
rails under half of the stripe's share, banks included (about 1.5 mV).

The fix is an M5 pitch of 2.7 um in the stripe's grid (``STRIPE_M5_STRAPS``
in ``flow/stripe/config.mk``). Since the bank placement reads the strap
positions to keep the straps clear of the bank pins, the change needs a full
run from the floorplan.

Run 13
------

Run 13 repeated the stripe from the floorplan with the 2.7 um pitch and 20 ps
asked of the hold repair at global routing (commit 749db20). Extraction after
routing had read hold up to 17 ps worse than the global route estimate in run
11, and the repair there met only about half of what it was asked. The banks
came out at the same places. Global routing had no overflow, with setup at
-1.5 ps on two endpoints and hold met. Detailed routing ended with 0
violations. After extraction, hold read -7.5 ps on 40 endpoints. The ECO added
37 hold buffers and rerouted every net from the kept guides, again with 0
violations.

``signoff run signoff/stripe.toml --record`` then passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   SIGNOFF PASS stripe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Setup, slow corner, ``func``
     - +9.5 ps
     - +14.7 ps
   * - Hold, fast corner
     - +3.9 ps
     - +0.8 ps
   * - Static drop, worst rail
     - 0.61%
     - 0.34% (2.35 mV)
   * - Cells and cell area, routed
     - 15,072, 2,757 um2
     - 16,438, 2,853 um2
   * - Utilisation of the core
     - 58.7%
     - 59.2%
   * - Wire length
     - 169,684 um
     - 173,264 um

Hold at the fast corner is 0.8 ps. The ECO asks for 5 ps, but it reads the new
buffers' wires from estimates, and flat timing at the top reads hold inside a
block a few ps worse than the block alone (see ``make flat-timing``).
