Floorplan
=========

The bridge is built at two levels. The partition ``stripe`` is hardened once
and placed four times in the top ``bridge``, which sees it through a LEF and a
Liberty view of its own. Both levels run through OpenROAD-flow-scripts on
ASAP7, with the project's own hooks in ``flow/scripts`` placing the macros,
pins, power grid, scan chains and spares by query. All times are at the slow
corner (SS, 0.63 V, 100 C) unless a corner is named.

Stripe
------

First synthesis
^^^^^^^^^^^^^^^

The outline was sized from the first synthesis of the stripe, with
``OUT_FIFO_DEPTH`` at 24, and its first placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
   * - Cells, banks included
     - 10,488
   * - Flip-flops
     - 3,873
   * - Clock gates (``ICGx1``)
     - 48, gating 3,509 flip-flops
   * - Standard cell area
     - 1,675 um2
   * - Banks (12 ``fakeram_256x64``, 16.72 x 42 um)
     - 8,427 um2

A first placement on a 126.954 x 152.28 um die held 10,750 um2 of cells, taps
and banks, 57.4% of its core. The scan swap, the repair buffers and the taps
grow the standard cells by about 40% between synthesis and placement. To
bring the same content to 56%, the core needs 19,196 um2. With a core inset of
1.08 um on every side and an upright ratio of 1.2:1, that gives the outline
below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 128.466 x 154.17 um (1.20:1 upright)
   * - Core
     - 126.306 x 152.01 um, 19,200 um2
   * - Rows
     - 563 rows of 0.27 um
   * - Banks in the core
     - 43.9%

``scripts/check_floorplan.tcl`` holds every later placement to 56% with three
points either way, so the outline is kept while the RTL changes. The placed
run in the results table below reads 56.1%.

Banks and channels
^^^^^^^^^^^^^^^^^^

The twelve banks stand in four columns of three, stacked down from the north
edge of the core. Banks 0 to 5 (half 0) take the two west columns and banks 6
to 11 (half 1) the two east ones, three consecutive banks a column. Every bank
has its pins on one long edge, with the address and control pins at one end.
The west column of each pair is turned ``R180`` and the east column ``MX``, so
the pins of both columns face the logic channel between them and the address,
enable and clock pins of every bank are at its south end, toward the south
band.

.. list-table::
   :header-rows: 1

   * - Column
     - Banks
     - x (um)
     - Orientation
     - Pins face
   * - 0
     - 0, 1, 2
     - 1.566
     - ``R180``
     - east
   * - 1
     - 3, 4, 5
     - 46.440
     - ``MX``
     - west
   * - 2
     - 6, 7, 8
     - 65.070
     - ``R180``
     - east
   * - 3
     - 9, 10, 11
     - 110.376
     - ``MX``
     - west

The columns leave a channel of about 28 um inside each half and stand back
to back at the middle, 1.9 um apart. The banks of a column stand 0.096 um
apart, from y = 26.856 um up to 153.048 um, and the south band under all four
columns is about 25.8 um high.

The exact positions come from the routing grid, not from the outline alone.
``flow/scripts/stripe_macros.tcl`` reads the M4 track grid, the bank pins,
the M4 spacing of the banks' supply rails and the M5 strap positions from the
database. It puts every bank pin centre on an M4 track, leaves the wide-metal
spacing of M4 between stacked banks (the VSS rail of a bank ends flush with
its edge), and moves each column by whole sites to keep the M5 tracks and
straps off its pins. Without these moves detailed routing stopped with
DRT-0255 on the bank pins (run records 004 and 005). The channels carry each half's
read data south and the write data and addresses north, and hold the buffers
for hold repair at the bank pins.

The write queue, the pick, the replay sequencer and the output FIFO are placed
in the south band and the south ends of the channels by timing-driven global
placement, without fences. In the placed run the write queue sits at the
south end of the west channel, the output FIFO in the east channel and the
sequencer in the middle of the band.

A halo of 1.08 um keeps standard cells and rows off every bank.

Pins
^^^^

Every port is on the south edge, on M5, spread evenly between the core's
corners (266 pins, 0.462 um apart). From west to east they are in this order,
so each group faces its counterpart in the top: the ring and scan chains come
in at the west end and leave at the east end toward the next stripe, writes
and requests come up from the top's taps in the middle, and pixel words leave
toward the merge at the east.

.. list-table::
   :header-rows: 1

   * - Order
     - Ports
   * - 1
     - ``ring_clk``, ``ring_rst_n``, ``core_rst_ring``, ``ring_in_valid``, ``ring_in_data``
   * - 2
     - ``scan_en``, ``scan_in``
   * - 3
     - ``wr_valid``, ``wr_last``, ``wr_skip``, ``wr_band``, ``wr_addr``, ``wr_data``
   * - 4
     - ``wr_credit``, ``part_done``
   * - 5
     - ``clk``, ``rst_n``, ``ring_rst_core``
   * - 6
     - ``rq_valid``, ``rq_seam``, ``rq_addr``, ``rq_words``, ``rq_credit``
   * - 7
     - ``grant_valid``, ``grant_words``
   * - 8
     - ``out_valid``, ``out_data``
   * - 9
     - ``scan_out``
   * - 10
     - ``ring_out_valid``, ``ring_out_data``

The supply pins are the M6 straps of the grid below.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the whole core, banks included
     - 0.12
     - 2.7
   * - M6
     - horizontal straps, the stripe's supply pins
     - 0.288
     - 5.4

Each bank's supply pins are horizontal M4 bars across the macro. A macro grid
puts M4 to M5 vias where the M5 straps cross them. At a 5.4 um strap pitch the
rows beside the bank halos were fed along up to 5.3 um of rail and dropped
0.61% (run record 007), so the straps stand 2.7 um apart. The stripe uses no layer
above M6, for signals or supply.

Spares
^^^^^^

After global placement, 100 spare gates and 8 spare scan flip-flops are
placed around the middle of the write queue, for the pick's later change: 16
``NAND2``, 16 ``NOR2``, 12 ``AOI21``, 12 ``OAI21``, 8 ``AO22``, 8 ``OA21``, 6
``AND2``, 6 ``XOR2``, 8 inverters and 8 buffers, all LVT, and 8 ``SDFHx1``.
Every input is tied low by a tie cell of its own, except the flip-flops'
clocks, which are on ``clk``. The spare flip-flops are leaves of the clock
tree from the start, so the change adds no sink to the frozen tree. The gates
are set ``dont_touch``. The flip-flops are left free, because a
``dont_touch`` flip-flop stops the clock tree builder. The spares are spread
2 um apart in x and 1.08 um in y, so free sites stay between them.

Top
---

Outline
^^^^^^^

The four stripes stand in a row along the north edge of the core, all ``R0``,
stripe 0 at the west. Their origins sit on a 0.432 um grid, which is a
multiple of both the M5 track pitch and the site width, so every stripe pin
lies on a top M5 track. The channels come out at 9.77 um, since the next step
of the grid would pass 10 um. A strip along the south edge holds the top's own
logic and memories. It must be at least as high as the codeword buffer (28 um)
with its halos, which sets it to 30.24 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 559.71 x 186.57 um (3.00:1)
   * - Core
     - 557.55 x 184.41 um, 102,818 um2
   * - Stripes
     - x = 8.208 + 138.24 s, y = 31.32 um
   * - Channels
     - 9.77 um
   * - South strip
     - 30.24 um high, under the whole row
   * - Side gaps
     - 7.13 um west, 7.24 um east

Utilisation
^^^^^^^^^^^

The top's free area (the core less the four stripes) is 23,597 um2. Its
placed cells and memories fill 20.0% of it, against the 56% that the
requirements ask for. This is a known miss (finding R13 of the Design review).
The four stripes with their channels form a row of 543.2 x 154.2 um, already
3.5:1. A 3:1 die around that row is at least 181 um high, and its free area is
then at least about 19,000 um2 for the top's 4,720 um2 of placed cells, taps
and memories, which is below 25%. No outline of about 3:1 around four 1.2:1
stripes reaches 56%. The stripes' 56%, both aspect ratios and the channels
are held instead, and ``scripts/check_floorplan.tcl`` prints the measured
figure as a known miss.

