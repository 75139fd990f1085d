BENCH_DIR       := $(BUILD)/bench
BENCH_BIN       := $(BENCH_DIR)/obj/mdu_tb
BENCH_PERIOD_NS ?= 1.111
BENCH_TESTS     := workload latency l0 l1 l15 release_burst cancel reset stale config mixed contention
BENCH_RTL       := $(sort $(wildcard rtl/*.v))
BENCH_RAMS      := fakeram_256x128 fakeram7_256x32 fakeram_256x64
BENCH_MODELS    := $(BENCH_RAMS:%=$(BENCH_DIR)/models/%.v) tb/models/icg_cell.v

.PHONY: bench bench-run fourstate

# RAM MODELS
# The kit's fakeram ORs a write into the old word, so the copies write the new word alone. Their
# specify blocks are dropped because Icarus cannot parse the edge paths.
$(BENCH_DIR)/models/%.v:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f $(FLOW_HOME)/platforms/asap7/verilog/$*.v || { echo "no model $*.v in the ASAP7 platform"; exit 1; }
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
	  $(FLOW_HOME)/platforms/asap7/verilog/$*.v > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp || { echo "write of $*.v not corrected"; exit 1; }
	mv $@.tmp $@

# VERILATOR BUILD
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) tb/mdu_tb.sv
	@test -f rtl/mdu_top.v || { echo "rtl/mdu_top.v is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module mdu_tb --Mdir $(BENCH_DIR)/obj -o mdu_tb -Irtl \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/mdu_tb.sv > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# RUNS
# A run passes when its last line, apart from figures and the simulator's own, is BENCH PASS.
define bench_verdict
  grep -v -e '^- ' -e '^FIGURE ' $(1) | grep -v '^ *$$' | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

bench: $(BENCH_BIN)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	  if $(call bench_verdict,$(BENCH_DIR)/$$test.log); then verdict=PASS; else verdict=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-14s %s %s\n' $$test $$verdict "$$(grep '^FIGURE ' $(BENCH_DIR)/$$test.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(BENCH_DIR))"; exit 1; fi

bench-run: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-run TEST=name"; exit 1; }
	$(BENCH_BIN) +test=$(TEST) $(PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@$(call bench_verdict,$(BENCH_DIR)/$(TEST).log)

# FOUR-STATE SIMULATION
# Icarus keeps X and Z, so a control output that reset leaves unknown shows up here.
fourstate: $(BENCH_RTL) $(BENCH_MODELS) tb/fourstate_tb.v
	@test -f rtl/mdu_top.v || { echo "rtl/mdu_top.v is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Irtl -s fourstate_tb -o $(BENCH_DIR)/fourstate.vvp \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/fourstate_tb.v
	vvp -n $(BENCH_DIR)/fourstate.vvp > $(BENCH_DIR)/fourstate.log 2>&1 || true
	@tail -5 $(BENCH_DIR)/fourstate.log
	@grep -v -e '^ *$$' -e '\$$finish called' $(BENCH_DIR)/fourstate.log | tail -1 | grep -qx 'FOURSTATE PASS'
