#!/usr/bin/env bash
# Proofs that surviving mutants change no port
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tb/equivalence/prove.sh output_fifo|buffer|ring_address OUT_DIR" >&2
  exit 2
}
[ $# -eq 2 ] || usage
check=$1
out=$2
entry=${MUTANT_ENTRY:-9}
rtl=${PROVE_RTL:-rtl}
limit=${PROVE_TIMEOUT:-1200}

fail() {
  echo "prove: $check: $*"
  echo "PROVE FAIL: $check"
  exit 1
}

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2; do
  command -v $tool >/dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
root=$(pwd)
case $rtl in
  /*) ;;
  *) rtl=$root/$rtl ;;
esac

# Run one task of a generated configuration and print its verdict lines
run_task() {
  local name=$1 task=$2
  echo "prove: $check: $task"
  timeout "$limit" sby -f "$out/$name.sby" "$task" >"$out/$task.log" 2>&1
  grep -E "summary: (engine|  failed|counterexample)|DONE" "$out/$task.log" | sed 's/^SBY [0-9:]* //'
}

case $check in
  output_fifo)
    # Write the mutant: entry ENTRY of the FIFO also loads the packer word when nothing is pushed
    sed -e 's/^module output_fifo /module output_fifo_mutant /' \
        -e "s/if (push \&\& write_select\[entry\])/if ((push || entry == $entry) \&\& write_select[entry])/" \
        "$rtl/stripe/output_fifo.v" >"$out/output_fifo_mutant.v"
    changed=$(diff "$rtl/stripe/output_fifo.v" "$out/output_fifo_mutant.v" | grep -c '^>')
    [ "$changed" -eq 2 ] || fail "the mutant edit did not apply to $rtl/stripe/output_fifo.v"
    sources="$rtl/stripe/bank_address.v $rtl/stripe/replay_sequencer.v $rtl/stripe/output_fifo.v"
    cat >"$out/output_fifo.sby" <<END
[tasks]
prove
trace

[options]
prove: mode prove
prove: depth 6
trace: mode bmc
trace: depth 50

[engines]
smtbmc yices

[script]
prove: read_slang --top output_fifo_entry -G ENTRY=$entry -G MITER=1 $sources $out/output_fifo_mutant.v $root/tb/equivalence/output_fifo_entry.sv
trace: read_slang --top output_fifo_entry -G ENTRY=$entry -G MITER=0 $sources $out/output_fifo_mutant.v $root/tb/equivalence/output_fifo_entry.sv
prep -top output_fifo_entry
END
    run_task output_fifo prove
    grep -q "DONE (PASS" "$out/prove.log" || {
      run_task output_fifo trace
      fail "entry $entry: not proved, logs in $out"
    }
    echo "prove: $check: entry $entry of the output FIFO changes no port (k-induction, unbounded)"
    ;;
  buffer)
    # The write clock mutant moves each write to the falling edge inside its own cycle, so it can
    # differ only where one word is written and read in the same cycle
    sources="$rtl/common/regfile_64x64.v $root/models/fakeregfile_64x64.v $rtl/top/gf_log.v $rtl/top/rs_decoder.v"
    cat >"$out/buffer.sby" <<END
[tasks]
prove
trace

[options]
prove: mode prove
prove: depth 4
trace: mode bmc
trace: depth 100

[engines]
prove: smtbmc yices
trace: abc bmc3

[script]
read_slang --top codeword_buffer $sources $root/tb/equivalence/codeword_buffer.sv
prep -top codeword_buffer
END
    run_task buffer prove
    grep -q "DONE (PASS" "$out/prove.log" || {
      run_task buffer trace
      fail "not proved, logs in $out"
    }
    echo "prove: $check: no codeword buffer word is written and read in one cycle (k-induction, unbounded)"
    ;;
  ring_address)
    # Write the mutant: the node loads its access address in every cycle but the start
    load=${MUTANT_LOAD:-!start}
    sed -e 's/^module ring_node /module ring_node_mutant /' \
        -e '/^      access_address <= address;$/d' \
        -e "s/^    if (start) begin$/    if ($load)\n      access_address <= address;\n    if (start) begin/" \
        "$rtl/common/ring_node.v" >"$out/ring_node_mutant.v"
    changed=$(diff "$rtl/common/ring_node.v" "$out/ring_node_mutant.v" | grep -c '^[<>]')
    [ "$changed" -eq 5 ] || fail "the mutant edit did not apply to $rtl/common/ring_node.v"
    sources="$rtl/common/sync_2ff.v $rtl/common/ring_node.v $out/ring_node_mutant.v"
    cat >"$out/ring_address.sby" <<END
[tasks]
prove
trace

[options]
prove: mode prove
trace: mode bmc
trace: depth 60
multiclock on

[engines]
prove: abc pdr
trace: smtbmc yices

[script]
read_verilog -formal -sv $sources $root/tb/equivalence/ring_address.sv
prep -top ring_address
setundef -zero -init
END
    run_task ring_address prove
    grep -q "DONE (PASS" "$out/prove.log" || {
      run_task ring_address trace
      fail "access address loaded on '$load': not proved, logs in $out"
    }
    echo "prove: $check: the stripe node's access address loaded on '$load' changes no port (pdr, unbounded)"
    ;;
  *)
    usage
    ;;
esac
echo "PROVE PASS: $check"
