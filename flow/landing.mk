# IR drop with the chip's landing points on the M9 supply pins
#
# The sign-off runs feed each rail over the whole length of its M9 pins. The
# chip lands on them only where its Pad-layer straps cross them, so these
# configurations feed the same layouts at those points, at the landing pitch
# that the integration notes ask for and at twice it. Each one includes its
# revision's sign-off configuration and adds only power.sources, so the
# power is the sign-off run's own.

# A landing covers 4.8 um of the pin: at one strap a rail every 43.2 um, the
# Pad layer's 20% minimum density asks straps of 4.32 um or more.
LANDING_PITCHES := 43.2 86.4
LANDING_LENGTH ?= 4.8
LANDING_REVISIONS := base eco 1ghz
LANDING_base_CONFIG := signoff/$(TOP).toml
LANDING_base_DEF := $(BUILD_TOP)/final/$(TOP).def
LANDING_eco_CONFIG := signoff/$(TOP)_eco.toml
LANDING_eco_DEF := $(BUILD_TOP)/eco/$(TOP).def
LANDING_1ghz_CONFIG := signoff/$(TOP)_1ghz.toml
LANDING_1ghz_DEF := $(BUILD_TOP)/eco_1ghz/$(TOP).def
LANDING_OUT := $(BUILD)/signoff/landing
LANDING_SIDE_RUNS ?= 3
LANDING_JOBS ?= 4

# Configuration name of a revision and pitch: bosham_bas[_eco|_1ghz]_land43
landing_name = $(basename $(notdir $(LANDING_$(1)_CONFIG)))_land$(firstword $(subst ., ,$(2)))
LANDING_RUNS := $(foreach rev,$(LANDING_REVISIONS),$(foreach pitch,$(LANDING_PITCHES),$(call landing_name,$(rev),$(pitch))))

.PHONY: landing-configs ir-landing $(addprefix ir-landing-,$(LANDING_RUNS))

# The landing points follow the grid in each revision's DEF (the ECOs keep the
# base's grid, so the three files give the same points)
landing-configs: scripts/landing_sources.py
	@set -e; $(foreach rev,$(LANDING_REVISIONS),$(foreach pitch,$(LANDING_PITCHES), \
	  python3 scripts/landing_sources.py --def $(LANDING_$(rev)_DEF) --pitch $(pitch) --length $(LANDING_LENGTH) \
	    --include $(LANDING_$(rev)_CONFIG) --out signoff/landing/$(call landing_name,$(rev),$(pitch)).toml;))

define landing_rule
ir-landing-$(call landing_name,$(1),$(2)):
	$$(SIGNOFF) run signoff/landing/$(call landing_name,$(1),$(2)).toml --only ir -j $(LANDING_JOBS) \
	  --out $(LANDING_OUT)/$(call landing_name,$(1),$(2)) > $(LANDING_OUT)/$(call landing_name,$(1),$(2)).log 2>&1; \
	  status=$$$$?; tail -n 3 $(LANDING_OUT)/$(call landing_name,$(1),$(2)).log; \
	  test $$$$status -eq 0 || { test $$$$status -eq 1 && tail -n 1 $(LANDING_OUT)/$(call landing_name,$(1),$(2)).log \
	    | grep -q '^SIGNOFF FAIL .* failed: ir; not run'; }
endef
$(foreach rev,$(LANDING_REVISIONS),$(foreach pitch,$(LANDING_PITCHES),$(eval $(call landing_rule,$(rev),$(pitch)))))

# A drop over the limit is a result here: only a run that ends otherwise than
# in the ir check's verdict stops the target.
ir-landing:
	mkdir -p $(LANDING_OUT)
	$(SUBMAKE) --no-print-directory -j $(LANDING_SIDE_RUNS) -k $(addprefix ir-landing-,$(LANDING_RUNS))

# SRAM power by instance and type, and the drop by feed, as tables for the run record
POWER_TABLES := runs/tables
SIGNOFF_RUN_base := $(BUILD)/signoff/$(TOP)
SIGNOFF_RUN_eco := $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_RUN_1ghz := $(BUILD)/signoff/$(TOP)_1ghz
LABEL_base := base, 820 MHz
LABEL_eco := ECO, 850 MHz
LABEL_1ghz := ECO, 1 GHz
DESIGN_base := design.json
DESIGN_eco := design_eco.json
DESIGN_1ghz := design_1ghz.json

.PHONY: sram-power ir-landing-table power-tables-bad

sram-power:
	mkdir -p $(POWER_TABLES)
	python3 scripts/sram_power.py --limits signoff/$(TOP).limits.toml --out $(POWER_TABLES)/sram_power.rst \
	  $(foreach rev,$(LANDING_REVISIONS),--run "$(LABEL_$(rev))" $(SIGNOFF_RUN_$(rev)) $(DESIGN_$(rev)))

