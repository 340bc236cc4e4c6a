# Own checks of the functional ECO, beside sign-off

# The start (flow/feco.mk) and the ECO's final stage are read as they stand:
# no file of theirs is a prerequisite, so that no layout rule can run from
# here. With DERIVATIVE=d1 the checks read revision 1 of D1 and D1's start.
FECO_CHECK_DIR := $(FECO_LAYOUT_DIR)/check
FECO_CHECK_START = $(FECO_START)
FECO_CHECK_FINAL := $(FECO_LAYOUT_DIR)/final/$(TOP)
FECO_CHECK_REFERENCE = $(FECO_REFERENCE)
FECO_CHECK_PERIOD_PS = $(FECO_PERIOD_PS)
FECO_CHECK_SDC = $(FECO_SDC)
FECO_CHECK_CASES := tests/cases/feco
# Cases cut from the selected revision's own start and cells
FECO_LAYOUT_CASES := tests/cases/feco$(if $(DERIVATIVE),_$(DERIVATIVE))
FECO_CHECK_BAD := $(FECO_CHECK_DIR)/bad
FECO_CHECK_TARGETS := feco-points feco-supply-wires feco-eco-check feco-scan-sim feco-clock-arrival feco-equivalence
FECO_CHECK_BAD_TARGETS := feco-points-bad feco-supply-wires-bad feco-eco-check-bad feco-equivalence-bad feco-clock-arrival-bad

.PHONY: feco-checks feco-checks-bad $(FECO_CHECK_TARGETS) $(FECO_CHECK_BAD_TARGETS) feco-equivalence-bad-final

feco-checks:
	@status=0; \
	$(SUBMAKE) --no-print-directory -k $(FECO_CHECK_TARGETS) || status=1; \
	echo "feco-checks: exit $$status"; \
	exit $$status

# Bad cases that need no layout. Those of the scan shift and the clock
# arrival are scan-sim-bad and clock-arrival-check-bad.
feco-checks-bad: $(FECO_CHECK_BAD_TARGETS)

# Changed points
# The start and final netlists may differ only at the points listed beside
# the patch, and at every one of them.
# $(1): found points, $(2): listed points, $(3): netlist
check_feco_points = python3 scripts/check_feco_points.py --found $(1) --listed $(2) --netlist $(3) \
  $(addprefix --macro ,$(MACRO_CELLS))

feco-points:
	$(call feco_start_check,$(FECO_CHECK_START))
	$(call need,$(FECO_CHECK_START).v $(FECO_CHECK_FINAL).v $(FECO_POINTS))
	$(call find_changed_points,$(FECO_CHECK_DIR)/points,$(FECO_CHECK_START).v,$(FECO_CHECK_FINAL).v,$(FECO_CHECK_DIR)/points.found)
	$(call check_feco_points,$(FECO_CHECK_DIR)/points.found,$(FECO_POINTS),$(FECO_CHECK_FINAL).v)

# A small start and final netlist whose patch changes one register, adds one
# and changes an output. Its own list passes, and fails with the output left
# out and with an unchanged register added.
FECO_POINTS_BAD := $(FECO_CHECK_BAD)/points
feco-points-bad:
	mkdir -p $(FECO_POINTS_BAD)
	$(call find_changed_points,$(FECO_POINTS_BAD)/sweep,$(FECO_CHECK_CASES)/start.v,$(FECO_CHECK_CASES)/final.v,$(FECO_POINTS_BAD)/points.found)
	$(call check_feco_points,$(FECO_POINTS_BAD)/points.found,$(FECO_CHECK_CASES)/points.txt,$(FECO_CHECK_CASES)/final.v) \
	  > $(FECO_POINTS_BAD)/good.txt
	grep -v '^port ' $(FECO_CHECK_CASES)/points.txt > $(FECO_POINTS_BAD)/unlisted.txt
	{ cat $(FECO_CHECK_CASES)/points.txt; echo 'register u_cmd.state[0] D'; } > $(FECO_POINTS_BAD)/unchanged.txt
	! $(call check_feco_points,$(FECO_POINTS_BAD)/points.found,$(FECO_POINTS_BAD)/unlisted.txt,$(FECO_CHECK_CASES)/final.v) \
	  > $(FECO_POINTS_BAD)/unlisted.log
	grep '^FAIL every differing point is listed: 1 not listed: port ba_tlast' $(FECO_POINTS_BAD)/unlisted.log
	! $(call check_feco_points,$(FECO_POINTS_BAD)/points.found,$(FECO_POINTS_BAD)/unchanged.txt,$(FECO_CHECK_CASES)/final.v) \
	  > $(FECO_POINTS_BAD)/unchanged.log
	grep '^FAIL every listed point differs: 1 do not differ: register u_cmd.state\[0\]' $(FECO_POINTS_BAD)/unchanged.log

