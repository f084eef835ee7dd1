Replay path
===========

The replay path reads the stored lines back out of the four stripes in scan
order and puts them on the pixel bus. The timing generator hands each
descriptor list that the parser passes over to five walks. Each stripe has a
walk of its own, which keeps a copy of the band placement, asks the stripe
for its parts of the lines once the stripe reports them complete, and tells
it when to move to the next band. The fifth walk queues every part at the
merge in scan order. The merge grants the stripes their parts and drives the
pixel bus. The same
chapter covers the register ring node, which every node of the ring shares,
and the reset tree of the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``timing_generator``
     - Tearing pulse synchroniser and start window, list hand-over and
       release, the shared descriptor read, the five walks
   * - ``line_walk``
     - One walk's descriptor fetch, clip and widths, line steps, abort
       decisions and part counts
   * - ``stripe_walker``
     - A stripe's walk with its own ``band_placer``, seams, joined requests
       and credits
   * - ``part_walker``
     - The walk that queues the parts at the merge
   * - ``stripe_merge``
     - Part queue, grants, word capture, held words and the pixel bus
       registers
   * - ``control_registers``
     - The top's ``ring_node`` and the registers at hop 0
   * - ``status_counter``
     - One saturating 32-bit counter, seven copies in ``control_registers``
   * - ``ring_node``
     - Ring transport and the crossing of one register access to ``clk``
   * - ``reset_tree``
     - Reset synchronisers and the top's two register stages
   * - ``bridge``
     - Unit wiring, the tap registers under each stripe and the ring output
       register

Request pipeline
----------------

A request leaves the generator's request register and reaches the stripe
through one tap register. The part it names enters the merge's queue in the
same cycle, since the stripe's walk and the merge's walk wait for the same
completion, so the grant travels towards the stripe while the stripe reads its
banks. Cycle 0 below is the cycle in which the generator's request register
holds the request, with the stripe idle and the merge idle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Request and data
     - Grant
   * - 0
     - Generator request register (``rq_*``)
     - Part register towards the merge (``part_*``)
   * - 1
     - Tap register
     - Part at the head of the merge queue, grant decided
   * - 2
     - Stripe input register
     - Merge grant register
   * - 3
     - Bank address register
     - Tap register
   * - 4
     - SRAM read data
     - Stripe input register
   * - 5
     - Pack register
     - Grant count loaded
   * - 6
     - Stripe output register (``out_valid``)
     -
   * - 7
     - Merge input register
     -
   * - 8
     - Pixel register (``pix_valid``)
     -

The first pixel word of a part is on the bus eight cycles after the request
register holds the request, which leaves two cycles of the ten-cycle budget
for wire stages. The grant count is loaded in cycle 5, just in time for the
first word to leave in cycle 6. Stripe outputs are not tapped. They are
registered in the stripe and again at the merge, which crosses up to about
500 um from stripe 0 in one cycle.

A part that waits behind another part is granted ahead of time (see Merge),
so its first words are held in the merge when the other part's last word
leaves, and no cycle without ``pix_valid`` falls between them. When all four
parts of a full-width line are waiting, the line is on the bus in 1,920
cycles (bench run ``panel60``), well inside the link line time.

Frame start
-----------

``panel_te`` passes ``sync_2ff`` and an edge detector, so the generator sees a
tearing pulse two to three cycles after the pin rises. The window counts from
that cycle. The counter is loaded with ``TE_WINDOW`` on each pulse and counts
down to zero. It is split into two 16-bit halves, with the upper half less one
kept ready in a register, because a 32-bit borrow chain does not fit the
cycle at the slow corner. A pulse that is already high when the reset ends is
not taken as a new pulse, since the edge detector follows the synchroniser
through the reset.

The generator takes a list when the parser pulses ``list_ready``. It starts
the frame at once if the window is open in the next cycle, and otherwise at
the next pulse. If the list's frame was aborted before it started, the
generator walks the list at once without replaying any of it.

List walk
---------

Each walk reads one descriptor at a time through the parser's read port. A
descriptor takes five cycles: the read, the SRAM access, capture, the clip of
its group range to each stripe, and the word counts of each stripe's part.
The five walks share the port. Where several ask in one cycle, the merge's
walk goes first and then stripes 0 to 3, and one read serves every walk that
asks for the same entry, so walks that move together read each descriptor
once. Every line of the descriptor then takes two cycles in a walk that does
not wait:

1. Wait until the stripe of the line's first part reports that part complete.
   A stripe's walk then steps its band placer with the line's widths, and the
   placement is ready in the next cycle.
2. A stripe's walk sends a seam command if the line opened a band, and then
   passes its stripe's part of the line once the stripe reports it complete.
   The merge's walk queues each part of the line, west to east and one a
   cycle, once its stripe reports it complete and the merge queue has room.

Each walk keeps, for each stripe, a count of the parts it has passed and
compares it with the stripe's ``part_done``. A part is complete while the
stripe's count is ahead of the walk's. A walk can pass a line before a later
stripe's part of it is complete, so the difference is taken with its sign.
``part_done`` and ``rq_credit`` are registered once more on arrival, after
their tap, so the comparison sees the stripe's count three cycles after the
stripe's own register.

