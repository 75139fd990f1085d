#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

# MODEL AND FOUR-STATE SIMULATION
step model make model
step fourstate make fourstate

# FUNCTION BY LEVEL, AND EVERYTHING ELSE BESIDE THE TOP'S RUN
# One sign-off function run at a time: with two side by side under load, one
# run's mutant bench failed to start ("Text file busy"). The top's run is the
# longest, so the flow to global placement of the bank, the early and
# floorplan checks that need it, and the ECO's model tests and hand mutants
# run beside it. The early checks build no bench.
step_start function-mdu_top signoff run signoff/mdu_top.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_top
step_start flow make gpl-mdu_bank synth-mdu_dispatch synth-mdu_top
step_start early-mdu_bank after flow signoff run signoff/mdu_bank.toml --early build/flow/mdu_bank/4_gpl.odb --out build/signoff/ci-early-mdu_bank
step_start early-mdu_dispatch after early-mdu_bank signoff run signoff/mdu_dispatch.toml --early build/flow/mdu_dispatch/1_synth.v --out build/signoff/ci-early-mdu_dispatch
step_start early-mdu_top after early-mdu_dispatch signoff run signoff/mdu_top.toml --early build/flow/mdu_top/1_synth.v --out build/signoff/ci-early-mdu_top
step_start floorplan-mdu_bank after early-mdu_top floorplan_check mdu_bank 4_gpl scripts/targets/mdu_bank.tcl 0
step_start floorplan-bad-input after floorplan-mdu_bank expect_failure floorplan_check mdu_bank 4_gpl tests/cases/floorplan_targets_wrong.tcl 0
step_start eco-model make eco-model
step_start eco-mutants after eco-model make eco-mutants
step_join function-mdu_top flow early-mdu_bank early-mdu_dispatch early-mdu_top floorplan-mdu_bank floorplan-bad-input eco-model eco-mutants

step function-mdu_bank signoff run signoff/mdu_bank.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_bank
step function-mdu_dispatch signoff run signoff/mdu_dispatch.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_dispatch
step function-mdu_dispatch_eco signoff run signoff/mdu_dispatch_eco.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_dispatch_eco

step_summary
