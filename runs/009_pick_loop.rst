Pick loop with revision B
=========================

The pick loop runs from the sequencer's read enables and read band through the
write queue's pick to the pins of the twelve banks, and back into the queue's
valid bits and credit. On the final stripe of run 13, ``make report-pick``
reads it at the slow corner in ``func``:

.. code-block:: text

   report-pick: stripe func slow: bank pins 1: +14.7 ps, read_enable[9]$_SDFF_PP0_/QN to u_bank_array.store[9].u_bank.u_macro/wd_in[12]: pass
   report-pick: stripe func slow: bank state to queue 1: +262.2 ps, read_band[1]$_SDFFE_PP0P_/QN to u_write_queue.valid[3]$_SDFFE_PP0P_/D: pass

Revision B (``eco/revb.patch``) adds ``wait_count`` to the queue, counted from
the pick's refusal of the oldest entry, and ``level_high`` to the output FIFO,
and holds the sequencer's ``issue`` on a takeover. Synthesis gives 10,499 cells
against 10,489 and 3,879 flip-flops against 3,873. None of the pick's own
expressions change, so the path into the bank pins keeps its logic, but the
netlist around it is mapped and placed again.

Trial
-----

The patched stripe was taken through placement with the stripe's own flow
(``flow/stripe/config.mk``, commit 500874d, unchanged for the stripe since
749db20), with ``VERILOG_FILES`` pointed at ``build/revb/rtl``, ``WORK_HOME``
in a scratch folder and ``NUM_CORES=2``. Revision A was placed again in the
same way as a control. Its placed database is identical to
``build/stripe/placed.odb`` (SHA-1 ``3cd992206f71a35c409e``, first 20 digits),
so that database is the like-for-like reference.

Both databases were read with the slow libraries, parasitics estimated from
placement with the platform's layer values, and the netlist and SPEF written
out. The unchanged queries of ``scripts/report_pick.tcl`` then ran on each. A
placed database has no clock tree, and the project's timing loader propagates
the clocks, which gives the unbuffered clock net 2.5 ns of latency:

.. code-block:: text

   report-pick: stripe func slow: bank pins 1: -1825.1 ps, u_write_queue.entry_bank[41]$_DFFE_PP_/QN to u_bank_array.store[2].u_bank.u_macro/wd_in[11]: FAIL

The trial therefore reads the constraints as before the tree and keeps the
clocks ideal, as the flow's own placement report does. The flow's report
agrees, with a worst slack of 15.05 ps for revision A and 6.82 ps for
revision B (``3_detailed_place.rpt``), both on the pick loop.

To see past placement, revision B was also taken through the clock tree and
global routing (``flow/stripe/route.mk``, ``NUM_CORES=1``). Revision A's
databases of those stages are run 13's, made from the same placement. The
project's report then ran unchanged, clocks propagated, on both revisions'
databases with parasitics estimated from placement. The flow's own figures at
global routing use its global route parasitics and
``constraints/stripe/flow.sdc``.

.. list-table::
   :header-rows: 1

   * - Stage and reading, worst setup slack at SS
     - Revision A
     - Revision B
     - Change
   * - Placed, ideal clocks, into the bank pins
     - +15.0 ps
     - +6.8 ps
     - -8.2 ps
   * - Placed, ideal clocks, bank state into the queue
     - +253.2 ps
     - +243.1 ps
     - -10.1 ps
   * - Clock tree after its repair, placement wires, into the bank pins
     - +1.8 ps
     - -12.7 ps
     - -14.5 ps
   * - Clock tree after its repair, placement wires, bank state into the queue
     - +274.6 ps
     - +229.1 ps (into ``wait_count[1]``)
     - -45.5 ps
   * - Global route, flow, before its setup repair
     - -26.7 ps, 114 endpoints
     - -47.4 ps, 157 endpoints
     - -20.7 ps
   * - Global route, flow, after setup and hold repair
     - -1.51 ps
     - -2.15 ps
     - -0.64 ps
   * - Global route after its repair, placement wires, into the bank pins
     - +4.5 ps
     - -17.2 ps
     - -21.7 ps
   * - Sign-off (run 13), into the bank pins
     - +14.7 ps
     - not run
     -

