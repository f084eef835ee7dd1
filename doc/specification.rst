Display bridge receiver and band store
======================================

The bridge takes panel updates from a four-lane link and replays them to a
7680 x 1080 pillar-to-pillar panel that keeps its own frame and rewrites only
dirty regions. It corrects each link word with a Reed-Solomon code,
descrambles it, parses region descriptors and pixel words, and stores the
dirty lines in a small band store that is spread over four stripe partitions.
Lines leave the store in scan order, behind the panel's tearing pulse, on a
96-bit bus of four pixels a word. The design is built in ASAP7 at 1.0625 GHz
(SS, 0.63 V, 100 C) and signed off at two levels: the partition ``stripe``,
hardened once and placed four times as ``u_stripe0`` to ``u_stripe3`` (stripe 0
at the west), and the top ``bridge``.

The ports, formats, registers and resets are given in the interface chapter.
This chapter gives the structure, the rates and budgets from which the sizes
follow, and the rules that the second revision adds. The floorplan chapter
gives the outlines and the power grid.

Structure
---------

The top's units, from west to east:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - ``link_rx``
     - Input registers at the west edge
     -
   * - ``rs_decoder``
     - Syndromes as words arrive, location and magnitude at the block end,
       corrected read-out of words 0 to 29 one a cycle
     - ``fakeregfile_64x64``, two block slots
   * - ``descrambler``
     - x^58 + x^39 + 1, 64 bits a cycle
     -
   * - ``parser``
     - Frame hunt, header, descriptor checks, descriptor lists, pixel word
       tags (stripe, band, address), band placement
     - two ``fakeram7_128x64``, one list each
   * - ``dispatcher``
     - One word a cycle to the owning stripe, eight credits a stripe, taps
       under each stripe's port edge
     -
   * - ``timing_generator``
     - Tearing pulse synchroniser and window, list hand-over, a walk of each
       list for each stripe (line part requests, seam commands, band placement
       of the replay side) and one for the merge
     -
   * - ``stripe_merge``
     - Part queue, grants ahead of the bus, eight held words a stripe and the
       pixel bus registers near the east edge
     -
   * - ``control_registers``
     - The top's ring node and registers
     -

Each ``stripe`` contains:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - ``write_queue``
     - Eight entries of word, bank, row, band and part tag. The pick takes the
       oldest eligible entry, writes it to its bank and retires it in the same
       cycle, and returns a credit.
     -
   * - ``bank_array``
     - Twelve banks in two halves of six, interleaved by word
     - twelve ``fakeram_256x64``
   * - ``replay_sequencer``
     - Read requests and seam commands, the bank-busy mask for the pick
     -
   * - ``output_fifo``
     - Packs three 64-bit words into two pixel words, holds
       ``OUT_FIFO_DEPTH`` of them, sends them while granted
     - flip-flops
   * - ``stripe_registers``
     - The stripe's ring node and registers. Nodes are addressed by hop count,
       so the four copies need no strap.
     -

The microarchitecture of the receive path, the replay path and the partition
is described in their own chapters.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Link rate
     - 68 Gb/s
     - 64 bits at 1.0625 GHz, 30 data words in every 32
   * - Link line time
     - 3,072 cycles
     - 2,880 words a full line, 32/30 of that on the link
   * - Stripe burst
     - 720 words in 768 cycles
     - A stripe owns 240 groups of three words
   * - Replay rate
     - one pixel word a cycle
     - 480 cycles a stripe line, 1,920 a panel line, below the link line time
   * - Stripe read rate
     - three words every two cycles
     - Two banks, then one, of the six in a half, so each bank is read once in
       four cycles and never in two cycles running
   * - Stripe write rate
     - one word a cycle
     - At most two banks are read in a cycle, so four of six are free
   * - Credit loop
     - six cycles
     - Send register, tap, stripe input, queue entry, credit register, tap.
       Eight credits cover six cycles and two cycles of refusal.
   * - Replay latency
     - eight cycles of ten
     - Request register, tap, stripe input, bank address, SRAM read, pack,
       output register, merge register, pixel register, less the merge's
       request register already counted; two cycles are spare for wire stages
   * - Codeword buffer
     - about 28 cycles of hold-up
     - A block's slot is rewritten from 64 cycles after its first word; its
       read-out starts four cycles after its last word arrives, so up to 28
       cycles of hold-up leave the read ahead of the rewrite

