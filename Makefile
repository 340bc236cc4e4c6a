# Bosham-BAS build

SHELL := /bin/bash
TOP := bosham_bas
BUILD := build
BUILD_TOP := $(BUILD)/$(TOP)
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all bench bench-check unit early model synth place route signoff ci clean

all: place

# Tool-specific rules
-include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include flow/images.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/landing.mk
-include flow/ir_analysis.mk
-include model/murphi/model.mk
-include tests/checks.mk

clean:
	rm -rf $(BUILD)/*

# Checks
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
CI_STEPS := unit bench-check bench-bad place equivalence early floorplan-check floorplan-check-bad scan-sim scan-sim-bad xprop xprop-bad limits-check-bad power-tables-bad ir-layers-bad

unit:
	@set -e; scripts=$$(ls tests/unit/run_*.sh 2>/dev/null); \
	test -n "$$scripts" || { echo "no unit test found"; exit 1; }; \
	for script in $$scripts; do echo "-- $$script"; bash $$script; done

bench:
	bash tests/run_bench.sh

bench-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_TOP)/place/$(TOP)_placed.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

ci:
	@pass=0; fail=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); else fail=$$((fail+1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Full sign-off of the three revisions from a clean checkout: the base to
# GDS, then the two timing ECOs on it, one after the other, since both read
# the base's stage stamps; then the three configurations' whole sign-off runs,
# which build nothing, two side by side with five jobs each, the third when
# one of them ends; then the project's own checks of what the tool does not
# measure, one revision after another. Three runs side by side at five jobs
# each ran this 47 GB machine out of memory: each run holds about 6.5 GB
# itself, and each of its timing jobs about 2.6 GB. SIGNOFF_FLAGS takes
# --release or --record.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_1GHZ_CONFIG := signoff/$(TOP)_1ghz.toml
SIGNOFF_1GHZ_OUT := $(BUILD)/signoff/$(TOP)_1ghz
SIGNOFF_FLAGS ?=
SIGNOFF_SIDE_RUNS ?= 2
SIGNOFF_SIDE_JOBS ?= 5
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff-run-base signoff-run-eco signoff-run-1ghz

signoff-run-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)

signoff-run-eco:
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT)

signoff-run-1ghz:
	$(SIGNOFF) run $(SIGNOFF_1GHZ_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_1GHZ_OUT)

signoff: finish eco eco-1ghz
	@status=0; \
	$(SUBMAKE) --no-print-directory -j $(SIGNOFF_SIDE_RUNS) -k -O signoff-run-1ghz signoff-run-base signoff-run-eco \
	  SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) || status=1; \
	$(SUBMAKE) --no-print-directory -k limits-check scan-sim xprop floorplan-check equivalence-final || status=1; \
	$(SUBMAKE) --no-print-directory -k eco-check equivalence-eco scan-sim-eco || status=1; \
	$(SUBMAKE) --no-print-directory -k eco-check-1ghz equivalence-eco-1ghz scan-sim-eco-1ghz || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status
