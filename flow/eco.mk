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
ECO_INPUTS := $(ECO_BASE_DB) $(ECO_DIR)/settings.txt $(LAYOUT_SDC) flow/settings.tcl flow/reports.tcl flow/eco.tcl \
  scripts/def_to_gds.py scripts/eco_rounds.py

.PHONY: eco eco-settings eco-demo eco-check eco-check-bad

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
	grep -E '^(Clock tree|Base|Round|Changed instances|Timing at)' $(ECO_DIR)/eco.log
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

# The same stage at a tighter period, where there is something to repair. It
# may end short of timing, and shows what the rounds change.
ECO_DEMO_PERIOD_PS ?= 1000
ECO_DEMO_DIR ?= $(BUILD)/eco_demo
eco-demo:
	$(SUBMAKE) --no-print-directory eco ECO_DIR=$(ECO_DEMO_DIR) ECO_PERIOD_PS=$(ECO_DEMO_PERIOD_PS) ECO_ALLOW_MISS=1
