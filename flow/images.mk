# README picture of the routed block: cells by unit, SRAM macros and port pins, without wires

README_IMAGE := doc/images/routed_block.png
IMAGE_DEF ?= $(FINAL_DIR)/$(TOP).def
IMAGE_LOG ?= $(FINAL_DIR)/image_readme.log
IMAGE_RESOLUTION ?= 0.36

.PHONY: image-readme

# KLayout paints the picture with Qt, which needs a screen even when nothing
# is shown, so it runs on the offscreen platform.
image-readme: $(FINAL_DB)
	mkdir -p $(dir $(README_IMAGE)) $(dir $(IMAGE_LOG))
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$(IMAGE_DEF) -rd lef_files="$(LAYOUT_LEFS)" \
	  -rd image=$(README_IMAGE) -rd resolution=$(IMAGE_RESOLUTION) -r scripts/block_image.py > $(IMAGE_LOG) 2>&1 \
	  || { tail -n 20 $(IMAGE_LOG); exit 1; }
	grep -E '^(Cells|Image)' $(IMAGE_LOG)
	test $$(stat -c %s $(README_IMAGE)) -lt 300000

# The functional ECO on its routed block: the cells that it added, resized or
# removed, from the cell lists of make feco-eco-check, over the final DEF
# (revision 1 of D1 with DERIVATIVE=d1)
FECO_IMAGE := doc/images/$(if $(MEND),mend_$(MEND),feco$(if $(DERIVATIVE),_$(DERIVATIVE)))_changes.png
FECO_IMAGE_DEF = $(FECO_LAYOUT_DIR)/final/$(TOP).def
FECO_IMAGE_LOG = $(FECO_LAYOUT_DIR)/image/image_feco.log

.PHONY: image-feco

image-feco:
	$(call need,$(FECO_IMAGE_DEF) $(FECO_BASE_CELLS) $(FECO_CELLS))
	mkdir -p $(dir $(FECO_IMAGE)) $(dir $(FECO_IMAGE_LOG))
	QT_QPA_PLATFORM=offscreen OMP_NUM_THREADS=$(THREADS) $(KLAYOUT) -z -nc -rx -rd def_file=$(FECO_IMAGE_DEF) \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd start_cells=$(FECO_BASE_CELLS) -rd final_cells=$(FECO_CELLS) \
	  -rd image=$(FECO_IMAGE) -rd resolution=$(IMAGE_RESOLUTION) -r scripts/eco_image.py > $(FECO_IMAGE_LOG) 2>&1 \
	  || { tail -n 20 $(FECO_IMAGE_LOG); exit 1; }
	grep -E '^(Changed cells|Image)' $(FECO_IMAGE_LOG)
	test $$(stat -c %s $(FECO_IMAGE)) -lt 300000
