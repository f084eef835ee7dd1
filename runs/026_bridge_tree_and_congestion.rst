The mended top's clock tree and congestion, runs 44 and 45
==========================================================

Runs 42 and 43 (run record 025) left the top of the replay mend at -180.8 ps
with release 1.0's tree and at -59.5 ps with the designed clock structure,
and global routing stopped with 199 and 80 overflows. Runs 44 and 45 find
the tree to keep and the cause of the overflows. Both are trials on
development machines whose logs did not survive the session, so the figures
below are the ones written down while the runs were read, and no report lines
are given.

Run 44, the tree
----------------

Three trees were built on run 42's placement of the top (commit 2ee9610, RTL
of b9c51d8) and timed before the tree step's repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS before repair (ps)
     - TNS before repair (ps)
   * - Release 1.0's, with ``-sink_clustering_max_diameter 20
       -sink_clustering_size 16 -balance_levels``
     - -224.8
     - -89,048
   * - Release 1.0's, every clock gate and leaf driver balanced to the mean
       of its registers (127 gates, 821 leaves)
     - -187.4
     - -76,268.5
   * - Designed clock structure (run 43)
     - -163.8
     - -14,549

The balanced trial still left leaf means from -108.1 to +113.5 ps about the
registers' mean, because the tree builder sizes the gated branches apart from
the free ones. The designed structure held 80% of the flip-flops between
665.2 and 704.7 ps at SS (most 733.5 ps), where run 42's tree spread them
from 585.1 to 705.7 ps (most 847.3 ps). After its repair it left -59.6 ps on
27 endpoints. Commit 7b43147 therefore builds the top with the designed
structure again.

Congestion
----------

The overflows of runs 42 and 43 sat where the channel between stripes 0 and 1
meets the south strip. The second descriptor list lies there (x 121 to
137.8 um) and blocks M1 to M4 up to y 22.7 um, and 560 to 615 nets crossed
the tiles above it, against 300 to 380 above the first list. A trial that
moved the list to x 44 um diverged in global placement (HPWL 6.0e5) and was
dropped. Commit 4312205 puts a soft placement blockage above each list
instead, so that the placer keeps logic out of the routing over them.

Run 45
------

Run 45 builds the top of commit f23b028 (RTL of d581678, the designed
structure, the blockages, and scan chains ordered along the tree before the
tree step's repair) on run 42's stripe views, placement at 8 threads and the
later steps at 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 43,371 cells
   * - Placement
     - global placement diverged and went back to iteration 1139, as the
       placer does; chains 20 x 457 to 458 and one of 88; free-area
       utilisation 34.0%
   * - Tree step
     - -368.2 ps before repair, on ``scan_out`` port paths; -32.7 ps after
       (TNS -117.4 ps), hold +10.0 ps with 235 hold buffers; clock gate
       enables +2.4 ps
   * - Global route
     - 0 overflows, setup -41.5 ps (TNS -352.9 ps, 28 endpoints), hold
       +0.75 ps, 55,990 cells, 7,918 um2, 540,546 um of wire

On the same placement without the tree order, the tree step left -30.6 ps
(TNS -199 ps) and took 2,974 hold buffers, so ordering the chains along the
tree cut the hold buffers by 92%. The reorder ends a chain wherever the tree
walk ends, so some last flip-flops lay far from their ``scan_out`` port,
whose output budget holds in ``func`` too.

Detailed routing of run 45 reached its second pass (23,474 and then 3,675
violations) when the session ended, and nothing later was measured.

A second trial on the same commit gave repair the SLVT cells, with synthesis
kept to RVT and LVT (5,805 LVT and 32 SLVT cells after placement). Its tree
step met every internal path and left -82.4 ps on ``scan_out[56]`` alone,
whose chain ended about 260 um from the port. Global routing gave 0
overflows and 10 failing endpoints (TNS -190 ps). It ended with the session
in detailed routing.

What follows
------------

Two flow changes follow from these runs: each chain of the top ends on its
flip-flop nearest its ``scan_out`` port, and repair at the top may use SLVT
cells, which synthesis still leaves out. Neither run was signed off, and no
hold, DRC or drop figure after detailed routing exists for them.
