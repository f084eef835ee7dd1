Link receive path
=================

The receive path takes one link word a cycle at the west edge of the top and
delivers tagged pixel words to the four stripes' write ports. It is a single
pipeline of six modules, and every stage from the decoder's output onwards
moves or holds as one, so that words never pass each other.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``link_rx``
     - Input registers beside the link pins
   * - ``rs_decoder``
     - Syndromes, codeword buffer in ``regfile_64x64``, error location, read-out
       of corrected words, overrun and lost blocks
   * - ``gf_log``
     - Logarithm table of GF(2^8), eight copies in the decoder
   * - ``descrambler``
     - Register stage that removes the x^58 + x^39 + 1 scrambling
   * - ``parser``
     - Frame hunt, header and descriptor checks, the two descriptor lists in
       ``sram_128x64``, list hand-over, pixel word tags, aborts
   * - ``band_placer``
     - Band packing of lines, shared with the timing generator
   * - ``dispatcher``
     - Two-word hold queue, credits, band hold and the send registers of the
       four stripes

The formats, the codeword buffer rule and the frame errors are defined in the
interface specification. This chapter describes how the modules carry them
out, cycle by cycle, so that you can integrate and debug them.

Pipeline
--------

The timing of a word is easiest to follow from the last word of its block,
since no word of a block leaves the decoder before the whole block is decided.
The table counts from the cycle in which word 31 is on the link pins and
follows word 0 of the same block, with no hold-ups. Word w of the block follows
w cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - link pins
     - Word 31 is presented
   * - 1
     - ``link_rx`` register
     - The decoder adds word 31 to the syndromes. Data words are written to the
       codeword buffer in this stage as they arrive.
   * - 2
     - decode 1
     - Logarithms of the syndromes of lanes 0 to 3
   * - 3
     - decode 2
     - Logarithms of lanes 4 to 7, error location in lanes 0 to 3
   * - 4
     - decode 3
     - Error location in lanes 4 to 7, block decision, block event queued
   * - 5
     - read
     - Buffer read of word 0 and choice of its correction
   * - 6
     - correct
     - Buffer data corrected and written to the decoder's output queue
   * - 7
     - decoder output
     - Head of the output queue, descrambled on its way into the next register
   * - 8
     - parser stage 1
     - Frame state, descriptor checks and list writes, walk counters
   * - 9
     - parser stage 2
     - Stripe, offset and last flag attached. The band placer steps at the end
       of this cycle when the word starts a line.
   * - 10
     - parser stage 3
     - Band and part address of the line are ready
   * - 11
     - parser stage 4
     - Word address in the half. The word is now the head of the dispatcher.
   * - 12
     - send register
     - Credit taken in cycle 11, word on the outputs of the dispatcher
   * - 13
     - tap
     - ``pipe_register`` in ``bridge`` under the stripe's port edge
   * - 14
     - stripe input register
     -

The read of word 0 in cycle 5 is four cycles after word 31 reaches the
decoder's input register, as the interface specification requires. From the
pins to the stripe's input register a data word takes 14 + (31 - w) cycles,
that is 45 cycles for word 0 and 16 cycles for word 29.

Hold and advance
^^^^^^^^^^^^^^^^

Parser stages 2 to 4 advance together whenever stage 4 is empty or the
dispatcher has room. The ready of the dispatcher is a register, so no credit
arithmetic reaches the enables in the parser. Stage 1 takes its word in the
same cycles, except when the word is a pixel word whose descriptor has not yet
been fetched (see the parser section). The descrambler register loads and the
decoder's output queue pops whenever stage 1 takes a word.

``LINK_STALL`` counts a cycle when any of these holds:

* the head word of the dispatcher is not sent for want of a credit or
  because of the band hold,
* parser stage 4 holds a word because the hold queue of the dispatcher is full,
* a pixel word waits in stage 1 for its descriptor.

The read-out of the decoder only waits when the parser does not take words, so
every cycle in which the decoder holds a word back is already counted by one
of these. The dispatcher reports the first two on ``held`` and the parser adds
the third and drives the counter pulse ``link_stall``, one cycle later.