Memories
^^^^^^^^

The three memories sit on the south edge of the core, inside the strip.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
     - x (um)
     - Orientation
     - Pins face
   * - Codeword buffer, ``fakeregfile_64x64``
     - ``u_rs_decoder.u_buffer.u_macro``
     - 31.104
     - ``MY``
     - east, into the decoder
   * - Descriptor list 0, ``fakeram7_128x64``
     - ``u_parser.u_list0.u_macro``
     - 81.054
     - ``MY``
     - east
   * - Descriptor list 1, ``fakeram7_128x64``
     - ``u_parser.u_list1.u_macro``
     - 121.068
     - ``R0``
     - west

The two lists face each other across the parser's logic. A soft placement
blockage covers the band between each list and the stripes above it, from
the list's halo up to the stripes' edge. That band is the only room for M2 and
M4 wires across the strip there, and the stripes' own pins come down into it,
so global placement leaves it to the wires. The rest of the top is placed in the strip by timing-driven global placement, without fences. In
the placed run the decoder sits at the west end beside its memory, the parser
and the dispatcher around x = 180 um, and the timing generator near the
middle. The write taps of stripes 1 to 3 sit under their stripes, and stripe
0's just east of it, toward the dispatcher. The merge spreads along the strip,
with its capture registers near each stripe's pixel ports.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``link_valid``, ``link_start``, ``link_data``
     - west
     - M4
     - across the strip, 0.39 um apart
   * - ``panel_te``, ``pix_valid``, ``pix_line``, ``pix_col``, ``pix_data``
     - east
     - M4
     - from y = 3 um up, 0.48 um apart
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[56:36]``, ``scan_out[56:36]``
     - south
     - M5
     - at the middle, 0.5 um apart
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - south
     - M5
     - from x = 24 um, east of stripe 0's scan inputs, 1 um apart
   * - ``ring_out_valid``, ``ring_out_data``
     - south
     - M5
     - from 30 um short of the east corner
   * - ``scan_in[9s+8:9s]``, ``scan_out[9s+8:9s]``
     - south
     - M5
     - straight under stripe s's own scan pins

Power grid
^^^^^^^^^^

The top adds M7 straps and an M8 and M9 mesh over the whole die to the grid of
the stripe's kind in the strip and the channels. The M7 straps cross every
stripe's M6 pins, and a macro grid puts vias at each crossing. The M9 straps
are the top's supply pins. Those of each net stand 6 um apart, so a 16 um bump
pad covers two or three of them. Each stripe draws about 107 mA through its
pins, and the M7 to M9 pitches are set by that current (run record 008).
The rows of the strip stop 1.62 um below the stripes, so that the last rail
is one that the M5 straps reach.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Vias to the layer below
   * - M1, M2
     - 0.018
     - 0.54
     -
   * - M5
     - 0.12
     - 2.7
     - M2 to M5
   * - M6
     - 0.288
     - 5.4
     - M5 to M6
   * - M7
     - 0.544
     - 5.4
     - cut pitch 0.34 by 0.08 (V6 spacing)
   * - M8
     - 1.6
     - 6.0
     - cut pitch 0.078 (V7 spacing)
   * - M9
     - 1.6
     - 6.0
     - cut pitch 0.114

The memories' M4 supply pins are reached from the M5 straps by a macro grid,
as in the stripe. Note that the platform gives M8 and M9 no resistance, so the
flow's own drop analysis needs ``set_layer_rc`` on them before it can run.

Timing budgets
--------------

Stripe ports
^^^^^^^^^^^^

