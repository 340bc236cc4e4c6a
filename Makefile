# Bosham-BAS build

SHELL := /bin/bash
TOP := bosham_bas
BUILD := build
BUILD_TOP := $(BUILD)/$(TOP)
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all bench model synth place route signoff ci clean

all: place

# Tool-specific rules
-include $(sort $(wildcard tools/*.mk))
-include flow/flow.mk
-include model/murphi/model.mk

clean:
	rm -rf $(BUILD)/*
