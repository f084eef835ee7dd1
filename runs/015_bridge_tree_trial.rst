Top clock tree balanced by branch
=================================

The top's ``clk`` arrives at its flip-flops between 428.4 and 627.9 ps at SS
in run 24 (sign-off's extraction, ``make clock-report``), a spread of 199.5
ps against the 35 ps of the timing plan. Run 27 is a trial of a changed tree
step on the same placed top, taken through the clock tree and global route
and no further. It brings the spread on global-route wires from 211.4 to 50.0
ps at SS, and ``ring_clk`` across stripes 0 to 2 under the budget, but the
own check still misses every ``clk`` relation, so the change is not in the
flow. It stands as ``runs/015_bridge_tree_trial.patch``, which ``git apply``
puts on the flow of commit 1cbd860.

Cause
-----

Run 24's final database was walked from the ``clk`` port and joined with the
per-pin arrivals of ``make clock-report``. The flip-flops under one clock
gate lie within 1 to 12 ps of each other. The spread is between branches.

.. list-table:: ``clk`` groups in run 24 at SS
   :header-rows: 1

   * - Group
     - Flip-flops
     - Arrival (ps)
     - Path
   * - Gates ``_39466_``, ``_39467_``
     - 64
     - 428.4 to 430.3
     - gate tree, one builder delay buffer
   * - Ungated flip-flops
     - 1,475
     - 479.1 to 557.2
     - four builder delay buffers ahead of the register tree
   * - Gate ``_39506_``
     - 42
     - 543.5 to 548.8
     - three builder delay buffers
   * - Gates ``_39471_``, ``_39470_``, ``_39496_``, ``_39497_``
     - 346
     - 564.7 to 627.9
     - builder delay buffers ``delaybuf_1`` and ``delaybuf_6``

The tree builder puts the 61 clock gates of ``clk`` on a tree of their own
(average sink wire 225.7 um) and the ungated flip-flops on another, then
lines the two up with its own delay buffers, which set the extremes. The
committed tree step moves only the 11 branches that clock a port register
and leaves the other 50 gates and all 72 ungated leaves where the builder
put them. It also measures and changes branches in one pass: a change drops
the estimated wires of the nets it touches, so a branch measured after a
sibling's change on a shared net reads up to 100 ps early (one leaf read 27.7
ps late inside the loop and 108.0 ps late afterwards). Each pair of stripe
clock pins hangs on one ``BUFx12f`` trunk end 69 um away, which gives the
126 to 129 ps of pin slew that make the views' insertion read short of flat
timing.

Change
------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every branch of both clocks is balanced (146 branches: each clock
       gate, each buffer driving ungated flip-flops, each split copy)
     - the extremes are branches without port registers
   * - Every round measures all open branches first, then changes them
     - the one-pass fault above
   * - A branch more than 32 ps late is moved up its path, then every branch
       gets ``BUFx4`` delay buffers at its own clock pin towards one target,
       and the last buffer is sized (``BUFx2`` to ``BUFx24``)
     - a chain at the branch's own pin leaves its siblings' wires as they are
   * - Each stripe ``clk`` and ``ring_clk`` pin gets its own ``BUFx12f`` 2 um
       below it, fed by a balanced trunk
     - pin slew and the views' ideal edge
   * - The stripes' ``ring_clk`` pins are taken off before tree synthesis, and
       ``ring_clk`` is balanced against the stripes like ``clk``
     - the builder had put them on the gate tree
   * - ``BRIDGE_BRANCH_SKEW`` 20 to 8 ps
     - the window now stops every branch

Two earlier versions, which stepped branches towards a moving mean or a
fixed median by moving them up and down their paths, did not converge (191.6
ps at the end of the tree step) and were stopped in the tree step.

Results
-------

The baseline is run 15's own tree and global route, which runs 24 and 25
keep, on the same placed database. The committed step was not run again.
Three estimates disagree, so all are given: the tree step's own (clock wire
on M5), global-route parasitics, and ``make clock-report`` with
``TOP_PLACED`` (the platform's clock resistance, about 2.7 times M5's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed step
     - Run 27
   * - ``clk`` within the top, global-route wires, SS / FF
     - 211.4 / 124.7 ps
     - 50.0 / 46.2 ps
   * - ``clk`` within the top, tree step's estimate, SS / FF
     - not printed
     - 42.5 / 32.9 ps
   * - ``make clock-report``, ``clk`` within the top, SS / FF
     - 265.7 / 191.1 ps
     - 129.4 / 133.6 ps
   * - ``make clock-report``, ``clk`` across the stripes' ports, SS
     - 75.7 to 184.7 ps
     - 51.9 to 125.0 ps
   * - ``make clock-report``, ``ring_clk`` across stripes 0 to 2, SS
     - 98.1 to 164.2 ps
     - 28.4 to 29.0 ps (pass)
   * - ``make clock-report``, ``ring_clk`` across stripe 3, SS
     - 253.3 ps
     - 185.4 ps, one flip-flop
   * - Stripe clock pin slew, global-route wires, SS
     - 84 to 132 ps
     - 19.6 to 22.7 ps
   * - Global route before its repair: setup, SS
     - -95.6 ps, 293 endpoints
     - -70.2 ps, 212 endpoints
   * - Global route before its repair: hold
     - -36.0 ps, 216 endpoints
     - -19.8 ps, 112 endpoints
   * - Hold buffers
     - 2,927
     - 2,585 in the tree step, global route's repair not finished
   * - Clock buffers and inverters
     - 644
     - 918 (274 branch delay buffers)
   * - Global route overflow
     - 0
     - 0

On global-route wires the stripes' flip-flops (pin arrival plus the view's
mean insertion) sit within 7 ps of the top's mean at SS and 1 to 11 ps late
at FF.

What failed or was not checked
------------------------------

- ``make clock-report`` fails every ``clk`` relation on run 27. The branches
  moved up the gate tree hang on about 100 um of wire, which the check's
  clock resistance charges far more than the tree step's. Which of the two
  the routed extraction follows was not measured.
- One ``BUFx4`` stage adds about 33 ps at SS and 15 ps at FF, so branches can
  end about 15 ps off after the size trim. The late-branch move looks at SS
  alone, and the ring leaf ``clkbuf_split_3`` ends 37.6 ps early at FF, which
  fails ``ring_clk`` across stripe 3.
- The global route's hold repair was stopped after 100 buffers (-8.8 ps left
  on ``u_stripe_merge.word_data[2][37]``, data from u_stripe2, whose gate is
  balanced). Its figures are given before the repair.
- Not run: detailed routing, extraction, ``make flat-timing``, sign-off, the
  shift mode of the clock report. The clock report read run 13's stripe
  extraction.
- The tree step now takes 750 s against about 370 s, and raises the top's
  insertion by about 60 ps at SS.
