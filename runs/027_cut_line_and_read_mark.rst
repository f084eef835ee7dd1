A walk after a cut line, the read mark, and run 46
==================================================

Two faults of the RTL frozen at commit d581678 lost frames under traffic that
the interface allows. Both are mended in the RTL frozen at commit 5010196,
and run 46 lays out the mended stripe and the mended top as a trial.

A later frame hangs after an error cuts a line
----------------------------------------------

Each stripe's walk leaves a line as soon as its own part has gone, and then
counts a part in every stripe of the line. When an error later cuts the line
in a later stripe, the parts after the cut never come, so that walk stays one
part ahead in those stripes. At the next line whose first part lies there, it
waits for a completion that never comes, the five walks never end together,
and the list is never freed (review finding R16).

Commit 5010196 keeps, in each walk, the stripes of the last line that it
passed. Once the walk is beyond the cut line, it takes its count back by one
in each of those stripes outside ``abort_parts``. The merge's walk leaves a
line only when all its parts are complete, so it is built without the
take-back, and stripe 0's walk never needs it.

Bench run ``cut`` holds seven cases, one of them the case as first found
(error in line 237's stripe 1 part, then a frame of lines 994 and 995). On
d581678 the five cases written first all fail with ``FRAMES_DONE`` 0 and a
line missing (995, 403, 511, 704 and 806). Case 6 was added for a surviving
mutant (below).

A frame behind narrow lines that opened a band
----------------------------------------------

A stripe queued every write of the band two ahead of its read band until its
seam into the next band, although such writes go only to rows of the same
half that were read long before. With line 884 at full width, lines 885 to
897 of groups 120 to 138 and then a frame of line 556 at full width, stripe
0's reads of band 0 end about 4,000 cycles after the first word while the
second frame's words for stripe 0 arrive after about 3,880. The hold filled
stripe 0's queue, the dispatcher stalled and the link overran (R17).

The stripe's replay sequencer now keeps a read mark, the row of the first
word of its read band not yet read, and the write queue takes a write of the
band two ahead once its row lies below the mark. Each entry keeps the result
of that compare in a flag register, so the compare stays out of the one-cycle
pick, and every seam clears the flags.

Bench run ``seam`` grows from 2 to 39 cases: the case as first found, its
stripe 3 form, each stripe with narrow lines of 1, 8, 24 and 40 groups and the
next frame in the same stripe and in the next one, and three cases where the
next frame's stripe is still reading a full-width line's last part.

.. list-table::
   :header-rows: 1

   * - Case (RTL of d581678)
     - ``LINK_STALL``
     - Lost
   * - Line 884, then narrow lines 885 to 897 in stripe 0, then line 556
     - 124
     - 3 blocks, the second frame (``OVERRUN`` 27)
   * - Line 17, then narrow lines 18 to 23 in stripe 3, then lines 17 to 20
     - 98
     - 3 blocks, the second frame
   * - Narrow lines of 1 to 24 groups, next frame in the same stripe
     - 84 to 176
     - 2 to 5 blocks, the second frame
   * - Next frame's stripe still reading a full-width line's last part
     - 329 to 457
     - 10 to 14 blocks

On the RTL of 5010196 every case of both runs puts both frames on the bus with
``LINK_STALL`` 0. The bench's ``ring`` run had held stripe 0's
``WRITE_REFUSED`` at 0 after its held frame, which assumed the old hold, and
now bounds it by the pixel words that stripe 0 reads (5 refused for 1,446
words read). The new bound was seen to fail once, on a copy of the RTL whose
``WRITE_REFUSED`` counter steps by 512 (2,560 for 1,446 words read); that
copy is not kept as a fault target.

Checks on the mended RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, twelve runs (sign-off ``bench``)
     - 16 of 16 items; workload ends at 47,822 ns with 0 stall cycles
   * - ``make sweep SWEEP_TESTS="workload pace seam narrow cut"``
     - pass at ``OUT_FIFO_DEPTH`` 8, 16 and 24, 0 stall cycles
   * - ``make lockstep`` against 5010196
     - LOCKSTEP PASS, twelve runs, 253 s at four jobs
   * - ``make lockstep LOCKSTEP_COMMIT=d581678``
     - nine runs match; ``ring`` differs at cycle 74,752 (stripe 0 writes a
       word two bands ahead below its mark), ``seam`` and ``cut`` fail on
       the frozen copy
   * - Coverage and mutants (commit a27b057)
     - 99.3% lines, 99.2% branches; 29 of 30 and 20 of 20
   * - ``make revb-check``
     - bench 12 runs pass; 5 proofs and 3 cover tasks pass (67 s)
   * - ``make stripe-bench``, ``make stripe-bench-fault``
     - pass; both planted faults of the read mark fail the bench and the
       proofs

The first draw on the mended RTL left mutant 3 alive: bit 2 of ``counted``
in stripe 1's walk loaded in every cycle. It takes back a count of stripe 2
that was never made when the walks end two or more cycles after stripe 1's
walk leaves the cut line. Case 6 of ``cut`` gives that gap (a cut in stripe 0
of the second descriptor's first line while stripe 3's walk is still one line
behind) and loses its third frame under the mutant. It rests on a gap of a
few cycles, so a change of walk timing could hide the fault again.

A scratch monitor over the eleven earlier bench runs saw the read mark fall
within a band in none of 241,259 reads. The Murphi models were not changed
and still hold the band until the seam.

Run 46
------

Run 46 is a trial on the mended RTL on a development machine, not a clean
``make signoff``. Its stripe was built at 8 threads on commit e9ec527, whose
stripe files are those of the freeze. Its top was placed on commit 402c849
(top RTL of 5010196, the flow of ecc3fb3) against views of the placed
stripe, and its tree step and global route ran on views of run 46's routed
stripe before the stripe's routed repair, at 6 threads.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Result
   * - Synthesis
     - 44,097 cells (43,371 on d581678, run 45)
   * - Placement
     - placement repair to +0.5 ps; chains of 459 and 460 flip-flops
   * - Tree step
     - -362.7 ps before repair, -19.4 ps after (TNS -20.1 ps, one endpoint,
       ``scan_out[56]``), hold +10.0 ps with 215 hold buffers
   * - Global route
     - 0 overflows, setup -37.4 ps (TNS -39.6 ps: ``scan_out[56]`` and
       internal paths down to -2.0 ps), hold +0.19 ps, 550,438 um of wire,
       47,629 cells without taps and fill (380 SLVT, 0.8%)

Ending each chain on its flip-flop nearest its port put 11 of the 21 chain
ends within 75 um of their ports, but the last flip-flop of chain 56 also
drives functional loads. Its ``scan_out`` buffer hangs at the end of the
functional net's repair buffers, so the port path still crosses the die
through five wire buffers. The global route report also lists maximum slew
misses of up to 190.9 ps over the 320 ps limit on three pins, on estimated
wires. Detailed routing of the top was not started, because it could not
end before the session's landing.

The stripe was signed off on commit e9ec527, whose bench still held stripe
0's ``WRITE_REFUSED`` at 0 in ``ring`` (the check changed after it). Its
layout checks pass: DRC, LVS, grid, drop, routing, electrical, clocks and
the SDC checks. It missed on these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -1.0 ps at SS on one of 8,714 endpoints,
       ``read_enable[11]`` to ``u_bank_array.store[11].u_bank.u_macro/addr_in[2]``;
       hold +10.7 ps at FF
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - the ``ring`` run's old ``WRITE_REFUSED`` check, on RTL, synthesis and
       final netlists alike (5 refused, 0 expected)
   * - ``record``
     - 10,721 cells after synthesis against 10,477 recorded for the first
       freeze's stripe

The stripe's cell area is 2,582.3 um2 and its wire 188,980 um. Revision B's
stripe ECO was started beside the stripe's sign-off and stopped, since it
reads the parasitics that the sign-off writes.

What was not run: detailed routing, repair, extraction and sign-off of the
top; revision B at both levels; flat timing; the scan and reset simulations
on netlists; and the hand-off.
