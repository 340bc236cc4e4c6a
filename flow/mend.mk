# Release 3.2: standard A-MPDU delimiters, carried into every released layout
# by the functional ECO of flow/feco.mk
#
# MEND names the signed-off layout that the ECO starts from: base, eco (the
# 850 MHz revision), 1ghz or feco (revision 1 of the 850 MHz revision), and
# with DERIVATIVE=d1, d1 or d1_feco (revision 1 of D1). The 1.x layouts and
# D1 become revision 2, the patched copy of the frozen sources with every
# eco/mend patch but those for revision 3. Revision 1's layouts become
# revision 3, the copy with eco/feco's patches first and then eco/mend's but
# those for revision 2. Each start is built by its own rules, from the
# constraints as at netlist freeze, and the ECO closes timing under the mode
# files of constraints/, whose SRAM checks are derated.
MEND ?=
MEND_STARTS := base eco 1ghz feco
MEND_STARTS_D1 := d1 d1_feco

ifneq ($(MEND),)
ifeq ($(DERIVATIVE),d1)
ifeq ($(filter $(MEND),$(MEND_STARTS_D1)),)
$(error MEND=$(MEND) with DERIVATIVE=d1: D1's starts are $(MEND_STARTS_D1))
endif
else ifeq ($(filter $(MEND),$(MEND_STARTS)),)
$(error MEND=$(MEND): the starts are $(MEND_STARTS), and $(MEND_STARTS_D1) with DERIVATIVE=d1)
endif
endif

# Starts
# Each start is a stem with its parasitics, the scripts and settings files
# that its stage stamp must list, and a label for the reports.
MEND_base_START := $(BUILD_TOP)/final/$(TOP)
MEND_base_SPEF := $(BUILD_TOP)/hold/$(TOP).spef
MEND_base_STAGE := flow/6_finish.tcl
MEND_base_LABEL := base
MEND_base_PERIOD_PS := 1219.5
MEND_base_SDC := constraints/$(TOP)_func.sdc
MEND_base_REVISION := 2
MEND_base_CONFIG := signoff/$(TOP).toml

MEND_eco_START := $(BUILD_TOP)/eco/$(TOP)
MEND_eco_SPEF := $(BUILD_TOP)/eco/$(TOP).spef
MEND_eco_STAGE := flow/eco.tcl $(BUILD_TOP)/eco/settings.txt
MEND_eco_LABEL := 850 MHz revision
MEND_eco_PERIOD_PS := 1176.5
MEND_eco_SDC := constraints/$(TOP)_func_eco.sdc
MEND_eco_REVISION := 2
MEND_eco_CONFIG := signoff/$(TOP)_eco.toml

# The 1 GHz revision keeps the 10 ps setup margin of its timing ECO
MEND_1ghz_START := $(BUILD_TOP)/eco_1ghz/$(TOP)
MEND_1ghz_SPEF := $(BUILD_TOP)/eco_1ghz/$(TOP).spef
MEND_1ghz_STAGE := flow/eco.tcl $(BUILD_TOP)/eco_1ghz/settings.txt
MEND_1ghz_LABEL := 1 GHz revision
MEND_1ghz_PERIOD_PS := 1000
MEND_1ghz_SDC := constraints/$(TOP)_func_1ghz.sdc
MEND_1ghz_REVISION := 2
MEND_1ghz_CONFIG := signoff/$(TOP)_1ghz.toml
MEND_1ghz_SETUP_MARGIN := 10

MEND_feco_START := $(BUILD)/feco/final/$(TOP)
MEND_feco_SPEF := $(BUILD)/feco/final/$(TOP).spef
MEND_feco_STAGE := flow/feco/4_finish.tcl
MEND_feco_LABEL := revision 1 of the 850 MHz revision
MEND_feco_PERIOD_PS := 1176.5
MEND_feco_SDC := constraints/$(TOP)_func_eco.sdc
MEND_feco_REVISION := 3
MEND_feco_CONFIG := signoff/$(TOP)_feco.toml

MEND_d1_START := $(BUILD)/$(TOP)_d1/final/$(TOP)
MEND_d1_SPEF := $(BUILD)/$(TOP)_d1/hold/$(TOP).spef
MEND_d1_STAGE := flow/6_finish.tcl
MEND_d1_LABEL := derivative d1
MEND_d1_PERIOD_PS := 1176.5
MEND_d1_SDC := constraints/$(TOP)_func_eco.sdc
MEND_d1_REVISION := 2
MEND_d1_CONFIG := signoff/$(TOP)_d1.toml

MEND_d1_feco_START := $(BUILD)/feco_d1/final/$(TOP)
MEND_d1_feco_SPEF := $(BUILD)/feco_d1/final/$(TOP).spef
MEND_d1_feco_STAGE := flow/feco/4_finish.tcl
MEND_d1_feco_LABEL := revision 1 of derivative d1
MEND_d1_feco_PERIOD_PS := 1176.5
MEND_d1_feco_SDC := constraints/$(TOP)_func_eco.sdc
MEND_d1_feco_REVISION := 3
MEND_d1_feco_CONFIG := signoff/$(TOP)_d1_feco.toml

# Patched sources of the two revisions
MEND_PATCHES_2 := $(filter-out %_rev3.patch,$(sort $(wildcard eco/mend/*.patch)))
MEND_PATCHES_3 := $(sort $(wildcard eco/feco/*.patch)) $(filter-out %_rev2.patch,$(sort $(wildcard eco/mend/*.patch)))
MEND_DIR_2 := $(BUILD)/mend
MEND_DIR_3 := $(BUILD)/mend_r1

# The selected start takes the functional ECO's variables
ifneq ($(MEND),)
MEND_REVISION := $(MEND_$(MEND)_REVISION)
FECO_START := $(MEND_$(MEND)_START)
FECO_START_SPEF := $(MEND_$(MEND)_SPEF)
FECO_START_STAGE := $(MEND_$(MEND)_STAGE)
FECO_START_LABEL := $(MEND_$(MEND)_LABEL)
FECO_LAYOUT_DIR := $(BUILD)/mend_$(MEND)
FECO_DIR := $(MEND_DIR_$(MEND_REVISION))
FECO_PATCHES := $(MEND_PATCHES_$(MEND_REVISION))
FECO_IDLE := eco/mend/idle.txt
FECO_PERMUTE := eco/mend/permute.txt
# The delimiter check is met too seldom on random words to show its change,
# and lengths need small numbers to meet the compares' edges
FECO_DIFF_OPTIONS := --force-point '*.b_delimiter_ok' --small-bits 10
FECO_POINTS := eco/mend/points.txt
FECO_SDC := $(MEND_$(MEND)_SDC)
FECO_PERIOD_PS := $(MEND_$(MEND)_PERIOD_PS)
FECO_SETUP_MARGIN := $(or $(MEND_$(MEND)_SETUP_MARGIN),5)
FECO_SIGNOFF_CONFIG := $(MEND_$(MEND)_CONFIG)
endif

# Every start in turn: the patched sources and the reference netlist of
# each revision first, since the layouts share them, then the six layouts
# two at a time
.PHONY: mend mend-sources mend-checks mend-src mend-failing-case mend-bench-feco mend-bench-d1
mend-sources:
	$(SUBMAKE) --no-print-directory feco-synth MEND=base
	$(SUBMAKE) --no-print-directory feco-synth MEND=feco

mend: mend-sources
	$(SUBMAKE) --no-print-directory -j 2 -O mend-layout-base mend-layout-eco mend-layout-1ghz mend-layout-feco \
	  mend-layout-d1 mend-layout-d1_feco

mend-layout-%:
	$(SUBMAKE) --no-print-directory feco MEND=$* $(if $(filter $*,$(MEND_STARTS_D1)),DERIVATIVE=d1,DERIVATIVE=)

mend-checks:
	@status=0; \
	for start in $(MEND_STARTS); do \
	  $(SUBMAKE) --no-print-directory feco-checks MEND=$$start DERIVATIVE= || status=1; \
	done; \
	for start in $(MEND_STARTS_D1); do \
	  $(SUBMAKE) --no-print-directory feco-checks MEND=$$start DERIVATIVE=d1 || status=1; \
	done; \
	echo "mend-checks: exit $$status"; \
	exit $$status

# Patched sources, benches and design descriptions of both revisions
mend-src:
	bash tests/mend/make_src.sh

# The delimiters run on the released RTL (must fail) and on revisions 2 and 3
mend-failing-case:
	bash tests/mend/run_failing_case.sh

# Unit benches, model self-test, reset bench and top-level bench of revision 2 or 3
mend-checks-%:
	bash tests/mend/run_checks.sh $*

# Sign-off's design and bench checks of revision 3, and of revision 3 of D1
mend-bench-feco:
	$(SUBMAKE) --no-print-directory feco-bench MEND=feco DERIVATIVE=

mend-bench-d1:
	$(SUBMAKE) --no-print-directory feco-bench MEND=d1_feco DERIVATIVE=d1
