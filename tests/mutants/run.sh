#!/usr/bin/env bash
# ============================================================================
# run.sh: proofs that mutants 11 and 23 cannot be seen in func mode
# ============================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${MUTANT_PROOF_DIR:-$root/build/mutant_proofs}"
rm -rf "$work"
mkdir -p "$work"

# Mutant copies of the arbiter
# Mutant 23 forces slot_head_sync[2] to 0 under shift[3], as the mutants
# check does; the control forces slot 0, which the miter must catch.
source_line='          slot_head_sync[r] |= snap_sync[n+r];'
grep -qxF "$source_line" "$root/rtl/merge_arbiter.sv" || { echo "run.sh: line 340 of merge_arbiter.sv has changed" >&2; exit 1; }
make_copy() {
  sed -e 's/^module merge_arbiter$/module merge_arbiter_mutant/' \
      -e "s/^          slot_head_sync\[r\] |= snap_sync\[n+r\];\$/          if ($1) slot_head_sync[r] = 1'b0; else slot_head_sync[r] |= snap_sync[n+r];/" \
      "$root/rtl/merge_arbiter.sv" > "$2"
  grep -q "module merge_arbiter_mutant" "$2" && grep -q "if ($1)" "$2" || { echo "run.sh: $2 not made" >&2; exit 1; }
}
make_copy 'n == MERGE_WIDTH \&\& r == MERGE_WIDTH - 1' "$work/merge_arbiter_mutant.sv"
make_copy 'n == 0 \&\& r == 0' "$work/merge_arbiter_control.sv"

# Each task with the verdict that it must reach
status=0
run_task() {
  local proof=$1 task=$2 expected=$3
  local sby="$work/$proof.sby"
  sed -e "s#@RTL@#$root/rtl#g" -e "s#@WORK@#$work#g" -e "s#@HERE@#$here/$proof#g" \
    "$here/$proof/$proof.sby" > "$sby"
  local verdict
  if timeout 1800 sby -f "$sby" "$task" > "$work/${proof}_$task.log" 2>&1; then
    verdict=PASS
  else
    verdict=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)" "$work/${proof}_$task.log" | tail -1 | sed 's/DONE (//')
    verdict=${verdict:-ERROR}
  fi
  if [[ "$verdict" == "$expected" ]]; then
    echo "pass  $proof $task: $verdict as expected"
  else
    echo "FAIL  $proof $task: $verdict, expected $expected (log $work/${proof}_$task.log)"
    status=1
  fi
}
run_task slot_head_sync prove         PASS
run_task slot_head_sync control       FAIL
run_task slot_head_sync control_prove FAIL
run_task slot_head_sync scan          FAIL
run_task sram_read_edge prove         PASS
run_task sram_read_edge control       FAIL
run_task sram_read_edge inputs        FAIL
exit $status
