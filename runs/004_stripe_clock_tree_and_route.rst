Stripe clock tree and first routing
===================================

Runs 7 and 8 took the placed stripe of commit 0f6abb0 through the clock tree
with the project's own hooks (``flow/stripe/backend.mk``,
``flow/scripts/stripe_cts_prepare.tcl`` and ``stripe_cts.tcl``), global
routing and the first iterations of detailed routing. This stage is being
brought up and is not part of the landed flow's checks yet.

Ahead of the tree the banks' clock pins are taken off the clock net and the
clock wires are estimated on M5. After it, the hook marks the tree as built,
reads the constraints again so that every port budget counts from the mean
clock arrival (the cause of run 4's failure), hangs each bank on a chain from
a register leaf, and repairs timing. The stock repair in the tree step is
skipped.

.. code-block:: text

   [INFO RSZ-0032] Inserted 2426 hold buffers.
   worst slack max -88.66
   worst slack min 2.98
   tns max -7824.53

Global routing found no overflow (17.7% of the resources used, 199,832 um of
wire). After its repair (433 more hold buffers) the slow corner read -47.7 ps
on functional paths and -93.7 ps on ``scan_en`` paths, with hold met at both
corners:

.. code-block:: text

   REPORT slow setup WNS -47.7 TNS -1001.5 (94 endpoints) | scan_en WNS -93.7 | hold WNS 0.0 TNS 0.0 (0)
   REPORT fast setup WNS 0.0 TNS 0.0 (0 endpoints) | scan_en WNS 0.0 | hold WNS 0.0 TNS 0.0 (0)

Detailed routing converges slowly: 4,373 violations after the first
iteration and 4,151 after the second, at about twelve minutes an iteration on
six threads. It was still running when these figures were taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (stock tree)
     - Run 7 (own hooks, tree)
     - Run 8 (global route)
   * - Setup WNS, slow (ps)
     - -297
     - -88.7
     - -47.7 (-93.7 on ``scan_en``)
   * - Setup TNS, slow (ps)
     - -34,081
     - -7,825
     - -1,002
   * - Hold WNS (ps)
     - -378
     - +3.0
     - 0, both corners
   * - Hold buffers
     - 3,025 (limit reached)
     - 2,426
     - 2,859
   * - Overflow
     - not run
     - not run
     - 0

Open: the 2,859 hold buffers, most of them on scan links between leaf
clusters, crowd detailed routing; the ``scan_en`` budget of the
implementation constraints is tighter than either sign-off mode needs. Both
are the next things to change, ahead of another detailed route, GDS, the
routed views and the first whole sign-off run.

Routed result on moved banks
----------------------------

A later pass (run 9) reached a routed stripe, but only with the banks moved by
a script outside the repository, applied before global routing. As committed,
detailed routing stops with DRT-0255 (no path to a pin) on every pin of banks
6 to 8, and of banks 9 to 11 once those are moved. The cause is in the
floorplan: every bank pin lies 6 nm off the M4 tracks, stacked banks abut so
the top pin of a lower bank is too close to the bank above, and the pins of
banks 0 to 2 lie under a VDD strap on M5. The moves that routed were: every
bank down 0.042 um onto the tracks, 0.096 um between stacked banks, and the
columns shifted by 0.27 to 0.49 um, with the grid rebuilt on the moved banks.
They belong in ``flow/scripts/stripe_macros.tcl`` and are not there yet, so
run 9 cannot be rebuilt from this commit.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off's own extraction
     - Run 9
   * - Setup, slow corner, ``func``
     - +8.9 ps
   * - Hold, fast corner
     - -1.0 ps (one scan link)
   * - Clock latency, register skew (slow)
     - 299 ps, 36.2 ps
   * - Clock-pin slew at typical (limit 60 ps)
     - 35.9 ps
   * - Router and DRC markers
     - 0, 0
   * - Detailed routing
     - 39 to 40 minutes, 7 to 8 iterations

Sign-off of run 9 gave SIGNOFF FAIL. Placement, macros, routing, drc, lvs and
clocks passed. It failed on the one hold path; on 200 supply pins of the spare
gates, which are ``dont_touch`` and so skipped by ``global_connect``; on six
scan ports stitched straight to flip-flops without a port buffer; on the
stripe's configuration, which lacks the ``fakeram7_128x64`` model that its
bench needs and the ``[[crossing]]`` entries of the ring node; and on a
database placed with eight chains against the nine-chain constraints.
