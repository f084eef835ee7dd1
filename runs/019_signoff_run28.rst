Run 28 with the top: make signoff to the end
============================================

Run 28 is ``make signoff`` in a clean clone of commit e23a446 with an empty
home directory. It built and signed off the stripe and revision B's stripe
at 6 threads (run record 017) and was stopped ahead of the top. It was then
resumed with ``SIGNOFF_RESUME=1`` on each commit that changed the top's
routed repairs, and stopped again whenever a trial showed the commit wrong
(d8f1329, 5b17d62, 66f3676, d9a3b3a, c3e044a, run record 018). The last
resume, on commit 7aab419 at 12 threads (``NUM_CORES=12``, ``JOBS=3``),
built the top from 16:10 to 18:27 and ran every sign-off step after it. The
stripe's build steps were kept from the first part of the run, since the
stripe's own files did not change (stripe fingerprint eb35591ab163cbc3).
The top's placement was kept by the flow's file targets from the resume on
d8f1329; no file that placement reads differs between d8f1329 and 7aab419,
whose changes are all in the routed repairs. Every sign-off step ran again
on 7aab419.

The top
-------

Placement, tree, global and detailed routing and the first routed repair
read exactly run 29's figures, which ran at 6 threads on run 23's
placement. The second repair, with the nets it changes estimated again,
added 80 cells (40 hold buffers) and read +21.0 ps and +10.0 ps in its
session. On sign-off's extraction of its result the swap stage read setup
-3.3 ps and hold +7.6 ps, swapped 6 cells in its first round, and read
+5.7 ps in its second, where it stopped:

.. code-block:: text

   [INFO FLW-0970] Round 1: setup -3.3 ps, hold +7.6 ps, TNS -4.1 ps
   [INFO FLW-0973] Round 1 swapped the threshold of 6 cells
   [INFO FLW-0970] Round 2: setup +5.7 ps, hold +7.6 ps, TNS 0.0 ps
   [INFO FLW-1134] No more swaps after round 1

The stage table reads the flow's own reports (its hold figure at FF differs
from sign-off's +7.6 ps, since the flow times its own extraction):

.. list-table:: bridge, stage by stage (written by scripts/stage_table.py)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells with taps
     - Wall time
   * - floorplan
     - +154.3
     - 0.0
     - -42.2
     - 
     - 
     - 3100.5
     - 23378
     - 0:01
   * - global placement
     - +27.1
     - 0.0
     - -32.1
     - 
     - 
     - 3719.4
     - 31112
     - 0:07
   * - placement repair
     - -51.6
     - -352.4
     - -32.1
     - 
     - 
     - 3729.5
     - 31208
     - 0:01
   * - detailed placement
     - +12.2
     - 0.0
     - -32.2
     - 
     - 
     - 3729.6
     - 31209
     - 0:03
   * - clock tree
     - -604.7
     - -42921.1
     - -565.1
     - 
     - 
     - 4037.3
     - 32143
     - 0:08
   * - global route
     - -1.5
     - -6.0
     - -5.2
     - 0
     - 
     - 4294.5
     - 34621
     - 0:05
   * - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 0:38
   * - finish
     - -31.7
     - -277.9
     - -11.8
     - 
     - 
     - 4294.5
     - 34621
     - 0:04
   * - routed repair (eco)
     - -12.7
     - -97.3
     - -35.3
     - 
     - 
     - 4359.2
     - 35408
     - repair not timed, report 0:03
   * - routed repair (eco2)
     - -3.3
     - -4.1
     - +4.7
     - 
     - 
     - 4366.9
     - 35488
     - repair not timed, report 0:03
   * - routed repair (eco3)
     - +5.7
     - 0.0
     - +4.7
     - 
     - 
     - 4366.9
     - 35488
     - repair not timed, report 0:03

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Setup at SS
     - Hold at FF
     - ``signoff run --release``
   * - ``stripe``
     - SIGNOFF PASS, 28 passed
     - +8.3 ps
     - +12.7 ps
     - SIGNOFF PASS
   * - ``stripe_revb``
     - SIGNOFF PASS, 29 passed (54 cells added, 0 moved)
     - +6.6 ps
     - +10.9 ps
     - SIGNOFF PASS
   * - ``bridge``
     - SIGNOFF PASS, 29 passed
     - +5.7 ps
     - +7.6 ps
     - not finished when recorded
   * - ``bridge_revb``
     - SIGNOFF PASS, 29 passed
     - +5.7 ps
     - +7.6 ps
     - not finished when recorded

The top's figures from sign-off: 27,927 placed cells (23,221 after
synthesis), cell area 4,146.6 um2, 308,637 um of wire, no router or DRC
violation, clock slew 35.5 ps at its worst flip-flop pin, static drop
2.21% on VSS and 2.33% on VDD, 333.0 mW, `clk` skew 194.6 ps. The
``record`` check passes against ``runs/signoff.csv`` (within 2% of run 24's
figures, slack within 2% of the period), so the file was not written again.

Own checks and netlist checks
-----------------------------

``make signoff`` ended with ``signoff: 8 passed, 1 failed: own-checks``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``scan-check``
     - pass (stripe 9 chains, top 47 chains with the stripes)
   * - ``handoff``
     - pass, 24 views for each revision with a manifest
   * - ``xcheck``, ``xcheck-gates``
     - pass
   * - ``check-final``
     - pass; the stripe at 57.7% of its core, the top at 24.9% of its free area (known miss, R13)
   * - ``ir-sum``
     - pass: 2.58% on VDD and 2.44% on VSS for both levels together, against 3%
   * - ``cg-enables``, ``report-pick``
     - pass; the pick loop +8.3 ps into the bank pins at SS
   * - ``flat-timing``
     - fail: hold -1.2 ps at FF in ``func`` and -7.4 ps in ``shift``, ``scan_in[3]`` to ``u_stripe0/u_output_fifo.fifo_data[789]`` (SI); setup +5.0 ps at SS
   * - ``clock-report``
     - fail: ``clk`` 50.8 ps within each stripe, 141.8 ps within the top, 69.8 to 113.4 ps across the stripes' ports at SS; ``ring_clk`` 196.6 ps within the top

The flat hold miss is new: run 24's top read +0.7 ps on the same kind of
path. Sign-off times the top with the stripe's Liberty views, in which the
scan input's hold check stands at the stripe's pin, and reads +7.6 ps. The
difference between the view and the flat netlist on this path was not
traced. Both misses are in the pending list (``flat_timing_hold``,
``bridge_clock_skew``, ``stripe_clock_skew``).
