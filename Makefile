# Nisaba-MDU build: RTL simulation, reference model, flow and sign-off.
SHELL := /bin/bash
BUILD ?= build
export TMPDIR := /tmp

.PHONY: all
all: bench model

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/flat.mk
include eco/eco.mk
include eco/handler_base_layout.mk
include eco/top_eco.mk

# CONTINUOUS INTEGRATION
# The function checks of the sign-off command at every level, the flow through
# global placement of the bank, the early constraint checks at every level,
# and the floorplan and scan targets.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
export SIGNOFF_FUNCTION

.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command at each level, and the
# project's own checks of the targets that the command does not measure.
# SIGNOFF_RECORD=1 writes the figures to runs/signoff.csv; SIGNOFF_RELEASE=1
# runs every level with --release.
.PHONY: signoff
signoff:
	scripts/signoff.sh
