# STEPS
# The caller sets step_prefix and step_logs.
mkdir -p "$step_logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$step_logs/$name.log" 2>&1
  step_report "$name" $? $((SECONDS - start))
}

step_report() {
  local name=$1 status=$2 seconds=$3
  local log=$step_logs/$name.log
  if ((status == 0)); then
    passed=$((passed + 1))
    echo "$step_prefix: pass $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$step_prefix: FAIL $name ($seconds s), last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF |^figures:|^check: |^flat: |^views: |^scan: |^ir: |^eco: ' "$log" || true
}

# SIDE BY SIDE
# step_start runs a step in the background; step_join waits for the named
# steps and reports each one as step does.
step_start() {
  local name=$1
  shift
  rm -f "$step_logs/$name.status"
  (
    start=$SECONDS
    "$@" > "$step_logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$step_logs/$name.status"
  ) &
}

# after runs a command once the named background step has ended. Inside
# step_start it restarts that step's clock, so the wait is not counted.
after() {
  while [[ ! -s $step_logs/$1.status ]]; do
    sleep 5
  done
  start=$SECONDS
  shift
  "$@"
}

step_join() {
  wait
  local name status seconds
  for name in "$@"; do
    if [[ -s $step_logs/$name.status ]]; then
      read -r status seconds < "$step_logs/$name.status"
    else
      status=1 seconds=0
      echo "step $name left no status" >> "$step_logs/$name.log"
    fi
    step_report "$name" "$status" "$seconds"
  done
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
