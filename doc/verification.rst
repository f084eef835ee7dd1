Verification
============

The design is verified at three places. The self-checking testbench runs the
RTL against the reference model's expected pixel words and counters. Short
simulations of the project's own check the scan chains and the reset state of
the netlists. The ``signoff`` command judges each level, and a few scripts of
the project's own cover the targets that it does not measure. This chapter
says what each check judges and how you run it.

Testbench
---------

``tb/bridge_tb.sv`` drives the top's link, tearing and ring ports from the
files in ``tests/cases/``, which the reference model writes. It compares every
pixel word on the bus and every counter read over the ring with the model, and
ends each run with a pass or fail line. A run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - A full-width 16-line update at one link word a cycle. Prints
       ``FIGURE link_stall_cycles N`` and gives the activity for power.
   * - ``narrow``
     - A region one stripe wide, a narrow region after a wide one, a seam
       between them, and stripe 0 with two requests queued behind stripe 3.
       Every stripe's ``WRITE_REFUSED`` must count, and ``BAND_HOLD`` must
       read 0, as in ``workload`` and ``panel60``. In all three runs no
       stripe's ``WRITE_REFUSED`` may exceed the pixel words that it
       replayed, which the read schedule of the Interface chapter implies
   * - ``panel60``
     - The 60 Hz line time, the tearing window and two frames back to back.
       The third frame is sent with the window closed and is stored whole
       before the next pulse starts it, so every part of its full line waits.
       That line must be on the bus within 1,935 cycles of its first pixel
       word, and the run prints the longest such line (1,920 cycles on the
       present RTL). Full lines that are replayed while the link still writes
       them are printed and not judged
   * - ``errors``
     - Corrected and uncorrectable blocks, descriptor errors, cut blocks, an
       overrun, dropped frames, and a good frame after a bad last block.
       Error case 8 is a frame of two full lines whose blocks 1 to 128 carry
       one correctable byte in every lane, so that each of the four pairs of
       ``gf_log`` tables takes every nonzero value once as S0 and once as S1
       (the generator asserts it). A wrong entry moves a fix to another word
       or makes the block uncorrectable, and a pixel word or a counter differs
       from the model's. The entry for zero reaches no output, since the
       decoder flags a zero syndrome apart and neither the fix nor the block
       decision reads its logarithm then
   * - ``ring``
     - The registers of every node: reset values, reads, writes, and
       writes to read-only registers. Each stripe is held in turn for a band
       seam with its queue full. Stripe 0 is then held once more with the
       next frame's writes of the band after right behind, so that its
       queue fills to eight, drains as they arrive and fills again. Its
       ``WRITE_REFUSED`` must stay 0, since it writes only the half that it
       does not read
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, and a frame and a ring access in the
       first cycle after it
   * - ``ring_reset``
     - ``ring_rst_n`` alone during ring traffic
   * - ``resets_min``
     - Both resets at their minimum length, alone and together, with the core
       reset swept over every ring cycle of a register write
   * - ``pace``
     - Line shapes that the replay must take at the link's pace: lines 0 to
       1079 of group 149, of groups 620 and 621 and of groups 239 and 240,
       two frames of 700 lines of one group, four frames of 270 lines of two
       groups, one in each stripe, three frames of 120 one-line descriptors
       of one group in changing stripes, four frames of four to six regions
       of 2 to 4 groups across a stripe edge, and a full line, 400 lines of
       one group of stripe 0 and a wide line with a frame of two full lines
       right behind
   * - ``seam``
     - A full line and then narrow lines of one stripe that open a second
       band, with a frame right behind whose band is two ahead of the read
       band of a stripe that still reads the first band. The narrow lines
       are lines 102 to 110 of groups 790 to 816, lines 501 to 511 of groups
       260 to 283 and lines 885 to 897 of groups 120 to 138, each with a
       full line behind, lines 18 to 23 of groups 879 to 919 with lines 17 to
       20 of those groups behind, and in each stripe lines of 1, 8, 24 and 40
       groups with one line of that stripe's 240 groups behind, or of the
       next stripe's. In three more cases a whole part of stripe 0, 1 or 2
       and a full line fill the band of that stripe, so one narrow line opens
       the next band while stripe 3 still reads its part of the full line,
       and the frame behind is one line of stripe 3
   * - ``window``
     - Long start windows. With ``TE_WINDOW`` at 0x0011_0000 a frame sent
       70,000 cycles after the pulse starts at once, which needs the upper
       half of the count. With 0x0002_0001, whose lower half is odd and
       wraps twice, a frame sent 6,000 cycles before the end starts at once
       and one sent after the end waits for the next pulse
   * - ``cut``
     - A frame whose line in progress a lost or uncorrectable block cuts in
       one of its stripes, with a frame right behind whose lines start in
       a later stripe and then have parts in the stripes before it. In
       cases 0 to 4 the cut frame is two full lines, cut in stripe 1 or 2.
       In case 5 a full line is cut in stripe 2 and the next descriptor's
       line lies in stripe 1, so a walk that passed the cut line is at other stripes when the abort
       arrives and must still take back its count of stripe 3. In case 6
       the cut falls in stripe 0 of the second descriptor's first line.
       Stripe 1's walk leaves that line while stripe 3's walk is still on
       its way from the line before, and it must not take back a count of
       stripe 2 then. A second frame, cut in stripe 3 of its last full line,
       shows a walk that is a part behind, because that walk would place the
       next line of stripe 2, which the parser never placed, and open a band
       for it. The complete parts of the cut line must appear, since the
       frame has started, and the frame behind must be on the bus whole and
       counted in ``FRAMES_DONE``

