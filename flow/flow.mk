FLOW_BUILD ?= $(BUILD)/flow
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

FLOW_PARTITIONS := mdu_bank mdu_dispatch
FLOW_LEVELS := $(FLOW_PARTITIONS) mdu_top
FLOW_MODES := func shift

# LEVEL INPUTS
mdu_bank_RTL := $(sort $(wildcard rtl/mdu_bank*.v)) rtl/mdu_sram_payload.v rtl/mdu_sram_link.v rtl/mdu_clock_gate.v rtl/mdu_check_enable.v
mdu_dispatch_RTL := $(sort $(wildcard rtl/mdu_dispatch*.v)) rtl/mdu_sram_handler.v rtl/mdu_clock_gate.v rtl/mdu_check_enable.v
mdu_top_RTL := $(sort $(wildcard rtl/mdu_top*.v)) rtl/mdu_clock_gate.v rtl/mdu_check_enable.v
mdu_top_BLACKBOX := rtl/mdu_bank.v rtl/mdu_dispatch.v

# Parameter overrides for trial runs, such as mdu_bank_PARAMETERS=RD_DEPTH=5
# with FLOW_BUILD pointing elsewhere.
mdu_bank_PARAMETERS ?=
mdu_dispatch_PARAMETERS ?=
mdu_top_PARAMETERS ?=

FLOW_OPEN := flow/kit.tcl flow/open.tcl flow/settings_place.tcl

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so stages follow content, not dates.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TOOL RUNS
# The log goes to logs/, the scripts' summary lines to the terminal, and the
# end of the log on a failure.
# Each level runs with a fixed thread count, so that a rerun repeats its
# results exactly. The dispatch and the top have the longer detailed routes.
FLOW_THREADS_mdu_bank := 4
FLOW_THREADS_mdu_dispatch := 8
FLOW_THREADS_mdu_top := 8
FLOW_ENV = LEVEL=$(1) RESULTS=$(FLOW_BUILD)/$(1) FLOW_DIR=flow CONSTRAINTS_DIR=constraints THREADS=$(FLOW_THREADS_$(1)) TMPDIR=/tmp
FLOW_YOSYS_RUN = $(YOSYS) -c
FLOW_OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS_$(1)) -exit

# flow_run: level, command, log name, output file, environment
define flow_run
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@rm -f $(4)
	@echo "$(3) $(1)"
	@start=$$(date +%s); \
	  $(call FLOW_ENV,$(1)) $(5) $(2) > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	  echo "$(3) $(1): $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/logs/$(3).time
	@grep -E '^(scan|floorplan|pdn|gpl|stitch|place|timing|check|views|route): ' $(FLOW_BUILD)/$(1)/logs/$(3).log || true
	@cat $(FLOW_BUILD)/$(1)/logs/$(3).time
	@test -s $(4)
endef

# SYNTHESIS, EVERY LEVEL
define flow_synth

$(FLOW_BUILD)/$(1)/stamps/1_synth: FORCE
	$$(call flow_stamp,$$($(1)_RTL) $$($(1)_BLACKBOX) flow/synth.tcl flow/settings_synth.tcl flow/kit.tcl,$$($(1)_PARAMETERS))

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/stamps/1_synth
	$$(call flow_run,$(1),$(FLOW_YOSYS_RUN) flow/synth.tcl,1_synth,$$@,RTL_FILES="$$($(1)_RTL)" BLACKBOX_FILES="$$($(1)_BLACKBOX)" PARAMETERS="$$($(1)_PARAMETERS)")
	@cat $$(@D)/1_synth.cells

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v

endef

# OPENROAD STAGES
# flow_stage: level, stage, script, input database, further inputs
define flow_stage

$(FLOW_BUILD)/$(1)/stamps/$(2): $(FLOW_BUILD)/$(1)/$(4) $(5) FORCE
	$$(call flow_stamp,$$< flow/$(3) $(5) $(FLOW_OPEN))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/stamps/$(2)
	$$(call flow_run,$(1),$(FLOW_OPENROAD_RUN) flow/$(3),$(2),$$@)

endef

# flow_report: level, stage database, mode, script, report suffix
define flow_report

$(FLOW_BUILD)/$(1)/stamps/$(2).$(3).$(5): $(FLOW_BUILD)/$(1)/$(2).odb FORCE
	$$(call flow_stamp,$$< flow/$(4) constraints/$(1).$(3).sdc $(FLOW_OPEN))

$(FLOW_BUILD)/$(1)/$(2).$(3).$(5): $(FLOW_BUILD)/$(1)/stamps/$(2).$(3).$(5)
	$$(call flow_run,$(1),$(FLOW_OPENROAD_RUN) flow/$(4),$(2).$(3).$(5),$$@,MODE=$(3) STAGE=$(2))

endef