Decoder
-------

Syndromes
^^^^^^^^^

For each of the eight lanes the decoder keeps S0 and S1 in registers and
updates them with every word of the block, S0 by XOR and S1 by Horner's rule
(multiply by alpha, then XOR), starting from zero at ``link_start``. After
word 31 the registers hold the final syndromes for exactly one cycle, because
the next block may start in the following cycle.

Location and the block decision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The logarithms are looked up in eight ``gf_log`` tables, which serve lanes 0 to
3 in decode 1 and lanes 4 to 7 in decode 2. Syndromes of lanes 4 to 7 are
copied into a holding register in decode 1 for that purpose. Only a block that
reaches word 31 is decoded, and two such blocks are at least 32 cycles apart,
so the tables are never wanted twice in one cycle. A shared locate stage then
forms L = log(S1) - log(S0) modulo 255 for four lanes a cycle and applies the
rule of the interface specification. The block is bad if it was lost or if
any lane is uncorrectable.

Each of the two buffer slots has its own correction record: a fix flag, a
word position (31 - L) and a magnitude (S0) for each lane. The record is
written while the block is decoded and read while its words are read out.
The previous block of the same slot has always been read out completely by
then, since the new block could not have written its word 29 otherwise.

Lost blocks
^^^^^^^^^^^

A block is lost when ``link_start`` arrives before its word 31, or when one of
its words is refused by the overrun rule. A lost block is not decoded, and the
next block takes the same slot again. A block that is not lost moves the next
block to the other slot, whether it decodes as good or as uncorrectable. A word
that arrives with ``link_valid`` but outside any block (before the first
``link_start`` after a reset, or after word 31 without a new ``link_start``) is
ignored and counted nowhere.

Block events
^^^^^^^^^^^^

Every block end enters an event queue of eight entries in order: a good block
with its slot, or a bad marker. A bad event that follows a bad event still in
the queue shares its entry, since several bad blocks in a row mean the same to
the stages behind as one. The queue therefore never holds more than five
entries: at most two good blocks, one per slot, with a marker before, between
and after them.

Read-out
^^^^^^^^

The read-out takes the head event. A marker goes into the output queue as one
entry with ``out_bad`` set. A good block is read as words 0 to 29, one a cycle,
and each word's correction is chosen in the read cycle and applied as the data
leaves the buffer. Word 0 carries ``out_first``. The next block's word 0 can be
read in the cycle after word 29 of the previous block.

The output queue holds three words. A read is issued only while the words in
the queue and the word in flight number fewer than three, so the read-out
needs no ready signal from the stages behind and still runs at one word a
cycle.

Codeword buffer and overrun
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Slot s occupies buffer addresses 32s to 32s + 29. Parity words are not stored.
A slot is marked pending when its good block is queued and cleared when that
block's word 29 is read. A data word w for slot s is refused when s is pending
and word w of the pending block has not yet been read, that is when the read
index of that block is at most w. A read and a refused write of the same word
in one cycle therefore never meet in the SRAM. A refused word is counted in
``overrun`` and loses its block, and every later word of that block that would
also overwrite an unread word is counted as well.

With blocks back to back at full link rate, word w of block N is written in
cycle w + 1 counted from its block's word 0 on the pins, and read in cycle
36 + w. Word w of block N + 2, which goes to the same slot, is written in
cycle 65 + w. A hold-up of H cycles delays every later read by H, so the read
stays ahead of the write while 36 + w + H < 65 + w, that is for H up to 28
cycles. This is the hold-up that the interface specification gives. A 29-cycle
hold-up can refuse words, depending on where it falls in the block.

Counters
^^^^^^^^

The decoder pulses ``uncorrectable`` once for every lost or uncorrectable block,
and ``corrected`` with ``corrected_count`` (1 to 8) for every good block that
had corrections, in cycle 6 of the pipeline table. Corrections in words 30 and
31 are counted like others. ``overrun`` pulses in the cycle after the refused
word is in the input register.

Descrambler
-----------

