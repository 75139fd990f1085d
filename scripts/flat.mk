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
# The partitions' SPEF files as the sessions read them, each coupling
# grounded at its own net's node (scripts/ground_coupling.py says why).
FLAT_GROUNDED = $(FLAT_DIR)/spef/mdu_bank.spef $(FLAT_DIR)/spef/mdu_dispatch.spef

$(FLAT_DIR)/spef/mdu_bank.spef: $(FLAT_BANK_SPEF) scripts/ground_coupling.py
	@mkdir -p $(@D) && python3 scripts/ground_coupling.py $< $@
$(FLAT_DIR)/spef/mdu_dispatch.spef: $(FLAT_DISPATCH_SPEF) scripts/ground_coupling.py
	@mkdir -p $(@D) && python3 scripts/ground_coupling.py $< $@

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-selftest $(FLAT_SESSIONS)

# SESSIONS
# One process for each mode and corner. The log goes to the output folder,
# the summary lines to the terminal, and the end of the log on a stop that
# printed no reason.
FLAT_ENV = LEVEL=mdu_top FLOW_DIR=flow CONSTRAINTS_DIR=$(FLAT_CONSTRAINTS) TMPDIR=/tmp \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) DISPATCH_NETLIST=$(FLAT_DISPATCH_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) BANK_SPEF=$(FLAT_DIR)/spef/mdu_bank.spef DISPATCH_SPEF=$(FLAT_DIR)/spef/mdu_dispatch.spef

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
flat-timing-$(1)-$(2): $(FLAT_INPUTS) $(FLAT_GROUNDED)
	$$(call flat_run,$(1),$(2),$(FLAT_DIR))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# A failed session leaves the others running, so that every report is written.
flat-timing: $(FLAT_INPUTS)
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(FLAT_SESSIONS)

# SELF-TEST
# A missing top SPEF, a dispatch SPEF whose one net is not in the design, a
# SPEF coupling on no node of the net that lists it, a top clock of 100 ps
# and a scan_en that arrives 11 ns into the 10 ns shift cycle must each
# fail, and for that reason.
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
	@printf '*SPEF "IEEE 1481-1998"\n*D_NET a 0.1\n*CONN\n*P a I\n*CAP\n1 b:1 c:2 0.1\n*END\n' > $(FLAT_SELFTEST_DIR)/coupling.spef
	@! python3 scripts/ground_coupling.py $(FLAT_SELFTEST_DIR)/coupling.spef $(FLAT_SELFTEST_DIR)/coupling_grounded.spef 2> $(FLAT_SELFTEST_DIR)/coupling.err
	@grep -q '^ground_coupling: FAIL .*coupling b:1 to c:2 has no node on net a$$' $(FLAT_SELFTEST_DIR)/coupling.err \
	  && test ! -e $(FLAT_SELFTEST_DIR)/coupling_grounded.spef \
	  || { cat $(FLAT_SELFTEST_DIR)/coupling.err; echo "flat: self-test FAIL, a coupling on no node of its net was not caught"; exit 1; }
	@sed 's/^set period 1111$$/set period 100/' constraints/mdu_top.func.sdc > $(FLAT_SELFTEST_DIR)/period/constraints/mdu_top.func.sdc
	@grep -q '^set period 100$$' $(FLAT_SELFTEST_DIR)/period/constraints/mdu_top.func.sdc \
	  || { echo "flat: self-test FAIL, no period to change in constraints/mdu_top.func.sdc"; exit 1; }
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS FLAT_DIR=$(FLAT_SELFTEST_DIR)/period \
	  FLAT_CONSTRAINTS=$(FLAT_SELFTEST_DIR)/period/constraints > $(FLAT_SELFTEST_DIR)/period.out 2>&1
	@grep -q '^flat: FAIL func SS, setup slack -[0-9.]* ps' $(FLAT_SELFTEST_DIR)/period/func.SS.log \
	  || { cat $(FLAT_SELFTEST_DIR)/period.out; echo "flat: self-test FAIL, a 100 ps clock was not caught"; exit 1; }
	@{ cat constraints/mdu_top.shift.sdc; echo 'set_input_delay {*}$$outside -max 11000 [get_ports scan_en]'; } \
	  > $(FLAT_SELFTEST_DIR)/scan_enable/constraints/mdu_top.shift.sdc
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-shift-SS FLAT_DIR=$(FLAT_SELFTEST_DIR)/scan_enable \
	  FLAT_CONSTRAINTS=$(FLAT_SELFTEST_DIR)/scan_enable/constraints > $(FLAT_SELFTEST_DIR)/scan_enable.out 2>&1
	@grep -q '^flat: FAIL shift SS, scan_en setup slack -[0-9.]* ps at .*, [0-9]* of [0-9]* scan enable pins miss$$' $(FLAT_SELFTEST_DIR)/scan_enable/shift.SS.log \
	  || { cat $(FLAT_SELFTEST_DIR)/scan_enable.out; echo "flat: self-test FAIL, a scan_en 11 ns late, past the 10 ns shift period, was not caught"; exit 1; }
	@echo "flat: self-test pass, the missing SPEF, the foreign SPEF, the stray coupling, the 100 ps clock and the late scan_en all fail"