``pace``, ``seam`` and ``cut`` consist of cases. Before each case both resets
are held for their minimum length, and a tearing pulse opens the window with
``TE_WINDOW`` at its reset value. Every block is then sent at one link word a
cycle, with no idle cycle, and frames follow each other with no gap. After
each case the bench reads ``LINK_STALL``, the top's counters and every
stripe's ``BAND_HOLD`` and prints them. A case passes when every line of its
frames is on the bus, ``OVERRUN`` reads 0 and the other counters equal the
model's. In ``pace`` and ``seam`` ``FRAMES_DROPPED`` and ``UNCORRECTABLE``
therefore read 0 and ``FRAMES_DONE`` reads the number of frames sent. In
``cut`` each case drops its first frame and counts the second in
``FRAMES_DONE``. ``LINK_STALL`` and ``BAND_HOLD`` are not judged, because a
short hold that the codeword buffer absorbs is allowed. A failing case prints
the frames and lines that are missing, and the run goes on with the next case.
The run fails at its end and names every case that failed.

``make bench`` runs all twelve on the RTL. ``make sweep`` repeats the workload at
``OUT_FIFO_DEPTH`` 8, 16 and 24. To add other runs at each depth, name them
all, for example ``make sweep SWEEP_TESTS="workload pace seam narrow cut"``. Coverage
over all runs and the mutant runs are made by ``signoff`` (groups ``coverage``
and ``mutants``), and both run in CI.

Reset state
-----------

``make xcheck`` runs the top in Icarus with four-state values. Every flip-flop
starts unknown. Both resets are held low for 80 ns, which is eight
``ring_clk`` cycles and the minimum length that the Interface chapter gives.
From the release on, every sample of the control outputs must be 0 or 1, and
the data outputs must be known whenever their valid is 1. The run covers 20
idle ring cycles, ring reads of the top's and stripe 0's ``ID`` registers
(checked against their values), 96 link words of the ``narrow`` case, 300 idle
cycles and one more ring read.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs judged
   * - ``bridge``
     - ``pix_valid`` and ``ring_out_valid``, and ``pix_line``, ``pix_col``,
       ``pix_data`` and ``ring_out_data`` while valid
   * - each ``stripe``
     - ``wr_credit``, ``part_done``, ``rq_credit``, ``out_valid`` and
       ``ring_out_valid``

