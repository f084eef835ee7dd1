Integration
===========

You integrate ``bridge`` as one hard block of 559.71 x 186.57 um. It holds
four placed copies of the partition ``stripe`` (128.466 x 154.17 um each) in
a row along its north edge, and its own logic and three memories in a strip
along the south edge. It runs from one supply pair and two clocks. Both
levels are delivered in two revisions, which differ only inside the stripe
(see Revisions below).

The figures here come from the final databases of run 34, release 1.0 (the
stripe built as in runs 22 and 28, the top of commit 69703d5), as listed in
the run records. Both levels of both revisions pass sign-off, also with
``signoff run --release``: the top with setup +5.8 ps at SS and hold +8.5 ps
at FF, the stripe with +8.3 ps and +12.7 ps. The views that you receive are
written from those databases by ``make handoff``.

Pins and budgets
----------------

Every top port is a pin on the die edge. Every input meets a register or a
synchroniser inside, and every output is driven from a register. Each budget
is the time that the outside of the block may use, counted from the mean clock
arrival at the top's registers. That arrival lies 489.5 ps after the edge at
the ``clk`` pin at SS and 281.6 ps after it at FF (sign-off of run 34). A link
input must therefore arrive no later than 489.5 + 375 = 864.5 ps after the
``clk`` edge at the pin at SS, and must not change before 281.6 ps after it at
FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Outside, max
     - Outside, min
     - Drive or load
   * - ``link_valid``, ``link_start``, ``link_data[63:0]``
     - west, M4
     - ``clk``
     - 375 ps (input)
     - 0
     - ``BUFx2_ASAP7_75t_R``
   * - ``pix_valid``, ``pix_line[10:0]``, ``pix_col[10:0]``, ``pix_data[95:0]``
     - east, M4
     - ``clk``
     - 470 ps (output)
     - 0
     - 10 fF
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - south, M5
     - ``ring_clk``
     - 4.5 ns (input)
     - 0
     - ``BUFx2_ASAP7_75t_R``
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - south, M5
     - ``ring_clk``
     - 4.5 ns (output)
     - 0
     - 5 fF
   * - ``rst_n``, ``ring_rst_n``
     - south, M5
     - asynchronous
     - one ``clk`` period of wire
     - no hold check
     - ``BUFx2_ASAP7_75t_R``
   * - ``panel_te``
     - east, M4
     - asynchronous
     - one ``clk`` period of wire
     - no hold check
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in[56:0]``, ``scan_out[56:0]``
     - south, M5
     - the chain's clock
     - half the period
     - 0
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - ``scan_en``
     - south, M5
     - ``clk``
     - a tenth of the period
     - 0
     - ``BUFx2_ASAP7_75t_R``

The place of each pin group along its edge is given in the Floorplan chapter
(Top, Pins). ``scan_en`` gets only a tenth of the period outside because it
then crosses the top to every stripe. The budgets are those of the top's
sign-off constraints, which the hand-off writes out for each mode.

The stripe's ports are all on its south edge, on M5, and face the top's
taps. Each side of that boundary takes half of the period. You need these
only if you place the stripe yourself.

.. list-table::
   :header-rows: 1

   * - Stripe ports
     - Clock
     - Outside, max
     - Outside, min
   * - writes, requests, grants, ``rst_n``, ``ring_rst_core``, ``scan_en``
     - ``clk``
     - 470.6 ps (input)
     - 0
   * - ``wr_credit``, ``part_done``, ``rq_credit``, ``out_valid``, ``out_data``
     - ``clk``
     - 470.6 ps (output)
     - 0
   * - ring bytes, ``ring_rst_n``, ``core_rst_ring``
     - ``ring_clk``
     - 5 ns
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - half the period
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - half the period
     - 0

Clocks
------

The two clocks are asynchronous to each other. Every crossing between them
inside the block passes a two-flop synchroniser or is held stable by a
handshake, so you need no relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty, setup and hold
   * - ``clk``
     - 941.176 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 28 ps, 8 ps

Each clock pin of the top drives its own tree, which reaches the stripes'
clock pins and the top's own registers. The insertion delays below are from
``make clock-report`` on the final netlists of run 34 with sign-off's
extraction. They count from the top's clock pin to every flip-flop of the
top and the four stripes, with the 5% derates and the driving cell of the
functional constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, earliest to latest flip-flop
     - FF, earliest to latest flip-flop
     - Spread at SS
   * - ``clk``
     - 442.9 to 591.6 ps
     - 253.2 to 348.1 ps
     - 148.7 ps
   * - ``ring_clk``
     - 382.8 to 576.5 ps
     - 227.6 to 363.7 ps
     - 193.7 ps

