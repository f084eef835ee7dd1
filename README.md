# Display bridge receiver and band store

This repository holds the display-link receiver and partial-refresh band store
of a vehicle display bridge, built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).
The top level `bridge` takes one 64-bit link word a cycle, corrects it with a
Reed-Solomon code, descrambles and parses it, and keeps the dirty lines of a
7680 x 1080 panel in a band store spread over four instances of the hardened
partition `stripe`. Lines are replayed in scan order, behind the panel's
tearing pulse, on a 96-bit bus of four pixels a word. The specification is in
`doc/`, starting with its Specification and Interface chapters, and chip
integration starts from its Integration chapter.

![Routed stripe partition: twelve banks in four columns, logic in the channels and the south band](runs/stripe_routed.png)

The RTL is frozen at commit 5010196. It keeps the replay at the link's pace
for every line shape and every sequence of frames that the interface allows,
where the RTL of the first freeze (commit f8ccf23) lost frames of narrow lines
sent at one link word a cycle (review findings R14 and R15), and where the RTL
of commit d581678 hung a later frame after an error cut a line (R16) and lost
a frame right behind narrow lines that opened a band (R17). The fix of R17 is
in the stripe, so the stripe's RTL is no longer that of the first freeze. The
top is built with its designed clock structure, and repair may use SLVT cells.

The mended RTL is not signed off yet. The last layout that finished and
passed sign-off is run 37's, one clean `make signoff` of commit 0f0956b on the
RTL of commit f8ccf23 (run record 022). That RTL still loses frames of narrow
lines sent at one link word a cycle and a frame sent right behind narrow
lines that opened a band (R14, R15 and R17), so its databases and hand-off
views carry both faults. The layout figures below come from run 37. Even then
the design was not signed off as a whole, because the project's clock report
misses the timing plan's 35 ps of skew at both levels (see Status).
Run 48, a clean `make signoff` of the mended RTL, is the furthest that its
top's layout has gone (run record 028, and the row `clean_signoff_mended_rtl`
of `signoff/pending`). Run 50 built and signed off the mended stripe again
(run record 030), and run 51 applied revision B's ECO to that stripe and
signed off revision B's stripe (run record 031).

## Targets and results

Layout figures come from run 37 (commit 0f0956b, the RTL of f8ccf23) unless
the row names another source. Run 34, the run of release 1.0, reads the same
figure in every row that both runs measure. Bench figures come from the RTL
of commit 5010196 (the runs on commit 402c849). Paths through the SRAMs rest on typical-only views
with a 10% derate, so their slack is an estimate.