``make xcheck`` runs on the RTL and is part of CI. ``make xcheck-gates`` runs
the same testbench on the top's final netlist with four stripe netlists and
judges the same outputs. On the final netlists of runs 13 and 15 no output is
unknown in any of the 27,251 samples. An earlier placed top netlist of the
development flow made the stripes' ``wr_valid``, and from it ``wr_credit``,
``part_done`` and ``rq_credit``, unknown from about 17 ns after the reset. Traced
back cycle by cycle, the unknown started at the descrambler's ``out_bad``
flip-flop (``clear_bad``), which has no reset and is loaded only with a link
word, and passed the parser's state register, its stage valids and the
dispatcher's send register, because that netlist's gates for "hold the state
while no word is taken" did not mask it. The final netlists mask it, so the
check needs no initialisation of that flip-flop.

Scan chains
-----------

``make scan-check`` traces every chain of a netlist from its ``scan_out`` back
to its ``scan_in`` (``scripts/scan_trace.tcl``) and counts its scan flip-flops
and inversions. It fails on a missing port, a chain that starts at the wrong
input, a loop, an open or undriven net, an unexpected cell on the chain, or a
scan flip-flop on no chain. Icarus then shifts a pattern through every chain
with ``scan_en`` at 1 and both clocks running: each chain is flushed with
zeros, then gets a 1 and a random pattern of its own. The length, the
inversion and every later bit at ``scan_out`` must match the trace. The stripe
is run alone, and the top with four stripe netlists, whose chains it carries
to its own ports. The simulation has no delays, so it checks connection, order
and inversion, not shift timing, which sign-off's ``shift`` mode covers.

Survivors of the top's draw
---------------------------

On the RTL of commit 5010196 the top's draw is caught 29 of 30 and 20 of 20,
with 99.3% of lines and 99.2% of branches covered. The one survivor, 28,
inverts the codeword buffer's write clock and changes no port (next section).
The draw is made from the design, so its numbers change with the RTL. Three
mutants needed checks of their own, and every check stays in the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Caught by
   * - 3 of the draw of 5010196
     - Stripe 1's walk keeps the stripes of its current line in ``counted``
       instead of those of the last line passed, so bit 2 no longer holds
       the cut line's stripes. After a line cut in stripe 0 or 1, the walk
       takes back a count of stripe 2 that it never made whenever another
       walk ends two or more cycles after it. It is then a part behind in
       stripe 2.
     - ``cut``, case 6: the walk places a line of stripe 2 that the parser
       never placed and sends a seam for it, and the full line of the next
       frame is lost with ``OVERRUN`` 3,451
   * - 10 of the draw of 754ca84 (also 10 in the draw of b9c51d8)
     - Bit 4 of the upper half of the start window count (``window_high``)
       toggles in every cycle in which the lower half counts down. The other
       runs load an even count below 65,536, after which the bit is back at
       0, or all ones, which does not close within a run.
     - ``window``: the window of 0x0011_0000 closes after 65,537 cycles, so
       the frame sent at 70,000 cycles is never replayed
   * - 106 of the draw of 754ca84
     - ``grant_done`` is set in every cycle in which the merge takes no part
       that is not granted in full. The pixel words stay correct, but a long
       part goes out with idle cycles.
     - ``panel60``: the waiting frame's full line takes 2,687 cycles on the
       bus against the limit of 1,935

Every check was seen to fail on a copy of the RTL with the one line changed.
For mutant 3 the copy changes bit 2 of ``counted`` in stripe 1's walk only.

Mutants that no port shows
--------------------------