Every stripe input is registered at the stripe's edge and every output comes
from a register. Outside, each port meets a register of the top: the
dispatcher's write, request and grant taps, the status taps, the merge's
capture registers for the pixel words, and the next stripe for the ring. Each side of the
boundary has the same work to do (a clock-to-output or a setup, and a wire
across the channel or along the edge), so the period is split in half. The
budgets count from the mean clock arrival at the stripe's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
   * - writes, requests, grants, ``rst_n``, ``ring_rst_core``
     - ``clk``
     - 470.6 ps
     - 0
   * - credits, ``part_done``, ``out_valid``, ``out_data``
     - ``clk``
     - 470.6 ps
     - 0
   * - ring bytes, ``ring_rst_n``, ``core_rst_ring``
     - ``ring_clk``
     - 5 ns
     - 0
   * - ``scan_in``, ``scan_out`` (chains 0 to 7, chain 8)
     - ``clk``, ``ring_clk``
     - half the period
     - 0
   * - ``scan_en``
     - ``clk``
     - 470.6 ps
     - 0

Inside, an input then has 470.6 ps less the 28 ps uncertainty and the
register's setup for its wire from the pin, and an output has the same for
its clock-to-output and wire. The merge captures each stripe's pixel words
beside that stripe, and its hop across the die to the pixel outputs runs from
register to register over a whole cycle. The top gives ``scan_en`` a tenth of
the period outside the die, because the enable then crosses the top to every
stripe, whose own enable tree to about 3,900 flip-flops takes most of the
stripe's half.

The stripe's views for the top are written from
``constraints/stripe/abstract.sdc``, without driving cells or derates. A
driving cell would be counted into every arc of the view, and the top derates
the view's arcs itself.

Bank pins
^^^^^^^^^

The banks have a typical view only, so their arcs and checks carry a 10%
derate each way: 240 ps from the clock to read data, and 55 ps of setup and
of hold. A path into a bank's address, enable or data pins therefore has to
arrive 28 + 55 = 83 ps before the edge. With the banks clocked on the same
latency as the flip-flops, and a launch of about 100 ps from an ``SDFHx1``,
that leaves about 760 ps for logic and wire. The pick loop (the busy mask
from the sequencer, the choice of the oldest eligible entry, and the write
address, enable and data to the bank) ends there, and so does the read
address. Read data leaves a bank 240 ps after the edge, which leaves about
630 ps to the output FIFO's registers.

Clocking the banks and hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock tree step takes the twelve bank clock pins off the clock net before
the tree is built (``flow/scripts/stripe_cts_prepare.tcl``). The stock tree
builder would otherwise put the banks on a macro tree of their own, clocked
well ahead of the flip-flops. After the tree is built,
``flow/scripts/stripe_cts.tcl`` gives each bank a chain of clock buffers of its
own. It starts at the clock pin of the nearest clock gate on an ungated net,
with its first buffer beside that pin, and its last buffer stands 2.5 um from
the bank's clock pin, in the channel and clear of the halo. Every chain
length from one to six buffers is tried with each buffer of
``STRIPE_BANK_BUFFERS`` (``BUFx24``, ``BUFx16f`` and ``BUFx12f``), all banks at
once, and each bank keeps the chain that brings its clock nearest to the mean
arrival of the flip-flops at both corners. Whole stages of one size step by up
to 60 ps on the longer chains, and the sizes fill the gaps between them.
Weaker buffers matched as well in the tree step's estimate but came up to
70 ps late at global route. A chain whose first buffer stood away from the
gate hung its first wire on the gate's net, and that gate's flip-flops became
the latest of the stripe.

The banks are clocked with the flip-flops, not ahead of them and not after
them. A bank clocked early costs the write path, which ends at the bank
pins, about 60 ps. A bank clocked late costs hold at its address, enable and
data pins. Those are the endpoints whose hold slack dropped most between the
global route estimate and the extraction after routing (up to 29.5 ps in run
13, when the chains were built from ``BUFx24`` alone and missed the mean by up
to 14.5 ps).

