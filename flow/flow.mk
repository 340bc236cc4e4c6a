# Layout flow: floorplan, power grid, placement, clock tree, routing, finish

LAYOUT_NETLIST ?= $(BUILD_TOP)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/freeze/$(TOP)_func.sdc
LAYOUT_DIR ?= $(BUILD_TOP)
FLOORPLAN_DIR := $(LAYOUT_DIR)/floorplan
PDN_DIR := $(LAYOUT_DIR)/pdn
PLACE_DIR := $(LAYOUT_DIR)/place
CTS_DIR := $(LAYOUT_DIR)/cts
ROUTE_DIR := $(LAYOUT_DIR)/route
HOLD_DIR := $(LAYOUT_DIR)/hold
FINAL_DIR := $(LAYOUT_DIR)/final
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP)_floorplan.odb
PDN_DB := $(PDN_DIR)/$(TOP)_pdn.odb
PLACE_DB := $(PLACE_DIR)/$(TOP)_placed.odb
CTS_DB := $(CTS_DIR)/$(TOP)_cts.odb
ROUTE_DB := $(ROUTE_DIR)/$(TOP)_routed.odb
TREE_DIR := $(LAYOUT_DIR)/tree
TREE_DB := $(TREE_DIR)/$(TOP)_tree.odb
HOLD_DB := $(HOLD_DIR)/$(TOP)_hold.odb
FINAL_DB := $(FINAL_DIR)/$(TOP).odb
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
KLAYOUT ?= klayout
ASAP7 := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeram7_64x256,$(ASAP7)/lef/$(macro).lef)
LAYOUT_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# A derivative (the Makefile's DERIVATIVE) gives the stages its own folder of
# settings and forwarding scripts, its grid script, and its settings among
# every stage's inputs.
FLOW_SCRIPTS ?= flow
FLOW_SETTINGS ?= flow/settings.tcl
PDN_SCRIPT ?= flow/2_pdn.tcl
# Constraints of the stages up to the clock tree, which a derivative may set
# apart from those of routing and finish
TREE_SDC ?= $(LAYOUT_SDC)
# A derivative may resize buffers of its built tree ahead of routing
# (flow/4_tree_size.tcl, with the instances in its settings). Routing then
# starts from that stage's database.
TREE_SIZE ?=
ROUTE_FROM_DB := $(if $(TREE_SIZE),$(TREE_DB),$(CTS_DB))
LAYOUT_ENV := FLOW_DIR=$(FLOW_SCRIPTS) FLOW_HOME=$(FLOW_HOME) SDC=$(LAYOUT_SDC)

.PHONY: floorplan pdn place cts tree route hold finish gds layout-inputs floorplan-check floorplan-check-bad image congestion-image image-routed \
  image-grid

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
tree: $(TREE_DB)
route: $(ROUTE_DB)
hold: $(HOLD_DB)
finish: $(FINAL_GDS)
gds: $(FINAL_GDS)

# A stage reruns only when the content of one of its inputs changes. Each
# stamp holds the hashes of the inputs and the command, and is rewritten only
# when they differ, so that make sees a new date on it only then.
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(TREE_SDC) $(FLOW_SETTINGS) flow/1_floorplan.tcl flow/scan_swap.tcl
PDN_INPUTS := $(FLOORPLAN_DB) $(FLOW_SETTINGS) $(PDN_SCRIPT)
PLACE_INPUTS := $(PDN_DB) $(TREE_SDC) $(FLOW_SETTINGS) flow/3_place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(PLACE_DB) $(TREE_SDC) $(FLOW_SETTINGS) flow/reports.tcl flow/4_cts.tcl flow/scan_order.tcl
TREE_INPUTS := $(CTS_DB) $(LAYOUT_SDC) $(FLOW_SETTINGS) flow/4_tree_size.tcl
ROUTE_INPUTS := $(ROUTE_FROM_DB) $(LAYOUT_SDC) $(FLOW_SETTINGS) flow/reports.tcl flow/5_route.tcl
HOLD_INPUTS := $(ROUTE_DB) $(LAYOUT_SDC) $(FLOW_SETTINGS) flow/reports.tcl flow/5_hold.tcl
FINAL_INPUTS := $(HOLD_DB) $(LAYOUT_SDC) $(FLOW_SETTINGS) flow/reports.tcl flow/6_finish.tcl scripts/def_to_gds.py