Sign-off reads 181.6 ps of ``clk`` skew. The skew passes the port checks of
sign-off, but it is far over
the 35 ps that the timing plan leaves a flip-flop path, and the README lists
it as open.

The timing views carry the insertion as the clock pins' ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs, which give the earliest and the latest clock
arrival at a flip-flop or SRAM behind the pin, without derates or driving
cells. Your timer adds its own. In the top's views the stripes' flip-flops
count with the stripe's own tree, taken from its views. The rising-edge values
of revision A below are from views written by this hand-off from run 37's
final databases, which repeat run 34's figures.

.. list-table::
   :header-rows: 1

   * - View
     - Clock pin
     - SS
     - TT
     - FF
   * - ``stripe``
     - ``clk``
     - 232.4 to 301.5 ps
     - 169.1 to 227.7 ps
     - 132.8 to 185.2 ps
   * - ``stripe``
     - ``ring_clk``
     - 155.9 to 177.4 ps
     - 112.5 to 126.6 ps
     - 87.2 to 97.9 ps
   * - ``bridge``
     - ``clk``
     - 347.8 to 514.0 ps
     - 263.7 to 390.1 ps
     - 213.3 to 317.8 ps
   * - ``bridge``
     - ``ring_clk``
     - 354.2 to 558.8 ps
     - 265.9 to 432.4 ps
     - 213.4 to 358.4 ps

The top's views of release 1.0 (run 34) carry wrong max arcs. Their ``clk``
max arc reads 212.4 ps at SS, below the min arc, and their ``ring_clk`` max
arc 381.4 ps at SS, below the 432.4 ps at TT. ``write_timing_model`` picks the
latest sink with the stripe's own tree added, but writes only the delay to the
stripe's pin, so the arc is short wherever the latest flip-flop lies in a
stripe. Take no clock tree path arcs from those views.

The stripe's views are written with an ideal edge at its clock
pins, and the top drives each stripe's ``clk`` pin from a buffer beside it
(11.5 to 11.9 ps of slew at FF, run record 020).

Resets
------

Both reset pins are active low and may change asynchronously to both clocks.
Each is synchronised inside into both clocks, and every flip-flop of a domain
leaves reset four cycles of its own clock after the pin is sampled high. The
minimum lengths cover the ring's handshake, and the Interface chapter (Resets)
derives them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First transfer after the release
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (80 ns) and 16 ``clk`` cycles
     - the link word sampled at the fifth rising ``clk`` edge after the edge
       that samples ``rst_n`` high
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - the packet whose byte 0 is sampled at the fourth rising ``ring_clk``
       edge after the edge that samples ``ring_rst_n`` high

Hold ``ring_in_valid`` low while ``ring_rst_n`` is low and until the end of
the ring reset. ``pix_valid`` and ``ring_out_valid`` are 0 during their
resets. ``panel_te`` is asynchronous and must stay high for at least three
``clk`` cycles.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps of the top's mesh, 1.6 um wide and 6 um apart for each net, across
the whole die (92 ``VDD`` and 93 ``VSS`` straps in the LEF view). The top's
sign-off feeds each rail from 16 um bumps every 50 um along four rows about
46 um apart, the rails alternating every 25 um, and the drop below was
measured with that feed. The stripe's own supply pins are its M6 straps,
which the top's M7 straps cross.

The static drop of 3% a rail is shared between the levels. Each SRAM is
taken at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VSS``
     - ``VDD``
     - Source
   * - ``stripe``
     - 0.5%
     - 0.24%
     - 0.25%
     - sign-off, run 34
   * - ``bridge``
     - 2.5%
     - 2.21%
     - 2.33%
     - sign-off, run 34
   * - both, added
     - 3%
     - 2.44%
     - 2.58%
     - ``make ir-sum``, run 34

Sign-off of run 34 reads 333.0 mW for the whole block on the bench's workload
at TT, each stripe counted with the 74.8 mW of its own sign-off. The memories'
power is only the 3 mW a macro that the requirements assume, so both power
and drop are estimates.

Register ring
-------------

A host reaches every register through the ring, which enters at
``ring_in_*`` and leaves at ``ring_out_*``. Nodes are addressed by their hop
count in byte 0 of a packet, so the four stripes need no strap. The packet
format and the registers are given in the Interface chapter (Register ring).

