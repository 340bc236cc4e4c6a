# Own checks: scan shift through the layout netlists, four-state reset run, limits beside sign-off

CHECK_DIR ?= $(BUILD)/h_chk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_MODELS := $(sort $(wildcard macros/*.sv))
CLOCK_GATE_MODEL := tests/unit/models/icg_model.sv

.PHONY: scan-sim scan-sim-bad xprop xprop-bad limits-check limits-check-bad

# A simulation passes on exit 0 with a closing line "N passed, 0 failed".
# $(1): simulator command and files, $(2): log
define check_sim
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; status=$$?; \
	  grep -E '(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$' $(2) | head -n 80; \
	  echo "exit $$status, log $(2)"; \
	  test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(2)
endef

# The checks read the layout as it stands and never rebuild it
# $(1): files that must exist
define need
	@for file in $(1); do test -s $$file || { echo "missing $$file: build the layout first (make place)"; exit 1; }; done
endef

# A bad case must fail, and for the reason it was made for.
# $(1): target that must fail, $(2): log, $(3): expected line
define must_fail
	! $(MAKE) --no-print-directory $(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "the bad case passed, see $(2)"; exit 1; }
	grep -E '$(3)' $(2)
endef

# Scan shift
# The chains are traced from the netlist itself. The platform's models are RVT
# only, so the LVT and SLVT models are generated from them.
CELL_MODELS := $(CHECK_DIR)/models/asap7_cells.v
CELL_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(macro).lef)
ROUTED_DB := $(firstword $(wildcard $(LAYOUT_DIR)/hold/*.odb $(LAYOUT_DIR)/route/*.odb))
ROUTED_NETLIST := $(CHECK_DIR)/netlists/$(TOP)_routed.v
SCAN_NETLISTS ?= $(PLACED_NETLIST) $(if $(ROUTED_DB),$(ROUTED_NETLIST))

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --source $(PLATFORM_DIR)/verilog/stdcell --vt L --vt SL -o $@

# The routed stages write no netlist, so one is written from the database
$(ROUTED_NETLIST): $(ROUTED_DB)
	mkdir -p $(dir $@)
	DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }

# $(1): netlist, $(2): work folder
define scan_shift
	@echo "== scan shift: $(1)"
	mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --top $(TOP) $(addprefix --lef ,$(CELL_LEFS)) \
	  --json $(2)/chains.json --svh $(2)/scan_chains.svh
	$(call check_sim,$(SIM_GATES) scan_shift_tb $(SIM_INCDIR)$(2) $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/scan/scan_shift_tb.sv,$(2)/sim.log)

endef

scan-sim: $(CELL_MODELS) $(filter $(ROUTED_NETLIST),$(SCAN_NETLISTS))
	$(call need,$(SCAN_NETLISTS))
	$(foreach netlist,$(SCAN_NETLISTS),$(call scan_shift,$(netlist),$(CHECK_DIR)/scan/$(basename $(notdir $(netlist)))))

# The bad case is the placed netlist with one clock gate's test enable tied low
SCAN_CASE := tests/cases/scan/clock_gate_test_enable_low.json
SCAN_BAD_DIR := $(CHECK_DIR)/scan_bad
scan-sim-bad:
	$(call need,$(PLACED_NETLIST))
	mkdir -p $(SCAN_BAD_DIR)
	python3 scripts/tie_pins.py $(SCAN_CASE) $(PLACED_NETLIST) $(SCAN_BAD_DIR)/$(TOP)_bad.v
	$(call must_fail,scan-sim SCAN_NETLISTS=$(SCAN_BAD_DIR)/$(TOP)_bad.v,$(SCAN_BAD_DIR)/make.log,FAIL chain [0-9]+: the pattern)

# Four-state reset run on the RTL
XPROP_BENCH := $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/xprop/xprop_reset_tb.sv
XPROP_RTL ?= $(RTL)
XPROP_LOG ?= $(CHECK_DIR)/xprop/sim.log

xprop:
	$(call check_sim,$(SIM_RTL) xprop_reset_tb $(XPROP_RTL) $(XPROP_BENCH),$(XPROP_LOG))

# The bad case is a patch of the RTL that leaves reg_ack out of its reset
XPROP_CASE := tests/cases/xprop/reg_ack_without_reset.patch
XPROP_BAD_DIR := $(CHECK_DIR)/xprop_bad
xprop-bad:
	rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)
	cp --parents $(RTL) $(XPROP_BAD_DIR)
	patch -s -d $(XPROP_BAD_DIR) -p1 < $(XPROP_CASE)
	$(call must_fail,xprop XPROP_RTL="$(addprefix $(XPROP_BAD_DIR)/,$(RTL))" XPROP_LOG=$(XPROP_BAD_DIR)/sim.log,$(XPROP_BAD_DIR)/make.log,FAIL reg_ack is unknown)

# Limits beside sign-off
# The insertion delay needs the clock tree: the newest clock-tree or routed
# database is taken, and without one the check runs on the placed database
# and fails.
LIMITS_DIR := $(CHECK_DIR)/limits
LIMITS_TREE_DB := $(firstword $(shell ls -t $(LAYOUT_DIR)/hold/*.odb $(LAYOUT_DIR)/route/*.odb $(LAYOUT_DIR)/cts/*.odb 2>/dev/null))
LIMITS_DB := $(or $(LIMITS_TREE_DB),$(PLACE_DB))
LIMITS_STAGE := $(notdir $(patsubst %/,%,$(dir $(LIMITS_DB))))

limits-check:
	$(call need,$(FLOORPLAN_DB) $(LIMITS_DB))
	mkdir -p $(LIMITS_DIR)
	@test -n "$(LIMITS_TREE_DB)" || echo "limits-check: no database in $(LAYOUT_DIR)/cts or $(LAYOUT_DIR)/route, using $(LIMITS_DB)"
	DB=$(FLOORPLAN_DB) FACTS=$(LIMITS_DIR)/floorplan_facts.json $(PNR) scripts/floorplan_facts.tcl \
	  > $(LIMITS_DIR)/floorplan_facts.log 2>&1 || { tail -n 20 $(LIMITS_DIR)/floorplan_facts.log; exit 1; }
	DB=$(LIMITS_DB) FACTS=$(LIMITS_DIR)/$(LIMITS_STAGE)_facts.json $(PNR) scripts/floorplan_facts.tcl \
	  > $(LIMITS_DIR)/$(LIMITS_STAGE)_facts.log 2>&1 || { tail -n 20 $(LIMITS_DIR)/$(LIMITS_STAGE)_facts.log; exit 1; }
	$(LAYOUT_ENV) DB=$(LIMITS_DB) FACTS=$(LIMITS_DIR)/$(LIMITS_STAGE)_limits.json $(PNR) scripts/limits_facts.tcl \
	  > $(LIMITS_DIR)/$(LIMITS_STAGE)_limits.log 2>&1 || { tail -n 20 $(LIMITS_DIR)/$(LIMITS_STAGE)_limits.log; exit 1; }
	python3 scripts/check_limits.py --stage $(LIMITS_STAGE) --limits $(LIMITS_DIR)/$(LIMITS_STAGE)_limits.json \
	  --floorplan $(LIMITS_DIR)/floorplan_facts.json --layout $(LIMITS_DIR)/$(LIMITS_STAGE)_facts.json

# The checker passes the good case, and refuses the bad case and a database
# without a clock tree for the reasons they were made for
LIMITS_CASES := tests/cases/limits
limits-check-bad:
	mkdir -p $(LIMITS_DIR)
	python3 scripts/check_limits.py --stage cts --limits $(LIMITS_CASES)/limits_facts.json \
	  --floorplan $(FLOORPLAN_CASES)/floorplan_facts.json --layout $(FLOORPLAN_CASES)/placed_facts.json > /dev/null
	! python3 scripts/check_limits.py --stage cts --limits $(LIMITS_CASES)/limits_facts_bad.json \
	  --floorplan $(FLOORPLAN_CASES)/floorplan_facts.json --layout $(FLOORPLAN_CASES)/placed_facts.json \
	  > $(LIMITS_DIR)/bad.txt
	grep FAIL $(LIMITS_DIR)/bad.txt
	grep -q '^FAIL core_clk insertion delay: latest arrival' $(LIMITS_DIR)/bad.txt
	grep -q '^FAIL SLVT share of standard cells' $(LIMITS_DIR)/bad.txt
	! python3 scripts/check_limits.py --stage place --limits $(LIMITS_CASES)/limits_facts.json \
	  --floorplan $(FLOORPLAN_CASES)/floorplan_facts.json --layout $(FLOORPLAN_CASES)/placed_facts.json \
	  > $(LIMITS_DIR)/no_tree.txt
	grep '^FAIL core_clk insertion delay: no clock tree' $(LIMITS_DIR)/no_tree.txt

# Bad case of the bench: the project's bench as it stands must catch a block
# that stops. With every lane's tready held low
# (tests/cases/bench/lane_never_ready.patch), the workload run's first PPDU
# never moves, and the bench's progress watchdog, whose count starts when a
# PPDU is sent with none in flight, must end the run with its message.
BENCH_BAD_DIR := $(CHECK_DIR)/bench_bad
BENCH_HANG_PATCH := tests/cases/bench/lane_never_ready.patch
.PHONY: bench-bad
bench-bad:
	rm -rf $(BENCH_BAD_DIR) && mkdir -p $(BENCH_BAD_DIR)/hang
	cp --parents $(RTL) $(BENCH_BAD_DIR)/hang
	patch -s -d $(BENCH_BAD_DIR)/hang -p1 < $(BENCH_HANG_PATCH)
	python3 -c "import json; d = json.load(open('design.json')); d['bench']['plusargs'] = ['+test=workload +seed=1']; \
	  json.dump(d, open('$(BENCH_BAD_DIR)/hang/design.json', 'w'))"
	! BENCH_DESIGN=$(BENCH_BAD_DIR)/hang/design.json BENCH_RTL_ROOT=$(BENCH_BAD_DIR)/hang \
	  BENCH_BUILD=$(BENCH_BAD_DIR)/build bash tests/run_bench.sh > $(BENCH_BAD_DIR)/hang.txt 2>&1
	grep -E '^(FAIL|bench:)' $(BENCH_BAD_DIR)/hang.txt
	grep -q '^FAIL  +test=workload +seed=1 ' $(BENCH_BAD_DIR)/hang.txt
	grep -q 'no transfer for 30000 cycles' $(BENCH_BAD_DIR)/hang.txt
	grep -q '^bench: 1 runs, 1 failed$$' $(BENCH_BAD_DIR)/hang.txt