define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(PNR) $(FLOW_HOME)$(if $(DERIVATIVE), derivative $(DERIVATIVE))"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

layout-inputs:

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) layout-inputs
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(PDN_DIR)/inputs.sha256: $(PDN_INPUTS) layout-inputs
	$(call stamp,$@,$(PDN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) layout-inputs
	$(call stamp,$@,$(PLACE_INPUTS))

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) layout-inputs
	$(call stamp,$@,$(CTS_INPUTS))

$(TREE_DIR)/inputs.sha256: $(TREE_INPUTS) layout-inputs
	$(call stamp,$@,$(TREE_INPUTS))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) layout-inputs
	$(call stamp,$@,$(ROUTE_INPUTS))

$(HOLD_DIR)/inputs.sha256: $(HOLD_INPUTS) layout-inputs
	$(call stamp,$@,$(HOLD_INPUTS))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) layout-inputs
	$(call stamp,$@,$(FINAL_INPUTS))

# $(1): stage folder, $(2): script, $(3): more environment
define layout_stage
	rm -f $@
	$(LAYOUT_ENV) RESULTS=$(1) $(3) $(PNR) $(2) > $(1)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 30 $(1)/$(notdir $(basename $(2))).log; exit 1; }
endef

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_stage,$(FLOORPLAN_DIR),flow/1_floorplan.tcl,SDC=$(TREE_SDC) NETLIST=$(LAYOUT_NETLIST))
	grep -E '^(Outline|Scan|Design area)' $(FLOORPLAN_DIR)/1_floorplan.log

$(PDN_DB): $(PDN_DIR)/inputs.sha256
	$(call layout_stage,$(PDN_DIR),$(PDN_SCRIPT),FLOORPLAN_DB=$(FLOORPLAN_DB))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	$(call layout_stage,$(PLACE_DIR),flow/3_place.tcl,SDC=$(TREE_SDC) PDN_DB=$(PDN_DB))
	cat $(PLACE_DIR)/area.rpt $(PLACE_DIR)/summary_820MHz.rpt $(PLACE_DIR)/summary_850MHz.rpt

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	$(call layout_stage,$(CTS_DIR),flow/4_cts.tcl,SDC=$(TREE_SDC) PLACE_DB=$(PLACE_DB))
	cat $(CTS_DIR)/area.rpt $(CTS_DIR)/vt_share.rpt $(CTS_DIR)/summary_820MHz.rpt $(CTS_DIR)/summary_850MHz.rpt

$(TREE_DB): $(TREE_DIR)/inputs.sha256
	$(call layout_stage,$(TREE_DIR),flow/4_tree_size.tcl,CTS_DB=$(CTS_DB))
	grep -E '^(Resized|Branch)' $(TREE_DIR)/4_tree_size.log

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,$(ROUTE_DIR),flow/5_route.tcl,CTS_DB=$(ROUTE_FROM_DB))
	cat $(ROUTE_DIR)/area.rpt $(ROUTE_DIR)/vt_share.rpt $(ROUTE_DIR)/summary_820MHz.rpt $(ROUTE_DIR)/summary_850MHz.rpt
	echo "Router markers: $$(grep -c '^violation type' $(ROUTE_DIR)/drc.rpt || true)"

$(HOLD_DB): $(HOLD_DIR)/inputs.sha256
	$(call layout_stage,$(HOLD_DIR),flow/5_hold.tcl,ROUTE_DB=$(ROUTE_DB) SPEF=$(ROUTE_DIR)/$(TOP).spef)
	grep -E '^Hold (WNS|buffers)' $(HOLD_DIR)/5_hold.log
	cat $(HOLD_DIR)/area.rpt $(HOLD_DIR)/summary_820MHz.rpt $(HOLD_DIR)/summary_850MHz.rpt
	echo "Router markers: $$(grep -c '^violation type' $(HOLD_DIR)/drc.rpt || true)"

$(FINAL_DB): $(FINAL_DIR)/inputs.sha256
	$(call layout_stage,$(FINAL_DIR),flow/6_finish.tcl,ROUTE_DB=$(HOLD_DB))

# The cells' layouts are merged into the routed DEF with the platform's layer
# map. The SRAMs have no layout and stay empty cells.
$(FINAL_GDS): $(FINAL_DB)
	rm -f $@
	$(KLAYOUT) -zz -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd def_file=$(FINAL_DIR)/$(TOP).def \
	  -rd top_cell=$(TOP) -rd gds_file=$@ -rd empty_cells='fakeram.*' \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(LAYOUT_CELL_GDS)" \
	  -r scripts/def_to_gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	grep -E '^(Cells|Empty)' $(FINAL_DIR)/gds.log
	ls -l $@

