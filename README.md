# Display bridge receiver and band store

This repository holds the display-link receiver and partial-refresh band store
of a vehicle display bridge, built in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C).
The top level `bridge` takes one 64-bit link word a cycle, corrects it with a
Reed-Solomon code, descrambles and parses it, and keeps the dirty lines of a
7680 x 1080 panel in a band store spread over four instances of the hardened
partition `stripe`. Lines are replayed in scan order, behind the panel's
tearing pulse, on a 96-bit bus of four pixels a word. The specification is in
`doc/` (start with `doc/specification.rst` and `doc/interface.rst`).

![Placed top, four stripes and the south strip](runs/bridge_placed.png)

The design is **not signed off**. Both levels are placed at the real clock;
the clock tree, routing, GDS and the whole sign-off run are the next stage.

## Targets and results

Layout figures come from commit 0f6abb0 (runs 5 and 6 in `runs/runs.rst`),
from placement with estimated wires and ideal clocks, and rest on typical-only
SRAM views, so they are estimates. Commit f8ccf23 added the dispatcher's band
hold, which leaves the stripe unchanged and brings the top to 23,228 cells
after synthesis; its placement was not run again. Bench, mutant and coverage
figures are from f8ccf23.

| Target | Required | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 941.176 ps | stripe +10.9 ps in `func` (-11.9 ps on shift-mode `scan_en` paths), top +0.1 ps, at placement | runs 5, 6 |
| Pick loop | closes in one cycle | +40.7 ps at the bank pins, at placement | run 5, `scripts/report_pick.tcl` |
| Link throughput | no stall, full-width 16-line update | `link_stall_cycles` 0 | bench `workload` |
| Throughput over FIFO depth | 8 to 24 words | 0 stall cycles at 8, 16 and 24 | `make sweep` |
| Replay latency | at most 10 cycles | 8 cycles by design | replay chapter, cycle table |
| Cells, stripe | about 20,000 (limit 40,000) | 10,488 after synthesis, 11,461 placed | run 5 |
| Cells, top | about 15,000 (limit 30,000) | 23,228 after synthesis (f8ccf23), 23,941 placed (run 6) | run 6 |
| Utilisation, stripe | 56% | 56.0% | `make check-placed` |
| Utilisation, top free area | 56% | 20.0%, known miss (review finding R13) | `make check-placed` |
| Aspect ratio | stripe 1.2:1, top 3:1 | 1.20:1, 3.00:1 | floorplan chapter |
| Channels between stripes | at most 10 um | 9.77 um | floorplan chapter |
| Scan chains | about 500 flops, one clock each | stripe 8 x 474 + 82, top 10 x 455 + 88 | `make check-placed` |
| SLVT share | at most 28% a level | 0% at both levels (no SLVT cell is allowed) | `make check-vt` |
| Static IR drop | 3% per rail (0.5% stripe, 2.5% top) | not run | |
| Routing layers | stripe M1-M6, top to M7 | not routed | |
| Hold, slew, DRC, LVS | sign-off | not run | |
| Coverage | 90% lines and branches | 99.0% lines, 99.0% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` |

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys,
OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform,
Verilator, Python 3, and for `make model` the Debian package `rumur`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design, bench and mutants; the stripe through placement with its checks; the top's synthesis; `signoff run --early` on both levels |
| `make sweep` | The workload at `OUT_FIFO_DEPTH` 8, 16 and 24 |
| `make model` | The Murphi models of the band store (outside CI) |
| `make stripe-place`, `make bridge-place` | A level through placement, under `build/` |
| `make check-placed CHECK_LEVELS="stripe bridge"` | Floorplan and scan checks of the placed levels |
| `make check-vt` | SLVT share of each placed level; `tests/faults/slvt_swap.tcl` writes a stripe with 39.6% SLVT, on which it fails |
| `make cases` | Regenerates the bench's cases from the reference model |
| `make images` | Writes the layout pictures in `runs/` |

`build/` is a link to a folder under `/var/cache` on the development machine;
a fresh checkout makes it a plain folder.

## Status

Closed: the specification, interface and review table; the Murphi models,
whose counterexample (a band number that wraps after dropped frames) is fixed
in the RTL and is a bench case; the reference model and the self-checking
bench (eight runs); the RTL of both
levels at full size; constraints by mode; both levels synthesised, floorplanned
and placed at 941.176 ps with scan chains and clock gates; `signoff run
--early` passes on the placed stripe and on the top's netlist.

Open:
- Clock trees, routing, GDS, the stripe's routed views and a whole sign-off
  run at each level. The stripe's clock tree hooks exist (`make
  stripe-route`): after global routing hold is met at both corners with no
  overflow and setup reads -47.7 ps, but detailed routing has not converged
  (run 8 in `runs/runs.rst`). The top has not started this stage.
- IR drop, flat timing across the hierarchy, and the project's own checks of
  slew, skew and the IR sum.
- Revision B (the functional ECO) and the hand-off.
- Mutant survivors 25 and 106 change nothing at the ports, and 98 rests on a
  read schedule that the interface leaves open.
