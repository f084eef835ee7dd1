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
in ``flow/stripe/config.mk``). It is not in the landed flow yet: the bank
placement reads the strap positions to keep the straps clear of the bank
pins, so the change needs a full run from the floorplan through detailed
routing, which was not made in this pass. Run 11's figures stand, and the
stripe's drop is listed as pending with 0.61%.