``signoff`` leaves a mutant standing when no bench catches it. For two
mutants of the top's earlier draws and one of the stripe's, ``make
equivalence`` proves with SBY that they change no port under the inputs that
each proof states. The FIFO proof takes the stripe's inputs as the top drives
them: read requests of whole groups, as the Interface chapter states, and
grants of an even number of pixel words. The merge grants a part taken for the
bus the rest of its words, and the parts behind it even counts ahead of time,
so every grant is a whole number of groups.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
   * - ``u_stripe1.u_output_fifo``, entry 9 loaded with the packer word
       whenever it is the write pointer
     - ``tb/equivalence/output_fifo_entry.sv``: the sequencer and the FIFO
       against the same FIFO with the mutant, for requests of whole groups
       and even grants. A full FIFO that sends nothing has its head at an
       even entry, so entry 9 is never live when the mutant writes it.
     - ``word_sent``, ``out_valid`` and ``out_data`` while valid are equal,
       proved in about 2 minutes
   * - 28 of the draw of b9c51d8, the codeword buffer's write clock inverted
     - ``tb/equivalence/codeword_buffer.sv``: the decoder never writes and
       reads one buffer word in the same cycle.
     - Proved in a few seconds. The mutant only moves each write to the
       falling edge inside its own cycle, because address, data and enable
       come from ``clk`` registers, so the read data can differ only on such
       a clash. That step is argued here, not proved.
   * - 93 of the stripe's draw, the node's ``access_address`` loaded in every
       cycle except the start of an access
     - ``tb/equivalence/ring_address.sv``: the stripe's node against the
       node with the mutant, from both resets and all registers at zero. The
       address is written a ring cycle before the request rises and held
       until the acknowledge returns, so it is the same in the cycle before
       the start and in the start cycle.
     - The ring output, ``access``, ``access_write`` and the write data are
       equal in every cycle, and the address in every access cycle, proved
       with ``abc pdr`` in about 40 s. One free input gives both copies
       their read data. That is sound because the registers act on the
       address only in an access cycle and the node takes the read data only
       then, which is argued here, not proved.

The node proof assumes at least three rising ``clk`` edges between two rising
``ring_clk`` edges (``func`` has 10.6). Without it the proof fails: a packet
that follows a one-cycle ring reset at once can start while the earlier
request is still in the core's synchroniser, which needs a ring clock nearly
as fast as the core clock. The proof does not cover ``shift``, where both
clocks run at 10 ns and no register access is made.

The proofs were seen to fail on mutants that do change the ports
(``make equivalence-fault``, see ``tests/faults``). For the node, that is an
address loaded in the access cycle, one cycle late.

``make queue-depth`` prints when each stripe's write queue reaches seven and
eight entries in a bench run (``QUEUE_TEST``, ``ring`` by default). Only the
band hold fills a queue that far. Bank refusals never queue more than three
writes, because three queued words of one part use three banks and a read
holds at most two.

Stripe mutants that survive
---------------------------

