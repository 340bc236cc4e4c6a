# Derivative D1: the targets that stand beside the layout stages, which any
# layout target builds for D1 with DERIVATIVE=d1 (see the Makefile)

D1_TARGETS := finish-d1 place-d1 cts-d1 route-d1 limits-check-d1 scan-sim-d1 floorplan-check-d1 equivalence-final-d1 \
  ir-estimate-d1 hold-classes-d1
.PHONY: $(D1_TARGETS) clock-arrival-check clock-arrival-check-bad signoff-run-d1 signoff-d1-1ghz-ir d1-checks

$(D1_TARGETS):
	$(SUBMAKE) --no-print-directory $(patsubst %-d1,%,$@) DERIVATIVE=d1

# Clock arrival: the MAC neighbours clock their port registers at the mean
# arrival of core_clk at the block's registers, to which the port budgets
# count, and they are matched to the 1.x base. D1 must hold two means within
# 5 ps of the base's at each corner: over every register, and over the
# registers at the ports. Both come from one script, one corner a session,
# on each finished database with its extracted parasitics. The count of port
# registers is printed beside sign-off's (1,389), which finds them its own way.
CLOCK_ARRIVAL_TOLERANCE_PS := 5
CLOCK_ARRIVAL_SIGNOFF_COUNT := 1389
CLOCK_ARRIVAL_CORNERS := ss tt ff
define clock_arrival
	python3 scripts/check_clock_arrival.py --tolerance $(CLOCK_ARRIVAL_TOLERANCE_PS) --signoff-count $(CLOCK_ARRIVAL_SIGNOFF_COUNT) \
	  $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),--matched $(corner)=$(1)_$(corner).log --log $(corner)=$(2)_$(corner).log)
endef

clock-arrival-check: $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),$(HANDOFF_BASE_WORK)/clock_latency_$(corner).log \
  $(HANDOFF_D1_WORK)/clock_latency_$(corner).log)
	$(call clock_arrival,$(HANDOFF_BASE_WORK)/clock_latency,$(HANDOFF_D1_WORK)/clock_latency)

# The checker passes the base against itself, and refuses it with the FF
# mean over every register 8 ps late, the move that would break the chip's
# port hold, and with the port-register mean alone 6 ps late at SS.
CLOCK_ARRIVAL_CASES := tests/cases/clock_arrival
CLOCK_ARRIVAL_BAD := $(BUILD)/clock_arrival_bad
clock-arrival-check-bad:
	rm -rf $(CLOCK_ARRIVAL_BAD) && mkdir -p $(CLOCK_ARRIVAL_BAD)/late $(CLOCK_ARRIVAL_BAD)/port
	$(call clock_arrival,$(CLOCK_ARRIVAL_CASES)/base,$(CLOCK_ARRIVAL_CASES)/base) > $(CLOCK_ARRIVAL_BAD)/good.txt
	cp $(CLOCK_ARRIVAL_CASES)/base_*.log $(CLOCK_ARRIVAL_BAD)/late/
	cp $(CLOCK_ARRIVAL_CASES)/base_*.log $(CLOCK_ARRIVAL_BAD)/port/
	sed -i 's/^mean core_clk 122.6$$/mean core_clk 130.6/' $(CLOCK_ARRIVAL_BAD)/late/base_ff.log
	sed -i 's/^port core_clk 199.9 1364$$/port core_clk 205.9 1364/' $(CLOCK_ARRIVAL_BAD)/port/base_ss.log
	! $(call clock_arrival,$(CLOCK_ARRIVAL_CASES)/base,$(CLOCK_ARRIVAL_BAD)/late/base) > $(CLOCK_ARRIVAL_BAD)/late.txt
	grep -q '^FAIL ff core_clk mean arrival 130.6 ps, matched 122.6 ps, +8.0 ps' $(CLOCK_ARRIVAL_BAD)/late.txt
	! $(call clock_arrival,$(CLOCK_ARRIVAL_CASES)/base,$(CLOCK_ARRIVAL_BAD)/port/base) > $(CLOCK_ARRIVAL_BAD)/port.txt
	grep -q '^FAIL ss core_clk port-register mean 205.9 ps, matched 199.9 ps, +6.0 ps' $(CLOCK_ARRIVAL_BAD)/port.txt
	grep -q '^PASS ss core_clk mean arrival 204.3 ps' $(CLOCK_ARRIVAL_BAD)/port.txt
	grep FAIL $(CLOCK_ARRIVAL_BAD)/late.txt $(CLOCK_ARRIVAL_BAD)/port.txt

# Sign-off of D1, and D1's layout at the 1 GHz workload's power, judged for
# its power and drop alone, each in its own output folder
SIGNOFF_D1_CONFIG := signoff/$(TOP)_d1.toml
SIGNOFF_D1_OUT := $(BUILD)/signoff/$(TOP)_d1
SIGNOFF_D1_1GHZ_CONFIG := signoff/$(TOP)_d1_1ghz.toml
SIGNOFF_D1_1GHZ_OUT := $(BUILD)/signoff/$(TOP)_d1_1ghz_ir

signoff-run-d1:
	$(SIGNOFF) run $(SIGNOFF_D1_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_D1_OUT)

