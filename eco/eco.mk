ECO_PATCH   ?= eco/handler_base.patch
ECO_MUTANTS ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SOURCES := $(wildcard rtl/*.v model/*.py model/*.mk tb/*.sv tb/*.v tb/*.mk tb/models/*.v)
ECO_APPLY   := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco-src eco-bench eco-model eco-fourstate eco-mutants

# PATCHED COPY
$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	$(ECO_APPLY) -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	  || { echo "$(ECO_PATCH) does not apply to rtl/, model/ and tb/"; rm -rf $(ECO_SRC); exit 1; }
	touch $@

eco-src: $(ECO_SRC)/.patched

# BENCH AND MODEL ON THE COPY
# The copy's own makefiles run from inside it, so its rtl/ and tb/ take the place of the frozen ones.
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_DIR)) SHELL=$(SHELL)

eco-bench: $(ECO_SRC)/.patched
	$(ECO_MAKE) -f tb/bench.mk bench

eco-model: $(ECO_SRC)/.patched
	$(ECO_MAKE) -f model/model.mk model

eco-fourstate: $(ECO_SRC)/.patched
	$(ECO_MAKE) -f tb/bench.mk fourstate

# HAND MUTANTS
# Each patch applies over the patched copy and must make at least one bench run fail. A mutant whose
# bench does not build is neither caught nor survived, and fails the target as well. The mutants
# run side by side, ECO_MUTANT_JOBS at a time, each in a copy of its own. A mutant's bench is
# compiled without C++ optimisation (the copy's bench makefile is edited to -O0): the same tests
# run, and one mutant took 124 s in all instead of about 770 s of compiling at -O1, its tests
# 3 s (sum_not_wrapped, caught by the same tests at both levels).
ECO_MUTANT_JOBS ?= 4
ECO_MUTANT_OPT = sed -i "s/OPT_FAST=-O1 OPT_GLOBAL=-O1/OPT_FAST=-O0 OPT_GLOBAL=-O0/" $$copy/src/tb/bench.mk \
	  && grep -q "OPT_FAST=-O0 OPT_GLOBAL=-O0" $$copy/src/tb/bench.mk

eco-mutants: $(ECO_SRC)/.patched
	@test -n "$(ECO_MUTANTS)" || { echo "no mutant patches"; exit 1; }
	@for mutant in $(abspath $(ECO_MUTANTS)); do echo $$mutant; done | \
	xargs -P $(ECO_MUTANT_JOBS) -I {} sh -c '\
	  mutant={}; name=$$(basename $$mutant .patch); copy=$(abspath $(ECO_DIR))/mutants/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(ECO_SRC) $$copy/src; \
	  if ! $(ECO_APPLY) -s -d $$copy/src -i $$mutant; then echo "patch does not apply" > $$copy/verdict; \
	  elif ! { $(ECO_MUTANT_OPT); }; then echo "bench flags not found in the copy" > $$copy/verdict; \
	  elif $(MAKE) --no-print-directory -C $$copy/src BUILD=$$copy SHELL=$(SHELL) -f tb/bench.mk bench > $$copy/bench.out 2>&1; then \
	    echo survived > $$copy/verdict; \
	  elif grep -q "^failed:" $$copy/bench.out; then \
	    echo "caught by$$(sed -n "s/^failed:\(.*\) (logs in.*/\1/p" $$copy/bench.out)" > $$copy/verdict; \
	  else echo "no bench (see $$copy/bench.out)" > $$copy/verdict; fi'
	@unsettled=""; \
	for mutant in $(abspath $(ECO_MUTANTS)); do \
	  name=$$(basename $$mutant .patch); verdict=$$(cat $(abspath $(ECO_DIR))/mutants/$$name/verdict 2>/dev/null || echo "no verdict"); \
	  printf '%-24s %s\n' $$name "$$verdict"; \
	  case "$$verdict" in "caught by"*) ;; *) unsettled="$$unsettled $$name" ;; esac; \
	done; \
	if [ -n "$$unsettled" ]; then echo "not caught:$$unsettled"; exit 1; fi