.. list-table::
   :header-rows: 1

   * - ``hop``
     - Node
     - ``ID`` at address 0x00
   * - 0
     - the top
     - 0x4252_4431
   * - 1 to 4
     - stripes 0 to 3, west to east
     - 0x5354_5250
   * - 5 to 7
     - none, and the packet returns with ``hop`` reduced by 5 and neither
       flag set
     -

Send one packet at a time and wait until it returns before you send the next.
A served packet leaves its node about nine ring cycles after its last byte
arrived there (Replay path chapter, Register ring node).

Scan
----

Every flip-flop is a scan flip-flop (an ``SDFH`` cell, with ``QN`` only),
so each flip-flop inverts the pattern and a chain with an odd count inverts
it overall. Each chain stays within one clock. The top carries the nine
chains of each stripe to its own ports. In shift mode, hold ``scan_en`` at 1
and run both clocks at 10 ns. Hold ``scan_en`` at 0 in functional mode. The
lengths below are from ``make scan-check`` on the final netlists of runs 13
and 15.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bit)
     - Clock
     - Flip-flops
     - Inverts
   * - 9s, for stripe s = 0 to 3
     - ``clk``
     - 473
     - yes
   * - 9s+1 to 9s+7
     - ``clk``
     - 474
     - no
   * - 9s+8
     - ``ring_clk``
     - 82
     - no
   * - 36, 39, 42
     - ``clk``
     - 457
     - yes
   * - 37, 38, 40, 41, 43, 44, 45
     - ``clk``
     - 458
     - no
   * - 46
     - ``ring_clk``
     - 88
     - no

The 47 chains hold 20,157 flip-flops. The longest takes 474 shift cycles,
4.74 us at 10 ns.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/REVISION/LEVEL/``, with ``reva`` and ``revb`` for the
revisions and ``stripe`` and ``bridge`` for the levels. ``make handoff-reva``
and ``make handoff-revb`` write one revision. None of it is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Database
     - ``LEVEL.odb``
     - the level's final database
   * - Netlist
     - ``LEVEL.v``
     - the level's final netlist, physical cells left out
   * - Layout
     - ``LEVEL.gds``
     - the level's final GDS
   * - Abstract
     - ``LEVEL.lef``
     - the stripe's view that the top was built on, or the top's own
       (``write_abstract_lef``)
   * - Timing, one a corner
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - the stripe's views that the top was built on, or the top's own
       (``write_timing_model``, one corner a session, with the clock tree
       path arcs written again from the flip-flop arrivals)
   * - Parasitics, one a corner
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extraction of the final database, one corner a session
   * - Constraints, one a mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the mode's sign-off constraints, read on the final database and
       written out whole

Each corner's SPEF is extracted afresh with the platform's RC rules. Those
rules hold a single process corner, so the three files carry the same
parasitics. For revision A each is the same as the flow's own extraction of
the final database, apart from its header, and sign-off also times every
corner on one extraction. The corners differ in the cell libraries alone.

The constraints of each mode are written by ``write_sdc`` after the mode's
files have been read on the routed level at the slow corner. The port budgets
then name their reference register (``-reference_pin``), the one nearest the
mean clock arrival at SS, and the file needs nothing else of the repository.
Sign-off picks that register again at each corner. At FF the ``func`` file's
``clk`` register of run 15 lay 3.0 ps after the mean arrival, so its budgets
were that much off there; run 34's offset was not measured. The top's timing view is written from its clock and port
constraints, without driving cells or derates, as the stripe's are (Floorplan
chapter, Timing budgets).

The SRAMs have LEF and Liberty views only, so their cells are empty in both
GDS files. The top's GDS holds the stripe's layout in each of its four
instances.

After the views, the hand-off checks that every one of them is there, is not
empty and is of its kind (a ``MACRO``, ``cell``, ``module`` or ``*DESIGN`` of
its level, a GDSII or database header, a ``create_clock``), and checks the
clock tree path arcs of every timing view against the flip-flops (below). It
then writes ``build/handoff/REVISION/manifest.txt`` with the size and SHA-256
of each file. It removes the manifest and fails when a view or an arc fails.
``make handoff-check`` measures the arrivals and runs the same checks on what
stands in ``HANDOFF_DIR`` (``build/handoff`` by default) for the revisions in
``HANDOFF_REVISIONS``.

.. code-block:: sh

   make handoff HANDOFF_THREADS=2
   make handoff-check HANDOFF_REVISIONS=reva

