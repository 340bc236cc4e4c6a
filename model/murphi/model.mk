# Murphi models of the scoreboard protocol (outside CI)

MODEL_DIR := $(BUILD)/model
MODEL_SRC := model/murphi
MODELS := bas_messages bas_bank_pipe
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --symmetry-reduction heuristic --pack-state off --colour off
# one thread for the variants, so that each finds the same shortest trace
FAULT_RUMUR_FLAGS := --threads 1 --symmetry-reduction heuristic --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults model-tools $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

model-tools:
	apt-get update
	apt-get install -y rumur

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "rumur not found (make model-tools installs the apt package)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model passes only when it finishes in time and reports no error
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.bin
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	grep -E 'states, .* rules fired|No error found' $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, not finished in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A2 'trace for the error' $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAILED, trace in $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: passed"

# Each FAULT_ constant of a model names the error that it must produce.  The
# variant is the model with FAULT set to that value, and it passes only when
# the checker stops on that error.
model-faults: | $(MODEL_DIR)
	@command -v rumur > /dev/null || { echo "rumur not found (make model-tools installs the apt package)"; exit 1; }
	@failed=0; \
	for name in $(MODELS); do \
	  grep -E '^  FAULT_[A-Z_]+ : [0-9]+; +-- finds: ' $(MODEL_SRC)/$$name.m > $(MODEL_DIR)/$$name.faults; \
	  if [ ! -s $(MODEL_DIR)/$$name.faults ]; then echo "$$name: no fault variants"; failed=1; fi; \
	  while read -r constant colon value rest; do \
	    value=$${value%;}; expected=$${rest#*finds: }; variant=$(MODEL_DIR)/$${name}_fault$$value; \
	    sed "s/^  FAULT : 0;/  FAULT : $$value;/" $(MODEL_SRC)/$$name.m > $$variant.m; \
	    if ! grep -q "^  FAULT : $$value;" $$variant.m; then echo "$$name $$constant: FAULT not set"; failed=1; continue; fi; \
	    if ! rumur $(FAULT_RUMUR_FLAGS) --quiet --output $$variant.c $$variant.m \
	      || ! $(CC) $(MODEL_CFLAGS) -o $$variant.bin $$variant.c -lpthread; then failed=1; continue; fi; \
	    timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	      && grep -A2 'trace for the error' $$variant.log | grep -qF "$$expected"; then \
	      echo "$$name $$constant: found \"$$expected\" ($$(grep -E 'states, .* rules fired' $$variant.log | sed 's/^[[:space:]]*//'))"; \
	    else \
	      echo "$$name $$constant: FAILED, expected \"$$expected\", log in $$variant.log"; failed=1; \
	    fi; \
	  done < $(MODEL_DIR)/$$name.faults; \
	done; \
	exit $$failed
