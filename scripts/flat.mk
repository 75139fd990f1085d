FLAT_DIR              ?= $(BUILD)/flat
FLAT_TOP_NETLIST      ?= $(FLOW_BUILD)/mdu_top/6_final.v
FLAT_BANK_NETLIST     ?= $(FLOW_BUILD)/mdu_bank/6_final.v
FLAT_DISPATCH_NETLIST ?= $(FLOW_BUILD)/mdu_dispatch/6_final.v
FLAT_TOP_SPEF         ?= $(FLOW_BUILD)/mdu_top/6_final.spef
FLAT_BANK_SPEF        ?= $(FLOW_BUILD)/mdu_bank/6_final.spef
FLAT_DISPATCH_SPEF    ?= $(FLOW_BUILD)/mdu_dispatch/6_final.spef
FLAT_CONSTRAINTS      ?= constraints
FLAT_MODES            := func shift
FLAT_CORNERS          := SS FF
STA                   ?= sta

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_DISPATCH_NETLIST) \
              $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF) $(FLAT_DISPATCH_SPEF)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-selftest $(FLAT_SESSIONS)

# SESSIONS
# One process for each mode and corner. The log goes to the output folder,
# the summary lines to the terminal, and the end of the log on a stop that
# printed no reason.
FLAT_ENV = LEVEL=mdu_top FLOW_DIR=flow CONSTRAINTS_DIR=$(FLAT_CONSTRAINTS) TMPDIR=/tmp \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) DISPATCH_NETLIST=$(FLAT_DISPATCH_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) BANK_SPEF=$(FLAT_BANK_SPEF) DISPATCH_SPEF=$(FLAT_DISPATCH_SPEF)

# flat_run: mode, corner, output folder
define flat_run
	@mkdir -p $(3)
	@start=$$(date +%s); \
	  $(FLAT_ENV) MODE=$(1) CORNER=$(2) REPORT=$(3)/$(1).$(2).timing \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $(3)/$(1).$(2).log 2>&1; \
	  status=$$?; grep '^flat: ' $(3)/$(1).$(2).log; \
	  echo "flat: $(1) $(2) $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^flat: FAIL ' $(3)/$(1).$(2).log || { tail -n 20 $(3)/$(1).$(2).log; echo "flat: FAIL $(1) $(2), session stopped with status $$status"; }; \
	    exit 1; \
	  fi
endef

define flat_session
flat-timing-$(1)-$(2): $(FLAT_INPUTS)
	$$(call flat_run,$(1),$(2),$(FLAT_DIR))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# A failed session leaves the others running, so that every report is written.
flat-timing: $(FLAT_INPUTS)
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_SESSIONS)

# SELF-TEST
# A missing top SPEF, a dispatch SPEF whose one net is not in the design, a
# top clock of 100 ps and a scan_en that arrives 9 ns into the shift cycle
# must each fail, and for that reason.
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest

flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_SELFTEST_DIR) && mkdir -p $(FLAT_SELFTEST_DIR)/missing $(FLAT_SELFTEST_DIR)/foreign $(FLAT_SELFTEST_DIR)/period/constraints \
	  $(FLAT_SELFTEST_DIR)/scan_enable/constraints
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS FLAT_DIR=$(FLAT_SELFTEST_DIR)/missing \
	  FLAT_TOP_SPEF=$(FLAT_SELFTEST_DIR)/missing/none.spef FLAT_INPUTS= > $(FLAT_SELFTEST_DIR)/missing.out 2>&1
	@grep -q '^flat: FAIL func SS, TOP_SPEF .*/none.spef is missing or empty$$' $(FLAT_SELFTEST_DIR)/missing/func.SS.log \
	  || { cat $(FLAT_SELFTEST_DIR)/missing.out; echo "flat: self-test FAIL, a missing SPEF was not caught"; exit 1; }
	@{ sed -n '1,/^\*L_UNIT/p' $(FLAT_DISPATCH_SPEF); printf '\n*D_NET no_such_net 0\n*CONN\n*P no_such_net I\n*CAP\n1 no_such_net 0\n*END\n'; } \
	  > $(FLAT_SELFTEST_DIR)/foreign/mdu_dispatch.spef
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-FF FLAT_DIR=$(FLAT_SELFTEST_DIR)/foreign \
	  FLAT_DISPATCH_SPEF=$(FLAT_SELFTEST_DIR)/foreign/mdu_dispatch.spef > $(FLAT_SELFTEST_DIR)/foreign.out 2>&1
	@grep -q '^flat: FAIL func FF, u_dispatch has [0-9]* drivers without parasitics' $(FLAT_SELFTEST_DIR)/foreign/func.FF.log \
	  || { cat $(FLAT_SELFTEST_DIR)/foreign.out; echo "flat: self-test FAIL, a SPEF that annotates nothing was not caught"; exit 1; }
	@sed 's/^set period 1111$$/set period 100/' constraints/mdu_top.func.sdc > $(FLAT_SELFTEST_DIR)/period/constraints/mdu_top.func.sdc
	@grep -q '^set period 100$$' $(FLAT_SELFTEST_DIR)/period/constraints/mdu_top.func.sdc \
	  || { echo "flat: self-test FAIL, no period to change in constraints/mdu_top.func.sdc"; exit 1; }
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS FLAT_DIR=$(FLAT_SELFTEST_DIR)/period \
	  FLAT_CONSTRAINTS=$(FLAT_SELFTEST_DIR)/period/constraints > $(FLAT_SELFTEST_DIR)/period.out 2>&1
	@grep -q '^flat: FAIL func SS, setup slack -[0-9.]* ps' $(FLAT_SELFTEST_DIR)/period/func.SS.log \
	  || { cat $(FLAT_SELFTEST_DIR)/period.out; echo "flat: self-test FAIL, a 100 ps clock was not caught"; exit 1; }
	@{ cat constraints/mdu_top.shift.sdc; echo 'set_input_delay {*}$$outside -max 9000 [get_ports scan_en]'; } \
	  > $(FLAT_SELFTEST_DIR)/scan_enable/constraints/mdu_top.shift.sdc
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-shift-SS FLAT_DIR=$(FLAT_SELFTEST_DIR)/scan_enable \
	  FLAT_CONSTRAINTS=$(FLAT_SELFTEST_DIR)/scan_enable/constraints > $(FLAT_SELFTEST_DIR)/scan_enable.out 2>&1
	@grep -q '^flat: FAIL shift SS, scan_en setup slack -[0-9.]* ps at .*, [0-9]* of [0-9]* scan enable pins miss$$' $(FLAT_SELFTEST_DIR)/scan_enable/shift.SS.log \
	  || { cat $(FLAT_SELFTEST_DIR)/scan_enable.out; echo "flat: self-test FAIL, a scan_en 9 ns late was not caught"; exit 1; }
	@echo "flat: self-test pass, the missing SPEF, the foreign SPEF, the 100 ps clock and the late scan_en all fail"