# VIEWS AGAINST FLAT TIMING
# The top over the partitions' hand-off Liberty views against flat timing,
# pin by pin: setup at SS, hold at FF. The flat side writes a table of its
# slacks, which the views side reads and judges.
VIEW_DIR             ?= $(BUILD)/view-accuracy
VIEW_BANK_LIB_SS     ?= $(FLOW_BUILD)/mdu_bank/views/mdu_bank_slow.lib
VIEW_BANK_LIB_FF     ?= $(FLOW_BUILD)/mdu_bank/views/mdu_bank_fast.lib
VIEW_DISPATCH_LIB_SS ?= $(FLOW_BUILD)/mdu_dispatch/views/mdu_dispatch_slow.lib
VIEW_DISPATCH_LIB_FF ?= $(FLOW_BUILD)/mdu_dispatch/views/mdu_dispatch_fast.lib
VIEW_FLAT_DIR        ?= $(VIEW_DIR)
VIEW_CORNERS         := SS FF

VIEW_ENV = LEVEL=mdu_top FLOW_DIR=flow CONSTRAINTS_DIR=$(FLAT_CONSTRAINTS) TMPDIR=/tmp \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)

# view_run: side, corner, output folder, further environment
define view_run
	@mkdir -p $(3)
	@$(VIEW_ENV) SIDE=$(1) CORNER=$(2) TABLE=$(3)/$(1).$(2).table $(4) \
	    $(STA) -no_init -exit scripts/view_accuracy.tcl > $(3)/$(1).$(2).log 2>&1; \
	  status=$$?; grep '^views: ' $(3)/$(1).$(2).log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^views: FAIL ' $(3)/$(1).$(2).log || { tail -n 20 $(3)/$(1).$(2).log; echo "views: FAIL $(1) $(2), session stopped with status $$status"; }; \
	    exit 1; \
	  fi
endef

.PHONY: view-accuracy view-accuracy-selftest $(foreach corner,$(VIEW_CORNERS),view-accuracy-$(corner))

define view_corner
$(VIEW_FLAT_DIR)/flat.$(1).table: $(FLAT_INPUTS) $(FLAT_GROUNDED) scripts/view_accuracy.tcl $(FLAT_CONSTRAINTS)/mdu_top.func.sdc
	$$(call view_run,flat,$(1),$(VIEW_FLAT_DIR),BANK_NETLIST=$(FLAT_BANK_NETLIST) DISPATCH_NETLIST=$(FLAT_DISPATCH_NETLIST) \
	  BANK_SPEF=$(FLAT_DIR)/spef/mdu_bank.spef DISPATCH_SPEF=$(FLAT_DIR)/spef/mdu_dispatch.spef)

view-accuracy-$(1): $(VIEW_FLAT_DIR)/flat.$(1).table
	$$(call view_run,views,$(1),$(VIEW_DIR),BANK_LIB=$$(VIEW_BANK_LIB_$(1)) DISPATCH_LIB=$$(VIEW_DISPATCH_LIB_$(1)) \
	  FLAT_TABLE=$(VIEW_FLAT_DIR)/flat.$(1).table)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

view-accuracy:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(foreach corner,$(VIEW_CORNERS),view-accuracy-$(corner))

