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
-include model/murphi/model.mk
-include tests/checks.mk

clean:
	rm -rf $(BUILD)/*

# Checks
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8
CI_STEPS := unit bench-check place equivalence early floorplan-check floorplan-check-bad scan-sim scan-sim-bad xprop xprop-bad limits-check-bad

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

# Full sign-off of both revisions from a clean checkout: the base to GDS and
# the timing ECO on it, each configuration's whole sign-off run, then the
# project's own checks of what the tool does not measure. SIGNOFF_FLAGS takes
# --release or --record.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_eco.toml
SIGNOFF_ECO_OUT := $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_FLAGS ?=
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))

signoff: finish eco
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(SUBMAKE) --no-print-directory limits-check scan-sim xprop floorplan-check equivalence-final || status=1; \
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	$(SUBMAKE) --no-print-directory eco-check equivalence-eco || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status
