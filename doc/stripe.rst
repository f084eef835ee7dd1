Stripe partition
================

A stripe stores the pixel words of its 1,920-pixel column of the panel and
replays them on request. Words from the dispatcher enter an eight-entry write
queue, which writes them to twelve single-port banks. The replay sequencer
turns line requests into bank reads, the output FIFO packs the read words into
96-bit pixel words, and the status registers are reached through the stripe's
node of the register ring. The partition is hardened once and placed four
times. Its ports are given in the interface specification, section Partition
ports.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``stripe``
     - Edge registers, second reset stage, unit wiring. ``scan_out`` is tied
       to 0 until the flow stitches the chains.
   * - ``write_queue``
     - Eight entries, the pick, write credits and part completion
   * - ``bank_address``
     - Splits a word address into bank (address modulo 6) and row (address
       divided by 6), used by the queue and the sequencer
   * - ``bank_array``
     - Twelve ``sram_256x64`` banks, banks 0 to 5 in half 0 and 6 to 11 in
       half 1, with the read and write address select of each bank
   * - ``replay_sequencer``
     - Request queue, read cursor, seams, bank-busy mask and FIFO room
   * - ``output_fifo``
     - Packer, ``OUT_FIFO_DEPTH`` pixel words, bypass, grant count and output
       register
   * - ``stripe_registers``
     - ``ID``, ``WRITE_REFUSED``, ``BAND_HOLD`` and ``FIFO_DEPTH`` behind
       ``ring_node``

Each input port is registered in ``stripe`` before any logic, and each output
port comes from a register. Cycle numbers below count from the cycle in
which a transfer sits in the stripe's input register (cycle 0), which is one
cycle after it is presented at the port.

Write path
----------

A write is split into bank and row while it sits in the input register, and
it becomes a queue entry in the next cycle. An entry holds the data, the row,
the bank as a one-hot 12-bit select (half taken from bit 0 of ``wr_band``),
the band, a skip flag, a part tag and a flag that its row is below the read
mark (see Read mark). Entries stay in their slot until they retire. A 28-bit
age matrix records which of every two slots was filled first.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write of a word
   * - 0
     - Word in the input register, address split
   * - 1
     - Queue entry. If it is the oldest eligible entry, it drives the bank's
       enable, write, address and data pins and retires in this cycle.
   * - 2
     - ``wr_credit`` high
   * - 3
     - ``part_done`` includes the part, if this was its last outstanding word

An entry is eligible when both hold:

* it passes the band hold: (band - read band) modulo 4 is 0 or 1, or it is 2
  and the entry's mark flag is set,
* its bank is not in the sequencer's busy mask for this cycle.

A skip entry is always eligible. It retires without a bank write and returns
a credit like any other entry, so its band, address and data are ignored.
The pick takes the eligible entry that no other eligible entry is older than,
and issues and retires it in the same cycle. At most one entry retires a
cycle, so ``wr_credit`` pulses at most once a cycle.

Words that arrive one after another use consecutive banks, and reads hold at
most two of the six banks of a half, so three such words in the queue always
include an eligible one. With the six-cycle credit loop, eight credits allow
two entries above the single entry that a word a cycle keeps in the queue.
Those two absorb the cycles in which every queued word is refused, so a
one-stripe-wide full-width update (writes at one word a cycle while the
previous line is read from the same half) loses no write cycle.

Part completion
^^^^^^^^^^^^^^^

The queue counts the parts whose last word or skip has arrived (12 bits).
Each entry is tagged with that count, modulo 16, as it arrives. The parts
older than the oldest queued entry are all complete, so ``part_done`` is

* the arrival count when the queue is empty,
* otherwise the arrival count minus ((arrival count - tag of the oldest
  entry) modulo 16).

The tag is exact while fewer than 16 parts close behind a waiting entry. A
band hold stops every later word except skips, and a bank refusal lasts one
or two cycles, so this holds in operation. ``part_done`` is registered from
the queue state of the previous cycle, two cycles after the part's last
outstanding word is written.

Status counts
^^^^^^^^^^^^^

The oldest valid entry decides the counts. If it is a write (not a skip) that
fails the band hold, ``BAND_HOLD`` counts the cycle. If it passes the band
hold but its bank is busy, ``WRITE_REFUSED`` counts it. The pulse is
registered in the queue, so a register read over the ring sees a count two
cycles after the event.

Read path
---------

The sequencer holds a request queue of two entries and a cursor for the
request being read. An incoming request or seam goes straight to the cursor
when the cursor and the queue are empty, and otherwise waits in the queue.
A request starts with a two-bank read, then alternates one and two banks,
until its words are read. Each read completes one pixel word, so reads at one
a cycle give one pixel word a cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read of a request from an idle stripe
   * - 0
     - Request in the input register, address split, first read issued
   * - 1
     - Bank read enables and rows in registers, banks read. The read enables
       are the busy mask that the pick sees in this cycle.
   * - 2
     - Bank data out, word order registers select the words
   * - 3
     - Pixel word in the pack register
   * - 4
     - Pixel word in the output register, ``out_valid`` high

The registers of cycle 1 hold the read enable of each bank, the row and the
next row, and for each bank of the half whether it takes the next row. A
two-bank read that starts at bank 5 reads bank 0 of the next row. ``rq_credit``
pulses in the cycle after the last read of a request is issued.

Pixel word A of a group is ``{w1[31:0], w0}`` and comes from the two-bank
read. Word B is ``{w2, w1[63:32]}`` and comes from the one-bank read, using
the upper half of ``w1`` held in the packer.

Seam
^^^^

