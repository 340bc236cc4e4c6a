# Functional ECO: revision 1 of the 850 MHz revision (release 3.0), or of
# derivative D1 with DERIVATIVE=d1 (release 3.1). With MEND set, the same
# rules carry release 3.2's delimiter mend into the start that it names
# (flow/mend.mk), which selects the start, folders and patches.

# Start and folders
# The start is named once, as a stem whose .odb, .def and .v lie in one
# folder, with the parasitics of the same wires. The folder's stage stamp
# must name the selected layout and the stage that wrote it, so that a start
# of the other revision stops every rule that reads it. The patched sources
# and the reference synthesis are shared by both revisions; the edit, the
# layout stages, the checks and the hand-off views are each revision's own.
ifneq ($(MEND),)
else ifeq ($(DERIVATIVE),d1)
FECO_START := $(BUILD)/$(TOP)_d1/final/$(TOP)
FECO_START_SPEF = $(patsubst %/final/$(TOP),%/hold/$(TOP),$(FECO_START)).spef
FECO_START_STAGE := flow/6_finish.tcl
FECO_START_LABEL := derivative d1
FECO_LAYOUT_DIR := $(BUILD)/feco_d1
else
FECO_START := $(BUILD_TOP)/eco/$(TOP)
FECO_START_SPEF = $(FECO_START).spef
FECO_START_STAGE := flow/eco.tcl
FECO_START_LABEL := 850 MHz revision
FECO_LAYOUT_DIR := $(BUILD)/feco
endif
FECO_START_DB = $(FECO_START).odb
FECO_START_DEF = $(FECO_START).def

.PHONY: feco-start-check feco-start-check-bad

# $(1): start stem
define feco_start_check
	python3 scripts/check_feco_start.py --start $(1) --spef $(FECO_START_SPEF) $(addprefix --stage ,$(FECO_START_STAGE)) \
	  $(if $(DERIVATIVE),--derivative $(DERIVATIVE)) $(if $(MEND),--label "$(FECO_START_LABEL)")
endef

feco-start-check:
	$(call feco_start_check,$(FECO_START))

# Each revision's start is refused by the other's rules. The cases are the
# inputs of both starts' stage stamps, given the stamp's first line here, with
# one-line stand-ins for their files.
FECO_START_CASES := tests/cases/feco_start
FECO_START_BAD := $(BUILD)/feco_start_bad
feco-start-check-bad:
	rm -rf $(FECO_START_BAD)
	set -e; for start in eco d1; do \
	  mkdir -p $(FECO_START_BAD)/$$start/final $(FECO_START_BAD)/$$start/hold; \
	  { echo "$(PNR) $(FLOW_HOME)$$(test $$start = d1 && echo ' derivative d1')"; cat $(FECO_START_CASES)/$$start.sha256; } \
	    > $(FECO_START_BAD)/$$start/final/inputs.sha256; \
	  for ext in odb def v spef; do echo "$$start" > $(FECO_START_BAD)/$$start/final/$(TOP).$$ext; done; \
	  cp $(FECO_START_BAD)/$$start/final/$(TOP).spef $(FECO_START_BAD)/$$start/hold/$(TOP).spef; \
	done
	$(SUBMAKE) --no-print-directory feco-start-check DERIVATIVE=d1 FECO_START=$(FECO_START_BAD)/d1/final/$(TOP) \
	  > $(FECO_START_BAD)/d1_good.txt
	$(SUBMAKE) --no-print-directory feco-start-check DERIVATIVE= FECO_START=$(FECO_START_BAD)/eco/final/$(TOP) \
	  > $(FECO_START_BAD)/eco_good.txt
	! $(SUBMAKE) --no-print-directory feco-start-check DERIVATIVE=d1 FECO_START=$(FECO_START_BAD)/eco/final/$(TOP) \
	  > $(FECO_START_BAD)/eco_given_to_d1.txt 2>&1
	grep '^FAIL start of derivative d1: .* names no derivative' $(FECO_START_BAD)/eco_given_to_d1.txt
	! $(SUBMAKE) --no-print-directory feco-start-check DERIVATIVE= FECO_START=$(FECO_START_BAD)/d1/final/$(TOP) \
	  > $(FECO_START_BAD)/d1_given_to_eco.txt 2>&1
	grep '^FAIL start of the 850 MHz revision: .* names derivative d1' $(FECO_START_BAD)/d1_given_to_eco.txt
	rm $(FECO_START_BAD)/d1/final/$(TOP).v
	! $(SUBMAKE) --no-print-directory feco-start-check DERIVATIVE=d1 FECO_START=$(FECO_START_BAD)/d1/final/$(TOP) \
	  > $(FECO_START_BAD)/d1_no_netlist.txt 2>&1
	grep '^FAIL start files: missing .*/d1/final/$(TOP).v' $(FECO_START_BAD)/d1_no_netlist.txt


