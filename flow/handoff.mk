# Hand-off views of the finished block for chip integration, for the base
# revision (820 MHz), the two timing-ECO revisions (850 MHz and 1 GHz),
# derivative D1 (850 MHz) and revision 1 of the 850 MHz revision and of D1,
# made by the functional ECO. make handoff builds all six, without DERIVATIVE.

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func scan_shift

# Source databases
# Each revision is named by its database alone, and its GDS and netlist are
# taken from beside it, so that pointing one variable at another copy moves
# all three. The ECO stage's own variables are left alone, because they
# also name what its stage writes, and a run of that stage for the 1 GHz
# revision sets them to its own folder.
ECO_850_DB := $(BUILD_TOP)/eco/$(TOP).odb
ECO_1GHZ_DB := $(BUILD_TOP)/eco_1ghz/$(TOP).odb
HANDOFF_BASE_DB ?= $(BUILD_TOP)/final/$(TOP).odb
HANDOFF_ECO_DB ?= $(ECO_850_DB)
HANDOFF_ECO1G_DB ?= $(ECO_1GHZ_DB)
D1_LAYOUT_DIR := $(BUILD)/$(TOP)_d1
HANDOFF_D1_DB ?= $(D1_LAYOUT_DIR)/final/$(TOP).odb
FECO_HANDOFF_FROM := $(BUILD)/feco
HANDOFF_FECO_DB ?= $(FECO_HANDOFF_FROM)/final/$(TOP).odb
D1_FECO_HANDOFF_FROM := $(BUILD)/feco_d1
HANDOFF_D1FECO_DB ?= $(D1_FECO_HANDOFF_FROM)/final/$(TOP).odb

# View folders
HANDOFF_DIR ?= $(BUILD_TOP)/handoff
HANDOFF_WORK ?= $(BUILD_TOP)/handoff_work
ECO_HANDOFF_DIR ?= $(BUILD_TOP)/handoff_eco
ECO_HANDOFF_WORK ?= $(BUILD_TOP)/handoff_eco_work
ECO_1GHZ_HANDOFF_DIR ?= $(BUILD_TOP)/handoff_1ghz
ECO_1GHZ_HANDOFF_WORK ?= $(BUILD_TOP)/handoff_1ghz_work
D1_HANDOFF_DIR ?= $(D1_LAYOUT_DIR)/handoff
D1_HANDOFF_WORK ?= $(D1_LAYOUT_DIR)/handoff_work
FECO_HANDOFF_DIR ?= $(FECO_HANDOFF_FROM)/handoff
FECO_HANDOFF_WORK ?= $(FECO_HANDOFF_FROM)/handoff_work
D1_FECO_HANDOFF_DIR ?= $(D1_FECO_HANDOFF_FROM)/handoff
D1_FECO_HANDOFF_WORK ?= $(D1_FECO_HANDOFF_FROM)/handoff_work

