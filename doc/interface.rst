Interface
=========

This chapter gives everything that can be seen at the ports of ``bridge`` and
of the partition ``stripe``, and in the registers behind the register ring. You
can write a testbench or a driver from it alone. Times are in cycles of ``clk``
unless a ring cycle (``ring_clk``) is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941.176 ps)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronised inside
   * - ``link_valid``
     - in
     - 1
     - ``clk``
     - A link word is present
   * - ``link_start``
     - in
     - 1
     - ``clk``
     - The word is word 0 of a block (ignored without ``link_valid``)
   * - ``link_data``
     - in
     - 64
     - ``clk``
     - Link word
   * - ``pix_valid``
     - out
     - 1
     - ``clk``
     - A pixel word is present
   * - ``pix_line``
     - out
     - 11
     - ``clk``
     - Panel line, 0 to 1079
   * - ``pix_col``
     - out
     - 11
     - ``clk``
     - Column of the first pixel divided by four, 0 to 1919
   * - ``pix_data``
     - out
     - 96
     - ``clk``
     - Four pixels, the leftmost in bits 23:0
   * - ``panel_te``
     - in
     - 1
     - async
     - Tearing pulse from the panel, at least three ``clk`` cycles high
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - Ring reset, active low, synchronised inside
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - Ring input, one byte a cycle
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - Ring output, one byte a cycle
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57, 57
     - per chain
     - Scan chains. Bits 9s to 9s+8 pass through ``u_stripe``\ s, bits 36 to 45
       and 47 to 56 are the top's ``clk`` chains and bit 46 its ``ring_clk``
       chain

There is no back-pressure on the link and none on the pixel bus. Every output
is driven from a register.

Link
----

Blocks
^^^^^^

A block is 32 link words, each presented with ``link_valid`` high. Word 0 has
``link_start`` high. Words of one block need not be in consecutive cycles. A
``link_start`` before word 31 of the current block ends that block, which is
then lost (counted as uncorrectable), and starts a new one. Words that arrive
before the first ``link_start`` after a reset are ignored.

Each of the eight byte lanes of a block (lane k is bits 8k+7 to 8k of every
word) is one shortened Reed-Solomon codeword RS(32,30) over GF(2^8) with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. Byte c_w of word w
is the coefficient of x^(31-w), so words 0 to 29 carry data and words 30 and 31
the parity of the generator (x + 1)(x + alpha).

The decoder forms S0 = r(1) and S1 = r(alpha) for each lane.

.. list-table::
   :header-rows: 1

   * - Syndromes
     - Outcome
   * - S0 = 0 and S1 = 0
     - no error
   * - both non-zero and L = log(S1) - log(S0) mod 255 is at most 31
     - byte of word 31 - L is corrected by XOR with S0 (counted in ``CORRECTED``)
   * - any other case
     - the block is uncorrectable (counted in ``UNCORRECTABLE``)

A block with an uncorrectable lane is bad as a whole. A correction in word 30
or 31 changes no data but is counted.

Codeword buffer and overrun
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The decoder holds two blocks in its SRAM, in alternate slots. Words 0 to 29 of
a block are read out, corrected, one a cycle, starting four cycles after its
word 31 arrives, unless the stages behind are held. A word that would overwrite
a word of the other block in its slot that has not been read out yet is not
taken. This is an overrun: ``OVERRUN`` counts every word not taken, and the
whole block that the word belongs to is lost. Without hold-ups the buffer never
overruns. It absorbs a hold-up of about 28 cycles at full link rate.

Scrambling
^^^^^^^^^^

The 30 data words of every block are scrambled by the sender with the
self-synchronous polynomial x^58 + x^39 + 1. Take the data words of all blocks
in order as one bit stream, bit 0 of each word first. The sender sends
s(n) = d(n) xor s(n-39) xor s(n-58), and the descrambler recovers
d(n) = s(n) xor s(n-39) xor s(n-58). Parity is computed on the scrambled words.
The descrambler carries its history across lost and bad blocks, so the first
word after a lost or bad block, and the first word after a core reset, are
descrambled wrongly. The frame format puts a filler word there.