define flow_partition
$(call flow_stage,$(1),2_scan,scan_replace.tcl,1_synth.v,)
$(call flow_stage,$(1),3_floorplan,floorplan.tcl,2_scan.odb,flow/floorplan_$(1).tcl flow/settings_floorplan.tcl)
$(call flow_stage,$(1),3_pdn,pdn.tcl,3_floorplan.odb,)
$(call flow_stage,$(1),4_gpl,global_place.tcl,3_pdn.odb,flow/scan_stitch.tcl constraints/$(1).func.sdc)
$(call flow_stage,$(1),4_place,detail_place.tcl,4_gpl.odb,constraints/$(1).func.sdc)
$(foreach mode,$(FLOW_MODES),$(call flow_report,$(1),4_gpl,$(mode),check_constraints.tcl,check))
$(call flow_report,$(1),4_place,func,report_timing.tcl,timing)

.PHONY: scan-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1)
scan-$(1): $(FLOW_BUILD)/$(1)/2_scan.odb
floorplan-$(1): $(FLOW_BUILD)/$(1)/3_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/3_pdn.odb
gpl-$(1): $(FLOW_BUILD)/$(1)/4_gpl.odb $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/$(1)/4_gpl.$(mode).check)
place-$(1): gpl-$(1) $(FLOW_BUILD)/$(1)/4_place.odb $(FLOW_BUILD)/$(1)/4_place.func.timing

endef

# TOP LEVEL
# The top reads each partition by its hand-off abstract and slow timing model.
# Trial views of the placed partitions gave an abstract whose obstructions
# missed the routed metal, and the top routed into it.
mdu_top_VIEWS := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef $(FLOW_BUILD)/$(level)/views/$(level)_slow.lib)

define flow_top
$(call flow_stage,mdu_top,2_scan,scan_replace.tcl,1_synth.v,$(mdu_top_VIEWS))
$(call flow_stage,mdu_top,3_floorplan,floorplan_mdu_top.tcl,2_scan.odb,flow/settings_floorplan.tcl $(mdu_top_VIEWS))
$(call flow_stage,mdu_top,3_pdn,pdn_mdu_top.tcl,3_floorplan.odb,$(mdu_top_VIEWS))
$(call flow_stage,mdu_top,4_gpl,global_place.tcl,3_pdn.odb,flow/scan_stitch.tcl constraints/mdu_top.func.sdc $(mdu_top_VIEWS))
$(call flow_stage,mdu_top,4_place,detail_place.tcl,4_gpl.odb,constraints/mdu_top.func.sdc $(mdu_top_VIEWS))
$(foreach mode,$(FLOW_MODES),$(call flow_report,mdu_top,4_gpl,$(mode),check_constraints.tcl,check))
$(call flow_report,mdu_top,4_place,func,report_timing.tcl,timing)
$(call flow_report,mdu_top,4_place,func,congestion.tcl,congestion)

.PHONY: scan-mdu_top floorplan-mdu_top pdn-mdu_top gpl-mdu_top place-mdu_top congestion-mdu_top
scan-mdu_top: $(FLOW_BUILD)/mdu_top/2_scan.odb
floorplan-mdu_top: $(FLOW_BUILD)/mdu_top/3_floorplan.odb
pdn-mdu_top: $(FLOW_BUILD)/mdu_top/3_pdn.odb
gpl-mdu_top: $(FLOW_BUILD)/mdu_top/4_gpl.odb $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/mdu_top/4_gpl.$(mode).check)
place-mdu_top: gpl-mdu_top $(FLOW_BUILD)/mdu_top/4_place.odb $(FLOW_BUILD)/mdu_top/4_place.func.timing
congestion-mdu_top: $(FLOW_BUILD)/mdu_top/4_place.func.congestion

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_synth,$(level))))
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_partition,$(level))))
$(eval $(call flow_top))

# PICTURES
# One picture of each placed level, drawn from its placed database.
FLOW_PICTURES := $(foreach level,$(FLOW_LEVELS),runs/$(level)_placed.png)
PYTHON_EXE ?= python3

runs/%_placed.png: $(FLOW_BUILD)/%/4_place.odb flow/picture.tcl flow/picture.py
	@mkdir -p $(FLOW_BUILD)/$*/logs
	$(call FLOW_ENV,$*) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS_$*) -exit flow/picture.tcl > $(FLOW_BUILD)/$*/logs/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$*/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/$*/4_place.shapes $@

runs/mdu_top_placed.png: $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/4_place.odb)

# The routed top with the partitions' routed cells, fill left out.
runs/mdu_top_routed.png: $(FLOW_BUILD)/mdu_top/6_final.odb $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/6_final.odb) flow/picture.tcl flow/picture.py
	@mkdir -p $(FLOW_BUILD)/mdu_top/logs
	$(call FLOW_ENV,mdu_top) STAGE=6_final $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS_mdu_top) -exit flow/picture.tcl > $(FLOW_BUILD)/mdu_top/logs/picture_routed.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/mdu_top/logs/picture_routed.log; exit 1; }
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/mdu_top/6_final.shapes $@ routed

.PHONY: pictures
pictures: $(FLOW_PICTURES) runs/mdu_top_routed.png

# LEVEL GROUPS
.PHONY: synth place
synth: $(foreach level,$(FLOW_LEVELS),synth-$(level))
place: $(foreach level,$(FLOW_PARTITIONS),place-$(level)) place-mdu_top

.PHONY: FORCE
FORCE:

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)