# Each revision's folders, core period, and the rule that builds its database
HANDOFF_BASE_DIR = $(HANDOFF_DIR)
HANDOFF_BASE_WORK = $(HANDOFF_WORK)
HANDOFF_BASE_PERIOD_PS := 1219.5
HANDOFF_BASE_LABEL := base
HANDOFF_BASE_BUILD := finish DERIVATIVE=
HANDOFF_BASE_BUILT := $(BUILD_TOP)/final/$(TOP).odb
HANDOFF_ECO_DIR = $(ECO_HANDOFF_DIR)
HANDOFF_ECO_WORK = $(ECO_HANDOFF_WORK)
HANDOFF_ECO_PERIOD_PS := 1176.5
HANDOFF_ECO_LABEL := eco-850mhz
HANDOFF_ECO_BUILD := eco DERIVATIVE=
HANDOFF_ECO_BUILT := $(ECO_850_DB)
HANDOFF_ECO1G_DIR = $(ECO_1GHZ_HANDOFF_DIR)
HANDOFF_ECO1G_WORK = $(ECO_1GHZ_HANDOFF_WORK)
HANDOFF_ECO1G_PERIOD_PS := 1000
HANDOFF_ECO1G_LABEL := eco-1ghz
HANDOFF_ECO1G_BUILD := eco-1ghz DERIVATIVE=
HANDOFF_ECO1G_BUILT = $(ECO_1GHZ_DB)
HANDOFF_D1_DIR = $(D1_HANDOFF_DIR)
HANDOFF_D1_WORK = $(D1_HANDOFF_WORK)
HANDOFF_D1_PERIOD_PS := 1176.5
HANDOFF_D1_LABEL := d1
HANDOFF_D1_BUILD := finish DERIVATIVE=d1
HANDOFF_D1_BUILT = $(HANDOFF_D1_DB)
HANDOFF_FECO_DIR = $(FECO_HANDOFF_DIR)
HANDOFF_FECO_WORK = $(FECO_HANDOFF_WORK)
HANDOFF_FECO_PERIOD_PS := 1176.5
HANDOFF_FECO_LABEL := feco-850mhz
HANDOFF_FECO_BUILD := feco DERIVATIVE=
HANDOFF_FECO_BUILT := $(FECO_HANDOFF_FROM)/final/$(TOP).odb
HANDOFF_D1FECO_DIR = $(D1_FECO_HANDOFF_DIR)
HANDOFF_D1FECO_WORK = $(D1_FECO_HANDOFF_WORK)
HANDOFF_D1FECO_PERIOD_PS := 1176.5
HANDOFF_D1FECO_LABEL := d1-feco
HANDOFF_D1FECO_BUILD := feco DERIVATIVE=d1
HANDOFF_D1FECO_BUILT := $(D1_FECO_HANDOFF_FROM)/final/$(TOP).odb
HANDOFF_REVISIONS := BASE ECO ECO1G D1

INTEGRATION_FIGURES ?= $(HANDOFF_WORK)/integration_figures.rst
HANDOFF_SDC_TOLERANCE_PS := 0.5

.PHONY: handoff handoff-base handoff-eco handoff-1ghz handoff-d1 handoff-sdc-check handoff-sdc-check-base \
  handoff-sdc-check-eco handoff-sdc-check-1ghz handoff-sdc-check-d1 handoff-sdc-check-bad integration-figures

handoff: handoff-base handoff-eco handoff-1ghz handoff-d1 handoff-d1-chains

handoff-sdc-check: handoff-sdc-check-base handoff-sdc-check-eco handoff-sdc-check-1ghz handoff-sdc-check-d1

# Each revision's rules
# $(1): BASE, ECO or ECO1G, $(2): base, eco or 1ghz
define handoff_revision

HANDOFF_$(1)_GDS = $$(basename $$(HANDOFF_$(1)_DB)).gds
HANDOFF_$(1)_NETLIST = $$(basename $$(HANDOFF_$(1)_DB)).v
HANDOFF_$(1)_ENV = FLOW_DIR=flow FLOW_HOME=$$(FLOW_HOME) THREADS=$$(THREADS) HANDOFF=$$(HANDOFF_$(1)_DIR) \
  FINAL_DB=$$(abspath $$(HANDOFF_$(1)_DB)) CORE_PERIOD_PS=$$(HANDOFF_$(1)_PERIOD_PS)
HANDOFF_$(1)_LIBS = $$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_DIR)/$$(TOP)_$$(corner).lib)
HANDOFF_$(1)_SDCS = $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(1)_DIR)/$$(TOP)_$$(mode)_$$(corner).sdc))
HANDOFF_$(1)_SLACKS = $$(foreach sdc,$$(notdir $$(HANDOFF_$(1)_SDCS)),$$(foreach side,original handoff, \
  $$(HANDOFF_$(1)_WORK)/sdc_slack/$$(patsubst $$(TOP)_%.sdc,%,$$(sdc))_$$(side).tsv))
HANDOFF_$(1)_VIEW_SDC = $$(HANDOFF_$(1)_WORK)/$$(TOP)_views.sdc

