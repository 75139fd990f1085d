#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=signoff
step_logs=build/signoff-steps
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-12}
# SIGNOFF_RECORD=1 renews runs/signoff.csv; SIGNOFF_RELEASE=1 runs every
# level against the release bars instead. The two don't go together.
record=()
if [[ ${SIGNOFF_RECORD:-0} == 1 && ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  echo "SIGNOFF_RECORD and SIGNOFF_RELEASE can't both be set" >&2
  exit 2
elif [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  record=(--record)
elif [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  record=(--release)
fi

# LAYOUT AND SIGN-OFF
# The partitions are built side by side. The top is then built while the
# partitions are signed off.
step_start layout-mdu_bank make final-mdu_bank handoff-mdu_bank
step_start layout-mdu_dispatch make final-mdu_dispatch handoff-mdu_dispatch
step_join layout-mdu_bank layout-mdu_dispatch

# The partitions' sign-off runs follow each other, because both may write
# runs/signoff.csv, and two runs side by side under load once lost a bench
# to "Text file busy".

step_start layout-mdu_top make place-mdu_top final-mdu_top handoff-mdu_top
step_start signoff-mdu_bank signoff run signoff/mdu_bank.toml -j 5 --out build/signoff/mdu_bank "${record[@]}"
step_start signoff-mdu_dispatch after signoff-mdu_bank signoff run signoff/mdu_dispatch.toml -j 5 --out build/signoff/mdu_dispatch "${record[@]}"

# The handler-base ECO starts from the closed dispatch while the top is built.
step_start layout-eco-mdu_dispatch make eco-layout-mdu_dispatch
step_join layout-mdu_top signoff-mdu_bank signoff-mdu_dispatch layout-eco-mdu_dispatch

# The top over the ECO is built while the top is signed off.
step_start signoff-mdu_top signoff run signoff/mdu_top.toml -j "$jobs" --out build/signoff/mdu_top "${record[@]}"
step_start layout-eco-mdu_top make eco-layout-mdu_top
step_join signoff-mdu_top layout-eco-mdu_top

# ECO LEVELS
# Their sign-off runs follow each other, beside the closed levels' own checks.
step_start signoff-mdu_dispatch_eco signoff run signoff/mdu_dispatch_eco.toml -j "$jobs" --out build/signoff/mdu_dispatch_eco "${record[@]}"
step_start signoff-mdu_top_eco after signoff-mdu_dispatch_eco signoff run signoff/mdu_top_eco.toml -j "$jobs" --out build/signoff/mdu_top_eco "${record[@]}"

# TARGETS THE COMMAND DOES NOT MEASURE
for level in mdu_bank mdu_dispatch mdu_top; do
  step "floorplan-$level" floorplan_check "$level" 6_final "scripts/targets/$level.tcl" 1
  step "scan-$level" make "scan-flush-$level" SCAN_STAGE=6_final SCAN_DIR=build/scan-final
done
step floorplan-bad-input expect_failure floorplan_check mdu_top 6_final tests/cases/floorplan_channel_narrow.tcl 1
step flat-timing make -j 4 flat-timing
step flat-timing-selftest make flat-timing-selftest
step view-accuracy make -j 2 view-accuracy
step view-accuracy-selftest make view-accuracy-selftest
step ir-split python3 scripts/ir_split.py build/signoff/mdu_bank build/signoff/mdu_dispatch build/signoff/mdu_top
step scan-mdu_dispatch_eco make scan-flush-mdu_dispatch FLOW_BUILD=build/flow-eco SCAN_STAGE=6_final SCAN_DIR=build/scan-final-eco
step flat-timing-eco make -j 4 flat-timing-eco
step_join signoff-mdu_dispatch_eco signoff-mdu_top_eco
step ir-split-eco python3 scripts/ir_split.py build/signoff/mdu_bank build/signoff/mdu_dispatch_eco build/signoff/mdu_top_eco

step_summary
