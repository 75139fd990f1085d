#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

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

step_summary
