#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

# MODEL AND FOUR-STATE SIMULATION
step model make model
step fourstate make fourstate

# FUNCTION BY LEVEL, TWO SIGN-OFF RUNS AT A TIME
# Each run takes -j 4. Its three checks still compile side by side, but it
# starts fewer bench runs at once, since a bench once failed to start
# ("Text file busy") in a run at -j 8 beside another on a loaded machine.
# The flow to global placement of the bank, the early and floorplan checks
# that need it, and the ECO's model tests and hand mutants run beside them.
step_start function-mdu_top signoff run signoff/mdu_top.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci-mdu_top
step_start function-mdu_bank signoff run signoff/mdu_bank.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci-mdu_bank
step_start function-mdu_dispatch after function-mdu_bank signoff run signoff/mdu_dispatch.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci-mdu_dispatch
step_start function-mdu_dispatch_eco after function-mdu_top signoff run signoff/mdu_dispatch_eco.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci-mdu_dispatch_eco
step_start flow make gpl-mdu_bank synth-mdu_dispatch synth-mdu_top
step_start early-mdu_bank after flow signoff run signoff/mdu_bank.toml --early build/flow/mdu_bank/4_gpl.odb --out build/signoff/ci-early-mdu_bank
step_start early-mdu_dispatch after early-mdu_bank signoff run signoff/mdu_dispatch.toml --early build/flow/mdu_dispatch/1_synth.v --out build/signoff/ci-early-mdu_dispatch
step_start early-mdu_top after early-mdu_dispatch signoff run signoff/mdu_top.toml --early build/flow/mdu_top/1_synth.v --out build/signoff/ci-early-mdu_top
step_start floorplan-mdu_bank after early-mdu_top floorplan_check mdu_bank 4_gpl scripts/targets/mdu_bank.tcl 0
step_start floorplan-bad-input after floorplan-mdu_bank expect_failure floorplan_check mdu_bank 4_gpl tests/cases/floorplan_targets_wrong.tcl 0
step_start eco-model after floorplan-bad-input make eco-model
step_start eco-mutants after eco-model make eco-mutants
step_join function-mdu_top function-mdu_bank function-mdu_dispatch function-mdu_dispatch_eco flow early-mdu_bank early-mdu_dispatch \
  early-mdu_top floorplan-mdu_bank floorplan-bad-input eco-model eco-mutants

step_summary