A full hand-off of both revisions from run 37's final databases took
17 min 46 s with one job and ``HANDOFF_THREADS=2``. Each revision's views took
about 4 min 20 s, and its arrival sessions and check 4 min 0 s (revision A) and
5 min 11 s (revision B). ``make -j 2`` writes the revisions side by side. The
hand-off never rebuilds revision A,
which must exist from ``make signoff``, and a missing file of it stops the
hand-off. Revision B's files are built by ``make stripe-revb-final`` and
``make bridge-revb-final`` when they are missing.

Clock tree path arcs
^^^^^^^^^^^^^^^^^^^^

For each level and corner the hand-off measures the clock arrival at every
flip-flop and SRAM in a session of its own. The session runs in ``sta`` and
links the level flat from the hand-off's netlists, the top with the stripe's
netlist in each of its four instances. Each netlist is annotated with the
hand-off's extraction of that corner. The session reads the view's own
constraints (the top's clocks and port budgets, the stripe's
``abstract.sdc``) with propagated clocks, no driving cell and no derate. The
earliest and latest arrival of each clock and edge go to
``HANDOFF_DIR/work/REVISION/arrivals/LEVEL_CORNER.txt``. A session that fails
leaves no record. The check fails on a clock pin of a timing view when:

- a min or max arc of either edge is missing, or no arrival was measured
  (a pin with flip-flops behind it must also be a clock pin of the view),
- its min arc lies above its max arc,
- an arc at FF lies above the same arc at TT, or at TT above the one at SS,
- an arc lies more than 10 ps from the measured arrival.

The 10 ps cover what the top's views cannot see. They are written with the
stripes' views, which start the stripe's tree at an ideal edge on its pin,
while flat timing gives the pin the slew of the top's last buffer. The
stripe's flip-flops then arrive later by about 0.36 ps for each ps of slew at
the pin at SS (0.35 at TT, 0.30 at FF), as measured on run 37's stripe with
10 and 20 ps set at its clock pins. A buffer beside the pin gives about 20 ps
at SS, which makes 7.3 ps, and the other 2.7 ps cover the pin's load, which
the stripe's view gives as one capacitance. If the earliest or latest
flip-flop lies behind a stripe pin with more than about 27 ps of slew at SS,
the check fails. The stripe's own views are written under the same conditions
as the measurement and agree with it to 0.1 ps.

On run 37's databases the min arcs of the top agree with the measurement to
0.1 ps, since the top's own flip-flops are the earliest. The max arcs (rising
edge, revision A) compare as follows.

.. list-table::
   :header-rows: 1

   * - Top clock pin
     - SS, arc and flip-flops
     - TT, arc and flip-flops
     - FF, arc and flip-flops
   * - ``clk``
     - 514.0 and 520.0 ps
     - 390.1 and 394.0 ps
     - 317.8 and 320.2 ps
   * - ``ring_clk``
     - 558.8 and 564.5 ps
     - 432.4 and 432.4 ps
     - 358.4 and 358.4 ps

Run 34's views of revision A fail the check 12 times. The ``clk`` max arc lies
below the min arc at every corner and 188 to 308 ps short of the flip-flops,
the ``ring_clk`` max arc at SS is 183 ps short, and that arc at TT
(432.4 ps) lies above the one at SS (381.4 ps). ``tests/faults/`` holds
this case.

Revisions
---------

Revision A is built from the RTL frozen at commit 5010196. Revision B adds one
rule to the stripe's write pick (Specification, Revision B). A write that has
waited 16 cycles takes its bank ahead of the read while the stripe's output
FIFO holds at least eight words. Its count needs six flip-flops.

By that section, the rule can never act with this bank map, so at the ports
both revisions behave the same under any traffic that the Interface chapter
allows. The ports, registers, resets and budgets above hold for both.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Stripe database, netlist, GDS, SPEF
     - run 34 (the stripe of commit e23a446)
     - run 34, a functional ECO on revision A's routed database with 54 cells
       added and none moved
   * - Stripe outline, pins, macros, clock tree
     - run 34
     - unchanged
   * - Stripe LEF
     - run 34
     - revision B's stripe view, with the same outline and pins
   * - Stripe Liberty
     - run 34
     - revision B's stripe views
   * - Stripe scan chains
     - as in Scan above
     - the six new flip-flops join chains 1 and 2, and an odd number added
       to a chain turns its inversion
   * - Top database, netlist, GDS
     - run 34
     - the same top, with revision B's stripe views and layout
   * - Top LEF and Liberty
     - run 34
     - rewritten from the top with revision B's stripe views

Take every figure of revision B from its own sign-off run (run 34).
