#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=signoff
step_logs=build/signoff-steps
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-4}
record=()
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  record=(--record)
fi

# LAYOUT
# The partitions are built side by side, the dispatch with more threads
# because its detailed route is the longer one.
build_partitions() {
  make final-mdu_bank handoff-mdu_bank FLOW_THREADS=4 > build/signoff-steps/layout-mdu_bank.make.log 2>&1 &
  local bank=$!
  make final-mdu_dispatch handoff-mdu_dispatch FLOW_THREADS=8 > build/signoff-steps/layout-mdu_dispatch.make.log 2>&1
  local dispatch=$?
  wait $bank
  local status=$?
  cat build/signoff-steps/layout-mdu_bank.make.log build/signoff-steps/layout-mdu_dispatch.make.log
  ((status == 0 && dispatch == 0))
}
step layout-partitions build_partitions
step layout-mdu_top make place-mdu_top final-mdu_top FLOW_THREADS=8

# SIGN-OFF COMMAND
for level in mdu_bank mdu_dispatch mdu_top; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" "${record[@]}"
done

# TARGETS THE COMMAND DOES NOT MEASURE
for level in mdu_bank mdu_dispatch mdu_top; do
  step "floorplan-$level" floorplan_check "$level" 6_final "scripts/targets/$level.tcl" 1
  step "scan-$level" make "scan-flush-$level" SCAN_STAGE=6_final SCAN_DIR=build/scan-final
done
step floorplan-bad-input expect_failure floorplan_check mdu_top 6_final tests/cases/floorplan_channel_narrow.tcl 1
step flat-timing make -j 4 flat-timing
step flat-timing-selftest make flat-timing-selftest
step ir-split python3 scripts/ir_split.py build/signoff/mdu_bank build/signoff/mdu_dispatch build/signoff/mdu_top

step_summary
