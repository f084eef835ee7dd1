#!/usr/bin/env bash
# Deliberate bad input for the ring address proof
# Runs the proof on a node that loads its access address in the access cycle, one cycle late,
# so that each access uses the address of the packet before it.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/faults/equivalence_ring}
MUTANT_LOAD=access bash tb/equivalence/prove.sh ring_address "$out"
