SCAN_DIR     ?= $(BUILD)/scan
SCAN_STAGE   ?= 4_place
SCAN_MARGIN  ?= 200
SCAN_TIMEOUT ?= 600
SCAN_CASE    ?=
SCAN_LEVELS  := mdu_bank mdu_dispatch mdu_top
SCAN_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS   = $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(SCAN_CELLS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
                $(SCAN_DIR)/models/seq.v $(SCAN_CELLS)/empty.v
OPENROAD     ?= openroad

.PHONY: $(SCAN_LEVELS:%=scan-flush-%) scan-flush-selftest

# SEQUENTIAL MODELS
# QN gets 50 ps, so that a flop behind a deeper clock buffer still samples its
# neighbour's old value in the zero-delay netlist. The gates that only feed
# timing checks are dropped, which takes the bank's flush from 130 s to 50 s.
$(SCAN_DIR)/models/seq.v: scripts/scan.mk
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "no sequential models in $(SCAN_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.05 (QN, int_fwire_IQN);/' \
	  -e '/Additional timing gates/,/specify/{/^\s*\(and\|or\|not\) (/d}' \
	  $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@.$$$$ && \
	  test "$$(grep -c 'buf #0.05 (QN' $@.$$$$)" = "$$(grep -c 'buf (QN' $(SCAN_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v)" && \
	  mv $@.$$$$ $@ || { rm -f $@.$$$$; echo "QN delay not set in every sequential model"; exit 1; }

# FLUSH
# The trace writes the netlist, the chain table and empty SRAM and partition
# modules. The kit's models exist in RVT only, so the simulated copy of the
# netlist takes every flavour to its RVT twin.
# scan_flush: level, output folder
define scan_flush
	@test -f $(FLOW_BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "scan: $(1) FAIL, no $(FLOW_BUILD)/$(1)/$(SCAN_STAGE).odb"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@LEVEL=$(1) DATABASE=$(FLOW_BUILD)/$(1)/$(SCAN_STAGE).odb SCAN_DIR=$(2) SCAN_CASE=$(SCAN_CASE) \
	  timeout $(SCAN_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/scan_flush.tcl > $(2)/trace.log 2>&1; \
	  status=$$?; grep '^scan: ' $(2)/trace.log; \
	  test $$status -eq 0 || { tail -n 5 $(2)/trace.log; echo "scan: $(1) FAIL, trace stopped with status $$status"; exit 1; }
	@sed 's/_ASAP7_75t_S\?L\b/_ASAP7_75t_R/g' $(2)/$(SCAN_STAGE).v > $(2)/$(SCAN_STAGE).rvt.v
	@iverilog -o $(2)/flush.vvp -s scan_flush_tb -DSCAN_LEVEL=$(1) '-DSCAN_NAME="$(1)"' \
	  -Pscan_flush_tb.MARGIN=$(SCAN_MARGIN) $$(cat $(2)/bench.parameters) \
	  $(SCAN_MODELS) $(2)/stubs.v $(2)/$(SCAN_STAGE).rvt.v scripts/scan_flush_tb.v > $(2)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(2)/compile.log | tail -n 10; echo "scan: $(1) FAIL, bench does not compile"; exit 1; }
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT) vvp -n $(2)/flush.vvp > $(2)/flush.log 2>&1; \
	  status=$$?; grep '^scan: ' $(2)/flush.log; \
	  echo "scan: $(1) $(SCAN_STAGE) flushed in $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -n 5 $(2)/flush.log; echo "scan: $(1) FAIL, vvp stopped with status $$status"; exit 1; }
	@test "$$(grep -c '^scan: .*, pass$$' $(2)/flush.log)" = "$$(grep -c '^scan: .* inversions$$' $(2)/trace.log)" \
	  || { echo "scan: $(1) FAIL, not every chain shifts"; exit 1; }
endef

define scan_level
scan-flush-$(1): $(SCAN_DIR)/models/seq.v
	$$(call scan_flush,$(1),$(SCAN_DIR)/$(1))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# SELF-TEST
# A dispatch netlist with one chain two flops short must fail on that chain
# alone, and a missing database must fail too.
SCAN_SELFTEST_DIR := $(SCAN_DIR)/selftest

scan-flush-selftest:
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-mdu_dispatch SCAN_DIR=$(SCAN_SELFTEST_DIR) SCAN_CASE=tests/cases/scan_chain_skip.tcl
	@grep -q '^scan: mdu_dispatch chain 1, .*, FAIL at cycle' $(SCAN_SELFTEST_DIR)/mdu_dispatch/flush.log
	@grep -q '^scan: mdu_dispatch chain 0, .*, pass$$' $(SCAN_SELFTEST_DIR)/mdu_dispatch/flush.log
	@! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-mdu_dispatch SCAN_DIR=$(SCAN_SELFTEST_DIR) SCAN_STAGE=0_missing
	@echo "scan: self-test pass, the short chain and the missing database both fail"
