# Hand-off views of the finished block for chip integration

HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_WORK := $(LAYOUT_DIR)/handoff_work
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,func scan_shift,$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) \
  $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SDCS)
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/$(TOP)_views.sdc
HANDOFF_ENV := FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) HANDOFF=$(HANDOFF_DIR)

# The finished layout is named by its full path, which make holds apart from
# the flow's own targets. An existing database is then taken as it stands,
# even where the inputs of its stages have changed since, and only a missing
# one is built by the flow.
HANDOFF_DB := $(abspath $(FINAL_DB))
HANDOFF_SOURCES := $(HANDOFF_DB) $(abspath $(FINAL_GDS) $(FINAL_DIR)/$(TOP).v)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	rm -f $(HANDOFF_WORK)/liberty_ports.tsv
	for lib in $(HANDOFF_LIBS); do \
	  PORTS=$(HANDOFF_WORK)/liberty_ports.tsv CELL=$(TOP) LIBERTY=$$lib $(PNR) scripts/liberty_ports.tcl \
	    > $(HANDOFF_WORK)/liberty_ports.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/liberty_ports.log; exit 1; }; \
	done
	python3 scripts/check_handoff.py --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --arcs $(HANDOFF_WORK)/liberty_ports.tsv --sdc $(HANDOFF_VIEW_SDC) \
	  --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
	  | tee $(HANDOFF_WORK)/check.txt; test $${PIPESTATUS[0]} -eq 0
	ls -l $(HANDOFF_DIR)

$(HANDOFF_SOURCES) &:
	$(SUBMAKE) --no-print-directory finish

# Copies
$(HANDOFF_DIR)/$(TOP).gds: $(abspath $(FINAL_GDS))
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(abspath $(FINAL_DIR)/$(TOP).v)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	mkdir -p $(dir $@)
	cp $< $@

# Abstract and parasitics
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef &: $(HANDOFF_DB) flow/settings.tcl flow/7_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef
	$(HANDOFF_ENV) FINAL_DB=$(HANDOFF_DB) $(PNR) flow/7_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# Timing views
# write_timing_model counts the inputs' driving cell into every arc, so the
# views are written from the functional constraints without it.
$(HANDOFF_VIEW_SDC): constraints/$(TOP)_func.sdc
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell ' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_VIEW_SDC) flow/settings.tcl flow/7_timing_model.tcl
	rm -f $@
	$(HANDOFF_ENV) FINAL_DB=$(HANDOFF_DB) CORNER=$* SDC=$(HANDOFF_VIEW_SDC) SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  $(PNR) flow/7_timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }
	grep '^worst slack' $(HANDOFF_WORK)/timing_model_$*.log