Frames
^^^^^^

A frame starts at word 0 of a block. Its words, counted over the data words of
its blocks after descrambling:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Filler, ignored
   * - 1
     - Marker, 64'hB5E1_7D3C_9A0F_4C21
   * - 2
     - Header: bits 7:0 are the descriptor count N, the rest is ignored
   * - 3 to N+2
     - Region descriptors, in scan order
   * - N+3 onwards
     - Pixel words

A region descriptor has its first line in bits 10:0, its last line in bits
21:11, its first group in bits 41:32 and its last group in bits 51:42; other
bits are ignored. A group is eight pixels, so groups run from 0 to 959, and
stripe s owns groups 240s to 240s+239. The pixel words follow descriptor by
descriptor, line by line, group by group from west to east, three words a
group: the 192 bits of a group hold pixel 0 in bits 23:0 up to pixel 7 in bits
191:168, and word k carries bits 64k+63 to 64k.

The frame ends after its last pixel word. The rest of that block is ignored.
The parser then hunts for the next frame: at word 0 of each block it ignores
the word, and it takes the block as a frame start if word 1 is the marker.

Frame errors
^^^^^^^^^^^^

An error ends the frame, never the bridge. The parser returns to the hunt.

.. list-table::
   :header-rows: 1

   * - Error
     - When
     - Counted in
   * - descriptor error
     - N is 0 or over 128; a first line above the last line or a last line
       above 1079; a first group above the last group or a last group above
       959; a first line not above the previous descriptor's last line
     - ``DESCRIPTOR_ERRORS``, ``FRAMES_DROPPED``
   * - list busy
     - a marker is found while both descriptor lists are in use
     - ``FRAMES_DROPPED``
   * - bad block
     - a lost or uncorrectable block inside the frame
     - ``FRAMES_DROPPED`` (and the block's own counter)

If the frame has started (see replay), every line part of a dropped frame
whose pixel words were all received before the error is replayed, including
the complete parts of the line in progress. The part cut by the error and the
rest of the frame are freed without replay. If the frame had not started, none
of its lines is replayed, and its list is walked at once, without waiting for a
tearing pulse. That walk sends the seams of the bands that the frame's lines
opened and no read requests. The generator decides once, before it sends any
request for the frame, whether the frame has started, so one of these outcomes
holds for the whole frame. Where the error comes close to the frame's start,
either outcome can occur.

The parser closes the part that is open when the error comes, if any, with a
skip write to its stripe. No other part gets a skip: a part whose last word was
received is already closed, and a part that received no word was never opened.

Band store
----------

Each stripe holds two halves of 1,440 words, interleaved over the six banks of
the half by word address (bank a mod 6 of the half, row a / 6). Lines are
packed into bands by one rule, which the parser and the timing generator both
apply to the descriptor list:

1. For each line, w_s is three times the number of the line's groups in stripe
   s (0 to 720).
2. The first line of a frame opens a new band if the current band holds any
   line. Any other line opens a new band if f_s + w_s > 1440 for some stripe.
3. A new band takes the next band number (modulo 4) and sets every f_s to 0.
   Band b uses half b mod 2.
4. The line's part in stripe s (if w_s > 0) is stored at word addresses f_s to
   f_s + w_s - 1 of that half, and f_s grows by w_s.

So a band holds at least two full-width lines, and many narrow ones. Band
numbers start at 0 after a core reset. A line is placed when its first pixel
word leaves the parser, so a line that an error cuts before its first word
takes no place in a band and is not walked.

A stripe accepts the writes of its current read band and of the next one. A
write of the band after that goes to the half being read, so it waits in the
queue until every word of the read band in its row (word address / 6) has been
read, or until the stripe has carried out the seam that ends the read band.
The stripe tracks this with its read mark, the row of the first word of the
read band that it has not read yet. The mark is 0 after a core reset and after
each seam, and each read sets it to the row of the word after the last word
read. Parts are stored and read at rising addresses within a band, so the
mark never falls within a band and every word in a row below it has been
read. A write of the band two ahead passes the band hold once its row is below
the mark, at the earliest two cycles after the read that moved the mark past
its row, because the queue compares each entry with the mark of the previous
cycle. Parts of a dropped frame that are never read only keep the mark lower.

No write reaches a stripe more than two bands ahead of that stripe's read band.
The band field has two bits, so a stripe would take a write four bands ahead
for a write of its read band. The dispatcher therefore holds every pixel word
and skip whose band is three ahead, modulo 4, of the read band that any stripe
is known to have reached. It counts a stripe's read band from the seam commands
whose request credit has returned. Such a hold can last until a stripe has
read a whole part. It is counted in ``LINK_STALL``, and a link that keeps
sending during it overruns.

Replay
------

Frame start
^^^^^^^^^^^

The descriptor lists alternate between two SRAMs. A list passes to the timing
generator when it is complete and the previous list has been walked to its
end. The frame then starts at once if a tearing pulse has been seen and no
more than ``TE_WINDOW`` cycles have passed since the latest one. Otherwise it
starts at the next tearing pulse. The window's length is taken from
``TE_WINDOW`` at each pulse, so a write to the register acts from the next
pulse. After a core reset no pulse has been seen.

Set ``TE_WINDOW`` to the panel's vertical blanking time less one link line time
(3,200 cycles). A host must send a frame so that its list passes while the
window is open, and must send a frame header only while at most one earlier
frame holds a descriptor list. A frame holds its list until the walk of the
list ends, or until the error if it is dropped before its pixel words.

No port shows the window, and the end of a walk shows only in
``FRAMES_DONE``. A host learns the window from the panel's tearing pulse,
which it must receive as well. Lists are walked in frame order, and a frame's
list is free by the time ``FRAMES_DONE`` counts the frame, so a count there
shows that the walks of that frame and of every earlier frame have ended. The
walk of a dropped frame is not counted.

Once started, replay keeps the link's pace for every line shape, down to a
line of one group every 3.2 cycles, and for every sequence of frames that these
rules allow, so no band hold lasts longer than the codeword buffer absorbs. A
full-width line takes 3,072 link cycles, so a panel with a line time above
3,200 cycles never scans a line before its replay ends.

Requests
^^^^^^^^

The timing generator walks the list in scan order. For each line it takes the
line's parts from west to east. A part is requested from its stripe as soon as
the stripe reports it complete. When the walk passes into a new band, every
stripe gets a seam command after its last request of the old band and only once
its last part of the old band is complete, so no stripe changes halves while
its own reads of the old band are pending. The stripes do not change halves in
the same cycle. Every part that the walk passes, replayed or freed, is complete
before the walk moves on.

Pixel bus
^^^^^^^^^

A part of w words gives 2w/3 pixel words. They appear in order on ``pix_*``,
parts in the order that they were requested, with ``pix_col`` counting up from
twice the part's first group. Cycles without ``pix_valid`` may fall between
words. The output for one frame is in scan order. With the stripe idle, the
first pixel word of a part appears no more than ten cycles after the
generator's request register holds the request.

Throughput
^^^^^^^^^^

At one link word a cycle (30 data words in 32) and with the frame started, a
full-width 16-line update is taken with no stall. ``LINK_STALL`` counts cycles
in which any stage from the decoder's read-out to a stripe's write queue held a
word back. This holds for ``OUT_FIFO_DEPTH`` from 8 to 24.

Register ring
-------------

Packets
^^^^^^^

A packet is six bytes on consecutive ring cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 2:0
     - ``hop``: node count to the target (0 the top, 1 to 4 stripes 0 to 3)
   * - 0
     - 3
     - ``write``: 1 writes the data, 0 reads
   * - 0
     - 5:4
     - Ignored, and returned unchanged by every node
   * - 0
     - 6
     - ``done``: set by the node that served the packet
   * - 0
     - 7
     - ``error``: set by the target node when it cannot serve the packet
   * - 1
     - 7:0
     - Register address
   * - 2 to 5
     - 7:0
     - Data, least significant byte first

The host sends a packet with ``done`` and ``error`` at 0 and waits until it
returns on ``ring_out_*`` before it sends the next. A node that sees ``done``
or ``error`` set, or ``hop`` above 0, passes the packet on, decrementing
``hop`` if it is above 0 and neither flag is set. The node that sees
``hop`` = 0 with neither flag serves the packet: it carries out the write, or
puts the register's value into bytes 2 to 5, and sets ``done``. A write
returns its data bytes unchanged. Packets pass through the top's node, stripes
0 to 3, and leave at ``ring_out``. A packet for hop 5 to 7 returns with ``hop``
reduced by 5 and no flag.

A node whose core logic is in reset, or leaves it during the access, sets
``error`` in place of ``done`` and leaves the data as it came. A write in such
a packet was carried out before the core reset began or not at all. It is
never carried out after the reset ends.

Registers
^^^^^^^^^

All registers are 32 bits. An address not listed reads 0 and ignores writes;
such a packet still returns with ``done``. Counters saturate at all ones. A
write to a counter sets it. If a counter would count in the same cycle that a
ring write sets it, the write wins and that count is lost.

Top (hop 0):

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4252_4431
     - Identification
   * - 0x01
     - ``TE_WINDOW``
     - RW
     - 61,440
     - Cycles after a tearing pulse in which a frame may start
   * - 0x02
     - ``LINK_STALL``
     - RW
     - 0
     - Cycles in which the link pipeline held a word back
   * - 0x03
     - ``OVERRUN``
     - RW
     - 0
     - Link words not taken
   * - 0x04
     - ``CORRECTED``
     - RW
     - 0
     - Bytes corrected
   * - 0x05
     - ``UNCORRECTABLE``
     - RW
     - 0
     - Blocks lost or not correctable
   * - 0x06
     - ``DESCRIPTOR_ERRORS``
     - RW
     - 0
     - Frames with a descriptor error
   * - 0x07
     - ``FRAMES_DROPPED``
     - RW
     - 0
     - Frames ended by any error
   * - 0x08
     - ``FRAMES_DONE``
     - RW
     - 0
     - Frames whose list was walked to its end without error

Stripe (hop 1 to 4):

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5354_5250
     - Identification
   * - 0x01
     - ``WRITE_REFUSED``
     - RW
     - 0
     - Cycles in which the oldest queued write was refused by a read of its bank
   * - 0x02
     - ``BAND_HOLD``
     - RW
     - 0
     - Cycles in which the oldest queued write waited for the band hold (see
       Band store)
   * - 0x03
     - ``FIFO_DEPTH``
     - RO
     - ``OUT_FIFO_DEPTH``
     - Output FIFO depth in pixel words

Resets
------

Both resets are synchronised inside into their own clock and then pass through
two more register stages to every flip-flop of their domain. A reset therefore
reaches all flops of its domain at the fourth rising edge of their clock after
the edge that samples the pin low, and the domain runs again from the fourth
rising edge after the edge that samples the pin high. That edge is called the
end of the reset below. Until a reset reaches its domain, the domain runs on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (80 ns) and 16 ``clk`` cycles
     - Clears every core register to its reset value, empties the codeword
       buffer, lists, queues and FIFOs, and sets band numbers to 0. The block
       in progress is dropped, and link words are ignored until the first one
       taken after the reset. ``pix_valid`` is 0. Ring packets for any node are
       returned with ``error`` from the cycle the ring side sees the reset
       until it sees the end of it. ``ring_clk`` logic is not reset.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - Clears every ring node. A packet in flight is dropped, or cut short if
       it is leaving ``ring_out``. ``ring_out_valid`` is 0. A core access
       already begun completes or is abandoned. Core registers keep their
       values, apart from a write that was carried out.

The minimum length of ``rst_n`` covers the ring side's two-flop synchroniser,
its two tree stages, the clearing of a pending request and one cycle of phase
uncertainty (six ring cycles), with two to spare.

The first link word taken after a core reset is the one sampled at the fifth
rising ``clk`` edge after the edge that samples ``rst_n`` high. The first ring
packet after a ring reset can be the one whose byte 0 is sampled at the fourth
rising ``ring_clk`` edge after the edge that samples ``ring_rst_n`` high, and
``ring_in_valid`` must be low from the fall of ``ring_rst_n`` until that packet
begins. After a core reset, the first packet that the top's node serves is the
one whose byte 0 is sampled at the fourth rising ``ring_clk`` edge after the
edge at which the ring side samples ``rst_n`` high. Byte 0 reaches each
stripe's node two ring cycles after the node before it, so a packet for hop h
is served if its byte 0 is sampled up to 2h ring cycles earlier.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read on one bank in one cycle
     - The read goes ahead; the write waits. The pick takes the oldest queued
       write whose bank is not read in that cycle.
   * - Two queued writes to one word
     - Cannot happen within a band. Across bands the later one waits for the
       band hold, so the words are written in arrival order.
   * - A ring write and a status count on one register
     - The write wins; that count is lost.
   * - A band seam with writes queued
     - Writes of the band being read and of the next band go on, and so do
       writes of the band two ahead whose row is below the read mark. The
       other writes of the band two ahead wait until the seam has been
       carried out.
   * - A descriptor list handed over while the parser writes
     - Cannot happen: a list passes only after its last descriptor is written,
       and the parser writes only the other list.
   * - A line request for a part that is not complete
     - Never sent: the generator waits for the stripe's report.
   * - A frame header while both lists are in use
     - The frame is dropped (list busy).

Partition ports (``stripe``)
----------------------------

All ports are on the south edge. Every input is registered at the edge and
every output driven from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and its reset (the second tree stage is inside)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - Ring clock and its reset (likewise)
   * - ``core_rst_ring``
     - in
     - 1
     - Core reset as seen in the ring domain (from the top's synchroniser)
   * - ``ring_rst_core``
     - in
     - 1
     - Ring reset as seen in the core domain
   * - ``wr_valid``, ``wr_last``, ``wr_skip``
     - in
     - 1, 1, 1
     - Write: last word of a part; a skip closes a part without a bank write
   * - ``wr_band``, ``wr_addr``, ``wr_data``
     - in
     - 2, 11, 64
     - Band number, word address in the half, data. ``wr_band`` is never more
       than two bands ahead of the stripe's read band.
   * - ``wr_credit``
     - out
     - 1
     - One pulse for each retired write
   * - ``part_done``
     - out
     - 12
     - Count of complete parts, modulo 4,096
   * - ``rq_valid``, ``rq_seam``
     - in
     - 1, 1
     - Request, or seam command when ``rq_seam`` is 1
   * - ``rq_addr``, ``rq_words``
     - in
     - 11, 10
     - First word address and word count (a multiple of 3) of a read request
   * - ``rq_credit``
     - out
     - 1
     - One pulse when a request or seam is finished; two credits after reset
   * - ``grant_valid``, ``grant_words``
     - in
     - 1, 10
     - Permission to send that many more pixel words
   * - ``out_valid``, ``out_data``
     - out
     - 1, 96
     - Pixel words, in request order, only while granted
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - Scan; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

A read request names no band: the stripe reads the half of its current read
band. A seam command makes the next band the read band, after the reads of the
earlier requests have been issued. A part is complete when its last word (or
skip) has been received and every word received before it has been written, so
parts complete in the order received.

A request is read in address order, one pixel word a cycle while the output
FIFO has room for it. Its first read takes the word at ``rq_addr`` and the
next one, and later reads take one and two words in turn. A read holds the
banks of its words (see Band store) in that cycle only, so it holds at most
two banks, both in the half of the read band. The oldest queued write that
passes the band hold but whose bank is read in that cycle is refused, and the
cycle counts in ``WRITE_REFUSED``. A write to the other half is never refused,
and ``WRITE_REFUSED`` grows by at most one for each pixel word that the stripe
reads.