The descrambler keeps bits 63 to 6 of the last good scrambled word, the 58 bits
that the next word's taps reach. Each output bit is the XOR of three input
bits, so the stage is a single register that moves with the rest of the
pipeline. Bad markers pass through without touching the history. After a reset
the history is unknown, and the first word is word 0 of a block, which the
parser ignores.

Parser
------

Frame states
^^^^^^^^^^^^

Stage 1 of the parser follows the frame. It acts on each word or marker as
stage 1 takes it.

.. list-table::
   :header-rows: 1

   * - State
     - Word taken
     - Next state
   * - ``HUNT``
     - Word 0 of a block
     - ``MARKER``
   * - ``MARKER``
     - The marker, with a list free
     - ``HEADER``, list in ``FILL``
   * - ``MARKER``
     - The marker, both lists in use
     - ``HUNT``, frame dropped (list busy)
   * - ``MARKER``
     - Another word 0
     - ``MARKER``
   * - ``MARKER``
     - Any other word, or a bad marker
     - ``HUNT``
   * - ``HEADER``
     - N from 1 to 128
     - ``DESCRIPTOR``
   * - ``DESCRIPTOR``
     - A correct descriptor, not the last
     - ``DESCRIPTOR``
   * - ``DESCRIPTOR``
     - The last correct descriptor
     - ``PIXEL``, list in ``WAIT``
   * - ``PIXEL``
     - The last pixel word of the frame
     - ``HUNT``

Errors leave every state for ``HUNT`` as listed in the errors section below.

Descriptor lists
^^^^^^^^^^^^^^^^

Each ``sram_128x64`` holds one list, descriptor k at address k, written from
stage 1 with the whole 64-bit word. A list is in one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - ``FREE``
     - Not in use
     - A marker is found and this list is taken (list 0 first)
   * - ``FILL``
     - The parser writes the descriptors
     - The last descriptor is correct (to ``WAIT``), or the frame is dropped
       (to ``FREE``)
   * - ``WAIT``
     - Complete, not yet handed over
     - The other list is not ``OWNED``
   * - ``OWNED``
     - Handed over to the timing generator
     - ``list_free`` names this list

The hand-over is a one-cycle pulse on ``list_ready`` with ``list_select`` and
``list_count`` = N, registered one cycle after the condition holds. A list
only passes after its last descriptor is written, and the parser writes only a
list in ``FILL``, so it never writes a list that the generator reads.

The generator reads on ``desc_read``, ``desc_read_select`` and
``desc_read_address``. Its read goes to the SRAM in the same cycle and
``desc_read_data`` is the SRAM output in the next cycle, with no register in
between. The generator's read always wins. The parser's own fetch of the same
list waits for a free cycle.

Descriptor queue
^^^^^^^^^^^^^^^^

The pixel words follow the descriptors at once, so stage 1 needs the first
descriptors before it could read them back. It therefore keeps a current
descriptor and a queue of two. Descriptors 0 to 2 are taken from the
descriptor words as they pass, descriptor 0 straight into the current
descriptor. Once the last descriptor is written, the parser fetches
descriptors 3 to N - 1 back from the list, whenever the queue and the fetch in
flight hold fewer than two. A fetched descriptor always enters the queue
before it becomes current.

When a descriptor's last pixel word is taken, the next one becomes current in
the same cycle if it is queued. Otherwise the next pixel word waits in stage 1
(counted in ``LINK_STALL``). With descriptors of one group on one line, a
descriptor lasts three words, and the fetch keeps up as long as the generator
leaves the list free at least every other cycle.

Tags
^^^^

For the current descriptor, stage 1 keeps the line, group, word within the
group (0 to 2), stripe and offset within the part, and moves them by one for
each pixel word. A part ends at the descriptor's last group or at the last
group of a stripe (240s + 239), and its last word carries ``last``. When a
line starts, stage 1 computes the line's width in each stripe from three
times the first and last group, which it stored when the descriptor became
current, and stage 2 holds the widths for the band placer. Stage 4 adds the
placer's first address of the part to the offset.

Errors
^^^^^^

