# Bosham-BAS build

SHELL := /bin/bash
TOP := bosham_bas
BUILD := build
BUILD_TOP := $(BUILD)/$(TOP)
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all bench bench-check unit early model synth place route signoff ci clean

all: place

# Derivative D1 (doc/specification.rst, section Derivative D1): the same
# netlist, outline, macros and pins as 1.x, with its own power grid, and the
# placement, clock tree and routing redone on it, closed at 850 MHz. Any
# layout target with DERIVATIVE=d1 builds D1 in its own folder, from its own
# settings overlay and grid script, and the name enters every stage's stamp;
# the 1.x folders are neither read nor written by the layout stages. D1 is
# placed and its tree built under the base's constraints, which gives it the
# 1.x placement, chains and tree, and so the clock arrival that the chip is
# matched to; from global routing on, its stages read the 850 MHz
# constraints, so their reports named for 820 MHz are at 850 MHz as well.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),d1)
LAYOUT_DIR := $(BUILD)/$(TOP)_d1
LAYOUT_SDC := constraints/freeze/$(TOP)_func_eco.sdc
TREE_SDC := constraints/freeze/$(TOP)_func.sdc
TREE_SIZE := 1
FLOW_SCRIPTS := flow/d1
PDN_SCRIPT := flow/d1/2_pdn.tcl
FLOW_SETTINGS := flow/settings.tcl $(filter-out $(PDN_SCRIPT),$(sort $(wildcard flow/d1/*.tcl)))
CHECK_DIR := $(BUILD)/h_chk_d1
EQCHECK_DIR := $(BUILD)/h_syn_d1
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE=$(DERIVATIVE): the only derivative is d1)
endif

# Tool-specific rules
-include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include flow/images.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/landing.mk
-include flow/ir_analysis.mk
-include flow/d1.mk
-include flow/mend.mk
-include flow/feco.mk
-include flow/feco_layout.mk
-include flow/feco_checks.mk
-include model/murphi/model.mk
-include tests/checks.mk

clean:
	rm -rf $(BUILD)/*

# Checks
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
CI_STEPS := unit bench-check bench-bad place equivalence early floorplan-check floorplan-check-bad scan-sim scan-sim-bad xprop xprop-bad limits-check-bad power-tables-bad ir-layers-bad clock-arrival-check-bad \
  feco-failing-case feco-unit feco-xprop feco-model-test feco-checks-bad feco-start-check-bad feco-checks-bad-d1 \
  mend-failing-case mend-checks-2 mend-checks-3 mend-bench-feco mend-bench-d1

unit:
	@set -e; scripts=$$(ls tests/unit/run_*.sh 2>/dev/null); \
	test -n "$$scripts" || { echo "no unit test found"; exit 1; }; \
	for script in $$scripts; do echo "-- $$script"; bash $$script; done

bench:
	bash tests/run_bench.sh

bench-check: mend-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

early: place mend-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_TOP)/place/$(TOP)_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

ci:
	@pass=0; fail=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Full sign-off of the three revisions, derivative D1 and revision 1 of the
# 850 MHz revision and of D1 from a clean checkout: the base to GDS, then the
# two timing ECOs on it, one after the other, since both read the base's stage
# stamps, D1 to GDS, and the functional ECO on the 850 MHz revision and on D1;
# then the six configurations' whole sign-off runs, which build nothing, two side by side with five jobs
# each, the next when one of them ends; then the project's own checks of what
# the tool does not measure, one revision after another. Three runs side by
# side at five jobs each ran this 47 GB machine out of memory: each run holds
# about 6.5 GB itself, and each of its timing jobs about 2.6 GB.
# SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_1GHZ_CONFIG := signoff/$(TOP)_1ghz.toml
SIGNOFF_1GHZ_OUT := $(BUILD)/signoff/$(TOP)_1ghz
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_RUNS ?= 2
SIGNOFF_SIDE_JOBS ?= 5
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff-run-base signoff-run-eco signoff-run-1ghz signoff-run-feco signoff-run-d1-feco

signoff-run-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

signoff-run-eco:
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT)

signoff-run-1ghz:
	$(SIGNOFF) run $(SIGNOFF_1GHZ_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_1GHZ_OUT)

signoff-run-feco:
	$(SIGNOFF) run $(SIGNOFF_FECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)_feco

signoff-run-d1-feco:
	$(SIGNOFF) run $(SIGNOFF_D1_FECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP)_d1_feco

signoff: finish eco eco-1ghz finish-d1
	$(SUBMAKE) --no-print-directory feco
	$(SUBMAKE) --no-print-directory feco DERIVATIVE=d1
	$(SUBMAKE) --no-print-directory mend
	@status=0; \
	$(SUBMAKE) --no-print-directory -j $(SIGNOFF_SIDE_RUNS) -k -O signoff-run-1ghz signoff-run-d1 signoff-run-feco signoff-run-d1-feco \
	  signoff-run-base signoff-run-eco \
	  SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) || status=1; \
	$(SUBMAKE) --no-print-directory -k limits-check scan-sim xprop floorplan-check equivalence-final || status=1; \
	$(SUBMAKE) --no-print-directory -k eco-check equivalence-eco scan-sim-eco || status=1; \
	$(SUBMAKE) --no-print-directory -k eco-check-1ghz equivalence-eco-1ghz scan-sim-eco-1ghz || status=1; \
	$(SUBMAKE) --no-print-directory -k d1-checks || status=1; \
	$(SUBMAKE) --no-print-directory -k feco-checks || status=1; \
	$(SUBMAKE) --no-print-directory -k feco-checks DERIVATIVE=d1 || status=1; \
	$(SUBMAKE) --no-print-directory mend-checks || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status
