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