handoff-$(2): $$(HANDOFF_$(1)_DIR)/$$(TOP).gds $$(HANDOFF_$(1)_DIR)/$$(TOP).lef $$(HANDOFF_$(1)_DIR)/$$(TOP).v \
  $$(HANDOFF_$(1)_DIR)/$$(TOP).spef $$(HANDOFF_$(1)_LIBS) $$(HANDOFF_$(1)_SDCS) $$(HANDOFF_$(1)_SLACKS)
	rm -f $$(HANDOFF_$(1)_WORK)/liberty_ports.tsv
	for lib in $$(HANDOFF_$(1)_LIBS); do \
	  PORTS=$$(HANDOFF_$(1)_WORK)/liberty_ports.tsv CELL=$$(TOP) LIBERTY=$$$$lib $$(PNR) scripts/liberty_ports.tcl \
	    > $$(HANDOFF_$(1)_WORK)/liberty_ports.log 2>&1 || { tail -n 20 $$(HANDOFF_$(1)_WORK)/liberty_ports.log; exit 1; }; \
	done
	python3 scripts/check_handoff.py --top $$(TOP) --netlist $$(HANDOFF_$(1)_DIR)/$$(TOP).v --lef $$(HANDOFF_$(1)_DIR)/$$(TOP).lef \
	  --arcs $$(HANDOFF_$(1)_WORK)/liberty_ports.tsv --sdc $$(HANDOFF_$(1)_VIEW_SDC) --period $$(HANDOFF_$(1)_PERIOD_PS) \
	  --liberty $$(foreach corner,$$(HANDOFF_CORNERS),$$(corner)=$$(HANDOFF_$(1)_DIR)/$$(TOP)_$$(corner).lib) \
	  --logs $$(foreach corner,$$(HANDOFF_CORNERS),$$(corner)=$$(HANDOFF_$(1)_WORK)/timing_model_$$(corner).log) \
	  | tee $$(HANDOFF_$(1)_WORK)/check.txt; test $$$${PIPESTATUS[0]} -eq 0
	$$(call handoff_sdc_check,$(1))
	ls -l $$(HANDOFF_$(1)_DIR)

# The database is named by its full path, which make holds apart from the
# rules that build it. An existing one is taken as it stands, and only a
# missing one is built. A copy elsewhere is never built, since the rule
# would write another file and rebuild the base stages on the way.
$$(abspath $$(HANDOFF_$(1)_DB) $$(HANDOFF_$(1)_GDS) $$(HANDOFF_$(1)_NETLIST)) &:
	@test "$$(abspath $$(HANDOFF_$(1)_DB))" = "$$(abspath $$(HANDOFF_$(1)_BUILT))" \
	  || { echo "missing $$(HANDOFF_$(1)_DB) or the files beside it, which make $$(HANDOFF_$(1)_BUILD) does not write"; exit 1; }
	$$(SUBMAKE) --no-print-directory $$(HANDOFF_$(1)_BUILD)

# Copies
$$(HANDOFF_$(1)_DIR)/$$(TOP).gds: $$(abspath $$(HANDOFF_$(1)_GDS))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$$(HANDOFF_$(1)_DIR)/$$(TOP).v: $$(abspath $$(HANDOFF_$(1)_NETLIST))
	mkdir -p $$(dir $$@)
	cp $$< $$@

# Abstract and parasitics
$$(HANDOFF_$(1)_DIR)/$$(TOP).lef $$(HANDOFF_$(1)_DIR)/$$(TOP).spef &: $$(abspath $$(HANDOFF_$(1)_DB)) flow/settings.tcl flow/7_abstract.tcl
	mkdir -p $$(HANDOFF_$(1)_DIR) $$(HANDOFF_$(1)_WORK)
	rm -f $$(HANDOFF_$(1)_DIR)/$$(TOP).lef $$(HANDOFF_$(1)_DIR)/$$(TOP).spef
	$$(HANDOFF_$(1)_ENV) $$(PNR) flow/7_abstract.tcl > $$(HANDOFF_$(1)_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_WORK)/abstract.log; exit 1; }

# Timing views
# write_timing_model counts the inputs' driving cell into every arc, so the
# views are written from the functional constraints without it.
$$(HANDOFF_$(1)_VIEW_SDC): constraints/$$(TOP)_func.sdc
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell ' $$< > $$@
	! grep -q set_driving_cell $$@