| Target | Required | Measured | Check, run |
| --- | --- | --- | --- |
| Core clock, stripe | 941.176 ps, both modes | setup +8.3 ps (`func`, SS), hold +12.7 ps (FF) | sign-off, run 37 |
| Core clock, top | 941.176 ps, both modes | setup +5.8 ps (`func`, SS), hold +8.5 ps (FF) | sign-off, run 37 |
| Flat timing, top with its stripes | at least 0 | setup +5.8 ps, hold +1.6 ps at FF (revision B +5.5 ps and +1.8 ps) | `make flat-timing`, `make flat-timing-revb`, run 37 |
| Pick loop | closes in one cycle | +8.3 ps into the bank pins at SS | `make report-pick`, run 37 |
| Link throughput | no stall, full-width 16-line update | `link_stall_cycles` 0 | bench `workload` |
| Replay pace | every line shape at one link word a cycle, no frame lost | every line and frame on the bus, `LINK_STALL` 0, `OVERRUN` 0 (one group a line full height; two groups; narrow frames back to back; a frame behind narrow lines that opened a band, in every stripe, with narrow lines of 1 to 40 groups) | bench `pace` and `seam` |
| Frames after an error | every later frame replayed whole and counted | both parts of the next frame on the bus and `FRAMES_DONE` counts it, after a cut in stripe 1 or 2 with later first parts in each later stripe | bench `cut` |
| Throughput over FIFO depth | 8 to 24 words | `workload`, `pace`, `seam`, `narrow` and `cut` pass at 8, 16 and 24, 0 stall cycles in `workload` | `make sweep SWEEP_TESTS="workload pace seam narrow cut"` on commit 402c849 |
| Replay latency | at most 10 cycles | 8 cycles; a full-width line with all four parts waiting takes 1,920 bus cycles | Replay path chapter, cycle table; bench `panel60` |
| Cycle-exact match | the frozen RTL over the whole bench | LOCKSTEP PASS against commit 5010196 over all twelve runs | `make lockstep`, in CI |
| Cells, stripe | about 20,000 | 10,477 after synthesis, 13,258 routed | sign-off, run 37 |
| Cells, top | about 15,000 | 23,221 after synthesis, 27,565 routed (RTL of f8ccf23); 44,097 after synthesis on the RTL of 5010196 | sign-off, run 37; run 46 |
| Cells, whole bridge | about 95,000 | 65,129 after synthesis, 80,597 routed (RTL of f8ccf23) | sign-off, run 37 |
| Utilisation, stripe | 56% | 57.7%, within the check's 3-point band | `make check-final`, run 37 |
| Utilisation, top free area | 56% | 24.7%, known miss (review finding R13) | `make check-final`, run 37 |
| Aspect ratio, channels | stripe 1.2:1, top 3:1, channels at most 10 um | 1.20:1, 3.00:1, 9.77 um | `make check-final`, run 37 |
| Scan chains | about 500 flip-flops, one clock each | stripe 8 x 473 to 474 and 82, top 10 x 457 to 458 and 88 | `make check-final`, `make scan-check`, run 37 |
| SLVT share | at most 28% a level | 0% at both levels | `make check-final`, run 37 |
| Static IR drop, stripe | 0.5% of the 3% | 0.25% (VDD), 0.24% (VSS) | sign-off, run 37 |
| Static IR drop, top | 2.5% of the 3% | 2.33% (VDD), 2.21% (VSS), both levels together 2.58% and 2.44% | sign-off, `make ir-sum`, run 37 |
| Routing layers | stripe M1-M6, top to M7, power M8/M9 | as required, DRC and LVS pass at both levels | sign-off, run 37 |
| Clock skew | 35 ps (timing plan) for setup at SS; 24 ps for hold at FF (Verification chapter) | launch and capture pairs, with the derates: setup up to 79.9 ps within the stripe, 181.6 ps within the top and 172.9 ps across the stripes' edges; hold up to 46.4, 99.3 and 94.4 ps; misses | `make clock-report` of commit 552ff87 on run 37's files |
| Coverage | 90% lines and branches | 99.3% lines, 99.4% branches | `signoff run signoff/bridge.toml --only coverage,mutants` on commit dbc5402 (the RTL of commit 5010196) |
| Mutants | 85% of 30, 70% of 20 | top draw 29 of 30 and 20 of 20 (survivor 28 changes no port, `make equivalence`); stripe draw on the first freeze's stripe 28 of 30 and 15 of 20, and 29 of 30 and 19 of 20 with the stripe bench that its sign-off counts (`--release` does not) | top: the same run; stripe: sign-off, run 37 |

## Revisions

Revision B adds the write pick's takeover rule (specification, section
Revision B) as the patch `eco/revb.patch` on the RTL of revision A. Its stripe
is a functional ECO on the routed revision A stripe, with the outline, pins,
macros and clock tree frozen, and its top is the revision A top around it.
The figures below come from run 37.