.. list-table::
   :header-rows: 1

   * - Event in stage 1
     - State
     - Pulses
     - List
     - Further action
   * - Both lists in use at the marker
     - ``MARKER``
     - ``frame_dropped``
     - unchanged
     - none
   * - N out of range
     - ``HEADER``
     - ``descriptor_error``, ``frame_dropped``
     - ``FREE``
     - none
   * - Descriptor check fails
     - ``DESCRIPTOR``
     - ``descriptor_error``, ``frame_dropped``
     - ``FREE``
     - none
   * - Bad marker
     - ``HEADER``, ``DESCRIPTOR``
     - ``frame_dropped``
     - ``FREE``
     - none
   * - Bad marker
     - ``PIXEL``
     - ``frame_dropped``, ``abort``
     - stays in ``WAIT`` or ``OWNED``
     - skip write if a part is open

The counter pulses come one cycle after stage 1 takes the word. After an error
the parser ignores words up to the next word 0 of a block.

Abort
^^^^^

An abort is a one-cycle pulse on ``abort`` in the cycle after stage 1 takes the
bad marker, with these values:

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``abort_select``
     - The frame's list
   * - ``abort_lines``
     - Lines of the frame, in walk order, whose pixel words have all passed
       stage 1
   * - ``abort_parts``
     - Bit s set if stripe s received at least one word of the line in
       progress, complete part or not
   * - ``abort_open``
     - The part of the highest stripe in ``abort_parts`` was cut, and a skip
       write closes it

The skip write goes to that stripe right behind the frame's last pixel word,
with ``wr_skip`` and ``wr_last`` both set and the band of the line in progress.
Its address and data are don't-care. Each part of the line in progress thus
ends, in its stripe, with either its own last word or the skip, and counts
once in that stripe's ``part_done``. A stripe outside ``abort_parts`` receives
nothing of the line, and its ``part_done`` does not count it. The placer has
stepped for ``abort_lines`` lines, plus one more when ``abort_parts`` is not
zero, and the generator must step its own copy for the same lines to stay in
step with the parser. The abort may come before or after the list's
hand-over.

Band placement
--------------

``band_placer`` applies the packing rule of the interface specification. It
holds the band number, a flag that the band holds a line, and for each stripe
the fill (words used in the band) and the room (1,440 less the fill), so that
the overflow test is one comparison per stripe.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - Core clock and reset (band 0, empty)
   * - ``step``
     - in
     - 1
     - Place one line
   * - ``frame_first``
     - in
     - 1
     - The line is the first of a frame
   * - ``width``
     - in
     - 40
     - Words of the line in stripe s in bits 10s + 9 to 10s, 0 to 720
   * - ``band``
     - out
     - 2
     - Band of the line
   * - ``new_band``
     - out
     - 1
     - The line opened a band
   * - ``addr``
     - out
     - 44
     - First word address of the line's part in stripe s, bits 11s + 10 to 11s

``width`` and ``frame_first`` are sampled in the cycle of ``step``. The outputs
are registers that change at the end of that cycle and hold until the next
step. The first line after a reset goes to band 0 without opening it, so
``new_band`` is 0 for it. The parser steps its copy when a line's first word
moves from stage 2 to stage 3, and uses the outputs while the word is in
stage 3.

Dispatcher
----------

The head of the dispatcher is the oldest word in its two-word hold queue, or
the word in parser stage 4 when the queue is empty. The head is sent when its
stripe has a credit and its band is not held. Its fields go into that stripe's
send register and ``wr_valid`` of that stripe is high for one cycle. A head
that cannot be sent enters the queue, and the parser may deliver one more word
before ``in_ready`` falls. After a hold-up the queue keeps one word until the
parser delivers a bubble, which costs a cycle of latency and no throughput.

Each stripe has a count of eight credits after reset and a registered flag
that the count is above zero. A credit pulse that arrives in a cycle is usable
by the head in that same cycle.

Band hold
^^^^^^^^^

