Design review
=============

The plan was reviewed before design work against the requirements alone, and
again later for cases found by reading it. Each row gives the failing case,
its severity, the fix (or the reason for none) and the bench run, proof or
flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full-width update sent just after the tearing pulse to a 60 Hz panel
       waits two line times (about 32,800 cycles) for the half that line 4
       needs, and the link overruns near cycle 12,324.
     - serious
     - Once the frame has started, each line part is requested as soon as it
       is complete, so replay keeps the link's pace. The tearing window sets
       when a frame may start.
     - ``panel60``, ``workload``
   * - R2
     - The generator walks the previous frame's list, so a frame's pixels are
       replayed under the wrong regions or not at all.
     - serious
     - A list passes to the generator as soon as it is complete and the
       previous list has been walked.
     - ``panel60`` (two frames back to back)
   * - R3
     - One lost word leaves a line incomplete and the bridge stops until reset.
     - serious
     - An error ends the frame. The parser closes open parts with skip writes
       and reports the abort point, and the generator frees the rest of the
       frame. Each drop is counted.
     - ``errors``
   * - R4
     - A core reset during a ring access returns 0 as data, a ring write is
       carried out after the core reset, and a ring byte is lost behind a
       deeper reset branch.
     - serious
     - Both ends of each crossing are held by both resets. A node that cannot
       serve an access returns it with the error flag. Reset trees have equal
       depth in each domain.
     - ``core_reset``, ``ring_reset``, ``resets_min``
   * - R5
     - Synchronous resets on every flop leave synthesis no clock gates, and
       ``SE`` held at 1 leaves gated registers untimed.
     - serious
     - Data registers have no reset, only an enable. ``scan_en`` is free in
       the implementation constraints and set by case analysis in the
       sign-off modes.
     - First synthesis of each level (clock gate count in the run record)
   * - R6
     - A credit loop of seven cycles stalls a one-stripe-wide region with
       eight credits.
     - serious
     - The credit loop is six cycles.
     - ``narrow`` (one-stripe region), ``workload``
   * - R7
     - The pick loop has about 580 ps at its SRAM-pin endpoint, not 780.
     - serious
     - The budget is stated at SRAM pins. Banks are turned so that address and
       control pins face the south band, and hold at SRAM pins uses
       read-address delay.
     - First placed run of ``stripe`` (pick loop slack)
   * - R8
     - One source point a bump gives about 3.7% static drop, over the 3%
       limit.
     - serious
     - The limit is split 0.5% in the stripe and 2.5% in the top, with bumps
       50 um apart and fed as points along the M9 straps under each pad.
     - Sign-off's IR analysis of each routed level (runs 13 and 15) and
       ``make ir-sum``. The stripe reads 0.34% and the top 2.33%, 2.64% in
       all, with M7 to M9 straps doubled over the stripes and two or three
       straps of each rail under every pad (run records 007 and 008)
   * - R9
     - At an output FIFO depth of 8 to 10 the revision B rule can never act.
     - serious
     - ``OUT_FIFO_DEPTH`` is 16, within 11 to 24. Throughput is still shown at
       8, 16 and 24.
     - FIFO depth sweep script
   * - R10
     - A single wait counter for eight entries counts the wrong wait.
     - serious
     - "Waited" counts the cycles in which the oldest entry is refused by a
       read of its own bank, with six flops.
     - Revision B variant of the pick cycle model (model-checking chapter);
       ``make revb-check``, whose ``count`` proof shows the count on the
       changed RTL
   * - R11
     - Revision B's rule may never fire with this bank map.
     - minor
     - The specification shows that the count never passes 1, so revision B
       is checked by its proofs alone, listed as such.
     - Cycle model of the pick in the model-checking chapter; the bench on
       revision B (longest wait 1) and the ``port_bound`` proof of
       ``make revb-check``
   * - R12
     - The top outline's free area and utilisation were misstated.
     - minor
     - Corrected in the floorplan chapter.
     - Floorplan check script
   * - R13
     - 56% utilisation of the top's free area cannot hold with a 3:1 top
       around four 1.2:1 stripes (about 10.7% at best).
     - requirement conflict
     - None without easing a requirement. The stripes' 56%, both aspect ratios
       and the channels are held, and the top's utilisation is measured and
       listed as a miss.
     - Floorplan check script
   * - S1
     - A narrow region after a wide one overruns a store of four fixed line
       places, and a legal frame is dropped.
     - serious
     - Lines are packed into each half by word, as many as fit in 1,440 words
       a stripe, and a new band starts where the next line does not fit.
     - ``narrow`` (narrow after wide)
   * - S2
     - A common half swap redirects the reads of a stripe that has not
       finished the old band.
     - serious
     - Each stripe gets its own seam command after its last request of the old
       band, so no stripe changes halves while its own reads are pending.
     - ``narrow`` (wide then narrow at a seam), message model
   * - S3
     - Revision B's rule could let a write, held because its place is unread,
       overwrite unread pixels.
     - serious
     - Only refusals by a read of the same bank count, and the rule never
       bypasses the band hold.
     - Revision B variant of the pick cycle model, which takes the bank at
       the first refusal and never passes the band hold; ``make revb-check``,
       whose ``band_hold`` proof shows the pick and the read mark on the
       changed RTL and whose ``overwrite`` proof shows that no write, of the
       band two ahead either, lands on an unread word
   * - S4
     - After a bad last block or a core reset the descrambler's wrong history
       destroys the marker, and a good frame is lost.
     - serious
     - Every frame begins with a filler word that the parser ignores, and the
       marker follows it.
     - ``errors`` (good frame after a bad last block), ``core_reset``
   * - S5
     - It is not defined which tearing pulse starts an update, and each natural
       reading loses frames or tears.
     - serious
     - Each pulse opens a programmed window in which any number of frames may
       start. A frame outside it waits for the next pulse. The host's start
       times are given.
     - ``panel60``
   * - S6
     - A core reset of three ring cycles lets an old register write execute
       after the reset.
     - serious
     - The minimum is derived from the synchroniser, the tree depth, the
       request clear and one cycle of uncertainty, and set at eight ring
       cycles. The ring-side request is cleared by the core reset.
     - ``resets_min`` (core reset in each ring cycle of a write)
   * - R14
     - A full-height region of one group a line, sent at one link word a cycle,
       brings a line every 3.2 cycles. A walk of eight cycles a line and a
       merge with five idle cycles between parts fall behind, the writes reach
       the band two ahead of the read band, and the codeword buffer overruns
       (lines 978 to 1079 lost). Narrow frames sent one after another lose
       whole frames.
     - serious
     - Each stripe and the merge walk the list apart, two cycles a line. Parts
       that follow on in the band are joined into one request while they wait
       for a credit, and the merge grants the parts behind the one on the bus
       ahead of time.
     - ``pace``, and ``make sweep`` with ``SWEEP_TESTS="pace seam"`` at
       ``OUT_FIFO_DEPTH`` 8, 16 and 24
   * - R15
     - A frame sent right behind a frame whose narrow lines opened a second
       band waits for stripe 0's seam into that band. One walk sends the seam
       only after the narrow lines' requests to stripe 3, whose reads wait
       behind a full-width line on the bus, so the writes are held past the
       codeword buffer and the second frame is lost.
     - serious
     - A stripe's seams and requests wait only for that stripe's own credits
       and parts, in a walk of its own.
     - ``seam``
   * - R16
     - A stripe's walk leaves a line once its own part has gone and counts a
       part in every stripe of the line. When an error then cuts the line in
       a later stripe, the parts after the cut never come, and that walk
       stays a part ahead in those stripes. It then waits for good at the
       next line whose first part lies there, and the list is never freed.
     - serious
     - A walk that passed the cut line takes back its count in each stripe
       outside ``abort_parts``.
     - ``cut``
   * - R17
     - A stripe holds a write of the band two ahead of its read band until its
       seam, although the rows that the write goes to were read long before.
       A frame right behind narrow lines that opened a band waits there for
       the full-width line ahead of them on the bus, and the codeword buffer
       overruns.
     - serious
     - The stripe takes a write of the band two ahead once its row lies below
       the read mark, the row of the first word of the read band not yet read.
     - ``seam``, and ``make sweep`` at ``OUT_FIFO_DEPTH`` 8, 16 and 24
