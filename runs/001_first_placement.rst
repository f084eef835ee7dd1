First placement of both levels
==============================

Runs 1 to 3 took the first complete RTL through synthesis and placement at
941.176 ps, to size the outlines and choose ``OUT_FIFO_DEPTH``.

Run 1 placed the stripe at the planned depth of 16 on a first outline of
128 x 155 um. Synthesis gave 9,683 cells, banks and clock gates included, and
placement closed within 5 ps:

.. code-block:: text

   Converted 2926 FFs.
   tns max -19.33
   wns max -4.79

A stripe is therefore about half the estimate of 20,000 cells. The FIFO depth
is the only size that moves it, by about 1,400 cells for every eight words,
so the depth was set to 24, the top of the range (commit dbe36c5). The outline
was then sized again from a first placement at that depth, to 56% of the core
with cells, taps and banks, at 1.2:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (depth 16)
     - Run 2 (depth 24)
     - Run 3 (top)
   * - Cells after synthesis
     - 9,683
     - 10,488
     - 23,044
   * - Clock gates, gated flip-flops
     - not kept
     - 48, 3,509
     - 69, 3,164
   * - Die (um)
     - 128.3 x 155.5
     - 128.466 x 154.17
     - 559.71 x 186.57
   * - Utilisation
     - not kept
     - 56.1% of the core
     - 20.0% of the free area
   * - WNS / TNS (ps)
     - -4.8 / -19.3
     - +5.9 / 0
     - +1.9 / 0

In run 2 the worst path was ``scan_en`` to a clock gate's ``SE``, which the
implementation constraints time at the functional period because they leave
``scan_en`` free. The pick loop had 18.7 ps, from ``read_band[1]`` to bank 9's
``wd_in[36]`` through 9 gates and 6 buffers. In run 3 the worst path was
inside the decoder (``decode2_valid`` to ``log1[27]``, 11 gates and 3
buffers). The top's utilisation of its free area is the known miss of finding
R13 in the design review.

Not checked in these runs: hold, routing and anything after the clock tree.
The stripe's views for the top came from its placed database, with ideal
clocks.