# The patched sources: a copy of the frozen RTL, model, bench and tests with
# every patch of eco/feco applied. The copy is made again whenever a patch or
# a copied file changes.
FECO_DIR ?= $(BUILD)/feco
FECO_SRC := $(FECO_DIR)/src
FECO_PATCHES ?= $(sort $(wildcard eco/feco/*.patch))
FECO_IDLE ?= eco/feco/idle.txt
FECO_POINTS ?= eco/feco/points.txt
FECO_COPIED := rtl model tb tests/xprop tests/model tests/unit
FECO_SRC_INPUTS := $(FECO_PATCHES) $(sort $(shell find $(FECO_COPIED) -type f -not -name '*.patch'))

.PHONY: feco-src feco-src-inputs

feco-src: $(FECO_SRC)/inputs.sha256.done

feco-src-inputs:
	@mkdir -p $(FECO_SRC)
	@new=$(FECO_SRC)/inputs.sha256.new.$$$$; sha256sum $(FECO_SRC_INPUTS) > $$new; \
	if cmp -s $$new $(FECO_SRC)/inputs.sha256; then rm -f $$new; else mv -f $$new $(FECO_SRC)/inputs.sha256; fi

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
FECO_DIFF_DIR := $(FECO_LAYOUT_DIR)/diff
FECO_EDITS_OUT := $(FECO_DIFF_DIR)/edits.tcl
FECO_DIFF_LIBS := $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(call vt_libs,RVT) $(SYNTH_MACRO_LIBS)
FECO_DIFF = python3 scripts/eco_patch.py --start $(FECO_START_DEF) --reference $(FECO_REFERENCE) \
  $(addprefix --lib ,$(FECO_DIFF_LIBS)) --idle $(FECO_IDLE) --words 16384 --hold scan_en --skip-port 'scan_out*' \
  $(addprefix --permute ,$(FECO_PERMUTE)) $(FECO_DIFF_OPTIONS)

feco-diff: feco-synth
	$(call feco_start_check,$(FECO_START))
	mkdir -p $(FECO_DIFF_DIR)
	@{ sha256sum $(FECO_START_DEF) $(FECO_REFERENCE) $(FECO_IDLE) $(FECO_PERMUTE) scripts/eco_patch.py; } > $(FECO_DIFF_DIR)/inputs.sha256.new
	@if cmp -s $(FECO_DIFF_DIR)/inputs.sha256.new $(FECO_DIFF_DIR)/inputs.sha256 && test -s $(FECO_EDITS_OUT); then \
	  rm -f $(FECO_DIFF_DIR)/inputs.sha256.new; echo "feco-diff: up to date"; \
	else \
	  $(FECO_DIFF) --edits $(FECO_EDITS_OUT).new --points $(FECO_DIFF_DIR)/points.txt --report $(FECO_DIFF_DIR)/report.txt \
	    > $(FECO_DIFF_DIR)/diff.log 2>&1 || { tail -n 20 $(FECO_DIFF_DIR)/diff.log; exit 1; }; \
	  if ! cmp -s $(FECO_EDITS_OUT).new $(FECO_EDITS_OUT); then mv -f $(FECO_EDITS_OUT).new $(FECO_EDITS_OUT); else rm -f $(FECO_EDITS_OUT).new; fi; \
	  mv -f $(FECO_DIFF_DIR)/inputs.sha256.new $(FECO_DIFF_DIR)/inputs.sha256; \
	  grep '^\[' $(FECO_DIFF_DIR)/diff.log; cat $(FECO_DIFF_DIR)/report.txt; \
	fi
	@cmp -s $(FECO_DIFF_DIR)/points.txt $(FECO_POINTS) \
	  || { echo "FAIL the changed points differ from $(FECO_POINTS):"; diff $(FECO_POINTS) $(FECO_DIFF_DIR)/points.txt | head -n 20; exit 1; }
	@echo "feco-diff: $$(grep -vc '^#' $(FECO_POINTS)) changed points, as listed in $(FECO_POINTS)"

# Bad case: one pin move of the edit left out must be found on the check's words
feco-diff-bad: feco-synth
	$(call feco_start_check,$(FECO_START))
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
	FECO_SRC=$(FECO_SRC) bash tests/feco/run_model_test.sh

# Each revision's design description and bench, as sign-off takes them
SIGNOFF_FECO_CONFIG := signoff/$(TOP)_feco.toml
SIGNOFF_D1_FECO_CONFIG := signoff/$(TOP)_d1_feco.toml
FECO_SIGNOFF_CONFIG ?= $(SIGNOFF_FECO_CONFIG)
.PHONY: feco-bench-d1 feco-checks-bad-d1
# Since release 3.2 the configurations name revision 3, so revision 1's own
# design and bench checks run at the commit of release 3.1, 4dbbf78
feco-bench: feco-src
	@test -n "$(MEND)" || { echo "feco-bench: revision 1 has no sign-off configuration since release 3.2; give MEND=START, or run it at 4dbbf78"; exit 1; }
	$(SIGNOFF) run $(FECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mend_$(MEND)_bench_ci

feco-bench-d1:
	@echo "feco-bench-d1: revision 1 of D1 has no sign-off configuration since release 3.2; use make mend-bench-d1, or run it at 4dbbf78"
	@exit 1

# The bad cases of revision 1 of D1's own checks
feco-checks-bad-d1:
	$(SUBMAKE) --no-print-directory feco-checks-bad DERIVATIVE=d1