$$(HANDOFF_$(1)_DIR)/$$(TOP)_%.lib: $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef $$(HANDOFF_$(1)_VIEW_SDC) flow/settings.tcl \
  flow/7_timing_model.tcl
	rm -f $$@
	$$(HANDOFF_$(1)_ENV) CORNER=$$* SDC=$$(HANDOFF_$(1)_VIEW_SDC) SPEF=$$(HANDOFF_$(1)_DIR)/$$(TOP).spef \
	  $$(PNR) flow/7_timing_model.tcl > $$(HANDOFF_$(1)_WORK)/timing_model_$$*.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_$(1)_WORK)/timing_model_$$*.log; exit 1; }
	grep -E '^(core_clk period|worst slack)' $$(HANDOFF_$(1)_WORK)/timing_model_$$*.log

# Mode constraints for the chip, one copy per corner
$$(HANDOFF_$(1)_DIR)/$$(TOP)_func_%.sdc: constraints/$$(TOP)_func.sdc $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef \
  flow/settings.tcl scripts/write_handoff_sdc.tcl
	$$(call handoff_sdc,$(1),$$*,$$<)

$$(HANDOFF_$(1)_DIR)/$$(TOP)_scan_shift_%.sdc: constraints/$$(TOP)_scan_shift.sdc $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef \
  flow/settings.tcl scripts/write_handoff_sdc.tcl
	$$(call handoff_sdc,$(1),$$*,$$<)

# Port slack under the mode file as sign-off reads it, and under the copy
# in a session that reads no other file
$$(HANDOFF_$(1)_WORK)/sdc_slack/%_original.tsv: $$(foreach mode,$$(HANDOFF_MODES),constraints/$$(TOP)_$$(mode).sdc) \
  $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef scripts/sdc_port_slack.tcl
	$$(call port_slack,$(1),$$*,constraints/$$(TOP)_$$(call stem_mode,$$*).sdc,0,$$@)

$$(HANDOFF_$(1)_WORK)/sdc_slack/%_handoff.tsv: $$(HANDOFF_$(1)_DIR)/$$(TOP)_%.sdc $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef \
  scripts/sdc_port_slack.tcl
	$$(call port_slack,$(1),$$*,$$<,1,$$@)

handoff-sdc-check-$(2): $$(HANDOFF_$(1)_SDCS) $$(HANDOFF_$(1)_SLACKS)
	$$(call handoff_sdc_check,$(1))

# Clock insertion delay for the integration notes, one corner a session
$$(HANDOFF_$(1)_WORK)/clock_latency_%.log: $$(abspath $$(HANDOFF_$(1)_DB)) $$(HANDOFF_$(1)_DIR)/$$(TOP).spef constraints/$$(TOP)_func.sdc \
  flow/settings.tcl scripts/clock_latency.tcl
	$$(HANDOFF_$(1)_ENV) CORNER=$$* SDC=constraints/$$(TOP)_func.sdc SPEF=$$(HANDOFF_$(1)_DIR)/$$(TOP).spef \
	  $$(PNR) scripts/clock_latency.tcl > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	mv $$@.new $$@

endef

# Corner and mode of a slack table's stem, such as scan_shift_ff
stem_corner = $(lastword $(subst _, ,$(1)))
stem_mode = $(patsubst %_$(call stem_corner,$(1)),%,$(1))

# $(1): BASE, ECO or ECO1G, $(2): corner, $(3): mode constraints
define handoff_sdc
	mkdir -p $(HANDOFF_$(1)_WORK)
	rm -f $@
	$(HANDOFF_$(1)_ENV) CORNER=$(2) SDC=$(3) SPEF=$(HANDOFF_$(1)_DIR)/$(TOP).spef OUT=$@ \
	  $(PNR) scripts/write_handoff_sdc.tcl > $(HANDOFF_$(1)_WORK)/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_$(1)_WORK)/$(notdir $(basename $@)).log; exit 1; }
	grep -E '^(reference|wrote) ' $(HANDOFF_$(1)_WORK)/$(notdir $(basename $@)).log
endef

# $(1): BASE, ECO or ECO1G
define handoff_sdc_check
	python3 scripts/check_handoff_sdc.py --top $(TOP) --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --slack $(HANDOFF_$(1)_WORK)/sdc_slack --sdc $(HANDOFF_$(1)_SDCS) | tee $(HANDOFF_$(1)_WORK)/sdc_check.txt; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# $(1): BASE, ECO or ECO1G, $(2): stem, $(3): constraints, $(4): 1 for a hand-off copy, $(5): table
