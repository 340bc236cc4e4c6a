# Equivalence of the timing ECO's netlist with the base's (eqcheck)

# Both netlists hold the same scan chains and register names, so the two are
# compared register by register, with scan_en free and scan_out compared too.
# The golden is the finished base netlist beside the base database.
ECO_GOLDEN = $(basename $(ECO_BASE_DB)).v
ECO_EQ_DIR = $(ECO_DIR)/equivalence

.PHONY: eqcheck-eco eqcheck-eco-bad equivalence-eco equivalence-eco-bad

# $(1): work folder, $(2): golden netlist, $(3): candidate netlist, $(4): expected exit code
define eqcheck_netlists
	test -s $(2) && test -s $(3)
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(realpath $(lib))')))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > result.txt 2>&1; \
	  status=$$?; grep -E 'Verdict' result.txt | tail -n 3; \
	  echo "eqcheck $(3) against $(2): exit $$status"; test $$status -eq $(4)
endef

eqcheck-eco: eco
	$(call eqcheck_netlists,$(ECO_EQ_DIR),$(ECO_GOLDEN),$(ECO_NETLIST),0)

# The bad case is the ECO netlist with one AND gate made an OR, which must be
# found as a difference (exit 1), not left undecided
ECO_EQ_BAD_DIR = $(ECO_DIR)/equivalence_bad
eqcheck-eco-bad:
	test -s $(ECO_NETLIST)
	mkdir -p $(ECO_DIR)/check
	sed '0,/^ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(ECO_NETLIST) > $(ECO_DIR)/check/eco_netlist_bad.v
	! cmp -s $(ECO_NETLIST) $(ECO_DIR)/check/eco_netlist_bad.v
	$(call eqcheck_netlists,$(ECO_EQ_BAD_DIR),$(ECO_GOLDEN),$(ECO_DIR)/check/eco_netlist_bad.v,1)

# Tool-neutral names
equivalence-eco: eqcheck-eco
equivalence-eco-bad: eqcheck-eco-bad