# Floorplan and scan targets
floorplan-check: $(FLOORPLAN_DB) $(PLACE_DB)
	DB=$(FLOORPLAN_DB) FACTS=$(FLOORPLAN_DIR)/facts.json $(PNR) scripts/floorplan_facts.tcl > $(FLOORPLAN_DIR)/facts.log 2>&1 \
	  || { tail -n 20 $(FLOORPLAN_DIR)/facts.log; exit 1; }
	DB=$(PLACE_DB) FACTS=$(PLACE_DIR)/facts.json $(PNR) scripts/floorplan_facts.tcl > $(PLACE_DIR)/facts.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/facts.log; exit 1; }
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/facts.json \
	  --placed $(PLACE_DIR)/facts.json --settings flow/settings.tcl

# The checker must refuse the bad case, for the reason the case was made for,
# and pass the good case it was cut from.
FLOORPLAN_CASES := tests/cases/floorplan
floorplan-check-bad:
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_CASES)/floorplan_facts.json \
	  --placed $(FLOORPLAN_CASES)/placed_facts.json --settings flow/settings.tcl > /dev/null
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_CASES)/floorplan_facts.json \
	  --placed $(FLOORPLAN_CASES)/placed_facts_bad.json --settings flow/settings.tcl > $(BUILD)/floorplan_check_bad.txt
	grep FAIL $(BUILD)/floorplan_check_bad.txt
	grep -q '^FAIL bitmap1 pins face the channel' $(BUILD)/floorplan_check_bad.txt

# Pictures: the placed block's units for the documents, the congestion
# estimate for judging a placement, and the routed block
LAYOUT_IMAGE := doc/images/placed.png
ROUTED_IMAGE := doc/images/routed.png
# $(1): image, $(2): view, $(3): DEF, $(4): resolution in um a pixel
define layout_image
	mkdir -p $(dir $(1))
	FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) DEF=$(3) IMAGE=$(abspath $(1)) VIEW=$(2) RESOLUTION=$(4) AREA="$(if $(filter grid,$(2)),$(GRID_AREA))" \
	  $(OPENROAD_GUI) -gui scripts/layout_image.tcl > $(dir $(3))image_$(2).log 2>&1 \
	  || { tail -n 20 $(dir $(3))image_$(2).log; exit 1; }
	ls -l $(1)
endef

image: $(PLACE_DB)
	$(call layout_image,$(LAYOUT_IMAGE),units,$(PLACE_DIR)/$(TOP)_placed.def,0.35)

congestion-image: $(PLACE_DB)
	$(call layout_image,$(PLACE_DIR)/congestion.png,congestion,$(PLACE_DIR)/$(TOP)_placed.def,0.35)

# D1's supply straps over bank 1, where the 1.x drop was worst
GRID_IMAGE ?= doc/images/grid_d1_bank1.png
GRID_AREA ?= 95 120 161.7 201
image-grid: $(FINAL_DB)
	$(call layout_image,$(GRID_IMAGE),grid,$(FINAL_DIR)/$(TOP).def,0.1)

# The picture must stay under 300 kB for the README
image-routed: $(FINAL_DB)
	$(call layout_image,$(ROUTED_IMAGE),routed,$(FINAL_DIR)/$(TOP).def,0.45)
	test $$(stat -c %s $(ROUTED_IMAGE)) -lt 300000

# Hold buffers by class on the routed database, with each class's hold slack
# once the buffers are taken out (scripts/hold_classes.tcl)
HOLD_CLASSES_DIR := $(HOLD_DIR)/classes
.PHONY: hold-classes
hold-classes: $(HOLD_DB)
	mkdir -p $(HOLD_CLASSES_DIR)
	$(LAYOUT_ENV) DB=$(HOLD_DB) SPEF=$(HOLD_DIR)/$(TOP).spef OUT=$(HOLD_CLASSES_DIR) STRIP=1 \
	  $(PNR) scripts/hold_classes.tcl > $(HOLD_CLASSES_DIR)/hold_classes.log 2>&1 \
	  || { tail -n 20 $(HOLD_CLASSES_DIR)/hold_classes.log; exit 1; }
	cat $(HOLD_CLASSES_DIR)/hold_classes.rpt
