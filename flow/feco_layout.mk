# Functional ECO: the logic patch applied to a routed layout

# The start (flow/feco.mk) is read and never built from here, so that no rule
# of the layout it comes from can run: its content enters the patch stamp, and
# a missing or mismatched start stops the stage.
FECO_EDITS := $(FECO_EDITS_OUT)
FECO_SDC ?= constraints/freeze/$(TOP)_func_eco.sdc
FECO_PLACE_REACH ?= 5
FECO_PERIOD_PS ?= 1176.5
FECO_ROUNDS ?= 3
FECO_SETUP_MARGIN ?= 5
FECO_HOLD_MARGIN ?= 5
FECO_CHANGE_SHARE ?= 0.01

FECO_PATCH_DIR := $(FECO_LAYOUT_DIR)/patch
FECO_ROUTE_DIR := $(FECO_LAYOUT_DIR)/route
FECO_REPAIR_DIR := $(FECO_LAYOUT_DIR)/repair
FECO_FINAL_DIR := $(FECO_LAYOUT_DIR)/final
FECO_PATCH_DB := $(FECO_PATCH_DIR)/$(TOP)_patch.odb
FECO_ROUTE_DB := $(FECO_ROUTE_DIR)/$(TOP)_routed.odb
FECO_REPAIR_DB := $(FECO_REPAIR_DIR)/$(TOP)_repair.odb
FECO_FINAL_DB := $(FECO_FINAL_DIR)/$(TOP).odb
FECO_GDS := $(FECO_FINAL_DIR)/$(TOP).gds
FECO_ENV := SDC=$(FECO_SDC) CORE_PERIOD_PS=$(FECO_PERIOD_PS)

FECO_PATCH_INPUTS := $(FECO_EDITS) $(FECO_PATCH_DIR)/settings.txt $(FLOW_SETTINGS) flow/feco/procs.tcl flow/feco/1_patch.tcl
FECO_ROUTE_INPUTS := $(FECO_PATCH_DB) $(FECO_SDC) $(FLOW_SETTINGS) flow/feco/procs.tcl flow/feco/2_route.tcl
FECO_REPAIR_INPUTS := $(FECO_ROUTE_DB) $(FECO_REPAIR_DIR)/settings.txt $(FECO_SDC) $(FLOW_SETTINGS) flow/reports.tcl \
  flow/path_census.tcl flow/feco/procs.tcl flow/feco/3_repair.tcl scripts/eco_rounds.py
FECO_FINAL_INPUTS := $(FECO_REPAIR_DB) $(FECO_SDC) $(FLOW_SETTINGS) flow/reports.tcl flow/feco/procs.tcl \
  flow/feco/4_finish.tcl scripts/def_to_gds.py

.PHONY: feco-patch feco-route feco-repair feco-final feco feco-settings

feco-patch: $(FECO_PATCH_DB)
feco-route: $(FECO_ROUTE_DB)
feco-repair: $(FECO_REPAIR_DB)
feco-final: $(FECO_FINAL_DB)
feco: $(FECO_GDS)

# Settings join the stamps through files that change only with them
# $(1): file, $(2): settings
define settings_file
	@mkdir -p $(dir $(1))
	@echo "$(2)" > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

feco-settings:
	$(call settings_file,$(FECO_PATCH_DIR)/settings.txt,reach $(FECO_PLACE_REACH))
	$(call settings_file,$(FECO_REPAIR_DIR)/settings.txt,period $(FECO_PERIOD_PS) rounds $(FECO_ROUNDS) \
	  margins $(FECO_SETUP_MARGIN) $(FECO_HOLD_MARGIN) share $(FECO_CHANGE_SHARE))

$(FECO_PATCH_DIR)/settings.txt $(FECO_REPAIR_DIR)/settings.txt: feco-settings ;

$(FECO_PATCH_DIR)/inputs.sha256: $(FECO_PATCH_INPUTS) layout-inputs
	$(call feco_start_check,$(FECO_START))
	$(call stamp,$@,$(FECO_START_DB) $(FECO_PATCH_INPUTS))

$(FECO_ROUTE_DIR)/inputs.sha256: $(FECO_ROUTE_INPUTS) layout-inputs
	$(call stamp,$@,$(FECO_ROUTE_INPUTS))

$(FECO_REPAIR_DIR)/inputs.sha256: $(FECO_REPAIR_INPUTS) layout-inputs
	$(call stamp,$@,$(FECO_REPAIR_INPUTS))