# Supply wires
FECO_SUPPLY_LAYERS := M1 M2 M3 M4 M5 M6 M7
check_supply_wires = python3 scripts/check_supply_wires.py $(1) $(2) --layers $(FECO_SUPPLY_LAYERS) \
  --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef

feco-supply-wires:
	$(call feco_start_check,$(FECO_CHECK_START))
	$(call need,$(FECO_CHECK_START).def $(FECO_CHECK_FINAL).def)
	$(call check_supply_wires,$(FECO_CHECK_START).def,$(FECO_CHECK_FINAL).def)

# The case is a cut of the start DEF (scripts/cut_supply_def.py). It passes
# against itself, and fails with one M7 stripe moved, one M4 to M5 via
# removed, one M3 fill shape added, the section gone, a wire whose width is
# not read and a via that neither the DEF nor the technology LEF defines.
FECO_SUPPLY_CASE := $(FECO_LAYOUT_CASES)/supply_start.def
FECO_SUPPLY_BAD := $(FECO_CHECK_BAD)/supply
feco-supply-wires-bad:
	mkdir -p $(FECO_SUPPLY_BAD)
	$(call check_supply_wires,$(FECO_SUPPLY_CASE),$(FECO_SUPPLY_CASE)) > $(FECO_SUPPLY_BAD)/good.txt
	awk '/ NEW M7 544 \+ SHAPE STRIPE \(/ && !done { $$8 += 540; $$12 += 540; done = 1 } 1' $(FECO_SUPPLY_CASE) \
	  > $(FECO_SUPPLY_BAD)/moved.def
	awk '/ NEW M4 0 \+ SHAPE STRIPE .* VIA45_1_2_58_58$$/ && !done { done = 1; next } 1' $(FECO_SUPPLY_CASE) \
	  > $(FECO_SUPPLY_BAD)/removed.def
	awk '/ NEW M3 34 \+ SHAPE DRCFILL \(/ && !done { print; $$8 += 1080; $$12 += 1080; done = 1 } 1' $(FECO_SUPPLY_CASE) \
	  > $(FECO_SUPPLY_BAD)/added.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FECO_SUPPLY_CASE) > $(FECO_SUPPLY_BAD)/no_section.def
	sed '0,/^      NEW M1 18 /s//      NEW M1 ( 18 ) /' $(FECO_SUPPLY_CASE) > $(FECO_SUPPLY_BAD)/unparsed.def
	sed '0,/ VIA45_1_2_58_58$$/s// VIA45_UNDEFINED/' $(FECO_SUPPLY_CASE) > $(FECO_SUPPLY_BAD)/undefined_via.def
	for case in moved removed added no_section unparsed undefined_via; do \
	  ! $(call check_supply_wires,$(FECO_SUPPLY_CASE),$(FECO_SUPPLY_BAD)/$$case.def) > $(FECO_SUPPLY_BAD)/$$case.txt || exit 1; \
	done
	grep '^FAIL supply wires: M7: 0 added, 0 removed, 1 moved' $(FECO_SUPPLY_BAD)/moved.txt
	grep '^FAIL supply wires: V4: 0 added, 1 removed, 0 moved' $(FECO_SUPPLY_BAD)/removed.txt
	grep '^FAIL supply wires: M3: 1 added, 0 removed, 0 moved' $(FECO_SUPPLY_BAD)/added.txt
	grep '^FAIL supply wires readable: .*no SPECIALNETS section' $(FECO_SUPPLY_BAD)/no_section.txt
	grep '^FAIL supply wires readable: .*wire not understood: M1 ( 18 )' $(FECO_SUPPLY_BAD)/unparsed.txt
	grep '^FAIL supply wires readable: .*via VIA45_UNDEFINED is not defined' $(FECO_SUPPLY_BAD)/undefined_via.txt

# Macros, clock tree, clock insertion, SLVT share and change budget, as for
# the timing ECO, with the start's database as the base and a budget of 1%
FECO_CHANGE_SHARE_LIMIT := 0.01
FECO_BASE_CELLS := $(FECO_CHECK_DIR)/start_cells.tsv
FECO_CELLS := $(FECO_CHECK_DIR)/final_cells.tsv
FECO_LIMITS := $(FECO_CHECK_DIR)/final_limits.json
# $(1): limits, $(2): base cells, $(3): ECO cells
check_feco_eco = python3 scripts/check_eco.py --limits $(1) --base $(2) --eco $(3) --change-share $(FECO_CHANGE_SHARE_LIMIT)