The clock gates are sinks of the builder's macro tree as well, and each gated
group of flip-flops gets a subtree of two levels below its gate. The groups
arrive up to about 40 ps apart at the global route estimate (gate ``_16352_``,
96 flip-flops, the latest), which is most of the stripe's skew. Delaying the
early leaves by a copy of their driver, judged on the tree step's estimate,
raised the earliest flip-flops by about 6 ps but overshot on others, and the
skew at the global route estimate grew from 46.3 to 54.8 ps at the slow
corner. The tree is therefore left as built.

Hold at the bank pins (55 ps and 8 ps of uncertainty, at the fast corner) is
repaired with delay cells on the branches ahead of each bank's address and
data multiplexers: the registered read address, and the queue entry's data.
Never insert them behind a multiplexer or on the pick's select, where they
would lengthen the pick loop. Allow about five delay cells an input, which
the channels have room for.

The repair at global route asks for 13 ps more hold at the bank pins than at
the flip-flops, and its hold buffers can take the write data's setup once
they are legalised away from the pins that they feed. The repair on the
routed database (``flow/scripts/stripe_eco.tcl``, the last step of ``make
stripe-final``) therefore repairs slew to 90% of the limit first, then setup
to 10 ps by threshold swaps and sizing alone, and hold to 5 ps last, without
giving up setup. Any change there routes every signal net again from the
kept guides, which takes about as long as the first detailed route. Routing
only the changed nets took 33 minutes against 80 on run 34's stripe, but the
stripe so routed left revision B's patch 10.6 ps short of setup (run record
021), so the flow keeps routing every net.

Revision B's ECO (``flow/scripts/stripe_revb_eco.tcl``) patches the routed
revision A stripe with the cones that ``flow/scripts/eco_patch.py`` copies
from revision B's synthesis, on spares where one of the same function lies
near. Sign-off's extraction of revision A has no wires for the patch's new
nets and none to the pins that old nets gained, so the ECO estimates every
net whose pins the patch changed from placement, keeps the extraction for
the others, and repairs on that: slew and capacitance to 90% of their limits,
setup to 5 ps and hold to 5 ps without giving up setup. On the patch of the
RTL of 5010196 the estimate shows what the extraction alone hides: an old net
(driven by ``_15548_``) that gains pins of the patch, an ``OR3x1`` of the
patch that drives 20 pins, and the patch's logic on the path from
``u_replay_sequencer.queue_valid[0]`` to the enable of clock gate
``_16837_``. The new and resized cells are then placed around the locked
others, every signal net is routed globally anew and in detail along those
guides, and the clock nets keep their wires. The ECO stops if a net with two
or more pins comes out of the global route without guides. An incremental
global route, opened before or after the repair, took none of the changed
nets or left some without guides (run record 030). After the route and a
new extraction, threshold swaps that keep each cell's footprint mend what
setup is still short (``flow/scripts/stripe_revb_vt.tcl``).

Scan
----

Every flip-flop becomes an ``SDFH`` of the same drive after the floorplan
(``flow/scripts/scan_swap.tcl``), and every clock gate's ``SE`` moves from its
tie cell to ``scan_en``. ``SDFH`` has ``QN`` only, so every chain inverts.
After global placement, ``flow/scripts/scan_stitch.tcl`` traces each
flip-flop's clock to its port and splits each clock's flip-flops into its
chains by location: a vertical strip each, north along the strip's west half
and back south along its east half, so each chain starts and ends near the
south edge. A synchroniser's first stage is put directly ahead of its second,
so it reaches nothing else and no chain ends on it. The order is written to
``scan_chains.txt`` beside the placed database.