Seven mutants of the stripe's draw (1, 26, 93, 94, 97, 100 and 104) survive
the top's bench. The top cannot drive the stripe into the states where
most of them act, so ``tb/stripe_tb.sv`` drives the stripe's ports directly,
within the partition ports' rules of the Interface chapter. It keeps eight
write credits and two request credits, reads back every word it writes and
checks ``part_done`` in every cycle. Without reads the queue retires in
arrival order, so the bench knows which credit completes which part, and
``part_done`` must count exactly those parts from the cycle after that credit.
You run it with ``make stripe-bench`` (about 15 s, most of it the build).

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - ``held``
     - Band 2 held from word 3 in all eight slots, three parts queued. The
       top starts every band at word 0, but the stripe's ports take any
       word. A seam releases the band while its next words arrive behind the
       last slots. Band 2 is then read up to word 20, so the read mark is
       row 3. Band 0, two bands ahead, goes in at row 2 three cycles after
       each word is sent, as an unheld write does. Its rows 3 and 4 wait, row
       3 although its band 2 words were read, and each row goes once a read
       moves the mark past it. The band 2 words under them must read back as
       band 2's. Then band 0 held in seven slots above the mark until the
       seam, and band 1, two bands ahead, sent right behind the seam that
       releases band 0. Every word is read back, with its own band's data.
   * - ``ring``
     - One write of band 2 held, and ``BAND_HOLD`` read four times while it
       counts. The value must be exactly the one that the Specification's
       section Ring access timing gives. ``BAND_HOLD`` is then written while
       it counts and read back.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Caught by
   * - 100
     - Queue slot 7 takes the row of every word that reaches the queue
     - ``held``: word 10 waits in slot 7 while word 12, one row on, arrives,
       so it is written to the wrong row and reads back wrong
   * - 97
     - Slot 6 takes the band of every word that reaches the queue
     - ``held``: the first band 1 word reaches the queue while slot 6 still
       holds band 0, which is then held behind the next seam and its credit
       is missing
   * - 94
     - Every valid entry counts as the oldest
     - ``held``: the tags of three queued parts are combined, so
       ``part_done`` reads 1 with no part complete
   * - 26
     - Slot 6 sets bit 2 of its part tag one cycle after it is filled
     - ``held``: when slot 6 is the oldest entry, ``part_done`` reads 4086
       in place of 2
   * - 104
     - The core carries out a ring access twice, in two cycles running
     - ``ring``: ``BAND_HOLD`` reads one more than its exact value
   * - 93
     - See the previous section
     - Proof
   * - 1
     - Slot 7 never counts as older than slot 5
     - Nothing. It acts only when slot 5 is filled again while an older
       entry waits in slot 7.