A band holds at least two full-width lines of every stripe, because a half is
1,440 words and a stripe line at most 720. With the frame started, a
full-width update therefore writes a band two lines after the band that last
used the same half began to replay. A stripe replays its part of a line 480
cycles after the part is complete, and the next write into that half comes
at least 6,144 cycles after it, so the band hold never stops a full-width
update. The write pick sees at most two of six banks busy, so the oldest
eligible entry is written in the cycle after a refusal and the queue stays
short.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 941.176 ps
     - 10 ns
     - Core, every SRAM
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - Register ring nodes

The clocks are asynchronous. Each ring node crosses to ``clk`` by a request
and acknowledge handshake with two-flop synchronisers, and ``panel_te`` passes
a two-flop synchroniser. Both ends of every crossing are held by both resets,
each synchronised into its own clock. Full scan uses ``SDFHx1`` (only QN, so
chains invert), swapped in after synthesis, with chains of at most about 500
flops within one clock. Clock gates are ``ICGx1`` with ``SE`` on ``scan_en``,
inserted by synthesis on register groups with a shared enable (queue entries,
FIFO words, pipeline data, configuration). Those groups have no reset, only an
enable, so synthesis can gate them. In ``shift`` both clocks run at 10 ns with
``scan_en`` at 1, and in ``func`` ``scan_en`` is 0, each by case analysis in
the sign-off modes. The implementation constraints leave ``scan_en`` free,
because an ICG with ``SE`` held at 1 passes no edge in the timer and its
registers would go untimed and unrepaired.

Ring access timing
^^^^^^^^^^^^^^^^^^

A node carries out each ring access in exactly one ``clk`` cycle, the access
cycle. A read returns the register's value in that cycle. A write sets the
register at the end of it, so a count that falls in the access cycle is lost
and the count of the next cycle is added to the written value.

At a stripe the access cycle follows from the ring edges. Take the rising
``ring_clk`` edge at which the stripe's ring input register takes the
packet's last byte, which ends the ring cycle in which that byte is at the
stripe's ``ring_in_data``. The node raises its request two ring edges later.
The core sees the request from the second rising ``clk`` edge after that ring
edge, behind two synchroniser flops, and carries out the access in the cycle
that begins at the third. This count holds where a synchroniser flop takes
its input at the first ``clk`` edge after the input changes, as in a
simulation whose edges never meet. In silicon a request that changes close to
a ``clk`` edge can be seen one cycle later, so software must not rely on the
exact cycle.

A counter's value is then exact. A write presented at a stripe's ``wr_*``
ports in cycle p becomes a queue entry in cycle p + 2 (the Stripe partition
chapter, section Write path). If it is the oldest entry and fails the band
hold from then on, and ``BAND_HOLD`` held 0, a read whose access cycle is A
returns A - p - 3, because each held cycle is counted two cycles after it.

Timing budgets
--------------

At the slow corner a flop-to-flop path has about 690 ps of logic with RVT scan
flops and about 730 ps with LVT, after clock-to-output, setup, 28 ps of
uncertainty, 5% derate and skew. The SRAMs have a typical view only and carry
a 10% derate: 240 ps clock-to-output and 55 ps setup and hold. A path that
ends at SRAM pins has about 580 to 640 ps. Hold at the SRAM inputs is met with
delay on the read-address branch ahead of each bank's multiplexer rather than
an early SRAM clock, which would cost the write path about 60 ps.

The write pick (busy mask from the sequencer, oldest eligible entry, issue and
retire) must close in one cycle, since a second cycle would halve the write
rate below the link's. Its endpoint is a bank's address, enable and data pins,
up to about 125 um from the south band, so its budget is the SRAM figure
above. Wires between top units cross up to 550 um in one cycle and are
registered at both ends.

Power
-----

Each SRAM is taken at 3 mW, so a stripe draws about 2.2 W/mm2. The static
drop of 3% per rail is shared: 0.5% inside a stripe, fed over its M6 pins, and
2.5% in the top. The stripe grid uses M1, M2, M5 and M6. The top adds M7
connections and an M8/M9 mesh of straps about 1.6 um wide. Each rail's bumps
stand at most 50 um apart, and each bump is fed to sign-off as points along the
M9 straps under its 16 um pad.

Sizing
------

``OUT_FIFO_DEPTH`` can be set from 8 to 24 pixel words without a stall on the
link. It must stay within 11 to 24 for revision B. Sixteen refusals need reads
of one bank in 16 cycles running, which keep a word in each of the read, data
and pack stages. A read is issued only while these words and the FIFO leave
room, so at the end of such a run the FIFO can hold eight words only at a depth
of 11 or more. Below that the new rule could never act. Within that range the
depth moves the stripe's size the most (about 1,400 cells for each eight
words), and it is set to 24, which comes nearest the estimate of 20,000 cells a
stripe.

