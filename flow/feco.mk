# Functional ECO of the 850 MHz revision (release 3.0)

# The patched sources: a copy of the frozen RTL, model, bench and tests with
# every patch of eco/feco applied. The copy is made again whenever a patch or
# a copied file changes.
FECO_DIR := $(BUILD)/feco
FECO_SRC := $(FECO_DIR)/src
FECO_PATCHES := $(sort $(wildcard eco/feco/*.patch))
FECO_COPIED := rtl model tb tests/xprop tests/model tests/unit
FECO_SRC_INPUTS := $(FECO_PATCHES) $(sort $(shell find $(FECO_COPIED) -type f -not -name '*.patch'))

.PHONY: feco-src feco-src-inputs

feco-src: $(FECO_SRC)/inputs.sha256.done

feco-src-inputs:
	@mkdir -p $(FECO_SRC)
	@sha256sum $(FECO_SRC_INPUTS) > $(FECO_SRC)/inputs.sha256.new
	@if cmp -s $(FECO_SRC)/inputs.sha256.new $(FECO_SRC)/inputs.sha256; then rm -f $(FECO_SRC)/inputs.sha256.new; \
	else mv -f $(FECO_SRC)/inputs.sha256.new $(FECO_SRC)/inputs.sha256; fi

$(FECO_SRC)/inputs.sha256: feco-src-inputs ;

$(FECO_SRC)/inputs.sha256.done: $(FECO_SRC)/inputs.sha256
	rm -rf $(FECO_SRC)/rtl $(FECO_SRC)/model $(FECO_SRC)/tb $(FECO_SRC)/tests $@
	mkdir -p $(FECO_SRC)/tests
	$(foreach dir,$(FECO_COPIED),cp -r $(dir) $(FECO_SRC)/$(dir) &&) true
	$(foreach patch,$(FECO_PATCHES),patch -p1 -s -N -d $(FECO_SRC) < $(patch) &&) true
	cp $< $@

# Reference netlist: the patched RTL with the frozen synthesis settings
FECO_SYNTH_DIR := $(FECO_DIR)/synth
FECO_RTL = $(addprefix $(FECO_SRC)/,$(RTL))
FECO_REFERENCE := $(FECO_SYNTH_DIR)/$(TOP).v

.PHONY: feco-synth feco-diff feco-diff-bad

feco-synth: feco-src
	$(SUBMAKE) --no-print-directory synth SYNTH_DIR=$(FECO_SYNTH_DIR) RTL="$(FECO_RTL)"

# The logic change: the start layout against the reference netlist
FECO_START_DEF ?= $(BUILD_TOP)/eco/$(TOP).def
FECO_DIFF_DIR := $(FECO_DIR)/diff
FECO_EDITS_OUT := $(FECO_DIFF_DIR)/edits.tcl
FECO_DIFF_LIBS := $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(call vt_libs,RVT) $(SYNTH_MACRO_LIBS)
FECO_DIFF = python3 scripts/eco_patch.py --start $(FECO_START_DEF) --reference $(FECO_REFERENCE) \
  $(addprefix --lib ,$(FECO_DIFF_LIBS)) --idle eco/feco/idle.txt --words 16384 --hold scan_en --skip-port 'scan_out*'

feco-diff: feco-synth
	test -s $(FECO_START_DEF)
	mkdir -p $(FECO_DIFF_DIR)
	@{ sha256sum $(FECO_START_DEF) $(FECO_REFERENCE) eco/feco/idle.txt scripts/eco_patch.py; } > $(FECO_DIFF_DIR)/inputs.sha256.new
	@if cmp -s $(FECO_DIFF_DIR)/inputs.sha256.new $(FECO_DIFF_DIR)/inputs.sha256 && test -s $(FECO_EDITS_OUT); then \
	  rm -f $(FECO_DIFF_DIR)/inputs.sha256.new; echo "feco-diff: up to date"; \
	else \
	  $(FECO_DIFF) --edits $(FECO_EDITS_OUT).new --points $(FECO_DIFF_DIR)/points.txt --report $(FECO_DIFF_DIR)/report.txt \
	    > $(FECO_DIFF_DIR)/diff.log 2>&1 || { tail -n 20 $(FECO_DIFF_DIR)/diff.log; exit 1; }; \
	  if ! cmp -s $(FECO_EDITS_OUT).new $(FECO_EDITS_OUT); then mv -f $(FECO_EDITS_OUT).new $(FECO_EDITS_OUT); else rm -f $(FECO_EDITS_OUT).new; fi; \
	  mv -f $(FECO_DIFF_DIR)/inputs.sha256.new $(FECO_DIFF_DIR)/inputs.sha256; \
	  grep '^\[' $(FECO_DIFF_DIR)/diff.log; cat $(FECO_DIFF_DIR)/report.txt; \
	fi
	@cmp -s $(FECO_DIFF_DIR)/points.txt eco/feco/points.txt \
	  || { echo "FAIL the changed points differ from eco/feco/points.txt:"; diff eco/feco/points.txt $(FECO_DIFF_DIR)/points.txt | head -n 20; exit 1; }
	@echo "feco-diff: $$(grep -vc '^#' eco/feco/points.txt) changed points, as listed in eco/feco/points.txt"

# Bad case: one pin move of the edit left out must be found on the check's words
feco-diff-bad: feco-synth
	mkdir -p $(FECO_DIFF_DIR)/bad
	! $(FECO_DIFF) --break-edit 1 --attempts 1 --edits $(FECO_DIFF_DIR)/bad/edits.tcl --points $(FECO_DIFF_DIR)/bad/points.txt \
	  --report $(FECO_DIFF_DIR)/bad/report.txt > $(FECO_DIFF_DIR)/bad/diff.log 2>&1
	grep 'FAIL the patched start still differs' $(FECO_DIFF_DIR)/bad/diff.log

$(FECO_EDITS_OUT): feco-diff ;

# Every released unit test on the patched RTL, from the patched copy, where
# the unit benches of the command engine and the map carry their own patches
.PHONY: feco-unit feco-failing-case
feco-unit: feco-src
	rm -rf $(FECO_SRC)/tools $(FECO_SRC)/macros
	mkdir -p $(FECO_SRC)/tools
	cp tools/unit_sim.sh $(FECO_SRC)/tools/
	cp -r macros $(FECO_SRC)/macros
	@set -e; for script in $(FECO_SRC)/tests/unit/run_*.sh; do echo "-- $$script"; bash $$script; done

# The stale-setup case on the released RTL (must fail) and the patched RTL
feco-failing-case:
	bash tests/feco/run_failing_case.sh

# The four-state reset bench and the model's self-test on the patched copy
.PHONY: feco-xprop feco-model-test feco-bench
feco-xprop: feco-src
	$(SUBMAKE) --no-print-directory xprop XPROP_RTL="$(FECO_RTL)" XPROP_LOG=$(FECO_DIR)/xprop/sim.log \
	  XPROP_BENCH="$(MACRO_MODELS) $(CLOCK_GATE_MODEL) $(FECO_SRC)/tests/xprop/xprop_reset_tb.sv"

feco-model-test: feco-src
	bash tests/feco/run_model_test.sh

# The revision's design description and bench, as sign-off takes them
SIGNOFF_FECO_CONFIG := signoff/$(TOP)_feco.toml
feco-bench: feco-src
	$(SIGNOFF) run $(SIGNOFF_FECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/feco_bench_ci