# SELF-TEST
# Against the flat tables of view-accuracy: a bank view whose scan_in[1]
# setup constraint reads 45 ps short, as the release views did, a dispatch
# view whose desc_args[84] hold constraint reads 15 ps short, and a missing
# view must each fail, and for that reason.
VIEW_SELFTEST_DIR := $(VIEW_DIR)/selftest

# view_shift: pin, timing type, shift in ps, input view, output view
define view_shift
	@awk -v pin='pin("$(1)")' -v type='$(2);' -v shift=$(3) ' \
	  /^ *pin\(/ { here = index($$0, pin) > 0 } \
	  /timing_type :/ { kind = $$3 } \
	  here && kind == type && /values\(/ { \
	    rest = $$0; line = ""; \
	    while (match(rest, /-?[0-9]+\.[0-9]+/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) + shift); \
	      rest = substr(rest, RSTART + RLENGTH) \
	    } \
	    $$0 = line rest; changed++ \
	  } \
	  { print } \
	  END { exit changed != 2 }' $(4) > $(5) \
	  || { echo "views: self-test FAIL, no $(2) constraint of $(1) to shift in $(4)"; exit 1; }
endef

view-accuracy-selftest: $(foreach corner,$(VIEW_CORNERS),$(VIEW_FLAT_DIR)/flat.$(corner).table)
	@rm -rf $(VIEW_SELFTEST_DIR) && mkdir -p $(VIEW_SELFTEST_DIR)/setup $(VIEW_SELFTEST_DIR)/hold $(VIEW_SELFTEST_DIR)/missing
	$(call view_shift,scan_in[1],setup_rising,-45,$(VIEW_BANK_LIB_SS),$(VIEW_SELFTEST_DIR)/setup/mdu_bank_slow.lib)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-accuracy-SS VIEW_DIR=$(VIEW_SELFTEST_DIR)/setup \
	  VIEW_FLAT_DIR=$(VIEW_FLAT_DIR) VIEW_BANK_LIB_SS=$(VIEW_SELFTEST_DIR)/setup/mdu_bank_slow.lib > $(VIEW_SELFTEST_DIR)/setup.out 2>&1
	@grep -q '^views: FAIL views SS, scan_in u_bank1/scan_in\[1\] setup slack .* beyond the ' $(VIEW_SELFTEST_DIR)/setup/views.SS.log \
	  || { cat $(VIEW_SELFTEST_DIR)/setup.out; echo "views: self-test FAIL, a scan_in setup constraint 45 ps short was not caught"; exit 1; }
	$(call view_shift,desc_args[84],hold_rising,-15,$(VIEW_DISPATCH_LIB_FF),$(VIEW_SELFTEST_DIR)/hold/mdu_dispatch_fast.lib)
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-accuracy-FF VIEW_DIR=$(VIEW_SELFTEST_DIR)/hold \
	  VIEW_FLAT_DIR=$(VIEW_FLAT_DIR) VIEW_DISPATCH_LIB_FF=$(VIEW_SELFTEST_DIR)/hold/mdu_dispatch_fast.lib > $(VIEW_SELFTEST_DIR)/hold.out 2>&1
	@grep -q '^views: FAIL views FF, data input u_dispatch/desc_args\[84\] hold slack .* beyond the ' $(VIEW_SELFTEST_DIR)/hold/views.FF.log \
	  || { cat $(VIEW_SELFTEST_DIR)/hold.out; echo "views: self-test FAIL, a hold constraint 15 ps short was not caught"; exit 1; }
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-accuracy-SS VIEW_DIR=$(VIEW_SELFTEST_DIR)/missing \
	  VIEW_FLAT_DIR=$(VIEW_FLAT_DIR) VIEW_BANK_LIB_SS=$(VIEW_SELFTEST_DIR)/missing/none.lib > $(VIEW_SELFTEST_DIR)/missing.out 2>&1
	@grep -q '^views: FAIL views SS, BANK_LIB .*/none.lib is missing or empty$$' $(VIEW_SELFTEST_DIR)/missing/views.SS.log \
	  || { cat $(VIEW_SELFTEST_DIR)/missing.out; echo "views: self-test FAIL, a missing view was not caught"; exit 1; }
	@echo "views: self-test pass, the short setup constraint, the short hold constraint and the missing view all fail"