A seam command waits until it is the oldest item in the sequencer, which is
after all reads of the earlier requests have been issued. It then takes one
cycle with no read. The read band advances by one (modulo 4) and ``rq_credit``
pulses in the next cycle. From that cycle the pick accepts writes of the new
read band and the one after it, and a write of the band after those once the
reads of the new read band have passed its row (see Read mark). The bank
carries out the last read of the old band in the seam cycle, so a write to the
half just left comes one cycle after it at the earliest.

Read mark
^^^^^^^^^

The sequencer keeps ``read_mark``, the row of the first word of the read band
that it has not read yet. The core reset and every seam set it to 0, and each
read issued sets it to the row that the cursor moves to. Within a band the
parts are stored and read at rising addresses, so the mark never falls until
the seam, and every word of the read band in a row below the mark has been
read.

The write queue compares the row of each entry with ``read_mark`` in every
cycle and registers the result as the entry's mark flag. An arriving write is
compared as it is inserted. A seam cycle clears every flag, so that a flag
left from the old band never admits a write into the half that the seam makes
the read band's. The flag is thus a cycle behind the mark, which only holds a
write one cycle longer. A write of the band two ahead is written two cycles
after the read that passed its row at the earliest, after the bank read of
that row.

FIFO room
^^^^^^^^^

The sequencer keeps a room count, set to ``OUT_FIFO_DEPTH`` by reset. A read
is issued only while the room is above zero. The count goes down by one for
each read issued and up by one for each pixel word loaded into the output
register. A word is therefore reserved from its issue until it leaves, and
the FIFO cannot overflow, whatever the grants.

Output
------

The output register loads one pixel word a cycle while the grant count is
above zero and a word is present. It takes the FIFO head, or the pack
register when the FIFO is empty (the bypass). A pack register word that is
not sent goes into the FIFO. The grant count adds ``grant_words`` in the
cycle after the grant is in the input register, so a grant at cycle 0 allows
``out_valid`` from cycle 2.

The FIFO is a circular buffer of ``OUT_FIFO_DEPTH`` 96-bit registers with
one-hot read and write pointers and a level count. A word holds its room from
its issue in cycle 0 until it is loaded into the output register at the end
of cycle 3, so four words of room sustain one word a cycle. Any depth in the
legal range of 8 to 24 keeps the full rate, and the depth sets only how far
the stripe can read ahead of its grants.

Bounds
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Request in input register to ``out_valid``, stripe idle and granted
     - 4 cycles
   * - Grant in input register to first ``out_valid``
     - 2 cycles
   * - Write in input register to ``wr_credit``, no conflict
     - 2 cycles (the stripe's share of the six-cycle credit loop)
   * - Last outstanding word of a part written to ``part_done``
     - 2 cycles
   * - Last read issued to ``rq_credit``
     - 1 cycle
   * - Seam at the head of the sequencer to ``rq_credit`` and new read band
     - 1 cycle
   * - Read issued to a write of the band two ahead in the row that it passed
     - 2 cycles at the earliest
   * - Reads in one cycle
     - at most 2 banks, all in the read band's half
   * - Bank writes in one cycle
     - at most 1

Resets
------

``stripe`` registers ``rst_n`` and ``ring_rst_n`` once more (the second stage
of each reset tree) and likewise ``core_rst_ring`` and ``ring_rst_core``. The
core reset clears the input valid bits, queue valid bits, mark flags, part
counts, credits, request queue, cursor, read band, read mark, room count,
packer, FIFO pointers and level, grant count, output valid and status counters.
Queue data, rows, tags, the age matrix, FIFO words and the output data keep
their contents and are ignored until written again, which lets synthesis gate
their clocks. No write, request or grant is taken while the core reset is
asserted, because the input valid bits are held clear. The ring reset clears
the ring input register and the node's ring side. The ring input is registered
at the edge, so a packet passes a stripe in two ring cycles.

Timing
------

The pick loop is the critical path. It starts at the read enable registers of
the sequencer, passes the busy compare, the band hold and the age compare of
the eight entries and the one-hot select of the 64-bit data, row and bank, and
fans out to the pins of twelve banks, all in one cycle. After buffering it is
about 18 cell stages deep. Synthesized with Yosys and ABC for the RVT SS
libraries and buffered by OpenROAD without wires, it reaches the bank pins at
0.75 to 0.78 ns against 0.86 ns required. This is an estimate on the abstract
bank model. The wire to the far bank and early bank clocking for hold will
take more than the remaining 0.1 ns, so the first netlist is expected to miss
this loop. It can be closed without changing any cycle of the behaviour, for
example by registering each entry's band hold result whenever the entry or the
read band changes, and by comparing the entries with the banks that the
sequencer will read in the next cycle. The band hold reads only the registered
mark flags, so the compare of the rows with the read mark stays out of the
loop.

The next paths run from the request address through the address split to the
cycle 1 read rows and the cursor (0.65 to 0.71 ns by the same estimate), then
to the status counters, the grant count and ``part_done``. The write address
passes the same split and a compare with the read mark on its way to the mark
flag of a new entry. The address split divides bits 10 to 6 and bits 5 to 0
separately, so that only one short add follows two small tables.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops at ``OUT_FIFO_DEPTH`` 16
   * - Write queue
     - 799
   * - Replay sequencer
     - 158
   * - Output FIFO and packer
     - 1,809 (98 for each FIFO word)
   * - Status registers
     - 64
   * - Edge registers and reset stages
     - 127
   * - Ring node and its synchronisers
     - 148

Mapped to the RVT SS libraries, the stripe has about 7,200, 8,700 and 10,100
cells at depths 8, 16 and 24, counting the twelve banks and the clock gates.
Buffering without wires adds about 1,500 cells at depth 16.