| Target | Required | Revision A | Revision B |
| --- | --- | --- | --- |
| Sign-off, stripe and top | SIGNOFF PASS | PASS (run 37; release 1.0 with `--release`, run 34) | PASS (run 37; release 1.0 with `--release`, run 34) |
| Setup (`func`, SS) and hold (FF), stripe | at least 0 | +8.3 ps, +12.7 ps | +6.6 ps, +10.9 ps |
| Setup and hold, top | at least 0 | +5.8 ps, +8.5 ps | +5.8 ps, +8.5 ps |
| Cells added or moved by the ECO | at most 250 | | 54 added, 0 moved |
| New flip-flops | six, on existing clock leaves and scan chains | | six spare flip-flops on ungated `clk` leaves, in chains 1 and 2 |
| Frozen pins, outline, clock tree | unchanged from revision A | | pass (sign-off `frozen`) |
| Hand-off views | all present | 24 of 24 | 24 of 24 |

On the RTL of commit 5010196, revision B's stripe of run 51 (commit 807d653
on run 50's stripe) passed sign-off on its own: setup +8.6 ps, hold +9.6 ps,
149 cells added or moved, frozen pins, outline and clock tree (run record
031). Its top has not been built.

No traffic that the interface allows makes a write wait 16 cycles, so the
rule never acts on the bench. It is checked by SBY proofs on the changed RTL
and by a directed stripe bench outside the interface (`make revb-check`).

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (the proofs),
`patch`, Python 3, and for `make model` the Debian package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants; the four-state reset simulation; the lockstep run; revision B's configurations, bench runs and proofs; the equivalence proofs; the bench on a planted wrong logarithm entry, which must fail; the queue fill; the stripe through placement with its checks; the top's synthesis; `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels of both revisions to GDS, signs off each, and runs the own checks, flat timing of revision B's top and the hand-off. With `NUM_CORES=14 STRIPE_NUM_CORES=14 JOBS=4 TOP_JOBS=7` a clean run took 5 h 34 min on 15 cores on the first freeze's RTL (run 37). On the mended RTL the stripe takes about 4 h at 10 threads (run 48), and the top's detailed route takes several hours, so a run spans several stops. `SIGNOFF_RESUME=1` goes on after a stop and skips the steps that passed with the same files |
| `make stripe-final`, `make bridge-final` | A level from placement to its routed, repaired database and GDS under `build/`, and `make stripe-views` the stripe's LEF and Liberty for the top |
| `make stripe-revb-final`, `make bridge-revb-final` | Revision B's functional ECO on the routed revision A stripe, and the revision A top merged with it |
| `make own-checks` | `check-final`, `ir-sum`, `flat-timing`, `cg-enables`, `report-pick` and `clock-report` on the final levels |
| `make scan-check`, `make xcheck`, `make xcheck-gates` | The scan shift through every chain, and the four-state reset simulation on the RTL and on the final netlists |
| `make bench`, `make sweep`, `make lockstep` | The bench's twelve runs; the workload (or the runs in `SWEEP_TESTS`) at three FIFO depths; the cycle-by-cycle comparison with the RTL of commit 5010196 |
| `make revb-check`, `make equivalence`, `make queue-depth` | Revision B's bench runs and proofs, the proofs that two top mutants change no port, and the fill of a write queue to seven and eight entries |
| `make handoff` | Every hand-off view of both revisions and levels into `build/handoff`, with a manifest |
| `make images`, `make model`, `make cases` | The layout pictures in `runs/`, the Murphi models (outside CI), and the bench's cases from the reference model |

Each own check has a bad input in `tests/faults/` on which it fails, and the
README there gives the commands. `build/` is a link to a folder under
`/var/cache` on the development machine, made by hand. A fresh checkout makes
it a plain folder.

## Trial scripts

Seven trials stand in `runs/`, outside the build and CI, none of them in the flow as written.
Each applies to the commit that its run record names.

| File | Applies to | Run record |
| --- | --- | --- |
| `runs/010_stripe_scan_order.patch` | the stripe flow of commit 939892d (`git apply`) | 010 |
| `runs/015_bridge_tree_trial.patch` | the top flow of commit 1cbd860 (`git apply`) | 015 |
| `runs/016_threshold_trial.tcl` | run 23's routed top (commit 1cbd860), as a flow `RUN_SCRIPT` | 016 |
| `runs/017_def_reroute_trial.patch` | the top flow of commit 087f216 (`git apply`) | 017 |
| `runs/029_stripe_corridors_trial.patch` | the stripe flow of commit daa9b6d (`git apply`), written by `git diff daa9b6d 843caa5` on the stripe's files | 029 |
| `runs/030_revb_estimate_trial.patch` | revision B's stripe ECO of commit 88dafa0 (`git apply`), written by `git diff 88dafa0` on `flow/scripts/stripe_revb_eco.tcl`; commit 807d653 keeps its estimate and replaces its incremental global route by a whole one | 030, 031 |
| `runs/031_top_padding_m2_trial.patch` | the top flow of commit 807d653 (`git apply`); trial t5 had all but its M2 line, trial t6 all of it | 031 |

## Releases

| Release | Commit | Databases | `signoff run --release` |
| --- | --- | --- | --- |
| 1.0 | 74bb9b7 | run 34 | SIGNOFF PASS on `stripe`, `stripe_revb`, `bridge` and `bridge_revb` |

Run 34 was resumed across several commits (run record 023). Run 37 repeated
it from a clean clone of one commit and read the same figures, but was not
signed off with `--release`, so release 1.0 stays commit 74bb9b7. Both carry
the RTL of the first freeze, which loses frames of narrow lines at one link
word a cycle.

## Status

Closed: the specification, models, bench and RTL, with the replay mended to
keep the link's pace and to replay every frame after an error (RTL freeze
5010196, review findings R14 to R17); both levels of both revisions to GDS
on the first freeze's RTL, each SIGNOFF PASS in one clean `make signoff`
(run 37); revision B's patch, proofs and ECO; the lockstep match, scan and
reset simulations; flat timing and the outline, IR sum, clock gate and pick
loop checks; the hand-off views and the integration guide.

Open, each a row of `signoff/pending` with its figure:
- `clean_signoff_mended_rtl`: no `make signoff` has passed on the RTL of
  commit 5010196. In run 48 (run record 028) the mended stripe missed
  sign-off on the cell record alone (setup +3.8 ps, hold +7.5 ps, 27 checks
  passed), and the record was renewed from that build. The top left
  -142.9 ps on five `scan_out` ports after its tree step, and its global
  route stopped with GRT-0116 in the step that takes scan outputs from their
  flip-flops. Flat timing, the netlist simulations and the hand-off were
  not run. The top's
  chains now end beside their ports after the tree order, and the scan
  output step passed in trials t3 and t4 (run record 029). The top's
  detailed route has not been run to its end. Its first pass leaves about
  20,600 to 25,700 violations, nearly all on M2 to M4 and their vias, spread
  along the whole strip. In trial t5 (run record 031: one site of padding
  around each cell, on the final stripe views) four passes took that to
  3,625, 2,630 and 109 violations in 2 h 58 min at 7 threads, where run 46's
  fourth pass had not ended after about 4 h. The scan output step's
  incremental route stopped t5's first global route with GRT-0116, as it
  had run 48's, on nets between two channels that cross a stripe. Run 50
  (run record 030) built the stripe of commit 88dafa0
  again at 10 threads and signed it off (SIGNOFF PASS, setup +3.8 ps, hold
  +7.5 ps). Run 51 (run record 031) applied revision B's ECO of commit
  807d653 to that stripe and signed it off (SIGNOFF PASS, setup +8.6 ps,
  hold +9.6 ps, 149 cells added or moved), and its record is renewed.
- `stripe_clock_skew` and `bridge_clock_skew`: launch and capture pairs miss
  the timing plan's 35 ps at SS and 24 ps at FF at both levels (run 37's
  files). Three stripe trees and five top trees missed it, the designed
  structure of runs 38 to 41 among them.
- `clock_structure_flow`: the top's designed clock structure, which the
  build uses, missed sign-off in run 38 and did not reach it in run 41. On
  the mended top it reached global route with no overflow (runs 45 and 46),
  and no routed top of it has been measured.
- `bridge_free_area_utilisation`: 24.7% of the top's free area against 56%,
  which no outline of about 3:1 around four 1.2:1 stripes can reach (review
  finding R13).
- `revb_rule_unreachable`: revision B's rule cannot act under legal traffic,
  so proofs check it instead of the bench.

Known weaknesses:
- The top keeps 5.8 ps of setup, and 1.6 ps of hold on a path out of stripe 2
  in flat timing, where sign-off on the stripes' views reads 8.5 ps (run 37).
- The read mark works in whole bank rows, so a write two bands ahead waits
  for up to five words that were already read. No bound is derived for the
  dispatcher's hold of a band three ahead; no bench run or long random run
  met it.
- Case 6 of bench run `cut`, which catches a wrong take-back of stripe 2's
  count, rests on a gap of a few cycles between the walks' ends. A change of
  walk timing could let that fault pass unseen.
- The Murphi models still hold the stripe's band hold until the seam, and
  their message model has a single walk, so they show neither the read mark
  nor the take-back.
- A walk's take-back after a cut line is decided two cycles after the
  abort, and rests on the walks still at the cut line not ending sooner.
- A walk takes five cycles for each descriptor, so a frame of many
  single-line descriptors is walked slower than its lines arrive. The host's
  rule of one list in use bounds the lag to a frame. Three back-to-back
  frames of 120 single-line descriptors lose nothing (bench `pace`), but no
  bound for a longer run of such frames is derived.
- The top's own logic grows from 23,221 cells after synthesis to 44,097 with
  the five walks and the merge's 32 held words, each walk keeping its own
  copy of the descriptor's clip and widths.
- `u_stripe0/ring_clk` sees 91.9 ps of slew at FF (run 34), which the
  stripe's views, written with an ideal edge, do not model.
- The top's tree step leaves its registers 25.7 ps (SS) and 38.4 ps (FF)
  ahead of the stripes' (run 34), since its delay chain is too coarse. It
  measures and changes branches in one pass, so a branch measured after a
  sibling's change reads up to 100 ps early (run record 015).
- The top's first routed repair keeps a stale view of the nets that it
  splits. Its threshold swaps stop the flow when they lower hold below 5 ps,
  instead of undoing the swap.
- The routed repairs and revision B's patch route every signal net again.
  On run 37's top that took about 40 minutes each. On the mended top the
  detailed route's first pass alone takes 45 to 80 minutes, since 91% of
  the top's cells stand in the 30 um strip under the stripes (run records
  028 and 031). No routed mended top exists yet.
- The placer puts connected logic of the top in two channels between the
  stripes, whose nets then cross a stripe in the global route's first tries
  (run record 031).
- A top chain whose share of the tree walk lies far from the scan ports
  ends on another share's flip-flop beside its port, and the two links that
  the move makes join leaves of the tree, which the tree step's hold repair
  pays for (run record 029). The scan output step after global route routes
  its changes incrementally, without the extra iterations that remove
  overflow: it stopped the global route of run 48 and of trial t5 with
  GRT-0116, and passed in trials t3, t4 and t6.
- Revision B's ECO repairs its patch on wires estimated from placement for
  the nets whose pins changed; the routed wires read worse (-6.8 ps of setup
  after the route in run 51, mended by threshold swaps), and the swaps keep
  footprints and cannot mend slew (run records 030 and 031). In run 51 the
  swap step's own session read -945.5 ps after its first round while the
  database it wrote reads +8.6 ps, so its swaps were judged against a wrong
  figure.
- Equal results at 6, 12 and 14 threads (runs 34, 36 and 37) are a
  comparison, not a proof (run record 023).
- Mutants that survive the bench are listed in the Verification chapter.