The band hold keeps every write within two bands of the read band of every
stripe, as the interface specification requires. The timing generator counts,
for each stripe, the seam commands whose request credit has returned and
drives the count on ``known_read_band``. The dispatcher registers a mask of
held bands from it. Band b is held while some stripe's known read band is
b + 1 modulo 4, and after reset band 3 is held. The head is tested against the
mask bit of its band, a 4-to-1 select beside the credit select, so no
arithmetic is added to the send path. A held head counts in ``LINK_STALL``
like a head without a credit.

The hold applies to words of every stripe, not only to the stripe whose read
band lags. A stripe with no part in the bands between would otherwise receive
the band four ahead as its first write and take it for its read band. Words
leave in band order, so no word can pass the held band.

The mask follows a seam four cycles after the stripe's ``rq_credit`` register
(the tap, the generator's input register, the count and the mask), and the
count lags the stripe's real read band. Both delays only hold words longer.
The hold waits for seams, and a seam waits only for parts and reads that were
sent before the held word, so the hold always ends. It can still last as long
as a stripe takes to read a whole part, and the link overruns if it keeps
sending meanwhile.

A write of the band two ahead passes the dispatcher and waits in the stripe's
own queue until the stripe has read every word of the read band in the
write's row, or has left the read band (interface specification, Band store).
The dispatcher sees that wait only as missing credits of that stripe.

Credit loop
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
   * - 0
     - Send register (credit taken by the head in cycle -1)
   * - 1
     - Tap in ``bridge``
   * - 2
     - Stripe input register
   * - 3
     - Queue entry, picked and retired
   * - 4
     - Stripe ``wr_credit`` register
   * - 5
     - Tap in ``bridge``, the dispatcher's ``credit`` input. The head uses it
       in this cycle.
   * - 6
     - The word that reused the credit is in the send register

A credit therefore comes back to the send register six cycles after it left
it. A stripe that takes one word every cycle has six credits in flight, and
the other two cover two cycles in which its pick refuses a write, without a
stall. A third cycle of refusal before the stripe's next idle cycle stalls the
head.

Module ports
------------

The ports not named in the interface specification, as ``bridge`` connects
them. Pulses are one cycle long and come from registers unless noted.

.. list-table::
   :header-rows: 1

   * - Module
     - Port
     - Dir
     - Function
   * - ``link_rx``
     - ``rx_valid``, ``rx_start``, ``rx_data``
     - out
     - Registered link word. The port opens one cycle after ``core_reset``
       falls.
   * - ``rs_decoder``
     - ``out_valid``, ``out_first``, ``out_bad``, ``out_data``
     - out
     - Head of the output queue: a corrected word (``out_first`` on word 0) or
       a bad marker
   * - ``rs_decoder``
     - ``out_ready``
     - in
     - The parser takes the head in this cycle
   * - ``rs_decoder``
     - ``overrun``, ``uncorrectable``, ``corrected``, ``corrected_count``
     - out
     - Counter pulses, ``corrected_count`` 1 to 8 with ``corrected``
   * - ``descrambler``
     - ``advance``
     - in
     - Load the register (the parser's ``in_ready``)
   * - ``parser``
     - ``in_ready``
     - out
     - Stage 1 takes its word, combinational from registers
   * - ``parser``
     - ``out_*``
     - out
     - Stage 4 word with stripe, band, address, ``last`` and ``skip``
   * - ``parser``
     - ``dispatch_held``
     - in
     - The dispatcher's ``held``
   * - ``parser``
     - ``desc_read*``, ``list_*``, ``abort*``
     - in, out
     - Generator interface, as described above
   * - ``parser``
     - ``link_stall``, ``descriptor_error``, ``frame_dropped``
     - out
     - Counter pulses
   * - ``dispatcher``
     - ``in_ready``
     - out
     - Register: the hold queue has room
   * - ``dispatcher``
     - ``held``
     - out
     - Combinational: a word was held back in this cycle
   * - ``dispatcher``
     - ``wr_*``
     - out
     - Send registers, stripe s in the s-th field of each bus
   * - ``dispatcher``
     - ``credit``
     - in
     - Credit pulses from the taps, bit s for stripe s
   * - ``dispatcher``
     - ``known_read_band``
     - in
     - Read band of stripe s in bits 2s + 1 to 2s, from the timing generator