LANDING_TABLE ?= $(POWER_TABLES)/ir_landing
LANDING_CAPTION ?= Static IR drop, fed over the whole pins and at landings over $(LANDING_LENGTH) um of each pin

ir-landing-table:
	mkdir -p $(POWER_TABLES)
	python3 scripts/ir_landing.py --table $(LANDING_TABLE).rst --excerpt $(LANDING_TABLE)_excerpt.txt --caption "$(LANDING_CAPTION)" \
	  $(foreach rev,$(LANDING_REVISIONS),--revision "$(LABEL_$(rev))" $(SIGNOFF_RUN_$(rev)) \
	    $(foreach pitch,$(LANDING_PITCHES),--landing "$(LABEL_$(rev))" $(pitch) $(LANDING_OUT)/$(call landing_name,$(rev),$(pitch))))

# Both table scripts pass a consistent two-SRAM run (tests/cases/power). The
# SRAM table must refuse it once its report counts 0.5 mW more SRAM power than
# the views and the specified figures give, and the landing table a landing
# run in which one SRAM draws 0.5 mW more than in the sign-off run.
POWER_BAD_DIR := $(BUILD)/power_bad
power-tables-bad:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/good/power $(POWER_BAD_DIR)/good/ir \
	  $(POWER_BAD_DIR)/bad/power $(POWER_BAD_DIR)/landing/ir
	cp tests/cases/power/instances.tsv $(POWER_BAD_DIR)/good/power/
	cp tests/cases/power/instances.tsv $(POWER_BAD_DIR)/bad/power/
	sed 's/"macro_power_mw": 5.2/"macro_power_mw": 4.7/' tests/cases/power/report.json > $(POWER_BAD_DIR)/good/report.json
	cp tests/cases/power/report.json $(POWER_BAD_DIR)/bad/report.json
	mkdir -p $(POWER_BAD_DIR)/landing/power
	cp $(POWER_BAD_DIR)/good/report.json $(POWER_BAD_DIR)/landing/
	sed 's/^u_b\tfakeram_256x64\t0.0004\t0.0\t0.0001\t0.0005$$/u_b\tfakeram_256x64\t0.0009\t0.0\t0.0001\t0.0010/' \
	  tests/cases/power/instances.tsv > $(POWER_BAD_DIR)/landing/power/instances.tsv
	for net in VDD VSS; do \
	  printf 'Total power      : 1.00e-02 W\nWorstcase voltage: 6.90e-01 V\nWorstcase IR drop: 1.05e-02 V\nPercentage drop  : 1.50 %%\n' \
	    > $(POWER_BAD_DIR)/good/ir/$$net.log; done
	cp -r $(POWER_BAD_DIR)/good/ir $(POWER_BAD_DIR)/landing/
	python3 scripts/sram_power.py --limits signoff/$(TOP).limits.toml --out $(POWER_BAD_DIR)/good.rst \
	  --run good $(POWER_BAD_DIR)/good tests/cases/power/design.json
	! python3 scripts/sram_power.py --limits signoff/$(TOP).limits.toml --out $(POWER_BAD_DIR)/bad.rst \
	  --run bad $(POWER_BAD_DIR)/bad tests/cases/power/design.json 2> $(POWER_BAD_DIR)/sram_power.err
	grep 'sram_power: bad: SRAM views 2.600 mW + specified 2.100 mW differ from the report.s macro power 5.200 mW' \
	  $(POWER_BAD_DIR)/sram_power.err
	python3 scripts/ir_landing.py --table $(POWER_BAD_DIR)/good_table.rst --excerpt $(POWER_BAD_DIR)/good_excerpt.txt \
	  --revision good $(POWER_BAD_DIR)/good --landing good 43.2 $(POWER_BAD_DIR)/good
	! python3 scripts/ir_landing.py --table $(POWER_BAD_DIR)/bad_table.rst --excerpt $(POWER_BAD_DIR)/bad_excerpt.txt \
	  --revision good $(POWER_BAD_DIR)/good --landing good 43.2 $(POWER_BAD_DIR)/landing 2> $(POWER_BAD_DIR)/ir_landing.err
	grep "ir_landing: .*landing: the power of 1 instances differs from .*good, e.g. \['u_b'\]" $(POWER_BAD_DIR)/ir_landing.err