define port_slack
	mkdir -p $(dir $(5))
	rm -f $(5)
	$(HANDOFF_$(1)_ENV) CORNER=$(call stem_corner,$(2)) SDC=$(3) STANDALONE=$(4) SPEF=$(HANDOFF_$(1)_DIR)/$(TOP).spef \
	  SLACK=$(5) $(PNR) scripts/sdc_port_slack.tcl > $(basename $(5)).log 2>&1 || { tail -n 20 $(basename $(5)).log; exit 1; }
endef

$(eval $(call handoff_revision,BASE,base))
$(eval $(call handoff_revision,ECO,eco))
$(eval $(call handoff_revision,ECO1G,1ghz))
$(eval $(call handoff_revision,D1,d1))
$(eval $(call handoff_revision,FECO,feco))
$(eval $(call handoff_revision,D1FECO,d1-feco))

# The check must refuse a copy with one budget changed by 10 ps, and a copy
# that still reads sign-off's budget file, and the copy's session must refuse
# to read that file.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-sdc-check-bad: $(HANDOFF_DIR)/$(TOP)_func_ss.sdc $(HANDOFF_WORK)/sdc_slack/func_ss_original.tsv \
  $(HANDOFF_WORK)/sdc_slack/func_ss_handoff.tsv
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/budget/sdc_slack $(HANDOFF_BAD)/outside/sdc_slack
	python3 scripts/check_handoff_sdc.py --top $(TOP) --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --slack $(HANDOFF_WORK)/sdc_slack --sdc $(HANDOFF_DIR)/$(TOP)_func_ss.sdc > $(HANDOFF_BAD)/good.txt
	sed 's/set list_budget \[expr {0.3995 \* $$core_period}\]/set list_budget [expr {0.3995 * $$core_period + 10}]/' \
	  $(HANDOFF_DIR)/$(TOP)_func_ss.sdc > $(HANDOFF_BAD)/budget/$(TOP)_func_ss.sdc
	grep -q 'core_period + 10' $(HANDOFF_BAD)/budget/$(TOP)_func_ss.sdc
	cp $(HANDOFF_WORK)/sdc_slack/func_ss_original.tsv $(HANDOFF_BAD)/budget/sdc_slack/
	$(call port_slack,BASE,func_ss,$(HANDOFF_BAD)/budget/$(TOP)_func_ss.sdc,1,$(HANDOFF_BAD)/budget/sdc_slack/func_ss_handoff.tsv)
	! python3 scripts/check_handoff_sdc.py --top $(TOP) --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --slack $(HANDOFF_BAD)/budget/sdc_slack --sdc $(HANDOFF_BAD)/budget/$(TOP)_func_ss.sdc > $(HANDOFF_BAD)/budget.txt
	grep FAIL $(HANDOFF_BAD)/budget.txt
	grep -q '^FAIL func_ss user_list setup' $(HANDOFF_BAD)/budget.txt
	cp constraints/$(TOP)_func.sdc $(HANDOFF_BAD)/outside/$(TOP)_func_ss.sdc
	cp $(HANDOFF_WORK)/sdc_slack/func_ss_*.tsv $(HANDOFF_BAD)/outside/sdc_slack/
	! python3 scripts/check_handoff_sdc.py --top $(TOP) --tolerance $(HANDOFF_SDC_TOLERANCE_PS) \
	  --slack $(HANDOFF_BAD)/outside/sdc_slack --sdc $(HANDOFF_BAD)/outside/$(TOP)_func_ss.sdc > $(HANDOFF_BAD)/outside.txt
	grep FAIL $(HANDOFF_BAD)/outside.txt
	grep -q '^FAIL func_ss reads no other file' $(HANDOFF_BAD)/outside.txt
	! $(HANDOFF_BASE_ENV) CORNER=ss SDC=constraints/$(TOP)_func.sdc STANDALONE=1 SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  SLACK=$(HANDOFF_BAD)/outside/session.tsv $(PNR) scripts/sdc_port_slack.tcl > $(HANDOFF_BAD)/outside/session.log 2>&1
	grep 'the constraints read another file' $(HANDOFF_BAD)/outside/session.log

