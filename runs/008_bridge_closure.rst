Top closure: grid, clock tree and routed repair
===============================================

Run 12 left the top with six failing sign-off checks (run record 006). Run
15 is the top from the floorplan with the fixes below, on the stripe's views
of run 13.

Static drop
-----------

Run 12's VSS drop of 10.4% lay along one row, not spread over the strip:

.. code-block:: text

   fail drop/VSS: 10.377 % (at most 2.5), 72.6 mV at clkbuf_1_1_1_clk_regs (352.62, 30.24)

Every cell above 20 mV sat at y = 30.24 um, under the four stripes, while the
row below read about 3 mV. That rail was the top edge of the last row, on
the edge of the stripes' grid halo, and the M5 straps end 0.5 um short of the
halo. The rail had no via and was fed from the channels along up to 128 um of
M1. The rows now stop 1.62 um below the stripes (``MACRO_ROWS_HALO_Y``), so
the last rail lies where the straps still reach.

The VDD figure of run 12 hid a second cause. A check of the grid on run 12's
routed database, with the grid rebuilt and the stripe's own sign-off power
(74.9 mW) on each stripe, read 31.7 mV (4.5%) on VDD at the middle of stripe
3. Each stripe draws about 107 mA through its M6 pins, and the M7, M8 and M9
straps above it were too sparse:

