# STEPS
# The caller sets step_prefix and step_logs.
mkdir -p "$step_logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "$step_prefix: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$step_prefix: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF |^figures:|^check: |^flat: |^scan: |^ir: ' "$log" || true
}

# A check that is meant to fail on a damaged input must fail here.
expect_failure() {
  ! "$@"
}

floorplan_check() {
  LEVEL=$1 FLOORPLAN=build/flow/$1/3_floorplan.odb DATABASE=build/flow/$1/$2.odb TARGETS=$3 \
    FLOW_DIR=flow LEGALIZED=$4 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

step_summary() {
  echo "$step_prefix: $passed passed, $failed failed"
  if ((failed)); then
    echo "$step_prefix: failed steps: ${failures[*]}"
    return 1
  fi
}