# $(1): database, $(2): cells file
define feco_cells
	DB=$(1) CELLS=$(2) $(PNR) scripts/eco_facts.tcl > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
	tail -n 1 $(basename $(2)).log
endef

feco-eco-check:
	$(call feco_start_check,$(FECO_CHECK_START))
	$(call need,$(FECO_CHECK_START).odb $(FECO_CHECK_FINAL).odb)
	mkdir -p $(FECO_CHECK_DIR)
	$(call feco_cells,$(FECO_CHECK_START).odb,$(FECO_BASE_CELLS))
	$(call feco_cells,$(FECO_CHECK_FINAL).odb,$(FECO_CELLS))
	$(LAYOUT_ENV) SDC=$(FECO_CHECK_SDC) CORE_PERIOD_PS=$(FECO_CHECK_PERIOD_PS) DB=$(FECO_CHECK_FINAL).odb FACTS=$(FECO_LIMITS) \
	  $(PNR) scripts/limits_facts.tcl > $(FECO_CHECK_DIR)/final_limits.log 2>&1 || { tail -n 20 $(FECO_CHECK_DIR)/final_limits.log; exit 1; }
	@echo "Changes counted against the start of the $(FECO_START_LABEL): $(FECO_CHECK_START).odb"
	$(call check_feco_eco,$(FECO_LIMITS),$(FECO_BASE_CELLS),$(FECO_CELLS))
	python3 scripts/eco_unit_changes.py --base $(FECO_BASE_CELLS) --eco $(FECO_CELLS) -o $(FECO_CHECK_DIR)/unit_changes.rst
	cat $(FECO_CHECK_DIR)/unit_changes.rst

# The cases are cut from both databases' cells, with the final limits. Each
# bad case fails for its own rule: a late clock, an SLVT share over the cap, a
# moved macro, a moved clock buffer, and 6 resized cells, which bring the
# changes to 9 of 421 standard cells, within the timing ECO's 3% and over 1%.
FECO_ECO_BAD := $(FECO_CHECK_BAD)/eco_check
FECO_ECO_CASES := $(FECO_LAYOUT_CASES)/eco_check
feco-eco-check-bad:
	mkdir -p $(FECO_ECO_BAD)
	$(call check_feco_eco,$(FECO_ECO_CASES)/final_limits.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_CASES)/final_cells.tsv) \
	  > $(FECO_ECO_BAD)/good.txt
	sed -E 's/"insertion_ps": [0-9.]+/"insertion_ps": 412.0/' $(FECO_ECO_CASES)/final_limits.json > $(FECO_ECO_BAD)/late_clock.json
	sed -E 's/"SL": [0-9]+/"SL": 30000/' $(FECO_ECO_CASES)/final_limits.json > $(FECO_ECO_BAD)/slvt.json
	awk -F'\t' -v OFS='\t' '$$3 == "macro" && !done { $$4 += 540; done = 1 } 1' $(FECO_ECO_CASES)/final_cells.tsv > $(FECO_ECO_BAD)/macro_moved.tsv
	awk -F'\t' -v OFS='\t' '$$3 == "clock" && !done { $$5 += 270; done = 1 } 1' $(FECO_ECO_CASES)/final_cells.tsv > $(FECO_ECO_BAD)/clock_moved.tsv
	awk -F'\t' -v OFS='\t' '$$3 == "cell" && count < 6 && $$2 ~ /_L$$/ { sub(/_L$$/, "_SL", $$2); count++ } 1' \
	  $(FECO_ECO_CASES)/final_cells.tsv > $(FECO_ECO_BAD)/resized.tsv
	! $(call check_feco_eco,$(FECO_ECO_BAD)/late_clock.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_CASES)/final_cells.tsv) \
	  > $(FECO_ECO_BAD)/late_clock.txt
	grep '^FAIL core_clk insertion delay' $(FECO_ECO_BAD)/late_clock.txt
	! $(call check_feco_eco,$(FECO_ECO_BAD)/slvt.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_CASES)/final_cells.tsv) \
	  > $(FECO_ECO_BAD)/slvt.txt
	grep '^FAIL SLVT share of standard cells' $(FECO_ECO_BAD)/slvt.txt
	! $(call check_feco_eco,$(FECO_ECO_CASES)/final_limits.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_BAD)/macro_moved.tsv) \
	  > $(FECO_ECO_BAD)/macro_moved.txt
	grep '^FAIL macros in place' $(FECO_ECO_BAD)/macro_moved.txt
	! $(call check_feco_eco,$(FECO_ECO_CASES)/final_limits.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_BAD)/clock_moved.tsv) \
	  > $(FECO_ECO_BAD)/clock_moved.txt
	grep '^FAIL clock-tree cells unchanged' $(FECO_ECO_BAD)/clock_moved.txt
	! $(call check_feco_eco,$(FECO_ECO_CASES)/final_limits.json,$(FECO_ECO_CASES)/start_cells.tsv,$(FECO_ECO_BAD)/resized.tsv) \
	  > $(FECO_ECO_BAD)/resized.txt
	grep '^FAIL changed instances: 9 of 421 .*limit 4 (1%)' $(FECO_ECO_BAD)/resized.txt
	python3 scripts/check_eco.py --limits $(FECO_ECO_CASES)/final_limits.json --base $(FECO_ECO_CASES)/start_cells.tsv \
	  --eco $(FECO_ECO_BAD)/resized.tsv > $(FECO_ECO_BAD)/resized_3_percent.txt
	grep '^ok   changed instances: 9 of 421 .*limit 12 (3%)' $(FECO_ECO_BAD)/resized_3_percent.txt