# Figures for doc/integration.rst
integration-figures: $(foreach rev,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(rev)_WORK)/clock_latency_$(corner).log)) \
  scripts/integration_figures.py
	mkdir -p $(dir $(INTEGRATION_FIGURES))
	python3 scripts/integration_figures.py --out $(INTEGRATION_FIGURES) \
	  $(foreach rev,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS), \
	    --log $(HANDOFF_$(rev)_LABEL) $(HANDOFF_$(rev)_PERIOD_PS) $(corner) $(HANDOFF_$(rev)_WORK)/clock_latency_$(corner).log))

# Functional ECO
# The revision is added to make handoff and its SDC check, but not to
# HANDOFF_REVISIONS, so that integration-figures writes the same table as
# before. Its own table comes from the same rule, given this revision alone.
.PHONY: handoff-feco handoff-sdc-check-feco handoff-feco-chains handoff-feco-lef integration-figures-feco
handoff: handoff-feco handoff-feco-chains
handoff-sdc-check: handoff-sdc-check-feco

integration-figures-feco:
	$(SUBMAKE) --no-print-directory integration-figures HANDOFF_REVISIONS=FECO \
	  INTEGRATION_FIGURES=$(HANDOFF_FECO_WORK)/integration_figures.rst

# Scan chains as a hand-off view, traced and shifted by the scan-shift check
# on this revision's netlist and on the 850 MHz revision's, each into its own
# folder here. The 850 MHz chains are traced again because that revision's
# check folder is written by its own rules. Its netlist is named only in the
# recipe, never as a prerequisite, so that no rule of that revision can run.
FECO_SCAN_DIR := $(HANDOFF_FECO_WORK)/scan_feco
FECO_START_SCAN_DIR := $(HANDOFF_FECO_WORK)/scan_eco
FECO_CHAINS := $(FECO_SCAN_DIR)/scan/$(TOP)/chains.json
FECO_START_CHAINS := $(FECO_START_SCAN_DIR)/scan/$(TOP)/chains.json

handoff-feco-chains:
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(HANDOFF_FECO_NETLIST) CHECK_DIR=$(FECO_SCAN_DIR)
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(HANDOFF_ECO_NETLIST) CHECK_DIR=$(FECO_START_SCAN_DIR)
	mkdir -p $(HANDOFF_FECO_DIR)
	python3 scripts/scan_chain_table.py $(FECO_CHAINS) --compare $(FECO_START_CHAINS) --compare-label "850 MHz" --added \
	  -o $(HANDOFF_FECO_WORK)/scan_chains.rst
	cp $(FECO_CHAINS) $(HANDOFF_FECO_DIR)/$(TOP)_scan_chains.json

# Abstract against the 850 MHz revision's, which is read as it stands.
# Pins, size and outline must match, and every other difference is listed.
# The abstract blocks each layer in use over the whole die, so a change of
# routed metal shows only as a layer gained or lost in the obstructions.
FECO_START_LEF := $(HANDOFF_ECO_DIR)/$(TOP).lef

handoff-feco-lef: $(HANDOFF_FECO_DIR)/$(TOP).lef scripts/compare_lef.py
	@test -s $(FECO_START_LEF) || { echo "missing $(FECO_START_LEF): the 850 MHz views are built by make handoff-eco"; exit 1; }
	python3 scripts/compare_lef.py $(FECO_START_LEF) $< --labels 850mhz feco -o $(HANDOFF_FECO_WORK)/lef_compare.txt

# The compare must refuse a pin moved by one track and a size grown by one
# row, list an added obstruction without failing, and stop on a cut file and
# on a shape that is not numbers.
FECO_LEF_BAD := $(HANDOFF_FECO_WORK)/lef_bad
FECO_LEF_COMPARE = python3 scripts/compare_lef.py $(HANDOFF_FECO_DIR)/$(TOP).lef $(FECO_LEF_BAD)/$(1).lef --labels feco $(1) \
  > $(FECO_LEF_BAD)/$(1).txt 2>&1
