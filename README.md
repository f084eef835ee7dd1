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

The design is **not signed off**. Both levels are routed to GDS and each has a
whole `signoff` run (runs 13 and 15 in `runs/runs.rst`). The stripe passes
(SIGNOFF PASS). The top gives SIGNOFF OPEN, with setup and hold missed on 18
endpoints and every other check passing. The misses stand in
`signoff/pending` with their figures. The RTL is frozen at commit f8ccf23
(see Status).

## Targets and results

Stripe figures come from sign-off run 13 (the stripe routed and
hold-repaired with the flow of commit 749db20), top figures from run 15 (the
top routed and repaired with commit 2943b19 on run 13's views). SRAM timing
rests on typical-only views with a 10% derate, so paths through them are
estimates.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Core clock, stripe | 941.176 ps, both modes | setup +14.7 ps (`func`, SS), hold +0.8 ps (FF) | sign-off, run 13 |
| Core clock, top | 941.176 ps, both modes | setup -41.7 ps (`func`, SS, 2 endpoints), hold -20.1 ps (FF, 16 endpoints), miss | sign-off, run 15 |
| Pick loop | closes in one cycle | closed in the routed stripe (setup met at SS) | run 13 |
| Link throughput | no stall, full-width 16-line update | `link_stall_cycles` 0 | bench `workload` |
| Throughput over FIFO depth | 8 to 24 words | 0 stall cycles at 8, 16 and 24 | `make sweep` |
| Replay latency | at most 10 cycles | 8 cycles by design | replay chapter, cycle table |
| Cells, stripe | about 20,000 | 10,477 after synthesis, 16,438 routed | run 13 |
| Cells, top | about 15,000 | 23,221 after synthesis, 28,545 routed | run 15 |
| Utilisation, stripe | 56% | 59.2% routed, 0.2 points over the check's 3-point band | sign-off, run 13; `make check-final` |
| Utilisation, top free area | 56% | 25.1% routed, known miss (review finding R13) | `make check-final` |
| Aspect ratio | stripe 1.2:1, top 3:1 | 1.20:1, 3.00:1 | `make check-final` |
| Channels between stripes | at most 10 um | 9.77 um | `make check-final` |
| Scan chains | about 500 flops, one clock each | stripe 8 x 473-474 and 82, top 10 x 454-455 and 88 | `make scan-check` |
| SLVT share | at most 28% a level | 0% at both levels | `make check-final` |
| Static IR drop, stripe | 0.5% of the 3% | 0.34% (VSS), 0.30% (VDD) | sign-off, run 13; `runs/007_stripe_ir_drop.rst` |
| Static IR drop, top | 2.5% of the 3% | 2.21% (VSS), 2.33% (VDD); sum of both levels 2.55% and 2.64% | sign-off, run 15; `make ir-sum` |
| Routing layers | stripe M1-M6, top to M7, power M8/M9 | as required; DRC and LVS pass at both levels | sign-off, runs 13 and 15 |
| Clock skew | 35 ps (timing plan) | stripe 58.7 ps at SS (its setup and hold pass); top with its stripes 197.9 ps; misses | `make clock-report` |
| Coverage | 90% lines and branches | 99.0% lines, 99.0% branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 | top draw 29 of 30, 19 of 20; stripe draw 28 of 30, 15 of 20 | sign-off |

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3, and for `make model` the Debian
package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench, coverage and mutants; the four-state reset simulation; the stripe through placement with its checks; the top's synthesis; `signoff run --early` on both levels |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff` on the stripe and then the top, and the own checks below (several hours) |
| `make stripe-final`, `make bridge-final` | A level from placement to its routed and repaired database and GDS (`build/LEVEL/final.*`) |
| `make stripe-views` | The stripe's LEF and Liberty for the top, one corner a session, from the routed stripe when it exists |
| `make stripe-place`, `make bridge-place` | A level through placement, under `build/` |
| `make own-checks` | Flat timing, clock report, IR sum and the outline check of the final levels (`flat-timing`, `clock-report`, `ir-sum`, `check-final`) |
| `make scan-check` | Traces every scan chain of both final netlists and shifts a pattern through each |
| `make xcheck`, `make xcheck-gates` | The four-state reset simulation on the RTL, and on the final netlists |
| `make check-placed`, `make check-vt` | Floorplan, scan and SLVT checks of the placed levels |
| `make bench`, `make sweep` | The bench's eight runs, and the workload at `OUT_FIFO_DEPTH` 8, 16 and 24 |
| `make model` | The Murphi models of the band store (outside CI) |
| `make cases` | Regenerates the bench's cases from the reference model |
| `make images` | Writes the layout pictures in `runs/` |

Each own check has a bad input in `tests/faults/`, on which it fails; the
README there gives the commands. `build/` is a link to a folder under
`/var/cache` on the development machine; a fresh checkout makes it a plain
folder.

## Status

The RTL is frozen at commit f8ccf23, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test,
and the pick loop's closure restructuring must match this RTL cycle for cycle
over the whole bench.

Closed: the specification, interface and review table; the Murphi models; the
reference model and the self-checking bench; the RTL of both levels; full
scan and clock gating; both levels through clock tree, routing, repair on the
routed database and GDS; a whole sign-off run of each level in both modes;
the scan shift and four-state reset simulations; flat timing, clock, IR-sum
and outline checks; coverage in CI.

Sign-off verdicts: the stripe passes (run 13); the top is open on `slack`
alone (run 15), with DRC, LVS, IR drop, clocks, electrical, routing, grid,
crossings and equivalence passing.

Open (each in `signoff/pending` with its figure):
- The top misses setup by 41.7 ps on two endpoints (a clock gate's enable)
  and hold by 20.1 ps on 16 endpoints at FF. Its routed repair sees no wire
  on the nets it changes, and rerouting every net, clock nets too, moved hold
  by up to 30 ps (`runs/008_bridge_closure.rst`). `make flat-timing` reads
  the same misses.
- The stripe's utilisation is 59.2%, 0.2 points over the 3-point band that
  `make check-final` allows around 56%, after the hold repair of run 13.
- Clock skew is 58.7 ps in the stripe and 197.9 ps across the top with its
  stripes, against the 35 ps that the timing plan leaves; sign-off's port
  skew and the stripe's setup and hold pass with it.
- Revision B (the functional ECO) and the hand-off.
- Mutant survivors 25 and 106 of the top's draw change nothing at the ports,
  and 98 rests on a read schedule that the interface leaves open.
