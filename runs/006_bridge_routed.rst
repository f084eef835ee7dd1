Top clock tree and routing
==========================

Run 10 brought up the top's back-end hooks (``flow/bridge/backend.mk``,
``make bridge-route`` and ``make bridge-final``) on the stripe views of run 9,
with the ninth scan chain's pins added by hand, since run 9 had eight. Run 12
is the top from synthesis to GDS on the stripe's final routed views.

Clock tree
----------

Before the tree the three SRAM clock pins and the four stripe ``clk`` pins are
taken off the clock net, and clock wires are estimated on M5. The stock tree
builder then clocks the top's registers and clock gates alone. After it,
``flow/scripts/bridge_cts.tcl`` feeds the stripes from a root buffer beside the
``clk`` pin through a west and an east trunk, and hangs each SRAM on a chain
from the nearest clock gate's feed. It then compares the registers' mean
arrival with each stripe pin's arrival plus the view's insertion (the mean of
the ``clk`` pin's ``min_clock_tree_path`` and ``max_clock_tree_path``), and
puts a chain of buffers ahead of whichever side is early. In run 10 none was
needed:

.. code-block:: text

   [INFO FLW-0957] Registers 14.9 ps late and -23.9 ps early behind the stripes' registers before balancing
   [INFO FLW-0954] Registers 531.6 ps late and 260.1 ps early, stripe insertion 258.9 and 151.5
   [INFO FLW-0955] Stripe pin u_stripe0/clk at 259.0 ps late and 133.5 ps early
   [INFO FLW-0956] Memory u_parser_u_list0_u_macro clocked through 3 buffers, 544.2 ps late and 263.8 ps early

The stock tree already delays the register tree by four buffers to balance it
against the branches behind the clock gates, so the top's registers arrive
about one stripe insertion after the stripe pins. On the final views the
insertion is 268.4 ps slow and 160.4 ps fast, and the registers came 11.5 ps
and 42.0 ps ahead of the stripes' registers. A delay chain would have cut the
second only by adding to the first, so none was put in. The tree builder gives
``ring_clk`` its own tree and balances it against the stripes' ``ring_clk``
insertion in the same way.

Faults met and their fixes
--------------------------

Placement repair stopped with RSZ-3006. Every top chain ends on a flip-flop
with functional loads, whose net also reached a ``dont_touch`` port buffer.
``flow/scripts/bridge_place_prepare.tcl`` puts a buffer of its own beside each
``scan_out`` port buffer. The placement check then found 4,020 supply pins of
repair buffers on no net (FLW-0986), and ``global_connect`` now runs ahead of
detailed placement.

After the tree, ``scan_en`` read -403 ps:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: _39475_ (rising edge-triggered flip-flop clocked by ring_clk)
                    531.13 ^ part_done[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                     94.12  625.25 ^ input external delay
                            -403.52   slack (VIOLATED)

The flow constraints time the enable at the functional period from the mean
clock arrival, so its paths into the ring domain's clock gates carry the whole
531 ps insertion against the one-period crossing bound. The flow SDC now gives
it the shift budget, as the stripe's does.

Hold repair stopped with RSZ-3009 on ``scan_in[44]``, whose only load was a
``dont_touch`` port buffer. The tree hook frees port buffers before its repair
and checks afterwards that every signal port still meets a buffer. The first
repair inserted 5,174 hold buffers. With the HB delay cells freed for the tree
step it took 1,768.

Global routing stopped with GRT-0116 and 119 overflows, 115 of them on M6. All
horizontal wiring of the top runs in the 30 um south strip, since the stripes
block M2 to M6. A layer adjustment of 0.15, set ahead of global routing, left
no overflow at 12.6% use.

Hold repair at global routing then crawled for over half an hour on 761
endpoints, and on 488 once the clock was routed on M4 to M7. Repairing to
20 ps at the tree instead made the resizer give up and undo its buffers
(RSZ-0064). Global routing now repairs only true misses, and what is left
within 5 ps is repaired on the routed and extracted database
(``flow/scripts/bridge_eco.tcl``).

Detailed routing of run 10 stopped with DRT-0206 on a pin of the codeword
buffer. The SRAMs stood on the core's edge, which put every pin halfway
between two M4 tracks, and their origins now sit on the 0.048 um pitch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (run-9 views)
     - Run 12 (final views)
   * - Setup WNS after placement (ps)
     - +1.0
     - +0.1
   * - Setup WNS after the tree (ps)
     - -0.1
     - +0.9
   * - Hold WNS after the tree (ps)
     - +7.6
     - -15.6 (TNS -36, RSZ-0064)
   * - Overflow at global routing
     - 0
     - 0 (12.6% used)
   * - Setup WNS at global routing (ps)
     - -11.1
     - -1.1 (TNS -2.5)
   * - Hold WNS at global routing (ps)
     - -0.4
     - +0.02
   * - Router violations after the first iteration
     - 11,388, then DRT-0206
     - 11,432

Sign-off of run 12
------------------

Detailed routing of run 12 finished with 0 router violations. The hold ECO
on the routed top stopped (see below), so ``signoff run
signoff/bridge.toml`` was run on the routed database before it
(``base/6_final.odb``), with the stripe's final views and GDS. It gave SIGNOFF
FAIL. Placement, grid, routing, LVS, DRC, macros, crossings, equivalence, bench,
coverage, mutants, power and gate simulation passed.

.. code-block:: text

   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.03653 ns (at least 0), u_stripe_merge.word_valid[0]$_SDFF_PP0_/QN to pix_data[45]$_DFFE_PP_/D; 6 of 10159 endpoints miss
         fail hold/func/FF: -0.009059 ns (at least 0), send_data[199]$_DFFE_PP_/QN to u_write_tap3.q[28]$_DFF_P_/SI; 66 of 10111 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 97 pins over; worst _22400_/Y 0.5231 ns (at most 0.32)
   FAIL  clocks       12 of 16 items passed
         fail port_skew/func/SS/clk: 0.076294 ns (at most 0.047059), u_timing_generator.line[1]$_DFFE_PP_/CLK at 0.5592, mean 0.4829
         fail slew/func/TT: 149.05 ps (at most 60), u_write_tap3.q[5]$_DFF_P_/CLK; 27 of 4665 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 10.377 % (at most 2.5), 72.6 mV at clkbuf_1_1_1_clk_regs (352.62, 30.24)
         fail drop/VDD: 3.3603 % (at most 2.5), 23.5 mV at u_rs_decoder.u_buffer.u_macro (35.284, 15.024)

DRC passed (no class beyond a stock block's), after 50 minutes of the run's
54. ``levels`` failed because the run read the stripe's GDS from a copy that
no stripe run had judged, and ``record`` because the top has no row in
``runs/signoff.csv`` yet. The verdict was SIGNOFF FAIL with 24 checks passed
and ir, slack, clocks, electrical, levels and record failed. The die is
559.71 x 186.57 um (104,425 um2) and the core 557.55 x 184.41 um
(102,818 um2), with 26,825 cells (4,047 um2) besides the four stripes and
three SRAMs. ``make ir-sum`` adds the two levels' drop to 10.98% on VSS and
3.95% on VDD, against 3%.

The project's own checks on the same database: ``make scan-check`` passes on
all 47 chains of the top with four stripe netlists, and ``make xcheck-gates``
passes on the top's ports. ``make flat-timing`` reads the same setup miss
(-36.5 ps, TNS -80.5 ps) and hold miss (-9.1 ps, TNS -177.4 ps at FF) as
sign-off, and one boundary path 0.2 ps short of hold at FF, from
``u_write_tap1`` into stripe 1's write queue. The shift mode meets setup by
over 4.5 ns.

Open
----

None of these misses has been worked on yet. The hold misses are what the
ECO stage repairs, but on run 12 it stopped in its detailed route, after 200
hold cells on 390 nets, with the fault that the stripe's ECO met first:

.. code-block:: text

   [ERROR DRT-1231] Pin send_data\[54\]$_DFFE_PP_/SE does not have access point

The top's ECO reroutes only the touched nets. The stripe's reroutes every
signal net from the kept guides, which cured it there, and the top's is to
follow. The VSS drop of 10.4% has not been diagnosed. Its worst
point lies in the south strip at (352.6, 30.2) um, under stripe 2, and VDD
reads only a third of it. The setup miss is on the pixel bus's output registers behind the
merge, and the slew misses and the 149 ps clock slew at one leaf of a
write tap need their drivers sized. Run 10 never reached a routed database.
The register tree's insertion of about 540 ps comes from the stock tree's
balancing against the clock gates, and it leaves 42 ps between the top's and
the stripes' registers at the fast corner.