.. list-table::
   :header-rows: 1

   * - ``OUT_FIFO_DEPTH``
     - Stripe cells after synthesis
     - Flip-flops
   * - 8
     - 7,158
     - 2,305
   * - 16
     - 8,700
     - 3,089
   * - 24
     - 10,092
     - 3,873

The counts are from Yosys with the RVT slow-corner library, the banks as black
boxes and clock gates included, before buffering. The logic of a stripe is
therefore about half the estimate, and even the largest FIFO leaves it there.
No logic is added to reach the estimate.

Revision B
----------

Revision B adds one rule to the write pick: a write that has waited 16 cycles
takes its bank ahead of the read while its stripe's output FIFO holds at least
eight words. Revision A stays in ``rtl/``. Revision B is the patch
``eco/revb.patch``, which ``make revb-rtl`` applies to a copy in
``build/revb/rtl``, and it changes no port of ``stripe`` or ``bridge``.

A write has waited one cycle for each cycle in which it is the oldest queued
entry and is refused because a read of its own bank was issued, which are the
cycles that ``WRITE_REFUSED`` counts. Cycles in which it is held by the band
hold, or is not the oldest, do not count, and the rule never lets a write past
the band hold. An exact wait for each of eight entries would need about 40
flops and would not fit the change's budget of 250 cells.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Function
   * - ``u_write_queue.wait_count``
     - 5
     - Waited cycles of the oldest entry, 0 to 16. Counts up in each refused
       cycle and stays at 16. Holds its value in a band hold cycle. Cleared in
       every other cycle, in which the oldest entry retires or the queue is
       empty, after a takeover and by the core reset.
   * - ``u_output_fifo.level_high`` (``fifo_level_high`` in the netlist)
     - 1
     - The output FIFO held at least eight words in the previous cycle.
       Cleared by the core reset.

In a cycle in which ``wait_count`` is 16 and ``level_high`` is set, the
sequencer issues no read. This is the takeover. No bank is read in the next
cycle, so the oldest write, which has passed the band hold, is written then,
and ``wait_count`` is 0 again. The takeover costs the output one cycle of
reads, which the eight words in the FIFO cover. A seam at the head of the
sequencer is carried out as usual. With the FIFO level high, a write is
therefore written two cycles after its 16th refusal at the latest.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Oldest write refused 16 times, FIFO level high
   * - r
     - 16th refusal, ``wait_count`` 16 from the next cycle
   * - r + 1
     - Takeover, no read issued. The bank can still be busy with the read
       issued in cycle r.
   * - r + 2
     - No bank read, the write is issued and retires, ``wait_count`` 0
   * - r + 3
     - ``wr_credit`` high

Longest wait
^^^^^^^^^^^^

A word at address a of a half is in bank a modulo 6. Every part starts at a
multiple of three words and holds three words for each group, and its request
reads each group as two banks in one cycle and the third bank in a later one.
The two banks of the first read are 0 and 1 modulo 3, and the bank of the
second is 2 modulo 3. The reads of a stripe therefore alternate between the two
kinds, whatever cycles without a read fall between them and wherever the next
request starts, and two reads issued in consecutive cycles never share a bank.
A seam takes one cycle without a read, and the reads then move to the other
half. A bank is therefore never read in two cycles running.

The oldest write, refused in one cycle, finds its bank free in the next. It
still passes the band hold, because the seam that ends its band waits until
the band's parts are complete, and this write belongs to one of them. It is
written in that cycle, so ``wait_count`` never passes 1 and the takeover never
happens.

The panel's timing decides when a frame starts and how fast the merge grants
words, so it only adds or removes cycles without a read. The derivation uses
neither the line time nor the blanking. The longest wait is therefore one
cycle with the current panel, and with the second supplier's shorter blanking
alike. A write can stay longer in the queue behind the band hold or behind
older entries, but those cycles do not count.

In the bridge, revision B therefore behaves cycle for cycle as revision A, and
no bench run of the bridge can show a takeover. A stripe driven alone can wait
longer, with requests that the generator never sends, whose address or length
is not a multiple of three. Two-word requests at one address, one a cycle, read
the same two banks in every cycle, and a write to either bank is then refused
in every cycle until the takeover. The rule is therefore checked on the stripe
alone, with such requests or by proofs of its properties, and the changed
layout by its equivalence to the changed RTL.

Synthesized by ``make revb-synth`` with the stripe's flow of commit 2d8e27d
(``OUT_FIFO_DEPTH`` 24), revision B has 10,499 cells against the 10,489 of
revision A, with six more flip-flops and no more clock gates.
