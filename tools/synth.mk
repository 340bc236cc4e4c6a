# Synthesis (gatesyn) and equivalence (eqcheck)

THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
CELL_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner libraries by threshold voltage, and the SRAM views
vt_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_LIBS)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2*.lib*))
SYNTH_LVT_LIBS := $(call vt_libs,LVT)
SYNTH_SLVT_LIBS := $(call vt_libs,SLVT)
SYNTH_RVT_LIBS := $(wildcard $(CELL_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*)
MACRO_CELLS := fakeram_256x64 fakeram7_64x28 fakeram7_64x256
SYNTH_MACRO_LIBS := $(foreach macro,$(MACRO_CELLS),$(CELL_LIBS)/$(macro).lib)
SYNTH_LIBS := $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(SYNTH_RVT_LIBS) $(SYNTH_MACRO_LIBS)

# Synthesis aims at the 850 MHz period of the timing ECO, which can only resize and buffer.
# The netlist's SDC is the functional one at its default (base) period.
SYNTH_CORE_PERIOD_PS := 1176.5

# Top-level parameters for trial builds, such as SYNTH_PARAMETERS=LANES=7 (the RTL's own by default)
SYNTH_PARAMETERS ?=
SYNTH_SDC := constraints/freeze/$(TOP)_func.sdc
SYNTH_DIR := $(BUILD_TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL) $(SYNTH_SDC) tools/synth.tcl scripts/unit_cells.py $(SYNTH_LIBS)

.PHONY: synth synth-inputs eqcheck eqcheck-synth eqcheck-place eqcheck-final

synth: $(SYNTH_NETLIST)

# The stamp changes only when the content of an input, a setting or the tool's version changes
synth-inputs:
	@mkdir -p $(SYNTH_DIR)
	@new=$(SYNTH_DIR)/inputs.sha256.new.$$$$; \
	{ gatesyn --version; echo "period $(SYNTH_CORE_PERIOD_PS) threads $(THREADS) parameters $(SYNTH_PARAMETERS)"; \
	  sha256sum $(SYNTH_INPUTS); } > $$new; \
	if cmp -s $$new $(SYNTH_DIR)/inputs.sha256; then rm -f $$new; else mv -f $$new $(SYNTH_DIR)/inputs.sha256; fi

$(SYNTH_DIR)/inputs.sha256: synth-inputs ;

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_RTL="$(RTL)" SYNTH_LVT_LIBS="$(SYNTH_LVT_LIBS)" SYNTH_SLVT_LIBS="$(SYNTH_SLVT_LIBS)" \
	SYNTH_RVT_LIBS="$(SYNTH_RVT_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" CORE_PERIOD_PS=$(SYNTH_CORE_PERIOD_PS) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).sdc
	grep -E '^(ERROR|Warning|Note: \[(FLOW-04[0-6]|PROOF-001))' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/synth_excerpt.txt || true
	python3 scripts/unit_cells.py $@ $(addprefix --macro ,$(MACRO_CELLS)) > $(SYNTH_DIR)/unit_cells.tsv
	cat $(SYNTH_DIR)/synth_excerpt.txt
	column -t -s$$'\t' $(SYNTH_DIR)/unit_cells.tsv
	test -s $@

# Equivalence against the RTL
# eqcheck refuses symbolic links and inputs in its working folder, so each check runs in the resolved
# build folder with its inputs copied one level down. Only its exit code 0 is a pass.
EQ_REF_LIBS := $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(SYNTH_MACRO_LIBS)
EQ_LIBS := $(SYNTH_LVT_LIBS) $(SYNTH_SLVT_LIBS) $(call vt_libs,RVT) $(SYNTH_MACRO_LIBS)
# The layout's folder: build/bosham_bas, or a derivative's (the Makefile's DERIVATIVE)
EQCHECK_DIR ?= $(BUILD)/h_syn
PLACED_NETLIST = $(or $(LAYOUT_DIR),$(BUILD_TOP))/place/$(TOP)_placed.v
FINAL_NETLIST = $(or $(LAYOUT_DIR),$(BUILD_TOP))/final/$(TOP).v

eqcheck: eqcheck-synth $(if $(wildcard flow/flow.mk),eqcheck-place)

# $(1): work folder, $(2): netlist, $(3): removed ports, $(4): constants
define eqcheck_run
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_REF_LIBS)) $(addprefix --remove-port ,$(3)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1 \
	  || { cat $(1)/reference.log; exit 1; }
	$(if $(3),python3 scripts/drop_output_ports.py $(2) $(1)/in/netlist.v --top $(TOP) $(addprefix --port ,$(3)),cp $(2) $(1)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(realpath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  $(if $(4),echo "constants: {$(4)}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > result.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|pass|differ' result.txt | tail -n 5; \
	  echo "eqcheck $(2): exit $$status"; test $$status -eq 0
endef
comma := ,
empty :=
space := $(empty) $(empty)

eqcheck-synth: $(SYNTH_NETLIST)
	$(call eqcheck_run,$(EQCHECK_DIR)/eqcheck_synth,$(SYNTH_NETLIST),,)

# Scan is compared in functional mode: scan_en held low and the scan outputs taken off both sides.
# The placed netlist comes with the placed database of flow/flow.mk.
eqcheck-place: place $(SYNTH_NETLIST)
	test -s $(PLACED_NETLIST)
	$(call eqcheck_run,$(EQCHECK_DIR)/eqcheck_place,$(PLACED_NETLIST),scan_out,scan_en: 0)

# The routed netlist, left out of make eqcheck because it needs the whole layout flow
eqcheck-final: finish $(SYNTH_NETLIST)
	test -s $(FINAL_NETLIST)
	$(call eqcheck_run,$(EQCHECK_DIR)/eqcheck_final,$(FINAL_NETLIST),scan_out,scan_en: 0)

# Tool-neutral names for the equivalence targets
.PHONY: equivalence equivalence-final
equivalence: eqcheck
equivalence-final: eqcheck-final