.. list-table::
   :header-rows: 1

   * - Grid (run 12's routed database, grid rebuilt)
     - VDD, worst stripe
     - VSS, worst stripe
     - Codeword buffer, VDD
   * - M5 2.7 um, M7 10.8 um, M8 and M9 12 um
     - 31.7 mV
     - 29.3 mV
     - 19.2 mV
   * - M8 and M9 every 6 um
     - 22.2 mV
     - not read
     - not read
   * - M7 every 5.4 um, M8 and M9 every 6 um
     - 16.3 mV
     - 15.5 mV
     - 12.1 mV

The limit is 17.5 mV (2.5% of 0.7 V). M8 and M9 stay 1.6 um wide, under the
1.805 um above which the rules want two cuts a via. The bump feed points
follow the new M9 straps (``make bridge-bumps``). Run 14, started from the
floorplan with only the row and M5 changes, was stopped in detailed routing
once these figures were in.

Clock tree
----------

Run 12 failed two items of sign-off's clock check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.076294 ns (at most 0.047059), u_timing_generator.line[1]$_DFFE_PP_/CLK at 0.5592, mean 0.4829
   fail slew/func/TT: 149.05 ps (at most 60), u_write_tap3.q[5]$_DFF_P_/CLK; 27 of 4665 pins over

The tree builder's sink clustering joined a group of write-tap registers at
x = 277 um with one at x = 416 um in each of two leaves, so each leaf buffer
drove about 140 um of wire. Setting the cluster size and diameter did not
change those leaves (sizes of 10 with diameters of 30 and 50 um were tried on
run 12's placement). The builder's own long-wire repair also left far
registers behind extra buffers (159 ps at ``top_ring_valid``). The port
registers that failed are the ends of scan chains 38 and 39, behind the
timing generator's clock gate, which sat behind four delay buffers and came
69 ps after the mean.

``flow/scripts/bridge_cts.tcl`` now splits each clock net whose slew passes
50 ps at SS into groups of loads within 25 um of each other, hangs each group
on a nearby net of the same gate and depth or on a copy of the driver, and
then repairs long wires itself (``CTS_ARGS`` leaves the builder's repair out).
It then moves the branch of every clock gate that clocks a port register up
or down its clock path, one stage at a time, until the branch is within 20 ps
of the mean arrival at both corners. On run 12's placement the tree stage read
55.6 ps of clock slew at TT (from 158.8 ps) and 29.6 ps of port skew at SS
(from 74.5 ps). In run 15 the tree step ended with setup at -1.4 ps and hold at
+7.7 ps, against +0.9 ps and -15.6 ps (RSZ-0064) in run 12.

Routed repair
-------------

The top's hold ECO of run 12 stopped with DRT-1231 on a pin that no new cell
was near. ``flow/scripts/bridge_eco.tcl`` now repairs slew, setup and hold on
the routed and extracted database and routes every signal net again from the
kept guides, as the stripe's ECO does. Tried on run 12's routed database, it
added 252 cells and routed with 0 violations in 57 minutes, but its repair
sees no wire on the nets that it changes: it read +10.4 ps of setup, and
sign-off's extraction afterwards read -9.9 ps on three endpoints, with nine
pins up to 19% over the slew limit. The margins are now 30 ps of setup, 25%
of slew and capacitance and 10 ps of hold.

Run 15
------

Run 15 took the top from the floorplan to GDS with commits 1948b3a to 2943b19,
on run 14's synthesis and run 13's views. Global routing had no overflow, with setup at -17.4 ps
(``scan_out[45]`` and the pixel bus) and hold at -0.7 ps after 17 minutes of
hold repair. Detailed routing ended with 0 violations. On the routed database,
before the ECO, sign-off's own checks read:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        fail setup/func/SS: -0.064705 ns, u_stripe_merge.word_valid[1]$_SDFF_PP0_/QN to pix_data[15]$_DFFE_PP_/D; 75 of 10159 endpoints miss
   FAIL  electrical   fail slew/func/SS: 133 pins over; worst _22114_/Y 0.4282 ns (at most 0.32)

The ECO added 905 cells (170 buffers for slew, with 85 cells resized, 7 for
setup and 728 for hold),
read +4.5 ps of setup and +10.0 ps of hold by its own estimate, and routed
with 0 violations. ``signoff run signoff/bridge.toml --record`` on the final
database gave SIGNOFF OPEN, with ``slack`` alone open:

.. code-block:: text

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.041731 ns (at least 0), u_dispatcher.hold_read$_SDFFE_PP0P_/QN to _39494_/ENA; 2 of 10159 endpoints miss
         fail hold/func/FF: -0.020124 ns (at least 0), pix_data[24]$_DFFE_PP_/QN to u_timing_generator.done_count[3][11]$_DFF_P_/SI; 16 of 10111 endpoints miss
   SIGNOFF OPEN bridge (not signed off): 28 passed; open: slack

The setup miss is a clock gate's enable, driven through a BUFx2 that the ECO
inserted (162 ps of slew on 23.8 fF), and the hold misses are paths that the
ECO had repaired to 10 ps before it routed every net again. Rerouting the
clock nets with the rest moved their arrivals. The repair still sees no wire
on the nets that it changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Sign-off verdict
     - FAIL (ir, slack, clocks, electrical, levels, record)
     - OPEN (slack)
   * - Setup, SS
     - -36.5 ps, 6 endpoints
     - -41.7 ps, 2 endpoints
   * - Hold, FF
     - -9.1 ps, 66 endpoints
     - -20.1 ps, 16 endpoints
   * - Pins over the slew limit, SS
     - 97
     - 0
   * - Clock slew at TT, worst pin
     - 149 ps
     - 56 ps
   * - Static drop, VSS and VDD
     - 10.4% and 3.4%
     - 2.21% and 2.33%
   * - Static drop of both levels (``make ir-sum``)
     - 11.0% and 3.9%
     - 2.55% and 2.64%
   * - Cells and cell area
     - 26,825, 4,047 um2
     - 28,545, 4,197 um2
   * - Wire length
     - not recorded
     - 310,940 um
   * - Router violations, DRC
     - 0, pass
     - 0, pass

``make flat-timing`` reads the same two misses and passes every path across
a stripe's edge, the closest by 11.1 ps of hold at FF. ``make scan-check``
passes on all 47 top chains and ``make xcheck-gates`` on the netlists. Clock
skew over the top's and the stripes' flip-flops grew from 155.5 ps to 197.9 ps
at SS (``make clock-report``), since the branch balance moves only the port
registers' branches.

A second pass
-------------

Run 16 tried a second ECO pass on run 15's final database, with the script
changed to route again only the nets of the changed cells and of every cell
within 2 um of one, and to keep the clock wires. Its repair added 162 cells
and read +30.0 ps of setup and +10.0 ps of hold by its own estimate, but the
nets near them came to 12,428, about half of the top's, and detailed routing
stopped in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.stage2_width\[15\]$_SDFFCE_PN0P_/SI does not have access point

This is the fault that made both ECOs route every net again. The change is
not in the flow. A pass that routes every signal net again but keeps the clock
wires is the next one to try.
