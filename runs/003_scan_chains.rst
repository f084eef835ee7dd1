More scan chains
================

The placements of runs 2 and 3 stitched seven ``clk`` chains a level. The
stripe's came to 542 flip-flops each and the top's to about 650, against a
target of about 500:

.. code-block:: text

   check_floorplan: bridge scan chain 32: 650 flip-flops on clk, at most 550: FAIL

Runs 5 and 6 (commit 0f6abb0) give the stripe eight ``clk`` chains and one
``ring_clk`` chain, and the top ten and one. The ports grow to 9 a stripe and
47 at the top. The scan ports were widened in the RTL while it is still cheap,
and the bench passed its eight runs on them.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 2, 3)
     - After (run 5, 6)
   * - stripe ``clk`` chains
     - 7 of 541 to 542
     - 8 of 473 to 474
   * - stripe ``ring_clk`` chain
     - 82
     - 82
   * - bridge ``clk`` chains
     - 7 of 649 to 650
     - 10 of 454 to 455
   * - bridge ``ring_clk`` chain
     - 88
     - 88

Run 5 reads -11.9 ps worst slack and -859 ps in total, all on ``scan_en`` paths
that the implementation constraints time at the functional period because they
leave the enable free. With the functional mode's case analysis
(``scripts/report_pick.tcl`` on the same database) the worst slack is +10.9 ps
and the pick loop has +40.7 ps:

.. code-block:: text

   Startpoint: u_write_queue.entry_bank[81]$_DFFE_PP_
   Endpoint: u_bank_array.store[10].u_bank.u_macro
                                 40.7   slack (MET)
   worst slack max 10.9

Run 6 places the top at +0.1 ps. Both levels are within 5% of the period, so
no RTL path needs restructuring before the clock tree. The shift-mode enable
paths are left to the clock tree stage, where ``scan_en`` gets its own budget.
