TOP_IMAGE := runs/pfu_top_layout.png
TOP_IMAGE_SIDE ?= 900

.PHONY: top-image

# layout picture of the routed top, drawn from a DEF that is written out of its final database into a
# scratch folder. The database and the abstract are checked for, not made, so that a picture never
# starts a build of either level
top-image: scripts/layout_image.py
	@test -f $(TOP_DIR)/final.odb || { echo "no final database at $(TOP_DIR)/final.odb"; exit 1; }
	@test -f $(TOP_VIEWS)/pfu_port.lef || { echo "no partition abstract at $(TOP_VIEWS)/pfu_port.lef"; exit 1; }
	scratch=$$(mktemp -d); \
	echo "read_db $(abspath $(TOP_DIR)/final.odb); write_def $$scratch/pfu_top.def" > $$scratch/write_def.tcl; \
	if openroad -exit -no_init -no_splash -threads 1 $$scratch/write_def.tcl > $$scratch/write_def.log 2>&1; then \
	  $(PYTHON_EXE) scripts/layout_image.py $$scratch/pfu_top.def $(TOP_IMAGE) $(TOP_LEFS) --long-side $(TOP_IMAGE_SIDE); \
	  status=$$?; \
	else \
	  tail -20 $$scratch/write_def.log; \
	  status=1; \
	fi; \
	rm -rf $$scratch; \
	exit $$status