# Scan shift through the final netlist, every chain
feco-scan-sim:
	$(SUBMAKE) --no-print-directory scan-sim SCAN_NETLISTS=$(FECO_CHECK_FINAL).v CHECK_DIR=$(FECO_CHECK_DIR)

# Clock arrival against the 850 MHz revision's, from both finished databases
# with the parasitics written beside them, one corner a session. The logs are
# written again whenever a database, its parasitics or the script changes.
FECO_CLOCK_INPUTS := $(FECO_CHECK_DIR)/clock_inputs.sha256
FECO_CLOCK_ENV = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) CORE_PERIOD_PS=$(FECO_CHECK_PERIOD_PS) \
  SDC=constraints/$(TOP)_func.sdc

.PHONY: feco-clock-inputs
feco-clock-inputs:
	$(call feco_start_check,$(FECO_CHECK_START))
	$(call need,$(FECO_CHECK_FINAL).odb $(FECO_CHECK_FINAL).spef)
	@mkdir -p $(FECO_CHECK_DIR)
	@sha256sum $(FECO_CHECK_START).odb $(FECO_START_SPEF) $(FECO_CHECK_FINAL).odb $(FECO_CHECK_FINAL).spef \
	  > $(FECO_CLOCK_INPUTS).new
	@if cmp -s $(FECO_CLOCK_INPUTS).new $(FECO_CLOCK_INPUTS); then rm -f $(FECO_CLOCK_INPUTS).new; \
	else mv -f $(FECO_CLOCK_INPUTS).new $(FECO_CLOCK_INPUTS); fi

$(FECO_CLOCK_INPUTS): feco-clock-inputs ;

$(FECO_CHECK_DIR)/clock_start_%.log: $(FECO_CLOCK_INPUTS) constraints/$(TOP)_func.sdc flow/settings.tcl scripts/clock_latency.tcl
	$(FECO_CLOCK_ENV) CORNER=$* FINAL_DB=$(abspath $(FECO_CHECK_START).odb) SPEF=$(FECO_START_SPEF) \
	  $(PNR) scripts/clock_latency.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(FECO_CHECK_DIR)/clock_final_%.log: $(FECO_CLOCK_INPUTS) constraints/$(TOP)_func.sdc flow/settings.tcl scripts/clock_latency.tcl
	$(FECO_CLOCK_ENV) CORNER=$* FINAL_DB=$(abspath $(FECO_CHECK_FINAL).odb) SPEF=$(FECO_CHECK_FINAL).spef \
	  $(PNR) scripts/clock_latency.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# The chip is matched to the 1.x base, so the final arrival is judged against
# the base's own logs, and its shift from the start is judged beside it. A
# derivative's start already sits a few ps from the base, so the start alone
# would let the revision drift further.
# $(1): base logs, $(2): start logs, $(3): final logs (stems)
define feco_clock_arrival
	echo "Against the 1.x base:"; \
	  $(call clock_arrival,$(1),$(3)) > $(dir $(3))clock_against_base.txt; status=$$?; cat $(dir $(3))clock_against_base.txt; \
	  echo "Shift from the start of the $(FECO_START_LABEL):"; \
	  $(call clock_arrival,$(2),$(3)) > $(dir $(3))clock_against_start.txt || status=1; cat $(dir $(3))clock_against_start.txt; \
	  exit $$status