In the stripe the chains are cut again once the clock tree is built, before
any hold repair (``flow/scripts/scan_reorder.tcl``, from the tree step's
hook). A scan link whose two flip-flops part early in the tree pays the early
and late derates on every buffer below the common point, about 10% of the
fast corner's latency there, and an ``SDFHx1``'s clock-to-output of about 38 ps
does not cover that with the 8 ps of uncertainty and its hold time. In run 13
3,714 of the 4,273 hold buffers stood on such links. The hook walks each
clock's tree from its port and lists the flip-flops as it meets them: those of
one leaf in a nearest-neighbour path from the leaf's driver, then the next
branch. Among the branches of a net the nearest one comes next, of those
within ``SCAN_ORDER_WINDOW`` (10 ps) of the latest one left, so a link between
branches rises by at most that much. Each clock's walk is cut into its chains
in equal parts, as placement cut the rows, and every chain keeps its ports and
its clock. The order is written to ``scan_chains_cts.txt`` beside the tree's
database. Links within a leaf then share their whole clock path and need no
delay. The walk lengthens the scan wiring from about 6,400 um to about
20,400 um, because sibling leaves of a clock gate can stand apart.

The top's chains are cut the same way in its tree step. Its scan ports stand
together at the middle of the south edge, and a scan output keeps half the
period in ``func``, so each chain ends on its flip-flop nearest its
``scan_out`` port, and a chain whose share of the walk has none within
``BRIDGE_SCAN_END_REACH`` (20 um) ends on the nearest flip-flop of another
share, which leaves that share's chain (``flow/scripts/bridge_scan_ends.tcl``).
The two links that such a move makes join leaves, and the tree step's hold
repair follows. After global route's repairs, each scan output is taken from
its chain's last flip-flop again, past the buffers that the repairs put on
that flip-flop's functional net (``flow/scripts/bridge_scan_taps.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flip-flops a chain (placed run)
   * - stripe
     - 0 to 7
     - ``clk``
     - 473 to 474
   * - stripe
     - 8
     - ``ring_clk``
     - 82
   * - bridge
     - 36 to 45, 47 to 56
     - ``clk``
     - 457 to 458 (run 44)
   * - bridge
     - 46
     - ``ring_clk``
     - 88

Chains hold about 500 flip-flops, which the flow and the check take as at most
550 (``SCAN_CHAIN_LIMIT``). The top carries each stripe's nine chains to its
own ports (``scan_in`` and ``scan_out`` bits 9s to 9s+8 for stripe s), so
the top has 57 chains. ``make scan-check`` traces and shifts every chain of
the final netlists (Verification chapter).

Building
--------

``flow/flow.mk`` holds the targets, one for each level and stage, and the
project's ``Makefile`` includes it. Each stage saves its database under
``build/LEVEL/results/asap7/LEVEL/base`` (``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``), and the target copies the netlist and the databases to
``build/LEVEL/synth.v``, ``floorplan.odb`` and ``placed.odb``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``stripe-synth``, ``stripe-floorplan``, ``stripe-place``
     - runs the stripe to that stage, from the last stage that is up to date
   * - ``stripe-views``
     - writes ``build/stripe/views/stripe.lef`` and ``stripe_slow.lib``, ``stripe_typical.lib`` and ``stripe_fast.lib`` from the placed stripe, one corner a session
   * - ``bridge-synth``, ``bridge-floorplan``, ``bridge-place``
     - runs the top, after the stripe's views
   * - ``stripe-redo-STAGE``, ``bridge-redo-STAGE``
     - reruns one stage (``synth``, ``floorplan`` or ``place``) from the saved database of the stage before
   * - ``check-placed``
     - runs ``scripts/check_floorplan.tcl`` on the levels in ``CHECK_LEVELS`` (``stripe`` by default, the level that CI places)

The stock flow does not track the hooks or the constraints that an SDC
sources, so after you change one, rerun from the stage that uses it with the
``redo`` targets, for example ``make stripe-redo-synth stripe-redo-floorplan
stripe-redo-place`` after a change to ``constraints/stripe/ports.sdc``. The
threads follow ``NUM_CORES`` (6 by default).

Synthesis runs at the slow corner (``CORNER = WC``). ``DFFHQx4``, which has no
scan twin, is kept out of synthesis through ``DONT_USE_CELLS`` on the command
line, because the platform overwrites the design's own list. Clock gates come
from Yosys ``clockgate`` on groups of at least four flip-flops that share an
enable, ahead of flip-flop mapping. Placement, repair and the reports use both
corners (``CORNERS = slow fast``), with the memories' views in each. After
placement the flow repairs setup with ideal clocks. Hold waits for the clock
tree.