# Derivative D1 lands at 43.2 um in its own sign-off (its locked limits), so
# only the landing at twice the pitch has a configuration here. Its limits
# can't take a second set of sources, so that configuration joins D1's layout
# part with the 1.x limits, whose bar of 2.5% per rail the figure is read
# against only for the table; the integration notes give the figure itself.
D1_DEF := $(BUILD)/$(TOP)_d1/final/$(TOP).def
# $(1): configuration name, $(2): D1's layout part for the workload
D1_LANDINGS := $(TOP)_d1_land86:$(TOP)_d1_layout $(TOP)_d1_1ghz_land86:$(TOP)_d1_1ghz_layout
.PHONY: landing-config-d1 ir-landing-d1
landing-config-d1: scripts/landing_sources.py
	$(foreach pair,$(D1_LANDINGS),python3 scripts/landing_sources.py --def $(D1_DEF) --pitch 86.4 --length $(LANDING_LENGTH) \
	  --include signoff/$(TOP).limits.toml --include signoff/$(word 2,$(subst :, ,$(pair))).toml --target landing-config-d1 \
	  --out signoff/landing/$(word 1,$(subst :, ,$(pair))).toml &&) true

# Each run fails only where the drop is over the 1.x bar; any other failure stops the target.
ir-landing-d1:
	mkdir -p $(LANDING_OUT)
	$(foreach pair,$(D1_LANDINGS),$(call ir_landing_d1,$(word 1,$(subst :, ,$(pair)))))

define ir_landing_d1
	$(SIGNOFF) run signoff/landing/$(1).toml --only ir -j $(LANDING_JOBS) --out $(LANDING_OUT)/$(1) \
	  > $(LANDING_OUT)/$(1).log 2>&1; status=$$?; tail -n 3 $(LANDING_OUT)/$(1).log; \
	  test $$status -eq 0 || { test $$status -eq 1 && tail -n 1 $(LANDING_OUT)/$(1).log \
	    | grep -q '^SIGNOFF FAIL .* failed: ir; not run'; }

endef

# Revision 1 of the 850 MHz revision (the functional ECO), at the same
# landing points: its grid is the 850 MHz revision's, unchanged
LANDING_feco_CONFIG := signoff/$(TOP)_feco.toml
LANDING_feco_DEF := $(BUILD)/feco/final/$(TOP).def
LANDING_FECO_RUNS := $(foreach pitch,$(LANDING_PITCHES),$(call landing_name,feco,$(pitch)))
$(foreach pitch,$(LANDING_PITCHES),$(eval $(call landing_rule,feco,$(pitch))))

.PHONY: landing-configs-feco ir-landing-feco
landing-configs-feco: scripts/landing_sources.py
	@set -e; $(foreach pitch,$(LANDING_PITCHES), \
	  python3 scripts/landing_sources.py --def $(LANDING_feco_DEF) --pitch $(pitch) --length $(LANDING_LENGTH) \
	    --include $(LANDING_feco_CONFIG) --out signoff/landing/$(call landing_name,feco,$(pitch)).toml;)

ir-landing-feco:
	mkdir -p $(LANDING_OUT)
	$(SUBMAKE) --no-print-directory -j 2 -k $(addprefix ir-landing-,$(LANDING_FECO_RUNS))

# Revision 1 of D1, at twice the landing pitch at both workloads, and at the
# landing at the 1 GHz workload, each into its own output folder, so that
# D1's runs and their folders stay as they are. Its grid is D1's, unchanged.
D1_FECO_DEF := $(BUILD)/feco_d1/final/$(TOP).def
D1_FECO_LANDINGS := $(TOP)_d1_feco_land86:$(TOP)_d1_feco_layout $(TOP)_d1_feco_1ghz_land86:$(TOP)_d1_feco_1ghz_layout
SIGNOFF_D1_FECO_1GHZ_CONFIG := signoff/$(TOP)_d1_feco_1ghz.toml
SIGNOFF_D1_FECO_1GHZ_OUT := $(BUILD)/signoff/$(TOP)_d1_feco_1ghz_ir
.PHONY: landing-config-d1-feco ir-landing-d1-feco signoff-d1-feco-1ghz-ir
landing-config-d1-feco: scripts/landing_sources.py
	$(foreach pair,$(D1_FECO_LANDINGS),python3 scripts/landing_sources.py --def $(D1_FECO_DEF) --pitch 86.4 --length $(LANDING_LENGTH) \
	  --include signoff/$(TOP).limits.toml --include signoff/$(word 2,$(subst :, ,$(pair))).toml --target landing-config-d1-feco \
	  --out signoff/landing/$(word 1,$(subst :, ,$(pair))).toml &&) true

ir-landing-d1-feco:
	mkdir -p $(LANDING_OUT)
	$(foreach pair,$(D1_FECO_LANDINGS),$(call ir_landing_d1,$(word 1,$(subst :, ,$(pair)))))

signoff-d1-feco-1ghz-ir:
	$(SIGNOFF) run $(SIGNOFF_D1_FECO_1GHZ_CONFIG) --only power,ir -j $(SIGNOFF_JOBS) --out $(SIGNOFF_D1_FECO_1GHZ_OUT)
