Clean make signoff of the mended RTL, runs 47 and 48
====================================================

Run 46 (run record 027) left the stripe of the RTL frozen at commit 5010196
1.0 ps short of setup after its routed repair, and the top at global route
with ``scan_out[56]`` at -37.4 ps. Three flow changes followed, and runs 47
and 48 are clean ``make signoff`` runs that carry them. Neither finished: a
stop ended run 47 in the stripe's routed repair, and run 48 went as far as
this record states.

Flow changes
------------

**Stripe routed setup margin.** The routed repair swaps thresholds and sizes
cells, and the new routes of every signal net then move the worst setup
slack. In run 46 the repair reached +9.85 ps at a margin of 10 ps, and the
rerouted stripe read -1.0 ps in the flow's extraction and in sign-off, a loss
of 10.9 ps. Commit 64dc16e sets the margin to 20 ps.

**Scan outputs after global route.** The last flip-flop of chain 56 also
drives functional loads. Global route's repairs buffered that net, and its
``scan_out`` buffer ended up behind two repair buffers and five wire buffers
that ran about 220 um out to the functional loads and back. Commit 20b96cd
adds a step after global route that walks back from each ``scan_out`` port
buffer through repair buffers to the chain's last flip-flop and, where that
flip-flop stands within 60 um of the port buffer, feeds the port buffer from
the flip-flop's own net. On run 46's global route database, in a trial on a
development checkout:

.. list-table::
   :header-rows: 1

   * - Figure (global route, run 46's database)
     - Before
     - After
   * - ``scan_out[56]`` setup slack
     - -36.2 ps
     - +194.3 ps
   * - Worst setup slack, TNS
     - -37.4 ps, -39.6 ps
     - -2.0 ps (``high_next[14]`` of a control register counter), -2.16 ps
   * - Worst hold slack
     - +0.19 ps
     - +0.19 ps
   * - Scan outputs taken past repair buffers
     - 
     - 8 of 21, past 2 to 13 buffers each (38 buffers removed)

**Kept stages of the top.** Commit 8e52a5a splits ``bridge-final`` into
seven stages (tree and global route, detailed route, three repairs and two
extractions). Each stage notes a digest of the files that it reads when it
ends and is kept while they stay the same, so that a run that a stop cut
short goes on from the last stage that ended. It was tried on a scratch make
file (a stage ran again after an input change and after a failed run, and
was kept otherwise). No stop has yet cut a top stage of a real run.

Run 47
------

Run 47 started at 04:19 on commit 20b96cd in a clean clone with an empty
home directory, ``NUM_CORES=14 STRIPE_NUM_CORES=8 JOBS=4 TOP_JOBS=7``. The
stripe at 8 threads repeated run 46 up to global route (hold +10.51 ps).
Detailed routing ended with 0 violations after about 2 h 15 min. The routed
repair began at -20.77 ps, reached +19.85 ps (RSZ-0062), left hold at
+8.51 ps, added 3 cells, changed 121 and touched 241 nets, and then routed
13,657 nets again. The stop ended the run during that route, and the
machine's build folder did not survive it, so these figures are the ones
written down while the run was read, and no report lines are kept.

Beside it, run 46's top was carried on from its global route database (its
flow of commit 402c849, without the scan output step) at 7 threads.
Detailed routing went slowly:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 24,267
     - about 50 min
   * - 1
     - 3,714
     - about 1 h 40 min from the start
   * - 2
     - 2,850
     - 
   * - 3
     - not reached
     - still running about 4 h from the start

Run 37's top, on the RTL of the first freeze, took 2 h 59 min at 14 threads
for its tree, global and detailed route and all three routed repairs together
(run record 022). The mended top has about twice its logic, and its detailed
route, which each routed repair of the top repeats, is now the longest step
of ``make signoff``.

Run 48
------

