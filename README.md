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

Both levels of both revisions pass sign-off: run 28, `make signoff` from a
clean clone, gives SIGNOFF PASS for `stripe`, `stripe_revb`, `bridge` and
`bridge_revb` (run record 019). The run built the stripes on commit e23a446
and was resumed with `SIGNOFF_RESUME=1` until the top's flow was right; its
top was built and every sign-off step ran on commit 7aab419. `signoff run
--release` passes on both stripe configurations; on the two top
configurations it had not finished when this was written. The own checks
miss the timing plan's clock skew at both levels, flat hold at FF on one
scan input into stripe 0, and the top's free-area utilisation (review
finding R13). Every miss stands in `signoff/pending` with its figures, and
release 1.0 is not yet made (see Status). The RTL is frozen at commit
f8ccf23.

## Targets and results

Figures come from run 28 (the stripe of commit e23a446, the same as run
22's, and the top of commit 7aab419), or from the run named in the row.
SRAM timing rests on typical-only views with a 10% derate, so paths through
them are estimates.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Core clock, stripe | 941.176 ps, both modes | setup +8.3 ps (`func`, SS), hold +12.7 ps (FF) | sign-off, run 28 (run 22 again) |
| Core clock, top | 941.176 ps, both modes | setup +5.7 ps (`func`, SS), hold +7.6 ps (FF); flat timing across the stripes setup +5.0 ps, hold -7.4 ps at FF in `shift` (misses) | sign-off, run 28; `make flat-timing` |
| Pick loop | closes in one cycle | +8.3 ps into the bank pins at SS (run 13 +14.7 ps; revision B +9.5 ps on run 13) | `make report-pick`, run 28; sign-off, run 20 |
| Link throughput | no stall, full-width 16-line update | `link_stall_cycles` 0 | bench `workload` |
| Throughput over FIFO depth | 8 to 24 words | 0 stall cycles at 8, 16 and 24 | `make sweep` |
| Replay latency | at most 10 cycles | 8 cycles by design | replay chapter, cycle table |
| Cells, stripe | about 20,000 | 10,477 after synthesis, 13,258 routed (run 13: 16,438) | run 28 |
| Cells, top | about 15,000 | 23,221 after synthesis, 27,927 routed | run 28 |
| Utilisation, stripe | 56% | 57.7% routed, within the check's 3-point band | run 28; `make check-final` |
| Utilisation, top free area | 56% | 24.9% routed, known miss (review finding R13) | run 28; `make check-final` |
| Aspect ratio | stripe 1.2:1, top 3:1 | 1.20:1, 3.00:1 | `make check-final` |
| Channels between stripes | at most 10 um | 9.77 um | `make check-final` |
| Scan chains | about 500 flops, one clock each | stripe 8 x 473-474 and 82, top 10 x 457-458 and 88 | `make scan-check`, runs 13 and 15 |
| SLVT share | at most 28% a level | 0% at both levels | `make check-final` |
| Static IR drop, stripe | 0.5% of the 3% | 0.24% (VSS), 0.25% (VDD) | sign-off, run 28; `runs/007_stripe_ir_drop.rst` |
| Static IR drop, top | 2.5% of the 3% | 2.21% (VSS), 2.33% (VDD); sum of both levels 2.44% and 2.58% | sign-off, run 28; `make ir-sum` |
| Routing layers | stripe M1-M6, top to M7, power M8/M9 | as required; DRC and LVS pass at both levels | sign-off, run 28 |
| Clock skew | 35 ps (timing plan) | arrival spread of `clk` at SS: 50.8 ps within the stripe, 141.8 ps within the top, 69.8 to 113.4 ps across each stripe's ports; `ring_clk` 17.2 to 17.6 ps within the stripes, 196.6 ps within the top; misses | `make clock-report`, run 28 |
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
| `make signoff` | Rebuilds both levels of both revisions to GDS, runs `signoff` on each, the own checks below and the hand-off; the stripe's sign-off and revision B run beside the top (about ten hours on 6 threads, not yet finished in one go). `SIGNOFF_RESUME=1` goes on after a stop, skipping the steps that passed with the same files (the stripe's build steps count only the files that the stripe reads, so a change to the top alone keeps them); `STRIPE_NUM_CORES` pins the stripe's thread count apart from `NUM_CORES` |
| `make stripe-final`, `make bridge-final` | A level from placement to its routed and repaired database and GDS (`build/LEVEL/final.*`); the top's includes the second repair on sign-off's extraction (`bridge-eco-parasitics`, `bridge-eco2`) and the threshold swaps on sign-off's extraction of its result, one round a session, with a check that every wire is kept (`bridge-eco2-parasitics`, `bridge-eco3`) |
| `make bridge-revb-final` | Revision B's top: the final top with its GDS merged again with revision B's stripe |
| `make stripe-views` | The stripe's LEF and Liberty for the top, one corner a session, from the routed stripe when it exists |
| `make stripe-place`, `make bridge-place` | A level through placement, under `build/` |
| `make own-checks` | The outline check, IR sum, flat timing, clock-gate enables, pick loop and clock report of the final levels (`check-final`, `ir-sum`, `flat-timing`, `cg-enables`, `report-pick`, `clock-report`) |
| `make scan-check` | Traces every scan chain of both final netlists and shifts a pattern through each |
| `make xcheck`, `make xcheck-gates` | The four-state reset simulation on the RTL, and on the final netlists |
| `make check-placed`, `make check-vt` | Floorplan, scan and SLVT checks of the placed levels |
| `make bench`, `make sweep` | The bench's eight runs, and the workload at `OUT_FIFO_DEPTH` 8, 16 and 24 |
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
| Sign-off, stripe | SIGNOFF PASS | PASS (run 28, also with `--release`; runs 13, 22, 23) | PASS (run 28, also with `--release`; runs 20, 23) |
| Sign-off, top | SIGNOFF PASS | PASS (run 28; run 24 on run 13's stripe); FAIL in run 23 | PASS (run 28; run 25); FAIL in run 23 |
| Setup, stripe, `func` SS | at least 0 | +8.3 ps (run 28) | +6.6 ps (run 28) |
| Hold, stripe, FF | at least 0 | +12.7 ps (run 28) | +10.9 ps (run 28) |
| Setup and hold, top | at least 0 | setup +5.7 ps, hold +7.6 ps at FF (run 28) | setup +5.7 ps, hold +7.6 ps at FF (run 28) |
| Cells added or moved by the ECO | at most 250 | | 54 added, 0 moved (sign-off `goals`, run 28) |
| New flip-flops | six, on existing clock leaves and scan chains | | six spare flip-flops on ungated `clk` leaves, in chains 1 and 2 |
| Frozen pins, outline, clock tree | unchanged from revision A | | pass (sign-off `frozen`) |
| Equivalence | the final netlist to its synthesis and its RTL | pass | pass, against the revision B synthesis and RTL |
| Static IR drop, stripe | 0.5% of the 3% | 0.24% (VSS), 0.25% (VDD) | sign-off, run 28; `runs/007_stripe_ir_drop.rst` |
| DRC and LVS | pass at both levels | pass | pass |
| Hand-off views | all present | 24 of 24 (`make handoff`, run 28) | 24 of 24 (`make handoff`, run 28) |

The top of revision B is the routed top, copied, with its GDS merged again
with revision B's stripe (`make bridge-revb-final`), and signed off with
revision B's stripe views (run 28). Its configuration is written from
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
both modes, each SIGNOFF PASS; revision B's patch, proofs, bench runs and
functional ECO; the lockstep match with the frozen RTL; the scan shift and
four-state reset simulations; flat timing, clock-gate, pick-loop, IR-sum and
outline checks; the hand-off views and the integration guide.

Sign-off verdicts (whole runs, `runs/runs.rst`):

| Level | Revision A | Revision B |
| --- | --- | --- |
| Stripe | SIGNOFF PASS, run 28 (also with `--release`); earlier runs 13, 22 and 23 | SIGNOFF PASS, run 28 (also with `--release`); earlier runs 20, 23 and 26 |
| Top | SIGNOFF PASS, run 28 (`--release` not finished); earlier run 24 on run 13's stripe | SIGNOFF PASS, run 28 (`--release` not finished); earlier run 25 |

Run 28 is `make signoff` in a clean clone (`runs/019_signoff_run28.rst`). It
built and signed off both stripes on commit e23a446, then was resumed with
`SIGNOFF_RESUME=1` on each commit that changed the top's routed repairs and
stopped whenever a trial showed that commit wrong. On commit 7aab419, at 12
threads, it built the top from 16:10 to 18:27 and ran every sign-off step.
The stripe's build steps were kept, since no file that the stripe reads
changed, and the top's placement was kept by the flow's file targets from
the resume on d8f1329, since no file that placement reads changed either.

| Configuration | `make signoff` | `signoff run --release` |
| --- | --- | --- |
| `stripe` | SIGNOFF PASS, 28 passed (setup +8.3 ps, hold +12.7 ps, 13,258 cells, 57.7%) | SIGNOFF PASS |
| `stripe_revb` | SIGNOFF PASS, 29 passed (54 cells added, setup +6.6 ps, hold +10.9 ps) | SIGNOFF PASS |
| `bridge` | SIGNOFF PASS, 29 passed (setup +5.7 ps at SS, hold +7.6 ps at FF, clock slew 35.5 ps, 27,927 cells) | not finished |
| `bridge_revb` | SIGNOFF PASS, 29 passed (the same top around revision B's stripe) | not finished |

The other steps of run 28: `scan-check`, `xcheck`, `xcheck-gates` and
`handoff` (24 views a revision, with manifests) pass, and `make signoff`
ends with 8 passed and 1 failed, `own-checks`.
Of the own checks, `check-final`, `ir-sum`, `cg-enables` and `report-pick`
pass (the pick loop +8.3 ps into the bank pins), and `flat-timing` and
`clock-report` fail (below).

The top that fails in run 23 missed setup and clock slew. The clock slew
came from leaf drivers left far from their flip-flops, which the tree step
now moves (commit 087f216, run record 017). The setup miss and the later
trials' hold misses came from the routed repairs misjudging their own
results (run record 018): the second repair timed a net that it split with
its whole old extraction, and the threshold swaps dropped the wires of every
net on a swapped cell and read gains that sign-off does not. Since commit
7aab419 the second repair estimates again every net that it changes, the
swaps run one round a session on a fresh copy of the routed database, and
`flow/scripts/bridge_wire_check.tcl` stops the flow unless every cell stands
where it stood and every net keeps its wires. Routing only the changed nets
while every other net is held (run 32) kept every clock wire but broke the
corner spacing rule against 126 held wires, and a 15 ps hold margin (run 31)
took 606 hold buffers, so neither is in the flow.

Open (each in `signoff/pending` with its figure):
- Flat timing (`make flat-timing`, the top with the stripes' own netlists and
  extraction) misses hold at FF on one path from the port `scan_in[3]` to
  the first scan flip-flop of stripe 0's output FIFO
  (`u_stripe0/u_output_fifo.fifo_data[789]`): -7.4 ps in `shift` and
  -1.2 ps in `func`, where sign-off with the stripe's views passes. Setup
  passes flat at +5.0 ps (`flat_timing_hold`, not yet traced).
- Clock skew misses the timing plan's 35 ps in every relation but `ring_clk`
  within a stripe: 50.8 ps in the stripe (runs 22, 23 and 28; three trees
  tried), 141.8 ps within the top and 69.8 to 113.4 ps across the stripes'
  ports, `ring_clk` 196.6 ps within the top (run 28, SS).
  Three top trees were tried: runs 12 and 15, and the trial of run 27
  (`runs/015_bridge_tree_trial.rst`). The top's worst setup paths launch from
  the register tree at one end of the spread and capture under clock gate
  `_39529_` at the other (run record 018); balancing every gated branch
  (a trial through global route on run 29's placement) moved the miss to a
  clock gate enable, so it is not in the flow.
- Revision B's rule cannot act under legal traffic, so its bench shows no
  takeover and the rule is checked by proofs (`revb_rule_unreachable`).
- The top's utilisation of its free area, 24.9% against 56% (review finding
  R13).
- Seven mutants of the stripe's draw survive (28 of 30 and 15 of 20 caught,
  each argued in the verification chapter, none proved harmless). Top
  mutants 25 and 106 are proved to change no port of their module (`make
  equivalence`), and 98 is caught since the read schedule was settled.

Known weaknesses: run 28 was resumed six times, so it is not one
uninterrupted run, although every step that made its results ran on the
files of commit 7aab419 or, for the stripe, on files equal to them; the
top's tree step measures and changes its branches in one pass, so a branch
measured after a sibling's change reads up to 100 ps early (run record
015); `make clock-report`'s placement estimate charges clock wire at the
platform's resistance, about 2.7 times the tree step's M5 figure, so the two
disagree on the same tree; the stripe's tree step reads its constraints
before estimating the built tree's wires; revision B's threshold-swap
rounds print stale worst-slack figures; the routed repairs reroute every
signal net (about an hour each on the top); the first repair's view of the
nets it splits is stale, as the second's was (setting its parasitics source
stopped it with `GRT-0703`); the threshold swaps stop the flow when they
lower hold below 5 ps instead of undoing the swap; the top's hold margin at
sign-off is 7.6 ps and its setup margin 5.7 ps.

Release 1.0 is not made. `signoff run --release` has passed on `stripe` and
`stripe_revb` with run 28's builds; on `bridge` and `bridge_revb` it was
still running when this was written, and the release also waits on the
misses above being closed or accepted.
