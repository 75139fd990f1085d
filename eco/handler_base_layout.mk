# HANDLER BASE LAYOUT ECO
# Include after eco/eco.mk, whose patched copy the synthesis reads.
ECO_LAYOUT_DIR := $(FLOW_BUILD)/mdu_dispatch_eco
ECO_LAYOUT_INPUT := $(FLOW_BUILD)/mdu_dispatch/6_final.odb
# The closed abstract, whose obstructions bound the ECO's routing.
ECO_CLOSED_LEF := $(FLOW_BUILD)/mdu_dispatch/views/mdu_dispatch.lef
ECO_LAYOUT_THREADS := $(FLOW_THREADS_mdu_dispatch)
ECO_LAYOUT_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(mdu_dispatch_RTL))
ECO_LAYOUT_ENV = $(call FLOW_ENV,mdu_dispatch) RESULTS=$(ECO_LAYOUT_DIR) THREADS=$(ECO_LAYOUT_THREADS) \
  ECO_CLOSED=$(ECO_LAYOUT_INPUT) ECO_SYNTH=$(ECO_LAYOUT_DIR)/synth/1_synth.v \
  ECO_NETLIST=$(ECO_LAYOUT_DIR)/6_final.v ECO_CLOSED_LEF=$(ECO_CLOSED_LEF) PYTHON_EXE=$(PYTHON_EXE)
ECO_LAYOUT_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(ECO_LAYOUT_THREADS) -exit

# eco_layout_run: log name, command
define eco_layout_run
	@echo "$(1) mdu_dispatch_eco"
	@start=$$(date +%s); \
	  $(ECO_LAYOUT_ENV) $(2) > $(ECO_LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) mdu_dispatch_eco: $$(( $$(date +%s) - start )) s" > $(ECO_LAYOUT_DIR)/logs/$(1).time
	@grep -E '^(cones|timing|eco|stitch|route|check|views|equiv): ' $(ECO_LAYOUT_DIR)/logs/$(1).log || true
	@cat $(ECO_LAYOUT_DIR)/logs/$(1).time
endef

# PATCHED SYNTHESIS
$(ECO_LAYOUT_DIR)/synth/1_synth.v: $(ECO_SRC)/.patched flow/synth.tcl flow/settings_synth.tcl flow/kit.tcl
	@mkdir -p $(@D) $(ECO_LAYOUT_DIR)/logs
	$(call eco_layout_run,1_synth,RESULTS=$(@D) RTL_FILES="$(ECO_LAYOUT_RTL)" BLACKBOX_FILES="" PARAMETERS="$(mdu_dispatch_PARAMETERS)" $(FLOW_YOSYS_RUN) flow/synth.tcl)
	@test -s $@

# FUNCTIONAL ECO
# The patch is applied to the closed database, whose wires it removes; the
# flow's own stages from global route on then run in the ECO's folder.
# Timing of the adder's endpoints is read on the closed database and after
# the finish.
$(ECO_LAYOUT_DIR)/5_cts.odb: $(ECO_LAYOUT_INPUT) $(ECO_CLOSED_LEF) $(ECO_LAYOUT_DIR)/synth/1_synth.v eco/handler_base_layout.tcl eco/handler_base_edit.tcl eco/handler_base_netlist.py flow/eco_route.tcl
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	@rm -f $@
	$(call eco_layout_run,5_eco,$(ECO_LAYOUT_OPENROAD) eco/handler_base_layout.tcl)
	@test -s $@
	$(call eco_layout_run,timing_closed,STAGE=6_closed $(ECO_LAYOUT_OPENROAD) eco/handler_base_timing.tcl)

# eco_layout_stage: stage, flow script, input stage
define eco_layout_stage
$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(3).odb flow/$(2) $(BACKEND_OPEN) constraints/mdu_dispatch.func.sdc
	@rm -f $$@
	$$(call eco_layout_run,$(1),$(ECO_LAYOUT_OPENROAD) flow/$(2))
	@test -s $$@
endef