Run 48 started at 15:18 on commit ce70b68 in a clean clone with an empty
home directory and an empty build folder, ``NUM_CORES=14
STRIPE_NUM_CORES=10 JOBS=3 TOP_JOBS=7``. Commit ce70b68 changes only
comments of the stripe's flow after 8e52a5a. Once the stripe's views had
passed (19:21), the run was stopped and resumed with ``SIGNOFF_RESUME=1`` on
commit 27685b1, which changes only comments of the top's flow, so the stripe
fingerprint stayed 58e8082d92ad1796 and both stripe build steps were kept.
The stripe's stages, from ``scripts/stage_table.py``:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC
     - Cell area (um2)
     - Cells with taps
     - Wall time
   * - detailed placement
     - +2.2
     - 0.0
     - +5.0
     -
     - 2,353.9
     - 14,470
     - 0:02
   * - clock tree
     - -228.5
     - -7,800.2
     - -343.6
     -
     - 2,563.4
     - 15,159
     - 0:08
   * - global route
     - -17.7
     - -21.3
     - -0.7
     - overflow 0
     - 2,661.9
     - 16,183
     - 0:10
   * - detailed route
     -
     -
     -
     - 0
     -
     -
     - 1:43
   * - routed repair and its route
     - +3.8
     - 0.0
     - +4.0
     - 0
     - 2,664.2
     - 16,186
     - route 1:38

Detailed routing took 8,576, 1,683, 1,446, 84, 13, 12, 12 and then 0
violations. The routed repair read the routed stripe as run 46 did and
repaired setup to its new margin::

  worst slack max -20.77
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max 19.85
  [INFO RSZ-0032] Inserted 1 hold buffers.
  worst slack min 8.51
  [INFO FLW-0971] Repair added 3 cells, changed 121 and touched 241 nets
  [INFO FLW-0975] Rerouting 13657 nets

The route after the repair went through 8,751, 1,590, 1,385, 74, 3, 3 and 0
violations in 1 h 38 min, and the rerouted stripe read +3.79 ps of setup in
the flow's own report, 16.1 ps below the repair's figure. The margin of
20 ps thus held, with 3.8 ps to spare, where 10 ps had not.

The stripe's sign-off (``signoff run signoff/stripe.toml``, 3 jobs beside the
top) failed on the cell record alone::

  FAIL  record       17 of 18 items passed, 0 s
          fail synth_cells: 10721, recorded as 10477 (within 210)
  figures: ... synth_cells=10721 ... cell_area_um2=2583.3 wire_length_um=1.8897e+05
    power_mw=74.811 period_ns=0.94118 setup_slack_ns=0.003793 hold_slack_ns=0.007455
    timed_endpoints=17686 ...
  SIGNOFF FAIL stripe (not signed off): 27 passed; failed: record; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, the bench with ``pace``, ``seam`` and ``cut`` on
the RTL and the netlists among them, and setup at +3.8 ps and hold at
+7.5 ps. The 10,721 cells are the mended stripe's (the read mark); the
record still held the first freeze's stripe. A separate ``signoff run
signoff/stripe.toml --record`` on the same build, on commit 27685b1, renewed
the stripe's rows of the run table::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The picture ``stripe_routed_run48.png`` shows run 48's final stripe, written
by ``scripts/layout_image.tcl`` at 4,000 pixels and reduced to 1,000 with
ImageMagick.

A run that writes the record does not compare it, so the stripe counts as
signed off only once ``make signoff`` passes it against the renewed
table. Revision B's stripe ECO started
at 19:56 beside the top and was cut short by the stop.

The top was placed at 14 threads on the stripe's final views (placement
repair to +0.17 ps, chains of 459 and 460 flip-flops). Its tree step read
-584.8 ps before repair and left -142.9 ps after it (TNS -250.9 ps, five
endpoints, all ``scan_out`` ports, ``scan_out[36]`` the worst), with hold
+10.04 ps and 387 hold buffers. The tree step orders each chain along the
tree, and its own report shows that the chain ends then lie far from their
ports again::

  [INFO FLW-0946] Chain 36 ends on part_line\[4\]$_DFFE_PP_, 84.4 um from its port
  [INFO FLW-0946] Chain 37 ends on send_data\[204\]$_DFFE_PP_, 100.2 um from its port
  [INFO FLW-0946] Chain 43 ends on u_stripe_merge.held_data\[26\]\[17\]$_DFFE_PP_, 233.1 um from its port

