#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source scripts/steps.sh

# MODEL AND FOUR-STATE SIMULATION
step model make model
step fourstate make fourstate

# FUNCTION BY LEVEL, AND THE FLOW THROUGH GLOBAL PLACEMENT OF THE BANK
# One sign-off run at a time: with two side by side under load, one run's
# mutant bench failed to start ("Text file busy"). The flow and the ECO's
# hand mutants run beside a sign-off run.
step_start function-mdu_top signoff run signoff/mdu_top.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_top
step_start flow make gpl-mdu_bank synth-mdu_dispatch synth-mdu_top
step_join function-mdu_top flow
step function-mdu_bank signoff run signoff/mdu_bank.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_bank
step function-mdu_dispatch signoff run signoff/mdu_dispatch.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_dispatch

# THE HANDLER-BASE ECO'S FUNCTION
# The patched copy's model tests and hand mutants, and sign-off's function
# checks on the patched dispatch.
step eco-model make eco-model
step_start eco-mutants make eco-mutants
step_start function-mdu_dispatch_eco signoff run signoff/mdu_dispatch_eco.toml --only "$SIGNOFF_FUNCTION" -j 8 --out build/signoff/ci-mdu_dispatch_eco
step_join eco-mutants function-mdu_dispatch_eco

# CONSTRAINTS AND TAPS, EVERY LEVEL
step early-mdu_bank signoff run signoff/mdu_bank.toml --early build/flow/mdu_bank/4_gpl.odb --out build/signoff/ci-early-mdu_bank
step early-mdu_dispatch signoff run signoff/mdu_dispatch.toml --early build/flow/mdu_dispatch/1_synth.v --out build/signoff/ci-early-mdu_dispatch
step early-mdu_top signoff run signoff/mdu_top.toml --early build/flow/mdu_top/1_synth.v --out build/signoff/ci-early-mdu_top

# FLOORPLAN AND SCAN TARGETS
step floorplan-mdu_bank floorplan_check mdu_bank 4_gpl scripts/targets/mdu_bank.tcl 0
step floorplan-bad-input expect_failure floorplan_check mdu_bank 4_gpl tests/cases/floorplan_targets_wrong.tcl 0

step_summary
