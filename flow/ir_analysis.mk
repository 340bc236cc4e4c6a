# Static IR drop by layer and a map of the drop, from the IR files of a sign-off run

IR_RUN ?= $(BUILD)/signoff/landing/$(TOP)_1ghz_land43
IR_DEF ?= $(BUILD_TOP)/eco_1ghz/$(TOP).def
IR_NETS ?= VDD VSS
IR_NET ?= VDD
IR_OUT ?= $(BUILD)/ir_analysis
IR_MAP ?= doc/images/ir_drop_1ghz_landing.png
IR_MAP_TITLE ?= Bosham-BAS 1 GHz, $(IR_NET), landing points every 43.2 um
# The technology LEF and the SRAMs, without the cell libraries
IR_LEFS := $(filter-out %_1x_220121a.lef,$(LAYOUT_LEFS))
# numpy's BLAS starts a thread a core on import, which these scripts never use
IR_PYTHON := OPENBLAS_NUM_THREADS=1 python3

.PHONY: ir-layers ir-map ir-layers-bad

# $(1): net
define ir_layers_net
	$(IR_PYTHON) scripts/ir_layers.py --run $(IR_RUN)/ir --net $(1) --def $(IR_DEF) $(addprefix --lef ,$(IR_LEFS)) \
	  --out $(IR_OUT)/$(notdir $(IR_RUN))_$(1).rst > $(IR_OUT)/$(notdir $(IR_RUN))_$(1).log 2>&1; \
	  status=$$?; cat $(IR_OUT)/$(notdir $(IR_RUN))_$(1).log; exit $$status

endef

ir-layers:
	mkdir -p $(IR_OUT)
	$(foreach net,$(IR_NETS),$(call ir_layers_net,$(net)))

ir-map:
	mkdir -p $(dir $(IR_MAP))
	$(IR_PYTHON) scripts/ir_map.py --run $(IR_RUN)/ir --net $(IR_NET) --def $(IR_DEF) $(addprefix --lef ,$(IR_LEFS)) \
	  --title "$(IR_MAP_TITLE)" --out $(IR_MAP)
	test $$(stat -c %s $(IR_MAP)) -lt 200000

# Both scripts must refuse a damaged IR file with a reason. The runs are made
# from the few lines in tests/cases/ir_layers. The files are read in turn and
# the first bad one stops the script, so no layout is needed.
IR_BAD_DIR := $(BUILD)/ir_layers_bad
IR_BAD_CASE := tests/cases/ir_layers
IR_BAD_RUNS := truncated header empty number missing voltage

# $(1): script, $(2): run, $(3): expected message
define ir_must_fail
	! $(IR_PYTHON) scripts/$(1).py --run $(IR_BAD_DIR)/$(2) --net VDD --def $(IR_BAD_DIR)/none.def \
	  --lef $(IR_BAD_DIR)/none.lef $(if $(filter ir_map,$(1)),--title bad) --out $(IR_BAD_DIR)/$(2).out \
	  2> $(IR_BAD_DIR)/$(2).err
	grep -E '$(3)' $(IR_BAD_DIR)/$(2).err

endef

ir-layers-bad:
	rm -rf $(IR_BAD_DIR) && mkdir -p $(addprefix $(IR_BAD_DIR)/,$(IR_BAD_RUNS))
	for run in $(IR_BAD_RUNS); do cp $(IR_BAD_CASE)/VDD.* $(IR_BAD_DIR)/$$run/; done
	head -c -20 $(IR_BAD_CASE)/VDD.current.csv > $(IR_BAD_DIR)/truncated/VDD.current.csv
	sed '1s/,Current$$//' $(IR_BAD_CASE)/VDD.current.csv > $(IR_BAD_DIR)/header/VDD.current.csv
	: > $(IR_BAD_DIR)/empty/VDD.current.csv
	sed '3s/,[^,]*$$/,3.45.5e-09/' $(IR_BAD_CASE)/VDD.current.csv > $(IR_BAD_DIR)/number/VDD.current.csv
	rm $(IR_BAD_DIR)/missing/VDD.log
	sed '3s/,0.699903$$/,0.69990x/' $(IR_BAD_CASE)/VDD.voltage.csv > $(IR_BAD_DIR)/voltage/VDD.voltage.csv
	$(call ir_must_fail,ir_layers,truncated,^ir_layers: .*truncated/VDD.current.csv:5: 5 fields, expected 7)
	$(call ir_must_fail,ir_layers,header,^ir_layers: .*header/VDD.current.csv: no column .Current. in the header)
	$(call ir_must_fail,ir_layers,empty,^ir_layers: .*empty/VDD.current.csv: empty file)
	$(call ir_must_fail,ir_layers,number,^ir_layers: .*number/VDD.current.csv:3: current .3.45.5e-09. is not a number)
	$(call ir_must_fail,ir_layers,missing,^ir_layers: .*missing/VDD.log: no such file)
	$(call ir_must_fail,ir_map,voltage,^ir_map: .*voltage/VDD.voltage.csv:3: voltage .0.69990x. is not a number)
	@echo "ir-layers-bad: every damaged file was refused"

# Drop estimate of a grid candidate on its placed database (or a later
# one, IR_ESTIMATE_DB), fed at the chip's landing points of the locked D1
# limits, which are the landing of every revision (flow/ir_estimate.tcl).
# It judges grids against each other on one placement; sign-off's IR run on
# the routed layout is the figure. The figures come out below the sign-off's
# (1.96% against 2.26% on VDD for the 1.x placement at 850 MHz, run 12), so
# a candidate must read under 1.25% by that ratio.
IR_ESTIMATE_DB ?= $(PLACE_DB)
IR_ESTIMATE_SPEF ?=
IR_ESTIMATE_OUT ?= $(dir $(IR_ESTIMATE_DB))ir_estimate
IR_ESTIMATE_LIMITS := signoff/$(TOP)_d1.limits.toml
IR_ESTIMATE_ACTIVITY ?= 0.1
IR_ESTIMATE_MACRO_MW := fakeram7_64x256 3.0 fakeram7_64x28 0.6 fakeram_256x64 1.5
.PHONY: ir-estimate
ir-estimate:
	test -s $(IR_ESTIMATE_DB)
	rm -rf $(IR_ESTIMATE_OUT) && mkdir -p $(IR_ESTIMATE_OUT)
	python3 scripts/landing_vsrc.py --limits $(IR_ESTIMATE_LIMITS) --net VDD --volts 0.7 -o $(IR_ESTIMATE_OUT)/VDD.vsrc
	python3 scripts/landing_vsrc.py --limits $(IR_ESTIMATE_LIMITS) --net VSS --volts 0.0 -o $(IR_ESTIMATE_OUT)/VSS.vsrc
	$(LAYOUT_ENV) DB=$(IR_ESTIMATE_DB) SPEF=$(IR_ESTIMATE_SPEF) OUT=$(IR_ESTIMATE_OUT) IR_ACTIVITY=$(IR_ESTIMATE_ACTIVITY) \
	  IR_MACRO_MW="$(IR_ESTIMATE_MACRO_MW)" $(PNR) flow/ir_estimate.tcl > $(IR_ESTIMATE_OUT)/ir_estimate.log 2>&1 \
	  || { tail -n 20 $(IR_ESTIMATE_OUT)/ir_estimate.log; exit 1; }
	python3 scripts/ir_estimate_summary.py --dir $(IR_ESTIMATE_OUT) | tee $(IR_ESTIMATE_OUT)/summary.txt; test $${PIPESTATUS[0]} -eq 0