A scan output's budget leaves the chain end half the period from the
registers' mean clock arrival, which a wire of 100 to 230 um through wire
buffers does not meet. Placement ends each chain on its flip-flop
nearest the port, and the tree order undoes that. The next flow change is
to keep that end through the tree order.

Global route then stopped the top. Its own route ended with 0 overflows,
and the repairs after it passed their incremental routes, but the scan
output step's incremental route did not::

  [INFO FLW-0906] Took 6 scan outputs from their flip-flops and removed 30 buffers
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  signoff: build step bridge-final failed: make --no-print-directory bridge-final NUM_CORES=14

The step's incremental route runs without the extra iterations that remove
overflow, and the first route had needed them: its report after five
iterations lists 671 places where three nets cross tiles of zero
horizontal capacity over stripe 1. The step that 20b96cd added had passed on run
46's database and on trial t2, but not here.

Two changes to the step were tried on run 48's tree database in a scratch
checkout, each taking global route again at 8 and 12 threads. With
``-allow_congestion`` on the step's incremental route, the route ended with
a warning (GRT-0115) instead, and the top read -50.41 ps of setup (TNS
-50.46 ps) and +0.25 ps of hold, but the guides would carry the overflow
into the detailed route. With a whole global route of every net in place of
the incremental one, the route cleared its overflow, but the new routes
moved the clock and the repaired nets, and the top read -34.16 ps of setup,
-1.64 ps of hold (TNS -303.86 ps), and a clock gate enable 2.4 ps short,
which stops the flow (FLW-0992). Neither change is in the flow. The step
must take its scan outputs without routes over the stripes, or before
global route's repairs, and that is the next change to judge at global
route.

Where the top's detailed route spends its time
----------------------------------------------

To see why the top's detailed route converges so slowly, a trial (t2) built
the top of commit 27685b1 beside run 48 at 5 threads, on views of run 48's
placed stripe and with port clock arrivals taken from run 48's stripe at
global route (estimated wires, not the routed extraction). With these views
the tree step left a clock gate enable 3.4 ps short, so the trial turned
that stop into a warning in its own checkout only. The scan output step took
8 of 21 scan outputs from their flip-flops and removed 36 buffers. Global
route gave 0 overflows. Detailed routing's first pass, at 5 threads beside
the stripe's route, took 1 h 18 min and left 24,753 violations, as run 46's
top had (24,267)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    441      0    243      0     42      0      5      0
  EOL                  0   1148      0    243      0    206      0     21      0      6      0      1
  Metal Spacing       25    540      0   1945      0    770      0     85      0     40      0      1
  Recheck             15   3692      0   2377      0    648      0     99      0      8      0      1
  Short                0   2074     79    581     33    745     31    104      5     87      0      0
  eolKeepOut           0   6378      0    842      0   1027      0    141      0     21      0      3

The trial was then stopped. Its global route database shows the cause.
The stripes cover the die from y = 31 um upwards and block M1 to M6, so the
top's logic has the strip of about 30 um along the south edge, the three
channels of 10 um and the two margins of 8 um at the die's ends. Of the
top's 8,035 um2 of cells (without taps and fill), 7,303 um2, or 91%, stand
below y = 40 um. In 20 um tiles along the strip, cells fill 160 to 230 um2
of each 400 um2 tile at y 0 to 20 um and about 100 um2 of each 220 um2 at
y 20 to 31 um, with 5,500 to 7,500 pins a tile, while the channel and
margin tiles hold 1 to 60 um2. The mended top has about twice the logic of
run 37's in the same strip (44,097 cells after synthesis against 23,221),
and the violations lie in the lowest layers, where these pins are reached.
Global route's capacity model sees no overflow there, but the detailed
router does not converge within an hour a pass.

The next step is to lower the strip's pin density at its cause, in the
floorplan and placement settings of the top. Whatever is tried should be
judged on the detailed route's first passes of a trial like this one.

