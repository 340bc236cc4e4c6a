# Equivalence jobs of the functional ECO's own checks (eqcheck)

# Changed points between two netlists. The registers are paired by name,
# scan_en is held at 0 and scan_out is taken off both copies. Paired mode
# refuses a register that only one side has, so each copy is given the other
# side's extra registers as unloaded stubs with their data tied low. eqcheck
# stops at the first difference unless it is asked for one sweep over all
# points, which ends with exit 2 and the list of points left, so that list
# (not the exit code) is the result. tools/eqcheck_points.py turns it into
# plain point names and fails on any point left undecided.
# $(1): work folder, $(2): golden netlist, $(3): candidate netlist, $(4): list of differing points
define find_changed_points
	test -s $(2) && test -s $(3)
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/drop_output_ports.py $(2) $(1)/in/golden_full.v --top $(TOP) --port scan_out
	python3 scripts/drop_output_ports.py $(3) $(1)/in/candidate_full.v --top $(TOP) --port scan_out
	python3 scripts/stub_registers.py $(1)/in/golden_full.v $(1)/in/candidate_full.v \
	  --out $(1)/in/golden.v $(1)/in/candidate.v
	rm -f $(1)/in/golden_full.v $(1)/in/candidate_full.v
	$(call eqcheck_job,$(1),registers: paired; constants: {scan_en: 0}; search: points; max_reported_differences: 1000000)
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > result.txt 2>&1; \
	  echo "eqcheck $(3) against $(2): exit $$?"; grep -E 'Verdict' result.txt | tail -n 1
	python3 tools/eqcheck_points.py $(1)/report.json -o $(4)
endef

# Equivalence of a netlist with the scan chains against one without: scan_en
# held at 0, scan_out taken off both copies, registers paired by name
# $(1): work folder, $(2): golden netlist, $(3): candidate netlist, $(4): expected exit code
define compare_netlists
	test -s $(2) && test -s $(3)
	rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/drop_output_ports.py $(2) $(1)/in/golden.v --top $(TOP) --port scan_out
	python3 scripts/drop_output_ports.py $(3) $(1)/in/candidate.v --top $(TOP) --port scan_out
	$(call eqcheck_job,$(1),registers: paired; constants: {scan_en: 0})
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > result.txt 2>&1; \
	  status=$$?; grep -E 'Verdict' result.txt | tail -n 3; \
	  echo "eqcheck $(3) against $(2): exit $$status"; test $$status -eq $(4)
endef

# $(1): work folder, $(2): claim lines, separated by '; '
define eqcheck_job
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(realpath $(lib))')))]"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  printf '%s\n' "$(subst ;$(space),"$(space)",$(2))"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef
