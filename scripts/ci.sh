#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF |^figures:|^check: ' "$log" || true
}

# A check that is meant to fail on a damaged input must fail here.
expect_failure() {
  ! "$@"
}

floorplan_check() {
  LEVEL=$1 FLOORPLAN=build/flow/$1/3_floorplan.odb DATABASE=build/flow/$1/$2.odb TARGETS=$3 \
    FLOW_DIR=flow LEGALIZED=$4 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# MODEL AND FOUR-STATE SIMULATION
step model make model
step fourstate make fourstate

# FUNCTION BY LEVEL
for level in mdu_top mdu_bank mdu_dispatch; do
  step "function-$level" signoff run signoff/$level.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-$level
done

# FLOW THROUGH GLOBAL PLACEMENT OF THE BANK
step flow make gpl-mdu_bank synth-mdu_dispatch synth-mdu_top

# CONSTRAINTS AND TAPS, EVERY LEVEL
step early-mdu_bank signoff run signoff/mdu_bank.toml --early build/flow/mdu_bank/4_gpl.odb --out build/signoff/ci-early-mdu_bank
step early-mdu_dispatch signoff run signoff/mdu_dispatch.toml --early build/flow/mdu_dispatch/1_synth.v --out build/signoff/ci-early-mdu_dispatch
step early-mdu_top signoff run signoff/mdu_top.toml --early build/flow/mdu_top/1_synth.v --out build/signoff/ci-early-mdu_top

# FLOORPLAN AND SCAN TARGETS
step floorplan-mdu_bank floorplan_check mdu_bank 4_gpl scripts/targets/mdu_bank.tcl 0
step floorplan-bad-input expect_failure floorplan_check mdu_bank 4_gpl tests/cases/floorplan_targets_wrong.tcl 0

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