Placed, the revision B loop has 6.8 ps left into the bank pins and 243.1 ps
into the queue, so it does not miss. The worst path starts at ``read_band[1]``
and ends at a data pin of bank 10 in both revisions. Revision B reaches the
pick's select buffer at 518.8 ps against 488.2 ps, because the band compare and
the pick are mapped to other cells, and it takes 332.6 ps from there to the pin
against 354.9 ps. The takeover's own paths have ample room. The worst, from
``wait_count[4]`` through ``issue`` into the request queue, has +268.4 ps.

Past placement the readings spread. With global route wires, the flow reads
revision B 0.64 ps below revision A after its repairs. On placement estimates
the project's report reads -17.2 ps, on a path into an address pin of bank 3
that passes two hold buffers (121.5 ps) inserted at global routing. Run 13 went
from -1.51 ps at global routing to +14.7 ps at sign-off, after detailed
routing, extraction and its hold repair. The trial does not show a miss, so the
pick is not restructured and ``rtl/`` stays at revision A. Revision B takes
about 8 ps of the loop's margin at placement, and a routed run of revision B is
needed before its sign-off figure can be stated.

Cycle match
-----------

Both lockstep runs compare the pick vector, the bank pins, the read enables and
rows and every output of the four stripes and of the bridge in every cycle
against commit f8ccf23:

.. code-block:: text

   lockstep: building build/revb/rtl against f8ccf23
   lockstep: test=workload: 57588 cycles compared, 57377 out of reset
   lockstep: test=panel60: 161330 cycles compared, 161119 out of reset
   lockstep: 8 runs, 0 failed, 95 s
   LOCKSTEP PASS

``make lockstep`` on ``rtl/`` passed in the same way, with the same 530,890
cycles over the eight runs (521,743 out of reset), so ``rtl/`` still behaves as
commit f8ccf23. The run with ``LOCKSTEP_RTL=build/revb/rtl`` above shows
revision B matching revision A cycle for cycle over the whole bench, which is
the path match of the document "Write pick against revision B" seen on the
bench's traffic. ``make revb-bench`` passed with a longest wait of 1 and no
takeover in the eight runs, and its directed stripe bench reached the takeover
once. ``make revb-formal`` passed its seven tasks, ``port_bound`` among them,
which proves ``wait_count`` at most 2 at the stripe's ports.

These runs used the bench of the working tree, whose ring case and checks in
``tb/bridge_tb.sv`` held changes not yet committed. Its ring run compares
115,473 cycles, against 104,178 in an earlier lockstep run of the day
(``build/lockstep``, 15:45 UTC), and the other seven runs compare the same
numbers of cycles in both.

``make lockstep-fault`` was run beside these, and the lockstep run fails as it
should on the reordered free-slot search, in all eight runs:

.. code-block:: text

   LOCKSTEP FAIL cycle 966 (909.647 ns) u_stripe0.u_write_queue.pick: current 80, frozen 1

Tools
-----

.. code-block:: text

   Yosys 0.69, OpenROAD 26Q2, OpenSTA 3.1.0, Verilator 5.046

Not checked
-----------

Revision B was not routed, extracted or signed off, so the figures past
placement are estimates. The flow's hold repair at global routing ended at
+8.7 ps for revision B against +10.0 ps for revision A (both asked for 20 ps), and
hold was not read further. The shift mode and the fast corner were not read for
the pick loop. Revision B's clock tree and global route ran on one core, and
whether the repairs give the same result on more cores was not checked. The
ideal-clock reading and the estimates of the later databases come from scratch
scripts that are not in the repository. The lockstep runs and the revision B
bench cover only the bench's traffic, and the proofs only what their
assumptions allow.