The top's bench cannot show 97 and 100. A band's words in a stripe start at
word 0 (rule 3 of the Interface chapter's band store), so eight held words
are words 0 to 7, and the words that arrive while slots 6 and 7 wait are words
8 and 9, in the same row and band. In the ``ring`` run of ``tb/bridge_tb.sv``
the first word after the release reaches the queue five cycles after the
first held word is written, and slot 7 is written two cycles later. The band
after the held one waits in the dispatcher until every stripe's seam credit is
back, later still. The stripe bench sends a word as soon as a credit returns,
so the word reaches the queue three cycles after the write that freed its
slot, and it may start a band at any word. Both mutants act there.

Mutant 1 needs slot 5 filled again while an older entry waits in slot 7. The
lowest free slot takes each new word, so slots 0 to 4 must be full again
first. With credits equal to the queue's eight entries, a held queue drains
before five new words arrive, and bank refusals queue at most three words.
A monitor of that state found it in none of the eight runs of the top's bench
and in neither run of the stripe bench, and it stays listed here.

Sign-off counts the stripe bench when the stripe's configuration lists it as
an extra bench (``[[extra_bench]]``, top ``stripe_tb``, runs ``+test=held``
and ``+test=ring``). Measured on the tree that adds it, the stripe's draw is
caught 28 of 30 and 15 of 20 with the top's bench alone, and 29 of 30 and
19 of 20 with the stripe bench as well. An extra bench does not count at a
release, where the first figures bind. 93 stays a survivor in both counts,
since ``signoff``'s own proof does not decide it.

The bench was seen to fail on mutant 100 as sign-off writes it, on a queue
that takes a write two bands ahead at any row and on a read mark that moves
to the next row after every read (``make stripe-bench-fault``, see
``tests/faults``).

Lockstep run against the frozen RTL
-----------------------------------

``make lockstep`` runs every bench run of ``design.json`` with two copies of
the top side by side: the RTL in ``rtl/`` (or ``LOCKSTEP_RTL``) and the RTL of
commit 5010196, the freeze, extracted with ``git archive`` and renamed to ``ref_*``. Both
copies take the same inputs. In every core cycle the check compares the top's
outputs and, for each stripe, its outputs, the write queue's ``pick`` and the
write and read pins that the bank array receives (enables, rows and write
data). The first difference stops the run with its cycle and signal. Both
copies start from zeros, so that registers without reset agree before their
first load and every signal is compared in every cycle, valid or not.

The run of the twelve bench runs took 253 s at four jobs on commit 402c849. The signals
compared are listed in ``tb/lockstep/lockstep_check.sv``. A restructured pick
that renames or moves them must update that list.

Revision B
----------

``make revb-check`` runs the bench on revision B and the proofs of its rule
(about 80 s). It needs the patched copy that ``make revb-rtl`` writes.

The bench runs every run of ``design.json`` on revision B with a monitor bound
into each write queue, which fails a run when the wait count passes 1. It then
runs a directed stripe bench. No traffic that the interface allows can make a
write wait 16 cycles: a request reads consecutive words, so a bank is read
again only after four cycles within a request, and the timing generator
requests the parts of a band in the order in which they are stored, so each
request continues where the last one ended. The directed bench therefore reads
one bank in every cycle with two-word requests, which the interface does not
allow, while one write of that bank waits.

.. list-table::
   :header-rows: 1

   * - Run
     - Result (make revb-check)
   * - Eight bench runs
     - all pass; longest wait 1 (``narrow``, ``errors``, ``core_reset``,
       ``resets_min``), no takeover
   * - Directed, FIFO at 12 words
     - 16 refusals, one takeover that holds the reads for one cycle, the
       write issued in the next cycle, every pixel word correct
   * - Directed, FIFO at 7 words
     - the count stays at 16, no takeover, the write issued after 24 refused
       cycles once the reads end

The proofs run on the stripe with free inputs (SBY, k-induction with Yices).
The banks, the ring node and the status registers are replaced by free
outputs, because the pick and the sequencer read no state of theirs.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Assumptions
   * - ``count``
     - The count equals the refusals of the oldest write since it became the
       oldest, saturated at 16 and cleared when it retires. It reads 0 in the
       cycle after a takeover, in which that write retires.
     - A seam only after its band's writes have retired, reads forward from
       the mark
   * - ``takeover``
     - A takeover only at a count of 16 with at least eight FIFO words in the
       cycle before. Reads are held only by a takeover.
     - none
   * - ``band_hold``
     - The read mark is the row of the word after the last word read, 0
       after a reset or seam, and counts a read from the cycle in which it
       holds its banks. The pick takes exactly the oldest entry that is a
       skip, or passes the band hold and finds its bank free. A write two
       bands ahead passes once its row is below the mark of the cycle before.
     - none
   * - ``overwrite``
     - A word written to a bank is not written again until it has been read
       or its band has been left, so no write two bands ahead lands on an
       unread word of the read band. Every word is written once a band.
     - One write a word in each band, no write more than two bands ahead or
       of a band already left, a seam only after its band's writes. Reads go
       forward from the mark within the band's 1,440 words and never pass a
       stored word unread or a word whose write is queued, and no write of
       the read band arrives for a word already passed
   * - ``port_bound``
     - With requests of a multiple of three words the count never passes 2.
     - That request size, a seam only after its band's writes, reads forward
       from the mark

All five are proved by k-induction at depth 6, in about 70 s together with
the covers. Three cover tasks reach a takeover, a write issued after it, a
count of 16 held at 7 FIFO words, a count of 2 with legal request sizes, a
word written two bands ahead after its read band's word was read, and a
write two bands ahead that waited at the mark and went before the seam.
Reads that move forward matter because the mark follows the last read. A
read that went back would lower it and hold an entry again that had already
passed, with its count kept.

The properties that each task states carry labels that start with
``claim_``. The bounded checks of depth 32 that ``make revb-fault`` runs on
the mutants keep only those as assertions and take the other assertions as
assumptions, except the two on the mark, which a mutant of the mark breaks. The top's bound of 1 rests on the order
of its requests and is measured by the bench, not proved.

Own checks of the finished levels
---------------------------------

``make own-checks`` runs the four checks below on the final databases, the
final netlists and the parasitics that sign-off extracts. Each prints one
line a figure and ends with PASS or FAIL. ``make signoff`` runs them after the
two sign-off runs.

.. list-table::
   :header-rows: 1

   * - Target
     - What it judges
     - Limit
   * - ``flat-timing``
     - Setup and hold of the top with its four stripes linked as netlists,
       each stripe with its own parasitics, at the slow and fast corners in
       both modes. Sign-off times each level alone.
     - No negative slack, no unconstrained endpoint
   * - ``clock-report``
     - Clock skew of every launch and capture register pair of each clock,
       on the final levels and on the clock tree step's databases before
       hold repair, in both modes. Insertion delay and spread are printed.
     - 35 ps for setup at SS, 24 ps for hold at FF (derived below)
   * - ``ir-sum``
     - The stripe's and the top's static drop, added rail by rail
     - 3% of the supply
   * - ``check-final``
     - Utilisation of each level, aspect ratios, channels between stripes,
       pin edges and the SLVT share
     - 56%, 1.2:1 and 3:1, 10 um, the edges of the Interface chapter, 28%

The constraints set no limit on slew in the clock paths, so no clock slew
script is needed. Sign-off itself holds the slew at register clock pins to
60 ps at the typical corner.

Each own check has a bad input in ``tests/faults/`` on which it must fail.
The README there gives the commands.

Clock skew
^^^^^^^^^^

``make clock-report`` judges the skew between the launch and capture clocks
of every register pair that a timing check joins. Each session reads the
clock arrival of every flip-flop and memory once, late and early, with the
derates of the mode's constraints, and traces each clock path back to its
port. One fan-in search from each register's data, scan and enable pins then
finds every register that launches into it. A pair behind hold buffers, or
beside a port path that is the worst into its endpoint, is therefore judged
like any other. Pairs between ``clk`` and ``ring_clk`` are left out, because
the two clocks are asynchronous. Clock gates are not registers here, since
``cg-enables`` times their enables.

The skew of a pair is the one that the timer uses in its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Skew of a pair
     - Judged at
     - Limit
   * - Setup
     - Late launch arrival less early capture arrival, less the common path
       credit
     - SS, both modes
     - 35 ps
   * - Hold
     - Late capture arrival less early launch arrival, less the common path
       credit
     - FF, both modes
     - 24 ps, or 184 ps from a memory

The common path credit is the late less the early arrival at the last pin
that both clock paths pass. Two registers whose paths part at the clock port
get no credit, so at about 550 ps of insertion the 5% derates cost them about
55 ps before their trees differ at all. Each session also prints the skew of
the other check, marked as not judged.

The setup limit is what the timing plan leaves a flip-flop path for its
clocks at the slow corner. Of the 941 ps period, 690 ps go to logic, about
100 ps to clock-to-output, about 50 ps to setup, 28 ps to uncertainty and 5%
of 790 ps to the data path's derate, which leaves about 34 ps.

The hold limit is the skew that a flip-flop output wired straight to the next
flip-flop's ``SI`` or ``D`` pin survives at the fast corner, as on every scan
link. Every flip-flop of both levels is an ``SDFHx1_ASAP7_75t_R``. The terms
below come from the fast corner's RVT sequential Liberty of ASAP7 and from
the constraints.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Taken at
   * - Clock to ``QN``
     - 38.4 ps
     - Falling ``QN``, 10 ps clock slew, 1.44 fF (an ``SI`` pin of 0.64 fF
       and a short wire)
   * - Early derate
     - 0.95
     - Constraints, so 36.5 ps of clock-to-output
   * - Hold time
     - 4.3 ps
     - ``SI`` with falling data of 20 ps slew, 10 ps clock slew, the
       largest of the ``SI`` and ``D`` tables there
   * - Hold uncertainty
     - 8 ps
     - Constraints
   * - Limit
     - 24 ps
     - 36.5 - 4.3 - 8 = 24.2 ps

At 20 ps of clock slew the clock-to-output and the hold time both rise by
about 2.7 ps, so the limit stays at 24 ps over the leaf slews of the trees
(the median is 15 ps at FF in run 37's stripe). More load or wire on the link
only adds to its delay. A memory launches its read data 218 ps after its
clock in the typical view that the memories have, or 196.2 ps with the 10%
early derate of the constraints, so a pair from a memory into a flip-flop
has a limit of 196.2 - 4.3 - 8 = 184 ps. Note that the limits ignore the
logic of a path, so a pair with logic between its registers can miss them
and still meet hold. In run 37, ``read_addr0[4]`` to
``u_stripe0/request_address[4]`` reads 89.0 ps of skew and 207.4 ps of hold
slack.

Hold pairs into a memory are printed and not judged. A bank's hold time with
its 10% derate is 55 ps, which leaves such a link a negative limit with any
tree, and those pins are held by the delay cells on the address and data
branches instead (Floorplan chapter, section Clocking the banks and hold).
Setup pairs into memories are judged like any other.

The check runs in two stages, and you can run one alone with
``CLOCK_STAGES=final`` or ``CLOCK_STAGES=tree``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Databases
     - Levels and relations
   * - ``final``
     - Final netlists with the parasitics that sign-off extracts
     - ``stripe`` (within the stripe), ``bridge`` (the top flat with its four
       stripes: within the top, within each stripe and across each stripe's
       edge) and ``views`` (the top on the stripe's views: within the top)
   * - ``tree``
     - The clock tree step's databases before hold repair
       (``4_0_cts_tree.odb`` of each level, or ``STRIPE_TREE_DB`` and
       ``BRIDGE_TREE_DB``), with parasitics estimated from placement and clock
       wires at M5's resistance, as the tree step estimates them
     - ``stripe``, and ``bridge`` with the final stripes

A pair across an edge has one register in the stripe and the other in the
top or in a neighbouring stripe. A missing database fails the check. Each
session writes every pair over its limit, with its last common pin and
credit, to ``pairs_LEVEL_MODE_CORNER.txt`` in the check's folder (under
``tree/`` for the tree stage), and the arrival of every register without
derates to ``latency_LEVEL_MODE_CORNER.txt``. Insertion delay and spread are
printed without derates and are not judged: the earliest, latest and mean
arrival of each clock in each part, the stripe's port registers, the
registers on each side of a stripe's ports with the stripe's clock entry,
and, on the views level, the pin arrival that would centre each stripe's
view.

Run 37 misses both limits in both stages, except for the ``ring_clk`` hold
pairs within the stripe. The table gives the worst pair of each relation in
ps, on the stripe level for the stripe and on the flat top for the rest.
Both modes give the same figures. The tree stage was run on databases that
the tree step wrote again from run 37's placement, and its repaired
databases have the same checksums as run 37's.

.. list-table::
   :header-rows: 1

   * - Clock and relation
     - Setup at SS, final
     - Setup at SS, tree
     - Hold at FF, final
     - Hold at FF, tree
   * - ``clk`` within the stripe
     - 79.9
     - 74.3
     - 46.4
     - 40.7
   * - ``clk`` within the top
     - 181.6
     - 176.1
     - 99.3
     - 98.1
   * - ``clk`` across a stripe's edge
     - 172.9
     - 178.3
     - 94.4
     - 95.3
   * - ``ring_clk`` within the stripe
     - 47.9
     - 49.0
     - 23.1
     - 23.4
   * - ``ring_clk`` within the top
     - 171.5
     - 168.4
     - 98.6
     - 89.3
   * - ``ring_clk`` across a stripe's edge
     - 94.2
     - 95.7
     - 95.8
     - 87.6

Within the stripe the worst pairs part at the ``clk`` port, where the tree
builder's tree of ungated flip-flops (``clk_regs``, behind its delay buffers)
and the tree of the clock gates begin, so they get no credit. Across the
edges the worst pairs part at the top's ``clk`` port or high in the
``ring_clk`` tree.
