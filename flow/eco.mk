# Timing ECO: the 850 MHz revision, repaired in rounds on the routed base

ECO_PERIOD_PS ?= 1176.5
ECO_ROUNDS ?= 3
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_CHANGE_SHARE ?= 0.03
ECO_ALLOW_MISS ?= 0
ECO_BASE_DB ?= $(FINAL_DB)
ECO_DIR ?= $(BUILD_TOP)/eco
ECO_DB := $(ECO_DIR)/$(TOP).odb
ECO_DEF := $(ECO_DIR)/$(TOP).def
ECO_NETLIST := $(ECO_DIR)/$(TOP).v
ECO_GDS := $(ECO_DIR)/$(TOP).gds
ECO_SETTINGS := period $(ECO_PERIOD_PS) rounds $(ECO_ROUNDS) margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  share $(ECO_CHANGE_SHARE) miss $(ECO_ALLOW_MISS)
ECO_INPUTS := $(ECO_BASE_DB) $(ECO_DIR)/settings.txt $(LAYOUT_SDC) flow/settings.tcl flow/reports.tcl flow/path_census.tcl flow/eco.tcl \
  scripts/def_to_gds.py scripts/eco_rounds.py

.PHONY: eco eco-settings eco-check eco-check-bad

eco: $(ECO_GDS)

# The settings join the stamp's inputs through a file that changes only with them
eco-settings:
	@mkdir -p $(ECO_DIR)
	@echo "$(ECO_SETTINGS)" > $(ECO_DIR)/settings.txt.new
	@if cmp -s $(ECO_DIR)/settings.txt.new $(ECO_DIR)/settings.txt; then rm -f $(ECO_DIR)/settings.txt.new; \
	else mv -f $(ECO_DIR)/settings.txt.new $(ECO_DIR)/settings.txt; fi

$(ECO_DIR)/settings.txt: eco-settings ;

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) layout-inputs
	$(call stamp,$@,$(ECO_INPUTS))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	$(call layout_stage,$(ECO_DIR),flow/eco.tcl,BASE_DB=$(ECO_BASE_DB) CORE_PERIOD_PS=$(ECO_PERIOD_PS) \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_CHANGE_SHARE=$(ECO_CHANGE_SHARE) ECO_ALLOW_MISS=$(ECO_ALLOW_MISS))
	python3 scripts/eco_rounds.py $(ECO_DIR)/rounds.csv -o $(ECO_DIR)/rounds.rst
	grep -E '^(Clock tree|Base|Round|Census|Changed instances|Timing at)' $(ECO_DIR)/eco.log
	cat $(ECO_DIR)/rounds.rst $(ECO_DIR)/vt_share.rpt

# Same merge as the finish stage's GDS
$(ECO_GDS): $(ECO_DB)
	rm -f $@
	$(KLAYOUT) -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(ECO_DEF) \
	  -rd top_cell=$(TOP) -rd gds_file=$@ -rd empty_cells='fakeram.*' \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -r scripts/def_to_gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	grep -E '^(Cells|Empty)' $(ECO_DIR)/gds.log
	ls -l $@

# The 1 GHz revision: the same stage on the same frozen base, in a folder
# beside the 850 MHz revision's. Its setup margin is 10 ps, where sign-off
# read the 850 MHz revision 7 ps better than the flow's last figure.
ECO_1GHZ_DIR := $(BUILD_TOP)/eco_1ghz
ECO_1GHZ_VARS := ECO_DIR=$(ECO_1GHZ_DIR) ECO_PERIOD_PS=1000 ECO_SETUP_MARGIN=10
ECO_1GHZ_TARGETS := eco-1ghz eco-check-1ghz eco-check-bad-1ghz equivalence-eco-1ghz scan-sim-eco-1ghz
.PHONY: $(ECO_1GHZ_TARGETS) scan-sim-eco
$(ECO_1GHZ_TARGETS):
	$(SUBMAKE) --no-print-directory $(patsubst %-1ghz,%,$@) $(ECO_1GHZ_VARS)

# Scan shift through the ECO netlist, as for the base's layout netlists
scan-sim-eco:
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(ECO_NETLIST) CHECK_DIR=$(ECO_DIR)/check