A walk waits only for its own stripe's credits, or for room in the merge
queue. A stripe whose reads wait behind a long part of another stripe on the
bus therefore holds back neither the other stripes' seams nor their requests.

Parts are requested one by one, not a whole line at a time. In a full-width
update each stripe then replays its part while the link writes the later
stripes of the same line. Waiting for the whole line would put each stripe's
reads beside its own writes of the next line, and the refused writes would
stall the link.

Requests
^^^^^^^^

Each stripe has two request credits. A request or seam takes one, and
``rq_credit`` returns it. Commands finish in order, so the walk keeps the kind
of each of the two outstanding commands in a slot per credit, written at the
request and read when its credit returns. Each returned seam steps the
stripe's known read band, a 2-bit register that the dispatcher uses for its
band hold (``known_read_band``).

A credit comes back about eight cycles after its request, so two credits allow
a request every four cycles, and lines of one group come every 3.2 cycles. A
part that finds no credit is therefore kept as a pending request, and each
part that follows on from it in the band is joined to it while it waits, up
to 1,023 words. The pending request goes out with the next credit, ahead of
any seam. A part that starts elsewhere in the band waits for it to go. The
stripe reads a joined request as one run of words, in the order of its parts.

Seams
^^^^^

A stripe's seam goes out after every earlier part of that stripe has been
requested, and its walk passes a part only when it is complete. Every write of
the old band has therefore reached the stripe's banks before the stripe moves
its reads to the next band. The seam waits for the line's first part to be
complete (step 1), in whatever stripe that part is, because only then is the
line known to be placed by the parser. A write two bands ahead that waits for
the seam, because the stripe has not yet read its row of the old band
(interface specification, Band store), comes after that part at the earliest,
as in a frame that opens a band right behind a line that opened one.

The merge queue holds eight parts. ``part_ready`` is high while at least two
entries are free, since the merge's walk decides one cycle before its part
register presents the part.

End of the list
^^^^^^^^^^^^^^^

Each walk stops after the last part of the last line. Once all five have
stopped, the generator pulses ``list_free`` for the list, and ``frame_done`` (counted in ``FRAMES_DONE``) unless the frame was
aborted. The parser may then hand over the next list.

Aborted frames
--------------

The parser reports an abort with the number of complete lines, the stripes
that received words of the line in progress, and whether the last of those
parts was cut and closed by a skip write. The generator keeps these for each
list until the list is released, so the abort may come before or after the
hand-over. Every walk goes through an aborted list like any other, with these
limits:

.. list-table::
   :header-rows: 1

   * - Line
     - Frame started
     - Frame not started
   * - Before ``abort_lines``
     - Placed and replayed
     - Placed, parts counted without request
   * - Line ``abort_lines``, parts in ``abort_parts``
     - Placed, complete parts replayed, the cut part counted without request
     - Placed, parts counted without request
   * - Line ``abort_lines``, no parts
     - Not placed
     - Not placed
   * - Later lines
     - Not walked
     - Not walked

Every part that the parser sent, complete or closed by a skip, is counted
against ``part_done``, so the counts stay in step for the next frame. The
placer steps for the same lines as the parser's placer, which steps at a
line's first word. A walk steps a line only after its first part is
complete, and that never happens to a line that the parser did not start.
Seams follow the placement, so every band that the parser opened also gets
its seams.

A stripe's walk leaves a line as soon as it has passed its own part, or at
once if the line has no part in its stripe, so it can pass the line in
progress before the abort arrives. It has then counted a part in every stripe
of the line, including the later stripes outside ``abort_parts``, which never
receive one. Two cycles after the abort pulse such a walk is beyond the line,
and it takes back one part in each of those stripes in the next cycle. The
walks that are still at the line count only the parts in ``abort_parts``.
They end one cycle after that decision at the earliest, so the list is never
released before every count is right.

The complete parts of the line in progress can be on the bus before the abort
arrives, so they are always replayed in a started frame, which makes the
outcome the same whatever the timing. The cut part never is. Its skip write
follows the frame's last pixel word through the parser, the dispatcher, the
tap, the stripe's queue and back through the tap and the generator's input
register, so its completion reaches the generator at least eight cycles after
the abort.

Merge
-----

The merge takes the part at the head of its queue for the bus once the
previous part's last word has gone to the pixel register. It grants a stripe
words by sending ``grant_valid`` with a pixel word count. A part whose words
are not all granted when it is taken gets the rest at once, because its words
go straight to the bus. The parts behind it are granted ahead of time, in
queue order, as long as each stripe has fewer than eight words granted and not
yet on the bus. A stripe's words that arrive while another part is on the bus
are held in the merge, up to eight a stripe, and leave in order once their
part is taken. The held words never exceed eight, because only the part on
the bus is granted past that bound, and its stripe's words then leave one a
cycle as they arrive. The pixel register takes the word with the part's line and a column
that starts at twice the part's first group and counts up by one a word. The
pixel registers load only with a word, so ``pix_line``, ``pix_col`` and
``pix_data`` hold their last values while ``pix_valid`` is low. The exception
is the edge at which a core reset reaches the merge, where they can load the
word in flight as ``pix_valid`` falls.

