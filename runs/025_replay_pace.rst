Replay at the link's pace, and runs 42 and 43
=============================================

Narrow lines sent at one link word a cycle lost frames on the RTL of the
first freeze (commit f8ccf23). The bench runs ``pace`` and ``seam`` hold that
traffic: every block is sent on consecutive cycles, after minimum-length
resets and one tearing pulse with ``TE_WINDOW`` at its reset value.

.. list-table::
   :header-rows: 1

   * - Case (first freeze's RTL)
     - ``LINK_STALL``
     - ``OVERRUN``
     - ``FRAMES_DROPPED``
     - ``FRAMES_DONE``
     - Lost
   * - ``pace`` 0: lines 0 to 1079, group 149
     - 781
     - 99
     - 1
     - 0 of 1
     - lines 978 to 1079
   * - ``pace`` 1: lines 0 to 1079, groups 620 and 621
     - 329
     - 90
     - 1
     - 0 of 1
     - lines 969 to 1079
   * - ``pace`` 2: two frames of 700 lines of one group
     - 1,582
     - 441
     - 1
     - 1 of 2
     - the second frame
   * - ``pace`` 3: four frames of 270 lines of two groups
     - 790
     - 216
     - 2
     - 2 of 4
     - the second and fourth frames
   * - ``seam`` 0: line 101 full, lines 102 to 110 groups 790 to 816, then a
       frame of line 29 full
     - 33
     - 9
     - 1
     - 1 of 2
     - the second frame
   * - ``seam`` 1: the same shape in stripe 1
     - 41
     - 9
     - 1
     - 1 of 2
     - the second frame

Cause
-----

A line of one group comes every 3.2 cycles. The one walk of the list spent at
least eight cycles on a line, a cycle for each stripe whether it had a part
or not, and the merge granted a part only once the previous part's last word
had arrived, which left five idle bus cycles between parts. The replay fell
behind by about 0.6 line a line, the writes reached the band two ahead of the
read band, and the codeword buffer overran. In ``seam``, stripe 0's seam into
the second band waited in the one walk behind the narrow lines' requests to
stripe 3, whose reads waited for the bus behind a full-width line, so the
second frame's writes to stripe 0 were held past what the codeword buffer
absorbs.

Fix
---

Commit 754ca84 gives each stripe and the merge a walk of its own, two cycles
a line, so a stripe's seams and requests wait only for that stripe. The walks share the descriptor read port, one read serving
every walk that asks for the same entry. A stripe's credit loop allows a
request every four cycles, so parts that follow on in the band are joined
into one request while they wait for a credit. The merge grants the parts
behind the one on the bus ahead of time, up to eight words held a stripe, so
parts follow each other without idle cycles. The stripe and its two credits
are unchanged. A first version used three credits, which the stripe cannot
hold when its output FIFO is full (a request waits in the queue, not in the
cursor), and lost two requests in ``narrow``.

Placement of 754ca84's top read -90.6 ps at floorplan on 183 endpoints, on
two kinds of path: a walk's ``available`` flags, whose count difference
followed the line's step, and the merge's ``occupancy``, which added the
grant of the part just taken. Its global placement then diverged (the
wirelength rose from 3.2e5 to 1.5e7 um between iterations 1,500 and 2,150,
with the overflow stuck near 0.34), and that run was stopped. Commit b9c51d8,
the RTL freeze since, takes the count difference before the step and counts a
grant from its register, with no grant ahead of time to a stripe granted in
the cycle before. It also rounds grants ahead of time down to an even count,
so every grant is a whole number of groups, as the output FIFO proof of
``make equivalence`` assumes. A placement trial at 8 threads of b9c51d8 less that
rounding found no setup violation at floorplan and ended at +0.3 ps of setup
after detailed placement, with global placement converging in 4 min 33 s.
In that trial the top's synthesis came to 43,044 cells (43,361 on b9c51d8 in
run 42, 23,221 on the first freeze's RTL), the growth being the five walks and
the merge's held words.

.. list-table::
   :header-rows: 1

   * - Figure
     - First freeze
     - b9c51d8
   * - ``pace``, ``seam``
     - fail (table above)
     - pass, ``LINK_STALL`` 0 in every case
   * - The eight earlier runs
     - pass
     - pass, workload ending at 47,822 ns in both
   * - ``make sweep SWEEP_TESTS="workload pace seam narrow"``
     -
     - pass at ``OUT_FIFO_DEPTH`` 8, 16 and 24
   * - Replay latency, request register to first pixel word
     - 8 cycles
     - 8 cycles, every part of ``workload``, ``panel60``, ``narrow`` and
       ``pace`` that starts with the merge idle
   * - Full-width line with its four parts waiting
     - 1,935 bus cycles
     - 1,920 bus cycles (``panel60``, which now holds it to 1,935)
   * - Coverage of the top's bench
     - 99.0% lines, 99.0% branches (run 37)
     - 99.0% lines, 99.0% branches
   * - Mutants of the top's draw
     - 29 of 30, 19 of 20 (run 37)
     - 29 of 30, 20 of 20; the survivor, 28, changes no port (754ca84's
       draw left 10 and 106, now caught by the runs ``window`` and
       ``panel60``)
   * - ``make lockstep`` against the freeze
     - LOCKSTEP PASS against f8ccf23
     - LOCKSTEP PASS against b9c51d8, eleven runs, 88 s

The latency figures come from a monitor on the bench's top signals, outside
the project. Cases 4 to 7 of ``pace`` add four more shapes at one link word a
cycle (one group in each of stripes 0 and 1 on every line; three frames of
120 single-line descriptors; four frames of narrow regions across the stripe
edges; 400 lines of one group behind a full-width line, then a frame), and
all lose nothing with ``LINK_STALL`` 0.
The Murphi models were not changed: the message model's seams still follow
each stripe's own last request of the old band, and the pipeline model covers
the pick, which the mend leaves alone.

Run 42
------

Run 42 lays out the mended RTL with release 1.0's flow. Its stripe was built
to GDS and views at 12 threads on commit 4d9e5c0, whose stripe steps differ
from the present ones only in two files of port register arrivals written
beside the views, and ``make signoff`` of commit ba2c3d1, resumed with those
two steps marked as passed, signed it off. Its top was first placed on the
RTL of 754ca84 (the diverged placement above) and then built at 14 threads on
commit 2ee9610 (the RTL of b9c51d8) with ``make bridge-place`` and
``make bridge-final``.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - ``stripe``, sign-off
     - +8.28
     - +12.73
     - SIGNOFF PASS, 28 passed; run 37's figures at 14 threads
   * - ``stripe_revb``, sign-off
     - +6.63
     - +10.93
     - SIGNOFF PASS, 29 passed; run 37's figures
   * - ``bridge``, synthesis
     -
     -
     - 43,361 cells (23,221 on the first freeze's RTL)
   * - ``bridge``, detailed placement
     - +0.18
     -
     - 8 min 24 s of global placement at 14 threads
   * - ``bridge``, clock tree step before its repair
     - -211.9
     - -131.1
     - TNS -88,205.9 ps
   * - ``bridge``, clock tree step after its repair
     - -180.8
     - +9.8
     - TNS -49,695.9 ps, 3,837 hold buffers (1,640 in run 38's tree step)
   * - ``bridge``, global route
     -
     -
     - stopped with GRT-0116 after its extra iterations, 199 overflows left
       (119 on M6, 61 on M4), 21.3% of the routing resources used

The top missed at its clock tree. The worst paths end in ``u_rs_decoder``,
whose logic the mend did not change, and their skew is the cause: on
``decode2_valid`` to ``log1[10]`` (-256 ps in a timing session of the tree
database with placement parasitics) the launching flip-flop's clock arrives
at 844 ps and the capturing one's at 500 ps. The launch is on the ungated
register tree (``clk_regs``), whose branch passes the tree step's long-wire
buffer ``wire11682`` (154.8 ps with its input wire) and the leaf buffer
``clkbuf_leaf_1_clk_regs`` (210.5 ps with its input wire); the capture is
under clock gate ``_74670_``. The ungated leaves whose buffers the tree step
moves to their flip-flops (up to 78 um of load span on ``wire11682``'s net)
thus come about 340 ps after the gated ones, and the tree step balances only
the branches of port registers. The walks' part counts follow with -180 ps on
the same kind of skew (launch at 693 ps, capture at 468 ps). Release 1.0's
tree held that spread at 129.9 ps on a top of 23,221 cells.

Run 43 is a trial of the top's designed clock structure (the files of
``flow/tree_structure`` in place, as at commit 4d9e5c0) on run 42's placed
top, through global route at 11 threads. The structure balances every branch
to the stripes' port registers, and it removed most of that skew.

.. list-table::
   :header-rows: 1

   * - Stage (mended top)
     - Run 42, release 1.0's tree
     - Run 43, designed structure
   * - Setup after the tree step
     - -180.8 ps, TNS -49,695.9 ps
     - -59.5 ps, TNS -655.1 ps
   * - Hold after the tree step
     - +9.8 ps, 3,837 hold buffers
     - +9.6 ps, 4,233 hold buffers
   * - Worst clock gate enable at the tree step
     -
     - +1.8 ps
   * - Global route
     - GRT-0116, 199 overflows (119 on M6)
     - GRT-0116, 80 overflows (75 on M6)

In run 43 the tree step's repair spent most of its passes on the
``panel_te`` synchroniser's input and on paths into the part walk's clip
registers (``high_group``) and a stripe walk's part count. The overflowed
cells of its global route lie between x = 120 and 135 um and y = 9 and 30 um,
in the south strip where the channel between stripes 0 and 1 meets it, among
the stripes' output and ring nets.

Not run: the top's detailed route, its routed repairs, its sign-off and
revision B's top, the own checks and the hand-off. The mended design is not
signed off. The next steps are the channel crossing's congestion, which both
trees leave, and the choice between the two trees for the mended top.