# Project checks on the ECO database: clock insertion and SLVT share as for
# the base, macros and clock tree in place, and the change budget; then the
# changes by unit
ECO_CHECK_DIR := $(ECO_DIR)/check
ECO_BASE_CELLS := $(ECO_CHECK_DIR)/base_cells.tsv
ECO_CELLS := $(ECO_CHECK_DIR)/eco_cells.tsv
ECO_LIMITS := $(ECO_CHECK_DIR)/eco_limits.json
# $(1): database, $(2): cells file
define eco_cells
	mkdir -p $(ECO_CHECK_DIR)
	DB=$(1) CELLS=$(2) $(PNR) scripts/eco_facts.tcl > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
endef

eco-check:
	$(call need,$(ECO_BASE_DB) $(ECO_DB))
	$(call eco_cells,$(ECO_BASE_DB),$(ECO_BASE_CELLS))
	$(call eco_cells,$(ECO_DB),$(ECO_CELLS))
	$(LAYOUT_ENV) CORE_PERIOD_PS=$(ECO_PERIOD_PS) DB=$(ECO_DB) FACTS=$(ECO_LIMITS) $(PNR) scripts/limits_facts.tcl \
	  > $(ECO_CHECK_DIR)/eco_limits.log 2>&1 || { tail -n 20 $(ECO_CHECK_DIR)/eco_limits.log; exit 1; }
	python3 scripts/check_eco.py --limits $(ECO_LIMITS) --base $(ECO_BASE_CELLS) --eco $(ECO_CELLS)
	python3 scripts/eco_unit_changes.py --base $(ECO_BASE_CELLS) --eco $(ECO_CELLS) -o $(ECO_CHECK_DIR)/unit_changes.rst

# Each bad case is cut from the checked facts and must fail for its own reason:
# a late clock, an SLVT share over the cap, a moved macro, a moved clock
# buffer and 2,000 resized cells
ECO_BAD_DIR := $(ECO_CHECK_DIR)/bad
ECO_CHECK_BAD = python3 scripts/check_eco.py --limits $(1) --base $(ECO_BASE_CELLS) --eco $(2) > $(ECO_BAD_DIR)/$(3).txt
eco-check-bad:
	$(call need,$(ECO_LIMITS) $(ECO_BASE_CELLS) $(ECO_CELLS))
	mkdir -p $(ECO_BAD_DIR)
	python3 scripts/check_eco.py --limits $(ECO_LIMITS) --base $(ECO_BASE_CELLS) --eco $(ECO_CELLS) > $(ECO_BAD_DIR)/good.txt
	sed -E 's/"insertion_ps": [0-9.]+/"insertion_ps": 412.0/' $(ECO_LIMITS) > $(ECO_BAD_DIR)/late_clock.json
	sed -E 's/"SL": [0-9]+/"SL": 30000/' $(ECO_LIMITS) > $(ECO_BAD_DIR)/slvt.json
	awk -F'\t' -v OFS='\t' '$$3 == "macro" && !done { $$4 += 540; done = 1 } 1' $(ECO_CELLS) > $(ECO_BAD_DIR)/macro_moved.tsv
	awk -F'\t' -v OFS='\t' '$$3 == "clock" && !done { $$5 += 270; done = 1 } 1' $(ECO_CELLS) > $(ECO_BAD_DIR)/clock_moved.tsv
	awk -F'\t' -v OFS='\t' '$$3 == "cell" && count < 2000 { sub(/_L$$/, "_SL", $$2); count++ } 1' $(ECO_CELLS) > $(ECO_BAD_DIR)/resized.tsv
	! $(call ECO_CHECK_BAD,$(ECO_BAD_DIR)/late_clock.json,$(ECO_CELLS),late_clock)
	grep '^FAIL core_clk insertion delay' $(ECO_BAD_DIR)/late_clock.txt
	! $(call ECO_CHECK_BAD,$(ECO_BAD_DIR)/slvt.json,$(ECO_CELLS),slvt)
	grep '^FAIL SLVT share of standard cells' $(ECO_BAD_DIR)/slvt.txt
	! $(call ECO_CHECK_BAD,$(ECO_LIMITS),$(ECO_BAD_DIR)/macro_moved.tsv,macro_moved)
	grep '^FAIL macros in place' $(ECO_BAD_DIR)/macro_moved.txt
	! $(call ECO_CHECK_BAD,$(ECO_LIMITS),$(ECO_BAD_DIR)/clock_moved.tsv,clock_moved)
	grep '^FAIL clock-tree cells unchanged' $(ECO_BAD_DIR)/clock_moved.txt
	! $(call ECO_CHECK_BAD,$(ECO_LIMITS),$(ECO_BAD_DIR)/resized.tsv,resized)
	grep '^FAIL changed instances' $(ECO_BAD_DIR)/resized.txt
