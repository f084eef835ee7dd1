# Display bridge receiver and band store

This repository holds the display-link receiver and partial-refresh band store
of a vehicle display bridge, built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).
The top level `bridge` takes one 64-bit link word a cycle, corrects it with a
Reed-Solomon code, descrambles and parses it, and keeps the dirty lines of a
7680 x 1080 panel in a band store spread over four instances of the hardened
partition `stripe`. Lines are replayed in scan order, behind the panel's
tearing pulse, on a 96-bit bus of four pixels a word. The specification is in
`doc/` (start with `doc/specification.rst` and `doc/interface.rst`).

![Routed stripe partition: twelve banks in four columns, logic in the channels and the south band](runs/stripe_routed.png)

Both levels of both revisions pass sign-off: run 34, `make signoff` in a
clean clone resumed with `SIGNOFF_RESUME=1`, gives SIGNOFF PASS for
`stripe`, `stripe_revb`, `bridge` and `bridge_revb` (run records 019 and
020). Its stripes were built on commit e23a446 (run 28) and its top on
commit 69703d5, which buffers each stripe's clock pin at the top; every
sign-off step and own check ran on commit 74bb9b7. Release 1.0 is commit 74bb9b7 with run 34's
databases: `signoff run --release` passes on all four configurations. Flat timing
of the top with its stripes now passes for both revisions. The own checks
miss the timing plan's clock skew at both levels and the top's free-area
utilisation (review finding R13), each in `signoff/pending` with its
figures (see Status). The RTL is frozen at commit f8ccf23.

Run 37 is one uninterrupted `make signoff` from a clean clone of commit
0f0956b, every step on that one commit: SIGNOFF PASS for `stripe`,
`stripe_revb`, `bridge` and `bridge_revb`, the hand-off, and the own checks
with only the pending clock skew misses failing, in 5 h 34 min on 15 cores
(run record 022). It repeats run 34's figures figure for figure.

## Targets and results

