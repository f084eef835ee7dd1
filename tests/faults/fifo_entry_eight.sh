#!/usr/bin/env bash
# Deliberate bad input for the output FIFO entry proof
# Runs the proof on the same mutant at entry 8, which a full FIFO waiting for its grant does reach.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/faults/equivalence_fifo}
MUTANT_ENTRY=8 bash tb/equivalence/prove.sh output_fifo "$out"