signoff-d1-1ghz-ir:
	$(SIGNOFF) run $(SIGNOFF_D1_1GHZ_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_D1_1GHZ_OUT)

# The project's own checks of D1, as for the base
d1-checks:
	@status=0; \
	$(SUBMAKE) --no-print-directory -k limits-check scan-sim floorplan-check equivalence-final DERIVATIVE=d1 || status=1; \
	$(SUBMAKE) --no-print-directory -k clock-arrival-check || status=1; \
	exit $$status

# Setup at 1 GHz after the clock tree (and its sizing, where a derivative
# has one) and on the routed wires, for 1.x (make census-1ghz) or D1
# (DERIVATIVE=d1): does D1's grid take the margin of bank 1's SRAM reads?
CENSUS_1GHZ_OUT = $(dir $(ROUTE_FROM_DB))census_1ghz
CENSUS_1GHZ_ROUTED_OUT = $(HOLD_DIR)/census_1ghz
# $(1): database, $(2): parasitics or nothing, $(3): output folder
define census_1ghz
	mkdir -p $(3)
	$(LAYOUT_ENV) SDC=constraints/$(TOP)_func.sdc DB=$(1) SPEF=$(2) CORE_PERIOD_PS=1000 OUT=$(3) $(PNR) flow/census_1ghz.tcl \
	  > $(3)/census.log 2>&1 || { tail -n 20 $(3)/census.log; exit 1; }
	grep -E '^(core_clk period|worst slack|Census|SRAM read)' $(3)/census.log
	cat $(3)/census.tsv.summary
endef
.PHONY: census-1ghz
census-1ghz: $(ROUTE_FROM_DB) $(HOLD_DB)
	$(call census_1ghz,$(ROUTE_FROM_DB),,$(CENSUS_1GHZ_OUT))
	$(call census_1ghz,$(HOLD_DB),$(HOLD_DIR)/$(TOP).spef,$(CENSUS_1GHZ_ROUTED_OUT))

# D1's scan chains as a hand-off view, traced from its routed netlist by the
# scan-shift check, and their table for the integration notes, compared
# chain by chain with the 1.x base's order
D1_CHAINS := $(BUILD)/h_chk_d1/scan/$(TOP)_routed/chains.json
BASE_CHAINS := $(BUILD)/h_chk/scan/$(TOP)_routed/chains.json
.PHONY: handoff-d1-chains
handoff-d1-chains:
	$(SUBMAKE) --no-print-directory scan-sim DERIVATIVE=d1
	$(SUBMAKE) --no-print-directory scan-sim DERIVATIVE=
	mkdir -p $(D1_HANDOFF_DIR) $(D1_HANDOFF_WORK)
	python3 scripts/scan_chain_table.py $(D1_CHAINS) --compare $(BASE_CHAINS) -o $(D1_HANDOFF_WORK)/scan_chains.rst
	cp $(D1_CHAINS) $(D1_HANDOFF_DIR)/$(TOP)_scan_chains.json

# D1's clock tree against the base's, net by net, at SS and FF: capacitance,
# routed length by layer, and the arrival shift by tree level and by branch
CLOCK_NETS_OUT := $(BUILD)/clock_nets
CLOCK_NETS_LEFS := $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeram7_64x256,$(ASAP7)/lef/$(macro).lef)
.PHONY: clock-nets-d1
# $(1): revision label, $(2): handoff folder, $(3): final folder, $(4): corner
define clock_net_table
	FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=4 FINAL_DB=$(abspath $(3))/$(TOP).odb CORNER=$(4) SDC=constraints/$(TOP)_func.sdc \
	  SPEF=$(2)/$(TOP).spef OUT=$(CLOCK_NETS_OUT)/$(1)_$(4).tsv $(PNR) scripts/clock_net_table.tcl > $(CLOCK_NETS_OUT)/$(1)_$(4).log 2>&1 \
	  || { tail -n 20 $(CLOCK_NETS_OUT)/$(1)_$(4).log; exit 1; }

endef
clock-nets-d1: $(HANDOFF_BASE_DIR)/$(TOP).spef $(HANDOFF_D1_DIR)/$(TOP).spef
	mkdir -p $(CLOCK_NETS_OUT)
	$(foreach corner,ss ff,$(call clock_net_table,base,$(HANDOFF_BASE_DIR),$(BUILD_TOP)/final,$(corner)) \
	  $(call clock_net_table,d1,$(HANDOFF_D1_DIR),$(BUILD)/$(TOP)_d1/final,$(corner)))
	$(foreach corner,ss ff,python3 scripts/clock_net_compare.py --base $(CLOCK_NETS_OUT)/base_$(corner).tsv $(BUILD_TOP)/final/$(TOP).def \
	  --other $(CLOCK_NETS_OUT)/d1_$(corner).tsv $(BUILD)/$(TOP)_d1/final/$(TOP).def $(addprefix --lef ,$(CLOCK_NETS_LEFS)) \
	  > $(CLOCK_NETS_OUT)/compare_$(corner).txt &&) true
	head -n 30 $(CLOCK_NETS_OUT)/compare_ss.txt
