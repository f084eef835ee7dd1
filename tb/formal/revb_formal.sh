#!/usr/bin/env bash
# Revision B proofs
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${REVB_RTL:-build/revb/rtl}
out=${REVB_FORMAL_DIR:-build/revb/formal}
tasks=${REVB_FORMAL_TASKS:-count takeover band_hold overwrite port_bound cover port_reach overwrite_reach}
limit=${REVB_FORMAL_TIMEOUT:-600}

fail() {
  echo "revb-formal: $*"
  echo "REVB FORMAL FAIL"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 realpath; do
  command -v $tool >/dev/null || fail "no $tool"
done
for file in bank_address bank_array output_fifo replay_sequencer stripe write_queue; do
  [ -s "$rtl/stripe/$file.v" ] || fail "no $rtl/stripe/$file.v (make revb-rtl)"
done
grep -q 'wait_count' "$rtl"/stripe/write_queue.v || fail "$rtl is not revision B"
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out"

# List the stripe's revision B sources with the stand-ins and the properties
for file in bank_address bank_array output_fifo replay_sequencer stripe write_queue; do
  realpath "$rtl/stripe/$file.v"
done > "$out/files.f"
realpath tb/formal/stubs.v tb/formal/revb_formal.sv >> "$out/files.f"
cp tb/formal/revb.sby "$out/"
depth=$(sed -n 's/^proof: depth //p' tb/formal/revb.sby)

# Run each task alone, since a proof runs its base case and induction side by side
failed=0
for task in $tasks; do
  begin=$(date +%s)
  (cd "$out" && timeout "$limit" sby -f revb.sby "$task") > "$out/$task.log" 2>&1
  status=$(cut -d' ' -f1 "$out/revb_$task/status" 2>/dev/null)
  seconds=$(( $(date +%s) - begin ))
  asserts=$(grep -c '^; yosys-smt2-assert' "$out/revb_$task/model/design_smt2.smt2" 2>/dev/null)
  assumes=$(grep -c '^; yosys-smt2-assume .*check_' "$out/revb_$task/model/design_smt2.smt2" 2>/dev/null)
  case $task in
    *_trace)
      step=$(grep -o 'failed assertion .* step [0-9]*' "$out/$task.log" | head -1 | sed 's/.* step //')
      if [ "$status" = FAIL ] && [ -n "$step" ]; then
        echo "revb-formal: $task: FAIL, counterexample at step $step, $seconds s"
      else
        echo "revb-formal: $task: ${status:-no status}, no counterexample within the depth, $seconds s"
      fi
      [ "$status" = PASS ] || failed=$((failed + 1))
      ;;
    cover | *_reach)
      reached=$(grep -c 'summary:   reached cover statement' "$out/$task.log")
      total=$(grep -c '^; yosys-smt2-cover' "$out/revb_$task/model/design_smt2.smt2" 2>/dev/null)
      echo "revb-formal: $task: ${status:-no status}, $reached of $total covers reached, $seconds s"
      [ "$status" = PASS ] && [ "$reached" -eq "$total" ] || failed=$((failed + 1))
      ;;
    *)
      if [ "$status" = PASS ] && grep -q 'successful proof by k-induction' "$out/$task.log"; then
        echo "revb-formal: $task: proved by k-induction, depth $depth, $asserts assertions, $assumes assumptions, $seconds s"
      else
        echo "revb-formal: $task: ${status:-no status}, not proved, $seconds s (see $out/$task.log)"
        grep -o 'failed assertion .*' "$out/$task.log" | head -3 | sed 's/^/revb-formal:   /'
        failed=$((failed + 1))
      fi
      ;;
  esac
done

echo "revb-formal: $(echo $tasks | wc -w) tasks, $failed failed, $(( $(date +%s) - start )) s"
[ $failed -eq 0 ] || fail "$failed tasks failed"
echo "REVB FORMAL PASS"
