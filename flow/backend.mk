BACKEND_OPEN := flow/kit.tcl flow/settings_place.tcl flow/settings_route.tcl
BACKEND_CORNERS := slow typical fast
export PYTHON_EXE

# BACKEND STAGES
# backend_stage: level, stage, script, input database, further inputs,
# settings in the environment (which the stamp counts too). The stages open
# their databases with both corners themselves, so open.tcl is not among
# their inputs.
define backend_stage

$(FLOW_BUILD)/$(1)/stamps/$(2): $(FLOW_BUILD)/$(1)/$(4) $(5) FORCE
	$$(call flow_stamp,$$< flow/$(3) $(5) $(BACKEND_OPEN),$(6))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/stamps/$(2)
	$$(call flow_run,$(1),$(FLOW_OPENROAD_RUN) flow/$(3),$(2),$$@,$(6))

endef

# HAND-OFF VIEWS
# One session a corner. The slow one also writes the abstract, netlist,
# SPEF, SDC and GDS.
define backend_view

$(FLOW_BUILD)/$(1)/stamps/views_$(2): $(FLOW_BUILD)/$(1)/6_final.odb constraints/$(1).func.sdc FORCE
	$$(call flow_stamp,$$< $(FLOW_BUILD)/$(1)/6_final.spef flow/write_views.tcl flow/view_constraints.tcl constraints/$(1).func.sdc $(BACKEND_OPEN))

$(FLOW_BUILD)/$(1)/views/$(1)_$(2).lib: $(FLOW_BUILD)/$(1)/stamps/views_$(2)
	$$(call flow_run,$(1),$(FLOW_OPENROAD_RUN) flow/write_views.tcl,views_$(2),$$@,CORNER=$(2))

endef

# backend_level: level, further inputs of the timed stages, further inputs of
# the finish, the routed stage that the swap takes (5_route, or 5_skew at the
# top).
define backend_level
$(call backend_stage,$(1),5_cts,cts.tcl,4_place.odb,constraints/$(1).func.sdc flow/scan_enable_tree.tcl $(2))
$(call backend_stage,$(1),5_grt,global_route.tcl,5_cts.odb,constraints/$(1).func.sdc $(2))
$(call backend_stage,$(1),5_route,detail_route.tcl,5_grt.odb,)
$(call backend_stage,$(1),5_swap,route_swap.tcl,$(4).odb,constraints/$(1).func.sdc $(2),$(if $(filter-out 5_route,$(4)),ROUTED_STAGE=$(4)))
$(call backend_stage,$(1),6_final,finish.tcl,5_swap.odb,constraints/$(1).func.sdc $(2) $(3))

$(FLOW_BUILD)/$(1)/6_final.gds $(FLOW_BUILD)/$(1)/6_final.spef $(FLOW_BUILD)/$(1)/6_final.v: $(FLOW_BUILD)/$(1)/6_final.odb
	@test -s $$@

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/5_cts.odb
grt-$(1): $(FLOW_BUILD)/$(1)/5_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_route.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds

endef

define backend_partition
$(call backend_level,$(1),,,5_route)
$(foreach corner,$(BACKEND_CORNERS),$(call backend_view,$(1),$(corner)))

$(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1).gds: $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib
	@test -s $$@

$(foreach corner,$(BACKEND_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).clock): $(FLOW_BUILD)/$(1)/views/%.clock: $(FLOW_BUILD)/$(1)/views/%.lib
	@test -s $$@

.PHONY: handoff-$(1)
handoff-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1).gds $(foreach corner,$(BACKEND_CORNERS),$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib)

endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call backend_partition,$(level))))

# TOP LEVEL
# From the clock tree on, the top reads the partitions' hand-off timing views
# at the slow and fast corners, and its GDS takes in their layouts.
BACKEND_TOP_TIMING := $(foreach level,$(FLOW_PARTITIONS),$(foreach corner,slow fast,$(FLOW_BUILD)/$(level)/views/$(level)_$(corner).lib \
  $(FLOW_BUILD)/$(level)/views/$(level)_$(corner).clock))
BACKEND_TOP_LAYOUT := $(foreach level,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(level)/views/$(level).lef $(FLOW_BUILD)/$(level)/views/$(level).gds)
# The top's clock tree is mended after routing (clock_skew.tcl), and the swap
# takes that database.
$(eval $(call backend_level,mdu_top,$(BACKEND_TOP_TIMING),$(BACKEND_TOP_LAYOUT),5_skew))
$(eval $(call backend_stage,mdu_top,5_skew,clock_skew.tcl,5_route.odb,constraints/mdu_top.func.sdc flow/eco_route.tcl $(BACKEND_TOP_TIMING)))
.PHONY: skew-mdu_top
skew-mdu_top: $(FLOW_BUILD)/mdu_top/5_skew.odb
$(foreach corner,$(BACKEND_CORNERS),$(eval $(call backend_view,mdu_top,$(corner))))

$(FLOW_BUILD)/mdu_top/views/mdu_top.lef $(FLOW_BUILD)/mdu_top/views/mdu_top.gds: $(FLOW_BUILD)/mdu_top/views/mdu_top_slow.lib
	@test -s $@

.PHONY: handoff-mdu_top
handoff-mdu_top: $(FLOW_BUILD)/mdu_top/views/mdu_top.lef $(FLOW_BUILD)/mdu_top/views/mdu_top.gds $(foreach corner,$(BACKEND_CORNERS),$(FLOW_BUILD)/mdu_top/views/mdu_top_$(corner).lib)

# LEVEL GROUPS
.PHONY: route final handoff views
route: $(foreach level,$(FLOW_LEVELS),route-$(level))
final: $(foreach level,$(FLOW_LEVELS),final-$(level))
handoff views: $(foreach level,$(FLOW_LEVELS),handoff-$(level))