endef

feco-clock-arrival: $(foreach corner,$(CLOCK_ARRIVAL_CORNERS),$(FECO_CHECK_DIR)/clock_start_$(corner).log \
  $(FECO_CHECK_DIR)/clock_final_$(corner).log $(HANDOFF_BASE_WORK)/clock_latency_$(corner).log)
	$(call feco_clock_arrival,$(HANDOFF_BASE_WORK)/clock_latency,$(FECO_CHECK_DIR)/clock_start,$(FECO_CHECK_DIR)/clock_final)

# A start 3 ps late at every corner and a final 5.5 ps late, from the base's
# case logs: the final is within 5 ps of its start and must still fail
# against the base.
FECO_CLOCK_BAD := $(FECO_CHECK_BAD)/clock_arrival
feco-clock-arrival-bad:
	rm -rf $(FECO_CLOCK_BAD) && mkdir -p $(FECO_CLOCK_BAD)/good $(FECO_CLOCK_BAD)/drift
	for corner in $(CLOCK_ARRIVAL_CORNERS); do \
	  cp $(CLOCK_ARRIVAL_CASES)/base_$$corner.log $(FECO_CLOCK_BAD)/good/final_$$corner.log; \
	  awk -v shift=3.0 '/^(mean|port) core_clk / { $$3 = sprintf("%.1f", $$3 + shift) } 1' $(CLOCK_ARRIVAL_CASES)/base_$$corner.log \
	    > $(FECO_CLOCK_BAD)/start_$$corner.log; \
	  awk -v shift=5.5 '/^(mean|port) core_clk / { $$3 = sprintf("%.1f", $$3 + shift) } 1' $(CLOCK_ARRIVAL_CASES)/base_$$corner.log \
	    > $(FECO_CLOCK_BAD)/drift/final_$$corner.log; \
	done
	( $(call feco_clock_arrival,$(CLOCK_ARRIVAL_CASES)/base,$(FECO_CLOCK_BAD)/start,$(FECO_CLOCK_BAD)/good/final) ) \
	  > $(FECO_CLOCK_BAD)/good.txt
	! ( $(call feco_clock_arrival,$(CLOCK_ARRIVAL_CASES)/base,$(FECO_CLOCK_BAD)/start,$(FECO_CLOCK_BAD)/drift/final) ) \
	  > $(FECO_CLOCK_BAD)/drift.txt
	grep -q '^FAIL ss core_clk mean arrival 209.8 ps, matched 204.3 ps, +5.5 ps' $(FECO_CLOCK_BAD)/drift/clock_against_base.txt
	grep -q '^PASS ss core_clk mean arrival 209.8 ps' $(FECO_CLOCK_BAD)/drift/clock_against_start.txt
	grep FAIL $(FECO_CLOCK_BAD)/drift/clock_against_base.txt

# Equivalence of the final netlist with the reference netlist
feco-equivalence:
	$(call need,$(FECO_CHECK_REFERENCE) $(FECO_CHECK_FINAL).v)
	$(call compare_netlists,$(FECO_CHECK_DIR)/equivalence,$(FECO_CHECK_REFERENCE),$(FECO_CHECK_FINAL).v,0)

# Bad cases: a copy with one AND gate made an OR must be found different from
# the netlist it was copied from (exit 1), not left undecided. In CI the copy
# is of the small final netlist, and on a built layout of the final netlist.
# $(1): netlist, $(2): copy
define and_made_or
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(1) > $(2)
	! cmp -s $(1) $(2)
endef

feco-equivalence-bad:
	mkdir -p $(FECO_CHECK_BAD)
	$(call and_made_or,$(FECO_CHECK_CASES)/final.v,$(FECO_CHECK_BAD)/final_and_or.v)
	$(call compare_netlists,$(FECO_CHECK_BAD)/equivalence,$(FECO_CHECK_CASES)/final.v,$(FECO_CHECK_BAD)/final_and_or.v,1)

feco-equivalence-bad-final:
	$(call need,$(FECO_CHECK_FINAL).v)
	mkdir -p $(FECO_CHECK_BAD)
	$(call and_made_or,$(FECO_CHECK_FINAL).v,$(FECO_CHECK_BAD)/$(TOP)_and_or.v)
	$(call compare_netlists,$(FECO_CHECK_BAD)/equivalence_final,$(FECO_CHECK_FINAL).v,$(FECO_CHECK_BAD)/$(TOP)_and_or.v,1)
