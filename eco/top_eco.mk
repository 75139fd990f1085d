# TOP AFTER THE HANDLER-BASE ECO
# Include after eco/handler_base_layout.mk. The top keeps its netlist,
# placement and wires: its routed database before fill is taken with the
# ECO's dispatch abstract, and the flow's finish stage then merges the GDS
# with the ECO's dispatch, extracts and times the top against the ECO's
# dispatch views. Its folder
# sits beside links to the partitions' folders, since the flow finds each
# partition's hand-off views beside the level it builds.
ECO_TOP_ROOT := $(BUILD)/flow-eco
ECO_TOP_DIR := $(ECO_TOP_ROOT)/mdu_top
ECO_TOP_CLOSED := $(FLOW_BUILD)/mdu_top/5_swap.odb
ECO_TOP_ENV = $(call FLOW_ENV,mdu_top) RESULTS=$(ECO_TOP_DIR)
ECO_TOP_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS_mdu_top) -exit

# eco_top_run: log name, command
define eco_top_run
	@echo "$(1) mdu_top_eco"
	@start=$$(date +%s); \
	  $(ECO_TOP_ENV) $(2) > $(ECO_TOP_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_TOP_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) mdu_top_eco: $$(( $$(date +%s) - start )) s" > $(ECO_TOP_DIR)/logs/$(1).time
	@grep -E '^(timing|check|views): ' $(ECO_TOP_DIR)/logs/$(1).log || true
	@cat $(ECO_TOP_DIR)/logs/$(1).time
endef

# START
# The top's database holds the dispatch's closed abstract. The stage reads
# the closed routed top before fill and moves the dispatch instance to the
# ECO's abstract (eco/top_relink.tcl), which must have the same outline and
# pins; its obstructions may differ, since they cover the extent of the
# block's routed shapes. Sign-off's DRC of the merged GDS judges the top's
# wires against the new shapes.
ECO_TOP_PINS = sed '/^  OBS/,/^  END$$/d' $(1)
$(ECO_TOP_DIR)/5_swap.odb: $(ECO_TOP_CLOSED) $(ECO_CLOSED_LEF) $(ECO_LAYOUT_DIR)/views/mdu_dispatch.lef $(FLOW_BUILD)/mdu_bank/views/mdu_bank.lef eco/top_relink.tcl
	@mkdir -p $(ECO_TOP_DIR)/logs
	@rm -f $@
	@cmp <($(call ECO_TOP_PINS,$(ECO_CLOSED_LEF))) <($(call ECO_TOP_PINS,$(ECO_LAYOUT_DIR)/views/mdu_dispatch.lef)) \
	  || { echo "the ECO changed the dispatch's outline or pins, which the top's database holds"; exit 1; }
	ln -sfn $(abspath $(FLOW_BUILD)/mdu_bank) $(ECO_TOP_ROOT)/mdu_bank
	ln -sfn $(abspath $(ECO_LAYOUT_DIR)) $(ECO_TOP_ROOT)/mdu_dispatch
	$(call eco_top_run,5_relink,ECO_TOP_CLOSED=$(ECO_TOP_CLOSED) ECO_DISPATCH_LEF=$(ECO_LAYOUT_DIR)/views/mdu_dispatch.lef $(ECO_TOP_OPENROAD) eco/top_relink.tcl)
	@test -s $@

# FINISH AND VIEWS
# The dispatch's abstract is written last of its views, after its GDS and
# Liberty.
$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/5_swap.odb flow/finish.tcl $(BACKEND_OPEN) constraints/mdu_top.func.sdc
	@rm -f $@
	$(call eco_top_run,6_final,$(ECO_TOP_OPENROAD) flow/finish.tcl)
	@test -s $@

$(ECO_TOP_DIR)/views/mdu_top.lef: $(ECO_TOP_DIR)/6_final.odb flow/write_views.tcl flow/view_constraints.tcl
	@rm -f $@
	$(call eco_top_run,views_slow,CORNER=slow $(ECO_TOP_OPENROAD) flow/write_views.tcl)
	$(call eco_top_run,views_typical,CORNER=typical $(ECO_TOP_OPENROAD) flow/write_views.tcl)
	$(call eco_top_run,views_fast,CORNER=fast $(ECO_TOP_OPENROAD) flow/write_views.tcl)
	@test -s $@

.PHONY: eco-layout-mdu_top
eco-layout-mdu_top: $(ECO_TOP_DIR)/views/mdu_top.lef

# FLAT TIMING AFTER THE ECO
.PHONY: flat-timing-eco
flat-timing-eco: $(ECO_TOP_DIR)/6_final.odb
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_DIR=$(BUILD)/flat-eco \
	  FLAT_TOP_NETLIST=$(ECO_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_DIR)/6_final.spef \
	  FLAT_DISPATCH_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v FLAT_DISPATCH_SPEF=$(ECO_LAYOUT_DIR)/6_final.spef

# HAND-OFF VIEWS BEFORE AND AFTER THE ECO
# make views writes every level's views (flow/backend.mk) and those of both
# ECO levels: build/flow/LEVEL/views, build/flow/mdu_dispatch_eco/views and
# build/flow-eco/mdu_top/views.
views: eco-layout-mdu_dispatch eco-layout-mdu_top