Register ring node
------------------

Every node of the ring is a ``ring_node``. Its ring side forwards a packet a
byte a cycle and decrements ``hop`` in byte 0 when neither flag is set. When
byte 0 has ``hop`` at 0 and neither flag, the node serves the packet in these
ring-side states:

.. list-table::
   :header-rows: 1

   * - State
     - Action
   * - ``CAPTURE``
     - Bytes 1 to 5 are stored. If ``ring_in_valid`` falls before byte 5, the
       packet is dropped without output.
   * - ``REQUEST``
     - The request is raised one cycle after byte 5, so the address, data and
       write bit have been stable for a ring cycle when the core samples them.
       It stays high until the acknowledge is seen, then read data replaces
       the payload of a read.
   * - ``RELEASE``
     - The request is low. The node waits until the acknowledge is low.
   * - ``SEND``
     - Six bytes go out on consecutive cycles, with ``done`` or ``error``
       set.

On the core side, the synchronised request starts one access when the
acknowledge is low and neither ``core_reset`` nor ``ring_reset_core`` is
asserted. ``access`` is high for one cycle. The addressed register's value is
captured in that cycle and the acknowledge rises with it, so the read data is
stable for the two synchroniser stages before the ring side reads it. The
acknowledge falls when the request does. A served packet returns about nine
ring cycles after its last byte arrives.

While a node serves a packet it forwards nothing, and a packet that arrives
then is dropped. This cannot happen when the host waits for each packet to
return. A core register's reset wins over an access in the same cycle, and
that access is not acknowledged.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Held by
   * - Request
     - ``ring_clk``
     - ``clk``
     - ``sync_2ff``
   * - Address, data, write bit
     - ``ring_clk``
     - ``clk``
     - Stable while the request is high
   * - Acknowledge
     - ``clk``
     - ``ring_clk``
     - ``sync_2ff``
   * - Read data
     - ``clk``
     - ``ring_clk``
     - Stable while the acknowledge is high
   * - ``panel_te``
     - pin
     - ``clk``
     - ``sync_2ff``

A core reset seen by the ring side at any time from byte 0 to the acknowledge
turns the packet's ``done`` into ``error`` and keeps its data. The ring side
clears the request as soon as it sees the core reset, and it waits for the
acknowledge to fall before it sends, so a request is never left high across
the end of a core reset.

The seven counters of ``control_registers`` are ``status_counter`` copies.
Each adds in its lower 16 bits and keeps the upper half plus one ready in a
register, which avoids a 32-bit carry chain in one cycle. A ring write loads
both halves and the prepared upper half in the same cycle, so a count right
after a write is exact. Counter events are registered where they arrive, so
a count shows in the register two cycles after its pulse leaves its source.

Reset tree
----------

Each pin is synchronised into both clocks at the top. The signals that the
stripes receive come from the first register stage, and each stripe adds its
own second stage. The top's logic uses the top's second stage.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Stage 1 (to the stripes)
     - Stage 2 (top logic)
   * - ``rst_n``
     - ``clk``
     - ``rst_n`` of each stripe, active low
     - ``core_reset``
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_rst_n`` of each stripe, active low
     - ``ring_reset``
   * - ``rst_n``
     - ``ring_clk``
     - ``core_rst_ring`` of each stripe
     - ``core_reset_ring``
   * - ``ring_rst_n``
     - ``clk``
     - ``ring_rst_core`` of each stripe
     - ``ring_reset_core``

The flops of the tree have no reset. Every flop of a domain leaves reset four
cycles of its own clock after the pin is sampled high.

Minimum lengths
^^^^^^^^^^^^^^^

For ``rst_n`` the binding case is a ring access in flight. The ring side sees
the core reset at most five ring cycles after the pin falls (two synchroniser
stages, one cycle of phase and two tree stages) and clears its request in the
next cycle, six ring cycles in all. The core side sees the cleared request
within three ``clk`` cycles, sooner than it can leave reset, which takes four
``clk`` cycles after the pin rises. A pin low for six ring cycles therefore
never lets the core see a stale request after its reset. Two cycles of margin
make eight ring cycles (80 ns). In the core domain itself the deepest chain of
registers without reset behind a reset source is two stages long (a tap and
the generator's input register), so three cycles of ``core_reset`` clear the
replay path, far below both figures of the interface specification.

For ``ring_rst_n`` the same count holds with the roles swapped. The ring side
clears its request at most six ring cycles after the pin falls. The core side
is held by ``ring_reset_core`` from a few ``clk`` cycles after the pin falls
until four ``clk`` cycles after it rises, so it sees the request low before it
can act again, and its acknowledge is clear by then. The ring side leaves
reset four ring cycles after the pin rises, by which time the acknowledge has
passed its synchroniser as low, so the first packet after the reset starts
from an idle handshake.
