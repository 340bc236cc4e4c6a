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
