# Layout flow: floorplan, power grid, placement

LAYOUT_NETLIST ?= $(BUILD_TOP)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/$(TOP)_func.sdc
LAYOUT_DIR ?= $(BUILD_TOP)
FLOORPLAN_DIR := $(LAYOUT_DIR)/floorplan
PDN_DIR := $(LAYOUT_DIR)/pdn
PLACE_DIR := $(LAYOUT_DIR)/place
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP)_floorplan.odb
PDN_DB := $(PDN_DIR)/$(TOP)_pdn.odb
PLACE_DB := $(PLACE_DIR)/$(TOP)_placed.odb
LAYOUT_ENV := FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) SDC=$(LAYOUT_SDC)

.PHONY: floorplan pdn place layout-inputs floorplan-check floorplan-check-bad image congestion-image

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

# A stage reruns only when the content of one of its inputs changes. Each
# stamp holds the hashes of the inputs and the command, and is rewritten only
# when they differ, so that make sees a new date on it only then.
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/settings.tcl flow/1_floorplan.tcl flow/scan_swap.tcl
PDN_INPUTS := $(FLOORPLAN_DB) flow/settings.tcl flow/2_pdn.tcl
PLACE_INPUTS := $(PDN_DB) $(LAYOUT_SDC) flow/settings.tcl flow/3_place.tcl flow/scan_stitch.tcl

define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(PNR) $(FLOW_HOME)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

layout-inputs:

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) layout-inputs
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(PDN_DIR)/inputs.sha256: $(PDN_INPUTS) layout-inputs
	$(call stamp,$@,$(PDN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) layout-inputs
	$(call stamp,$@,$(PLACE_INPUTS))

# $(1): stage folder, $(2): script, $(3): more environment
define layout_stage
	rm -f $@
	$(LAYOUT_ENV) RESULTS=$(1) $(3) $(PNR) $(2) > $(1)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 30 $(1)/$(notdir $(basename $(2))).log; exit 1; }
endef

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	$(call layout_stage,$(FLOORPLAN_DIR),flow/1_floorplan.tcl,NETLIST=$(LAYOUT_NETLIST))
	grep -E '^(Outline|Scan|Design area)' $(FLOORPLAN_DIR)/1_floorplan.log

$(PDN_DB): $(PDN_DIR)/inputs.sha256
	$(call layout_stage,$(PDN_DIR),flow/2_pdn.tcl,FLOORPLAN_DB=$(FLOORPLAN_DB))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	$(call layout_stage,$(PLACE_DIR),flow/3_place.tcl,PDN_DB=$(PDN_DB))
	cat $(PLACE_DIR)/area.rpt $(PLACE_DIR)/summary_820MHz.rpt $(PLACE_DIR)/summary_850MHz.rpt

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

# Pictures of the placed block: the units for the documents, the congestion
# estimate for judging a placement
LAYOUT_IMAGE := doc/images/placed.png
# $(1): image, $(2): view
define layout_image
	mkdir -p $(dir $(1))
	FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) DEF=$(PLACE_DIR)/$(TOP)_placed.def IMAGE=$(abspath $(1)) VIEW=$(2) RESOLUTION=0.35 \
	  $(OPENROAD_GUI) -gui scripts/layout_image.tcl > $(PLACE_DIR)/image_$(2).log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/image_$(2).log; exit 1; }
	ls -l $(1)
endef

image: $(PLACE_DB)
	$(call layout_image,$(LAYOUT_IMAGE),units)

congestion-image: $(PLACE_DB)
	$(call layout_image,$(PLACE_DIR)/congestion.png,congestion)