$(FECO_FINAL_DIR)/inputs.sha256: $(FECO_FINAL_INPUTS) layout-inputs
	$(call stamp,$@,$(FECO_FINAL_INPUTS))

$(FECO_PATCH_DB): $(FECO_PATCH_DIR)/inputs.sha256
	$(call layout_stage,$(FECO_PATCH_DIR),flow/feco/1_patch.tcl,START_DB=$(FECO_START_DB) FECO_EDITS=$(FECO_EDITS) \
	  FECO_PLACE_REACH=$(FECO_PLACE_REACH))
	@echo "Start of $(FECO_START_LABEL): $(FECO_START_DB)"
	grep -E '^(Start|Edits|New cells|No room|Start cells moved|  |Scan|Patch|Nets to route)' $(FECO_PATCH_DIR)/1_patch.log

$(FECO_ROUTE_DB): $(FECO_ROUTE_DIR)/inputs.sha256
	$(call layout_stage,$(FECO_ROUTE_DIR),flow/feco/2_route.tcl,$(FECO_ENV) PATCH_DB=$(FECO_PATCH_DB) \
	  TOUCHED_NETS=$(FECO_PATCH_DIR)/touched_nets.txt)
	grep -E '^(Nets to route|Global route|Detailed route stopped|Router markers)' $(FECO_ROUTE_DIR)/2_route.log

# Global route of the touched nets alone, judged before any detailed routing:
# overflow, and the nets that run over or beside the SRAMs, by layer
FECO_GLOBAL_DIR := $(FECO_LAYOUT_DIR)/route_global
.PHONY: feco-route-global
feco-route-global: $(FECO_PATCH_DB)
	mkdir -p $(FECO_GLOBAL_DIR)
	$(call layout_stage,$(FECO_GLOBAL_DIR),flow/feco/2_route.tcl,$(FECO_ENV) PATCH_DB=$(FECO_PATCH_DB) \
	  TOUCHED_NETS=$(FECO_PATCH_DIR)/touched_nets.txt GLOBAL_ONLY=1)
	grep -E '^(Nets to route|Global route)' $(FECO_GLOBAL_DIR)/2_route.log
	python3 scripts/global_route_layers.py $(FECO_GLOBAL_DIR)/touched_global.txt --nets $(FECO_GLOBAL_DIR)/touched_sram_nets.txt

$(FECO_REPAIR_DB): $(FECO_REPAIR_DIR)/inputs.sha256
	$(call layout_stage,$(FECO_REPAIR_DIR),flow/feco/3_repair.tcl,$(FECO_ENV) ROUTE_DB=$(FECO_ROUTE_DB) \
	  START_CELLS=$(FECO_PATCH_DIR)/start_cells.tsv FROZEN=$(FECO_PATCH_DIR)/frozen.txt FECO_ROUNDS=$(FECO_ROUNDS) \
	  FECO_SETUP_MARGIN=$(FECO_SETUP_MARGIN) FECO_HOLD_MARGIN=$(FECO_HOLD_MARGIN) FECO_CHANGE_SHARE=$(FECO_CHANGE_SHARE))
	python3 scripts/eco_rounds.py $(FECO_REPAIR_DIR)/rounds.csv -o $(FECO_REPAIR_DIR)/rounds.rst
	grep -E '^(Start|Clock tree|Round|Census|Changed instances|Timing at)' $(FECO_REPAIR_DIR)/3_repair.log
	cat $(FECO_REPAIR_DIR)/rounds.rst

$(FECO_FINAL_DB): $(FECO_FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(FECO_FINAL_DIR),flow/feco/4_finish.tcl,$(FECO_ENV) REPAIR_DB=$(FECO_REPAIR_DB))
	grep -E '^(Router markers|Final at)' $(FECO_FINAL_DIR)/4_finish.log
	cat $(FECO_FINAL_DIR)/area.rpt $(FECO_FINAL_DIR)/vt_share.rpt

# Same merge as the timing ECO's GDS
$(FECO_GDS): $(FECO_FINAL_DB)
	rm -f $@
	$(KLAYOUT) -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(FECO_FINAL_DIR)/$(TOP).def \
	  -rd top_cell=$(TOP) -rd gds_file=$@ -rd empty_cells='fakeram.*' \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -r scripts/def_to_gds.py > $(FECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FECO_FINAL_DIR)/gds.log; exit 1; }
	grep -E '^(Cells|Empty)' $(FECO_FINAL_DIR)/gds.log
	ls -l $@