.PHONY: handoff-feco-lef-bad
handoff-feco-lef-bad: $(HANDOFF_FECO_DIR)/$(TOP).lef scripts/compare_lef.py
	rm -rf $(FECO_LEF_BAD) && mkdir -p $(FECO_LEF_BAD)
	cp $< $(FECO_LEF_BAD)/good.lef
	$(call FECO_LEF_COMPARE,good)
	grep -q '^PASS no differences' $(FECO_LEF_BAD)/good.txt
	sed '0,/RECT  161.592 99.648 161.676 99.672 ;/s//RECT  161.592 99.696 161.676 99.72 ;/' $< > $(FECO_LEF_BAD)/pin.lef
	grep -q 'RECT  161.592 99.696 161.676 99.72 ;' $(FECO_LEF_BAD)/pin.lef
	! $(call FECO_LEF_COMPARE,pin)
	grep -q '^FAIL differences in pin shape$$' $(FECO_LEF_BAD)/pin.txt
	sed 's/^  SIZE 161.676 BY 200.88 ;$$/  SIZE 161.676 BY 201.15 ;/' $< > $(FECO_LEF_BAD)/size.lef
	! $(call FECO_LEF_COMPARE,size)
	grep -q '^FAIL differences in size$$' $(FECO_LEF_BAD)/size.txt
	sed '/^    LAYER M3 ;$$/a\     RECT  10 10 20 20 ;' $< > $(FECO_LEF_BAD)/obs.lef
	$(call FECO_LEF_COMPARE,obs)
	grep -q '^obs: OBS of $(TOP): M3 RECT 10 10 20 20 only in obs$$' $(FECO_LEF_BAD)/obs.txt
	grep -q '^PASS 1 difference, all in obs$$' $(FECO_LEF_BAD)/obs.txt
	head -n 4640 $< > $(FECO_LEF_BAD)/cut.lef
	! $(call FECO_LEF_COMPARE,cut)
	grep -q 'FAIL .*the file ends inside a block' $(FECO_LEF_BAD)/cut.txt
	sed '0,/RECT  161.592 99.648 161.676 99.672 ;/s//RECT  161.592 99.648 161.676 ;/' $< > $(FECO_LEF_BAD)/shape.lef
	! $(call FECO_LEF_COMPARE,shape)
	grep -q 'FAIL .*RECT with 3 coordinates' $(FECO_LEF_BAD)/shape.txt
	grep -h -E '^(PASS|FAIL)|FAIL' $(FECO_LEF_BAD)/*.txt

# Revision 1 of D1
# Built beside the others, as revision 1 of the 850 MHz revision is, with its
# chains against D1's and its abstract compared with D1's. D1's files are
# read as they stand.
.PHONY: handoff-d1-feco handoff-sdc-check-d1-feco handoff-d1-feco-chains handoff-d1-feco-lef integration-figures-d1-feco
handoff: handoff-d1-feco handoff-d1-feco-chains handoff-d1-feco-lef
handoff-sdc-check: handoff-sdc-check-d1-feco

integration-figures-d1-feco:
	$(SUBMAKE) --no-print-directory integration-figures HANDOFF_REVISIONS=D1FECO \
	  INTEGRATION_FIGURES=$(HANDOFF_D1FECO_WORK)/integration_figures.rst

D1_FECO_SCAN_DIR := $(HANDOFF_D1FECO_WORK)/scan_d1_feco
D1_FECO_START_SCAN_DIR := $(HANDOFF_D1FECO_WORK)/scan_d1
D1_FECO_CHAINS := $(D1_FECO_SCAN_DIR)/scan/$(TOP)/chains.json
D1_FECO_START_CHAINS := $(D1_FECO_START_SCAN_DIR)/scan/$(TOP)/chains.json

handoff-d1-feco-chains:
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(HANDOFF_D1FECO_NETLIST) CHECK_DIR=$(D1_FECO_SCAN_DIR)
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(HANDOFF_D1_NETLIST) CHECK_DIR=$(D1_FECO_START_SCAN_DIR)
	mkdir -p $(HANDOFF_D1FECO_DIR)
	python3 scripts/scan_chain_table.py $(D1_FECO_CHAINS) --compare $(D1_FECO_START_CHAINS) --compare-label "D1" --added \
	  -o $(HANDOFF_D1FECO_WORK)/scan_chains.rst
	cp $(D1_FECO_CHAINS) $(HANDOFF_D1FECO_DIR)/$(TOP)_scan_chains.json

D1_FECO_START_LEF := $(HANDOFF_D1_DIR)/$(TOP).lef
handoff-d1-feco-lef: $(HANDOFF_D1FECO_DIR)/$(TOP).lef $(D1_FECO_START_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py $(D1_FECO_START_LEF) $< --labels d1 d1-feco -o $(HANDOFF_D1FECO_WORK)/lef_compare.txt

# Release 3.2: the six layouts that carry standard delimiters (flow/mend.mk)
# Each gets the full set of views in its own folder, and its abstract is
# compared with its start's, which make builds from the start's database
# where it is missing. Its scan chains are the start's, since the mend adds
# and removes no register; the scan-shift check of its own checks shifts them.
# $(1): name, $(2): start, $(3): core period, $(4): the start's hand-off revision
define mend_handoff
HANDOFF_$(1)_DB ?= $(BUILD)/mend_$(2)/final/$(TOP).odb
HANDOFF_$(1)_DIR = $(BUILD)/mend_$(2)/handoff
HANDOFF_$(1)_WORK = $(BUILD)/mend_$(2)/handoff_work
HANDOFF_$(1)_PERIOD_PS := $(3)
HANDOFF_$(1)_LABEL := mend-$(subst _,-,$(2))
HANDOFF_$(1)_BUILD := mend-layout-$(2)
HANDOFF_$(1)_BUILT := $(BUILD)/mend_$(2)/final/$(TOP).odb
MEND_HANDOFF_START_$(1) := $(4)
endef

$(eval $(call mend_handoff,MBASE,base,1219.5,BASE))
$(eval $(call mend_handoff,MECO,eco,1176.5,ECO))
$(eval $(call mend_handoff,MECO1G,1ghz,1000,ECO1G))
$(eval $(call mend_handoff,MFECO,feco,1176.5,FECO))
$(eval $(call mend_handoff,MD1,d1,1176.5,D1))
$(eval $(call mend_handoff,MD1FECO,d1_feco,1176.5,D1FECO))
MEND_HANDOFFS := MBASE MECO MECO1G MFECO MD1 MD1FECO

$(eval $(call handoff_revision,MBASE,mend-base))
$(eval $(call handoff_revision,MECO,mend-eco))
$(eval $(call handoff_revision,MECO1G,mend-1ghz))
$(eval $(call handoff_revision,MFECO,mend-feco))
$(eval $(call handoff_revision,MD1,mend-d1))
$(eval $(call handoff_revision,MD1FECO,mend-d1-feco))

# $(1): name
define mend_handoff_lef
.PHONY: handoff-lef-$(1)
handoff-lef-$(1): $$(HANDOFF_$(1)_DIR)/$$(TOP).lef $$(HANDOFF_$$(MEND_HANDOFF_START_$(1))_DIR)/$$(TOP).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $$(HANDOFF_$$(MEND_HANDOFF_START_$(1))_DIR)/$$(TOP).lef $$< \
	  --labels start $$(HANDOFF_$(1)_LABEL) -o $$(HANDOFF_$(1)_WORK)/lef_compare.txt
endef
$(foreach name,$(MEND_HANDOFFS),$(eval $(call mend_handoff_lef,$(name))))

.PHONY: handoff-mend handoff-sdc-check-mend integration-figures-mend
handoff-mend: handoff-mend-base handoff-mend-eco handoff-mend-1ghz handoff-mend-feco handoff-mend-d1 handoff-mend-d1-feco \
  $(addprefix handoff-lef-,$(MEND_HANDOFFS))
handoff: handoff-mend
handoff-sdc-check-mend: handoff-sdc-check-mend-base handoff-sdc-check-mend-eco handoff-sdc-check-mend-1ghz \
  handoff-sdc-check-mend-feco handoff-sdc-check-mend-d1 handoff-sdc-check-mend-d1-feco
handoff-sdc-check: handoff-sdc-check-mend

integration-figures-mend:
	$(SUBMAKE) --no-print-directory integration-figures HANDOFF_REVISIONS="$(MEND_HANDOFFS)" \
	  INTEGRATION_FIGURES=$(BUILD)/mend_base/handoff_work/integration_figures.rst