Figures come from run 34 (the stripe of commit e23a446, the same as runs
22 and 28, and the top of commit 69703d5), or from the run named in the row.
Run 37, the clean run on commit 0f0956b, reads the same figure in every row
marked run 34 that it measures (sign-off, `make check-final`, `make ir-sum`,
`make flat-timing`, `make report-pick`, `make clock-report`; run record 022).
SRAM timing rests on typical-only views with a 10% derate, so paths through
them are estimates.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Core clock, stripe | 941.176 ps, both modes | setup +8.3 ps (`func`, SS), hold +12.7 ps (FF) | sign-off, run 34 (run 22 again) |
| Core clock, top | 941.176 ps, both modes | setup +5.8 ps (`func`, SS), hold +8.5 ps (FF); flat timing across the stripes setup +5.8 ps, hold +1.6 ps at FF (revision B +5.5 ps and +1.8 ps) | sign-off, run 34; `make flat-timing` (revision B on its own files) |
| Pick loop | closes in one cycle | +8.3 ps into the bank pins at SS (run 13 +14.7 ps; revision B +9.5 ps on run 13) | `make report-pick`, run 34; sign-off, run 20 |
| Link throughput | no stall, full-width 16-line update | `link_stall_cycles` 0 | bench `workload` |
| Throughput over FIFO depth | 8 to 24 words | 0 stall cycles at 8, 16 and 24 | `make sweep` |
| Replay latency | at most 10 cycles | 8 cycles by design | replay chapter, cycle table |
| Cells, stripe | about 20,000 | 10,477 after synthesis, 13,258 routed (run 13: 16,438) | run 34 |
| Cells, top | about 15,000 | 23,221 after synthesis, 27,565 routed | run 34 |
| Utilisation, stripe | 56% | 57.7% routed, within the check's 3-point band | run 34; `make check-final` |
| Utilisation, top free area | 56% | 24.7% routed, known miss (review finding R13) | run 34; `make check-final` |
| Aspect ratio | stripe 1.2:1, top 3:1 | 1.20:1, 3.00:1 | `make check-final` |
| Channels between stripes | at most 10 um | 9.77 um | `make check-final` |
| Scan chains | about 500 flops, one clock each | stripe 8 x 473-474 and 82, top 10 x 457-458 and 88 | `make scan-check`, runs 13 and 15 |
| SLVT share | at most 28% a level | 0% at both levels | `make check-final` |
| Static IR drop, stripe | 0.5% of the 3% | 0.24% (VSS), 0.25% (VDD) | sign-off, run 34; `runs/007_stripe_ir_drop.rst` |
| Static IR drop, top | 2.5% of the 3% | 2.21% (VSS), 2.33% (VDD); sum of both levels 2.44% and 2.58% | sign-off, run 34; `make ir-sum` |
| Routing layers | stripe M1-M6, top to M7, power M8/M9 | as required; DRC and LVS pass at both levels | sign-off, run 34 |
| Clock skew | 35 ps (timing plan) | arrival spread of `clk` at SS: 50.8 ps within the stripe, 129.9 ps within the top, 83.4 to 109.8 ps across each stripe's ports (at FF 76.0 ps and 58.7 to 73.7 ps); `ring_clk` 17.3 to 17.6 ps within the stripes, 183.4 ps within the top, 49.6 to 108.7 ps across the stripes' ports; misses | `make clock-report`, run 34 |
| Coverage | 90% lines and branches | 99.0% lines, 99.0% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 | top draw 29 of 30, 19 of 20; stripe draw 28 of 30, 15 of 20 | sign-off |

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (the proofs),
`patch`, Python 3, and for `make model` the Debian package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants; the four-state reset simulation; the lockstep run; revision B's configurations against revision A's, its bench runs and proofs; the equivalence proofs and the queue fill; the stripe through placement with its checks; the top's synthesis; `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels of both revisions to GDS, runs `signoff` on each, the own checks below, flat timing of revision B's top and the hand-off; the stripe's sign-off and revision B run beside the top at a lower priority, and the hand-off beside the tops' sign-offs. With `NUM_CORES=14 STRIPE_NUM_CORES=14 JOBS=4 TOP_JOBS=7` a clean run took 5 h 34 min on 15 cores (run 37, run record 022); in runs 36 and 37 the stripe's detailed route and repair at 14 threads repeated run 34's at 6 pass for pass, and in run 37 the top's at 14 repeated run 34's at 12 (one comparison each). `SIGNOFF_RESUME=1` goes on after a stop, skipping the steps that passed with the same files (the stripe's build steps count only the files that the stripe reads, so a change to the top alone keeps them, and neither level's build counts the own checks in `scripts/`); `STRIPE_NUM_CORES` pins the stripe's thread count apart from `NUM_CORES`, and `TOP_JOBS` the tops' sign-off jobs apart from `JOBS` |
| `make stripe-final`, `make bridge-final` | A level from placement to its routed and repaired database and GDS (`build/LEVEL/final.*`); the top's includes the second repair on sign-off's extraction (`bridge-eco-parasitics`, `bridge-eco2`) and the threshold swaps on sign-off's extraction of its result, one round a session, with a check that every wire is kept (`bridge-eco2-parasitics`, `bridge-eco3`) |
| `make bridge-revb-final` | Revision B's top: the final top with its GDS merged again with revision B's stripe |
| `make stripe-views` | The stripe's LEF and Liberty for the top, one corner a session, from the routed stripe when it exists |
| `make stripe-place`, `make bridge-place` | A level through placement, under `build/` |
| `make own-checks` | The outline check, IR sum, flat timing, clock-gate enables, pick loop and clock report of the final levels (`check-final`, `ir-sum`, `flat-timing`, `cg-enables`, `report-pick`, `clock-report`) |
| `make flat-timing-revb` | Flat timing of revision B's top, with revision B's stripe netlist and both levels' revision B extraction |
| `make scan-check` | Traces every scan chain of both final netlists and shifts a pattern through each |
| `make xcheck`, `make xcheck-gates` | The four-state reset simulation on the RTL, and on the final netlists |
| `make check-placed`, `make check-vt` | Floorplan, scan and SLVT checks of the placed levels |
| `make bench`, `make sweep` | The bench's ten runs, and the workload (or the runs in `SWEEP_TESTS`) at `OUT_FIFO_DEPTH` 8, 16 and 24 |
| `make lockstep` | Runs `rtl/` (or `LOCKSTEP_RTL`) beside the RTL of commit f8ccf23 over every bench run, comparing each stripe's ports, the pick and the bank accesses in every cycle |
| `make revb-rtl`, `make revb-synth` | Revision B: applies `eco/revb.patch` to a copy of `rtl/` in `build/revb/rtl`, and synthesises its stripe |
| `make revb-configs`, `make revb-configs-check` | Writes `signoff/*_revb.toml` and `designs/*_revb.json` from revision A's files (they are generated, do not edit them), or compares them |
| `make revb-check` | Revision B's bench runs with a monitor on the wait count, and the SBY proofs of its rule |
| `make stripe-revb-final`, `make stripe-revb-views` | Revision B's functional ECO on the routed revision A stripe, and its views |
| `make equivalence`, `make queue-depth` | Proofs that two of the top's mutants change no port; the directed fill of a write queue to seven and eight entries |
| `make handoff` | Every hand-off view of both revisions and both levels into `build/handoff`, with a manifest (see `doc/integration.rst`) |
| `make cg-enables`, `make report-pick` | The ten worst clock-gate enable paths of each level; the pick loop on the final stripe |
| `make model` | The Murphi models of the band store (outside CI) |
| `make cases` | Regenerates the bench's cases from the reference model |
| `make images` | Writes the layout pictures in `runs/` |
| `scripts/stage_table.py LEVEL LOG_DIR...` | Writes a level's stage table (slack, overflow, router violations, area, cells, wall time) for a run record from the flow's logs |