# eco_layout_two_steps: stage, flow script, input stage, ECO script, the
# ECO step's log name, its summary lines. The ECO script runs on the flow
# stage's database, which is removed if the second step fails, so make runs
# both again.
define eco_layout_two_steps
$(ECO_LAYOUT_DIR)/$(1).odb: $(ECO_LAYOUT_DIR)/$(3).odb flow/$(2) eco/$(4) $(BACKEND_OPEN) constraints/mdu_dispatch.func.sdc
	@rm -f $$@
	$$(call eco_layout_run,$(1),$(ECO_LAYOUT_OPENROAD) flow/$(2))
	@echo "$(5) mdu_dispatch_eco"
	@start=$$$$(date +%s); \
	  $$(ECO_LAYOUT_ENV) $$(ECO_LAYOUT_OPENROAD) eco/$(4) > $$(ECO_LAYOUT_DIR)/logs/$(5).log 2>&1 \
	  || { tail -n 30 $$(ECO_LAYOUT_DIR)/logs/$(5).log; rm -f $$@; exit 1; }; \
	  echo "$(5) mdu_dispatch_eco: $$$$(( $$$$(date +%s) - start )) s" > $$(ECO_LAYOUT_DIR)/logs/$(5).time
	@grep -E '$(6)' $$(ECO_LAYOUT_DIR)/logs/$(5).log || true
	@cat $$(ECO_LAYOUT_DIR)/logs/$(5).time
	@test -s $$@
endef

# The flow's global route, then the ECO's move of the delay cells that its
# hold repair put on input port nets.
$(eval $(call eco_layout_two_steps,5_grt,global_route.tcl,5_cts,port_hold.tcl,5_port,^(eco|timing): ))
$(eval $(call eco_layout_stage,5_route,detail_route.tcl,5_grt))

# The flow's slew swap, then the ECO's hold swap, which also clears the
# do-not-touch marks of the input port paths.
$(eval $(call eco_layout_two_steps,5_swap,route_swap.tcl,5_route,hold_swap.tcl,5_hold,^route: ))
$(eval $(call eco_layout_stage,6_final,finish.tcl,5_swap))

$(ECO_LAYOUT_DIR)/6_final.adder.timing: $(ECO_LAYOUT_DIR)/6_final.odb eco/handler_base_timing.tcl
	$(call eco_layout_run,timing_final,STAGE=6_final $(ECO_LAYOUT_OPENROAD) eco/handler_base_timing.tcl)

$(ECO_LAYOUT_DIR)/views/mdu_dispatch.lef: $(ECO_LAYOUT_DIR)/6_final.odb flow/write_views.tcl flow/view_constraints.tcl
	@rm -f $@
	$(call eco_layout_run,views_slow,CORNER=slow $(ECO_LAYOUT_OPENROAD) flow/write_views.tcl)
	$(call eco_layout_run,views_typical,CORNER=typical $(ECO_LAYOUT_OPENROAD) flow/write_views.tcl)
	$(call eco_layout_run,views_fast,CORNER=fast $(ECO_LAYOUT_OPENROAD) flow/write_views.tcl)
	@test -s $@

# PROOF
# The final netlist against the patched synthesis.
$(ECO_LAYOUT_DIR)/equiv/equiv.txt: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/synth/1_synth.v eco/handler_base_equiv.tcl eco/handler_base_netlist.py
	@rm -f $@
	$(call eco_layout_run,equiv,$(FLOW_YOSYS_RUN) eco/handler_base_equiv.tcl)
	@test -s $@

.PHONY: eco-layout-mdu_dispatch
eco-layout-mdu_dispatch: $(ECO_LAYOUT_DIR)/views/mdu_dispatch.lef $(ECO_LAYOUT_DIR)/equiv/equiv.txt $(ECO_LAYOUT_DIR)/6_final.adder.timing
	@cd $(ECO_LAYOUT_DIR) && cat 5_eco.report equiv/equiv.txt && head -n 11 6_closed.adder.timing 6_final.adder.timing