After detailed placement, ``flow/scripts/place_checks.tcl`` reads the flow
constraints again and stops the flow on a name that matches nothing, on any
gap that ``check_setup`` reports (an unconstrained endpoint among them), on a
macro that is not fixed inside the core or that overlaps another, on an
illegal cell and on an unconnected supply.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` reads each placed database
(``3_place.odb``) and its level's ``config.mk`` and prints one line for each
item as it goes. It fails (exit
status 1) if any item fails, if a database is missing, or if it stops.

.. code-block:: sh

   make check-placed CHECK_LEVELS="stripe bridge"

.. list-table::
   :header-rows: 1

   * - Level
     - Items
   * - both
     - halos clear of standard cells, no overlapping macros, macros inside the core, the routing layers of the flow and of the pins, the supply layers, every chain from its ``scan_in`` to its ``scan_out`` within one clock and at most ``SCAN_CHAIN_LIMIT`` long, no chain ending on a synchroniser's first stage, every scan flip-flop in a chain, every test enable on ``scan_en``
   * - stripe
     - 1.2:1 within 0.05, 56% within 3 points, 12 banks in 4 columns, pins facing the channel, ``R180`` and ``MX`` by column, address pins toward the south band, every port on the south edge, supply pins on M6, the spares and their ``dont_touch``
   * - bridge
     - 3:1 within 0.25, four ``R0`` stripes in a row in index order, channels of at most 10 um, the memories in the south strip with the codeword buffer west of the lists, every port on its edge, supply pins on M9, ``clk`` and ``rst_n`` in the middle third of the south edge, and the utilisation of the free area, printed as a known miss

To see it fail, turn one bank in a copy of the placed stripe and check the
copy. Bank 4 is ``MX``; in ``R0`` its pins still face the channel, but its
address pins are at the north end.

.. code-block:: tcl

   read_db build/stripe/results/asap7/stripe/base/3_place.odb
   set bank [[ord::get_db_block] findInst {u_bank_array.store\[4\].u_bank.u_macro}]
   set box [$bank getBBox]
   set x [$box xMin]
   set y [$box yMin]
   $bank setPlacementStatus PLACED
   $bank setOrient R0
   $bank setLocation $x $y
   write_db build/check/bank_turned.odb

.. code-block:: sh

   CHECK_LEVELS=stripe CHECK_DB=build/check/bank_turned.odb \
     openroad -exit -no_splash scripts/check_floorplan.tcl

The check then reports ``bank orientation: 1 banks not R180 (west of a pair)
or MX (east): FAIL`` and ``bank address end: 1 banks with address pins not
toward the south band: FAIL``, and exits with status 1.

Placed results
--------------

Slack is at the slow corner after placement and setup repair, with ideal
clocks and estimated wires. It rests on the banks' and memories' typical-only
views, and at the top on the stripe's placed views, so every figure here is
an estimate. The flow stops at placement for now, so the clock tree, hold
repair and routing are not judged yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe
     - bridge
   * - Cells after synthesis, macros included
     - 10,488
     - 23,044
   * - Flip-flops
     - 3,873
     - 4,637
   * - Clock gates, gated flip-flops
     - 48, 3,509
     - 69, 3,164
   * - Placed standard cells, taps aside
     - 11,549 (2,257 um2)
     - 24,055 (3,542 um2)
   * - Utilisation
     - 56.1% of the core
     - 20.0% of the free area
   * - Worst setup slack
     - +5.9 ps
     - +1.9 ps
   * - Worst path
     - ``scan_en`` to a clock gate's ``SE``
     - ``u_rs_decoder.decode2_valid`` to ``u_rs_decoder.log1[27]``, 11 gates and 3 buffers
   * - Pick loop
     - +18.7 ps, ``read_band[1]`` to bank 9 ``wd_in[36]``, 9 gates and 6 buffers
     -