Each own check has a bad input in `tests/faults/`, on which it fails; the
README there gives the commands. `build/` is a link to a folder under
`/var/cache` on the development machine; a fresh checkout makes it a plain
folder.

## Revisions

Revision A is the RTL frozen at commit f8ccf23. Revision B adds the write
pick's takeover rule (specification, section Revision B) as the patch
`eco/revb.patch`, which `make revb-rtl` applies to a copy of `rtl/`. Its
stripe is made by a functional ECO on the routed revision A stripe, with the
outline, pins, macros and clock tree frozen, and its top is the revision A top
around revision B's stripe views and layout.

| Target | Required | Revision A | Revision B |
| --- | --- | --- | --- |
| Sign-off, stripe | SIGNOFF PASS | PASS (run 34, also with `--release`; runs 13, 22, 23, 28) | PASS (run 34, also with `--release`; runs 20, 23, 28) |
| Sign-off, top | SIGNOFF PASS | PASS (run 34, also with `--release`; runs 24 and 28); FAIL in run 23 | PASS (run 34, also with `--release`; runs 25 and 28); FAIL in run 23 |
| Setup, stripe, `func` SS | at least 0 | +8.3 ps (run 34) | +6.6 ps (run 34) |
| Hold, stripe, FF | at least 0 | +12.7 ps (run 34) | +10.9 ps (run 34) |
| Setup and hold, top | at least 0 | setup +5.8 ps, hold +8.5 ps at FF (run 34) | setup +5.8 ps, hold +8.5 ps at FF (run 34) |
| Flat timing, top with its stripes | at least 0 | setup +5.8 ps, hold +1.6 ps at FF (run 34, `make flat-timing`) | setup +5.5 ps, hold +1.8 ps at FF (run 34, `make flat-timing` on revision B's files) |
| Cells added or moved by the ECO | at most 250 | | 54 added, 0 moved (sign-off `goals`, run 34) |
| New flip-flops | six, on existing clock leaves and scan chains | | six spare flip-flops on ungated `clk` leaves, in chains 1 and 2 |
| Frozen pins, outline, clock tree | unchanged from revision A | | pass (sign-off `frozen`) |
| Equivalence | the final netlist to its synthesis and its RTL | pass | pass, against the revision B synthesis and RTL |
| Static IR drop, stripe | 0.5% of the 3% | 0.24% (VSS), 0.25% (VDD) (run 34) | 0.25% (run 34, `--release`) |
| DRC and LVS | pass at both levels | pass | pass |
| Hand-off views | all present | 24 of 24 (`make handoff`, run 34) | 24 of 24 (`make handoff`, run 34) |

The top of revision B is the routed top, copied, with its GDS merged again
with revision B's stripe (`make bridge-revb-final`), and signed off with
revision B's stripe views (run 34). Its configuration is written from
revision A's by `scripts/revb_configs.py`, which CI compares. It has no
`[frozen]` table, since its database is revision A's own file and sign-off
refuses a start that is the final layout itself.

The rule cannot act under any traffic that the interface allows. A bank is
never read in two cycles running, so the oldest write waits at most one cycle
(specification, section Revision B), and the bench measures a longest wait of
one cycle in all eight runs on revision B. Revision B is therefore checked by
SBY proofs of its rule on the changed RTL (k-induction: the count, the
takeover, the band hold and the second review's case 3, that no unread word
is overwritten) and by a directed stripe bench that drives requests outside
the interface (a takeover at 12 FIFO words, none at 7). This stands in
`signoff/pending` as `revb_rule_unreachable`.

## Cycle-exact match

`make lockstep` runs `rtl/` beside the RTL of commit f8ccf23 over all eight
bench runs and compares every stripe's ports, the pick and the bank pins in
every cycle. The RTL is unchanged since the freeze, and the run passes
(LOCKSTEP PASS, 530,890 cycles, in CI). The same run on revision B's copy
also passes, since the takeover never happens on the bench. A patched stripe
taken through placement keeps +6.8 ps of the pick loop into the bank pins
(revision A +15.0 ps), so the pick was not restructured (run record 009, and
the argument "Write pick against revision B", which follows the
path-matching method of the reference paper, Verification of Scheduling in
High-Level Synthesis, section Verification Algorithm).

## Cell counts

`OUT_FIFO_DEPTH` is 24, the top of its range. The requirements' 20,000 cells
a stripe and 15,000 in the top were estimates. The design measures, counting
standard cells without the SRAMs, the stripes, taps and fillers:

| Level | Estimate | After synthesis | Routed | Source |
| --- | --- | --- | --- | --- |
| Stripe | about 20,000 | 10,477 (3,873 flip-flops, 48 clock gates) | 13,258 (run 13: 16,438) | run 22 |
| Top, its own logic | about 15,000 | 23,221 (4,665 flip-flops, 69 clock gates) | 28,687 | run 24 |
| Whole bridge | about 95,000 | 65,129 | 94,439 with run 13's stripes, 81,719 with run 22's | runs 13, 22 and 24 |

The stripe's logic is about half the estimate even at the largest FIFO
depth, and nothing is padded to reach it (specification, section Sizing).
The growth from synthesis to the routed netlist is mostly buffers. Run 13's
stripe added 5,961 cells, 3,524 buffers and 2,046 hold cells among them,
with the spares' 100 gates and 8 flip-flops. Run 22's adds 2,781, with
1,052 hold buffers, since linked flip-flops now share their clock path.

## Hand-off

`make handoff` writes, for both revisions and both levels, the database,
netlist and GDS, the LEF, Liberty and SPEF at the slow, typical and fast
corners, and the SDC of the `func` and `shift` modes into
`build/handoff/REVISION/LEVEL/`, checks every view and writes a manifest with
each file's size and SHA-256. Nothing of it is committed. Chip integration
starts from `doc/integration.rst`.

## Status

The RTL is frozen at commit f8ccf23, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.

Closed: the specification, interface and review table; the Murphi models; the
reference model and the self-checking bench; the RTL of both levels; full
scan and clock gating; both levels through clock tree, routing, repair on the
routed database and GDS; a whole sign-off run of each level and revision in
both modes, each SIGNOFF PASS, also with `--release`; one uninterrupted
clean `make signoff` on one commit (run 37); revision B's patch,
proofs, bench runs and functional ECO; the lockstep match with the frozen
RTL; the scan shift and four-state reset simulations; flat timing of both
revisions' tops, clock-gate, pick-loop, IR-sum and outline checks; the
hand-off views and the integration guide.

### Release 1.0

Release 1.0 is commit 74bb9b7 with the databases of run 34. `signoff run
--release` on that commit and those builds gives SIGNOFF PASS on all four
configurations (`lock` is not applicable in the run's clone, which has no
locked copy beside it; `signoff lock` passes on the project itself).

| Configuration | `make signoff`, run 34 | `signoff run --release` |
| --- | --- | --- |
| `stripe` | SIGNOFF PASS, 28 passed (setup +8.3 ps, hold +12.7 ps, 13,258 cells, 57.7%) | SIGNOFF PASS |
| `stripe_revb` | SIGNOFF PASS, 29 passed (54 cells added, setup +6.6 ps, hold +10.9 ps) | SIGNOFF PASS |
| `bridge` | SIGNOFF PASS, 29 passed (setup +5.8 ps at SS, hold +8.5 ps at FF) | SIGNOFF PASS (setup +5.8 ps at SS, hold +8.5 ps at FF, clock slew 36.2 ps, 27,565 cells, static drop 2.33%) |
| `bridge_revb` | SIGNOFF PASS, 29 passed | SIGNOFF PASS (the same top around revision B's stripe) |

What release 1.0 does not sign off is listed under Open below, each in
`signoff/pending`: the timing plan's clock skew at both levels, the top's
free-area utilisation, and revision B's rule, which no legal traffic
reaches and which proofs check instead of the bench.

### Run 34

Run 34 is `make signoff` in a clean clone, resumed with `SIGNOFF_RESUME=1`
(run records 019 and 020). Its stripes were built on commit e23a446 at 6
threads (run 28); their build steps were kept on each resume, since no file
that the stripe reads changed. Its top was built at 12 threads on commit
69703d5, from the clock tree on: the placement was kept by the flow's file
targets from the resume of run 28 on d8f1329, since no file that placement
reads changed after it. The top's cell area came out 2.1% under the figure
in `runs/signoff.csv`, so the top's figures were recorded with `signoff run
--only placement,routing --record` (commit 74bb9b7, which changes nothing
else), and every sign-off step and own check then ran on 74bb9b7.

Run 34's other steps: `scan-check`, `xcheck`, `xcheck-gates` and `handoff`
(24 views a revision, with manifests) pass, and `make signoff` ends with 8
passed and 1 failed, `own-checks`, which fails on `clock-report` alone:
`check-final` (the top's free area a known miss), `ir-sum`, `flat-timing`
(setup +5.8 ps, hold +1.6 ps at FF), `cg-enables` and `report-pick`
(+8.3 ps) pass. Revision B's top timed flat with `make flat-timing` on its
own files reads setup +5.5 ps and hold +1.8 ps at FF.

The flat hold miss of run 28 (-7.4 ps at FF on `scan_in[3]` into stripe 0)
came from the stripe's views, which are written with an ideal edge at the
stripe's clock pin, where the top drove each pair of pins from one buffer
69 um from each: 101.5 ps of slew at FF, which made the stripe's first tree
buffer 18 ps slower than the view counts (run record 020). Commit 69703d5
ends each branch with a buffer beside its stripe's pin: the pins now see
11.5 to 11.9 ps at FF and 20.2 to 20.4 ps at SS, the path reads +18.6 ps
flat and +21.8 ps on the views, and flat timing passes on both revisions.

Open (each in `signoff/pending` with its figure):
- Clock skew misses the timing plan's 35 ps: `clk` 50.8 ps within the stripe, 129.9 ps within
  the top and 83.4 to 109.8 ps across the stripes' ports, `ring_clk` 183.4 ps
  within the top (run 34, SS; run 28 read 141.8 ps, 69.8 to 113.4 ps and
  196.6 ps).
  Three stripe trees (runs 13, 17, 18 and 22) and four top trees (runs 12,
  15, the trial of run 27 and the global-route trial on run 29's placement,
  run record 018) were tried. The top's worst setup paths launch from the
  register tree at one end of the spread and capture under clock gate
  `_39529_` at the other; balancing every gated branch moved the miss to a
  clock gate enable, so it is not in the flow.
- Revision B's rule cannot act under legal traffic, so its bench shows no
  takeover and the rule is checked by proofs (`revb_rule_unreachable`).
- The top's utilisation of its free area, 24.7% against 56% (review finding
  R13).
- Seven mutants of the stripe's draw survive (28 of 30 and 15 of 20 caught,
  each argued in the verification chapter, none proved harmless). Top
  mutants 25 and 106 are proved to change no port of their module (`make
  equivalence`), and 98 is caught since the read schedule was settled.
- Run 34, release 1.0's run, is not one uninterrupted run: the stripe's
  steps come from commit e23a446 and the top's placement from d8f1329, kept
  because their inputs did not change. Run 37, one uninterrupted clean
  `make signoff` on commit 0f0956b, gives the same figures and SIGNOFF PASS
  on all four configurations, including `make flat-timing-revb` (setup
  +5.5 ps, hold +1.8 ps at FF); it was not rerun with `--release`, and
  release 1.0 stays commit 74bb9b7 (run record 022).

Known weaknesses: the top's hold margin on paths out of the stripes is
1.6 ps in flat timing (the views read more), and its setup margin 5.8 ps;
the ring clock's pin on stripe 0 still sees about 92 ps of slew at FF, which
the views do not model (flat timing passes there); the tree step's delay
chain between the top's registers and the stripes is too coarse to help, so
the registers stand 25.7 ps (SS) and 38.4 ps (FF) ahead of the stripes'
registers in its estimate; the top's tree step measures and changes its
branches in one pass, so a branch measured after a sibling's change reads
up to 100 ps early (run record 015); `make clock-report`'s placement
estimate charges clock wire at the platform's resistance, about 2.7 times
the tree step's M5 figure; the stripe's tree step reads its constraints
before estimating the built tree's wires; thread invariance of the builds
rests on runs 34, 36 and 37 reading the same router counts and slack at 6,
12 and 14 threads, not on a proof; revision B's threshold-swap
rounds print stale worst-slack figures; the routed repairs and revision B's patch
reroute every signal net (about 40 minutes each on the top); routing only
the changed nets stopped with DRT-1231 on the top, and on the stripe left
revision B's patch short of setup (run record 021); the first repair's view of
the nets it splits is stale (setting its parasitics source stopped it with
`GRT-0703`); the threshold swaps stop the flow when they lower hold below
5 ps instead of undoing the swap.
