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
     - The 60 Hz line time, the tearing window and two frames back to back
   * - ``errors``
     - Corrected and uncorrectable blocks, descriptor errors, cut blocks, an
       overrun, dropped frames, and a good frame after a bad last block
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

``make bench`` runs all eight on the RTL (about 4 s). ``make sweep`` repeats
the workload at ``OUT_FIFO_DEPTH`` 8, 16 and 24. Coverage over all runs and
the mutant runs are made by ``signoff`` (groups ``coverage`` and ``mutants``),
and both run in CI.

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

Mutants that no port shows
--------------------------

``signoff`` leaves a mutant standing when the bench does not catch it. Two of
the top's draw change no port, and ``make equivalence`` proves it with SBY
(k-induction, so the results hold for every cycle from a reset). The FIFO
proof takes the stripe's inputs as the top drives them: read requests of
whole groups, as the Interface chapter states, and grants of whole parts,
which are an even number of pixel words. The second is a property of the
top's merge that the proof does not cover.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
   * - 106, ``u_stripe1.u_output_fifo``, entry 9 loaded with the packer word
       whenever it is the write pointer
     - ``tb/equivalence/output_fifo_entry.sv``: the sequencer and the FIFO
       against the same FIFO with the mutant, for requests of whole groups
       and even grants. A full FIFO that sends nothing has its head at an
       even entry, so entry 9 is never live when the mutant writes it.
     - ``word_sent``, ``out_valid`` and ``out_data`` while valid are equal,
       proved in about 2 minutes
   * - 25, the codeword buffer's write clock inverted
     - ``tb/equivalence/codeword_buffer.sv``: the decoder never writes and
       reads one buffer word in the same cycle.
     - Proved in a few seconds. The mutant only moves each write to the
       falling edge inside its own cycle, because address, data and enable
       come from ``clk`` registers, so the read data can differ only on such
       a clash. That step is argued here, not proved.

The proofs were seen to fail on mutants that do change the ports
(``make equivalence-fault``, see ``tests/faults``).

``make queue-depth`` prints when each stripe's write queue reaches seven and
eight entries in a bench run (``QUEUE_TEST``, ``ring`` by default). Only the
band hold fills a queue that far. Bank refusals never queue more than three
writes, because three queued words of one part use three banks and a read
holds at most two.

Stripe mutants that survive
---------------------------

Seven mutants of the stripe's draw survive the bench (mutant check with the bench
of commit 637416f: 28 of 30 and 15 of 20, above the 85% and 70% that sign-off
asks). Each was read against the RTL, and none is shown to be harmless by a
proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not show it
   * - 97, 100
     - They change queue slots 6 and 7. The next frame's first word reaches
       the stripe one or two cycles after those slots are written, and a held
       band always starts at address 0, so the earlier words are in the same
       row.
   * - 1
     - It needs slot 5 refilled while slot 7 is still queued, which takes five
       refusals in a row. A read refuses a write at most twice in a row.
   * - 26, 94
     - They upset ``part_done`` for one or two cycles. The timing generator
       checks it again before it requests a part, so a wrong request never
       follows.
   * - 104
     - A ring access done twice changes a counter by one at cycle level, which
       no check at the specification's level can see.
   * - 93
     - The register address is stable long before the access starts, so no
       legal traffic shows it.

Lockstep run against the frozen RTL
-----------------------------------

``make lockstep`` runs every bench run of ``design.json`` with two copies of
the top side by side: the RTL in ``rtl/`` (or ``LOCKSTEP_RTL``) and the RTL of
commit f8ccf23, extracted with ``git archive`` and renamed to ``ref_*``. Both
copies take the same inputs. In every core cycle the check compares the top's
outputs and, for each stripe, its outputs, the write queue's ``pick`` and the
write and read pins that the bank array receives (enables, rows and write
data). The first difference stops the run with its cycle and signal. Both
copies start from zeros, so that registers without reset agree before their
first load and every signal is compared in every cycle, valid or not.

The run takes about one minute (build 15 s, eight runs 40 s). The signals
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
     - A seam only after its band's writes have retired
   * - ``takeover``
     - A takeover only at a count of 16 with at least eight FIFO words in the
       cycle before. Reads are held only by a takeover.
     - none
   * - ``band_hold``
     - Every bank write is of an entry that passes the band hold.
     - none
   * - ``overwrite``
     - A word written to a bank is not written again until it has been read
       or its band has been left.
     - One write a word in each band, no write more than two bands ahead or
       of a band already left, a seam only after its band's writes
   * - ``port_bound``
     - With requests of a multiple of three words the count never passes 2.
     - That request size, a seam only after its band's writes

All five are proved by k-induction at depth 6. Two cover tasks reach a
takeover, a write issued after it, a count of 16 held at 7 FIFO words, and a
count of 2 with legal request sizes. The top's bound of 1 rests on the order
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
     - Insertion delay and skew of each clock at register and SRAM clock
       pins, at each corner and mode
     - 35 ps of skew a clock and level (derived below)
   * - ``ir-sum``
     - The stripe's and the top's static drop, added rail by rail
     - 3% of the supply
   * - ``check-final``
     - Utilisation of each level, aspect ratios, channels between stripes,
       pin edges and the SLVT share
     - 56%, 1.2:1 and 3:1, 10 um, the edges of the Interface chapter, 28%

The skew budget is what the timing plan leaves a flip-flop path at the slow
corner. Of the 941 ps period, 690 ps go to logic, about 100 ps to
clock-to-output, about 50 ps to setup, 28 ps to uncertainty and 5% of 790 ps
to derate, which leaves about 34 ps. The constraints set no limit on slew in
the clock paths, so no clock slew script is needed. Sign-off itself holds the
slew at register clock pins to 60 ps at the typical corner.

Each own check has a bad input in ``tests/faults/`` on which it must fail.
The README there gives the commands.
