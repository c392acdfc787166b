REPORTS_DIR := build/reports

# flat timing across both levels, from signoff's final netlists and parasitics of each level
FLAT_PORT_OUT ?= build/signoff/pfu_port
FLAT_TOP_OUT ?= build/signoff/pfu_top
FLAT_UNANNOTATED_MAX ?= 5

# threshold flavours, on the routed databases
SLVT_PORT_ODB ?= build/pfu_port/final.odb
SLVT_TOP_ODB ?= build/pfu_top/final.odb

# static drop of both grids, from each level's sign-off report
IR_PORT_REPORT ?= build/signoff/pfu_port/report.json
IR_TOP_REPORT ?= build/signoff/pfu_top/report.json

REPORTS_PYTHON = openroad -exit -no_init -no_splash -threads 1 -python

.PHONY: flat-timing slvt ir-split

# one sta session a corner, the two side by side on one thread each
flat-timing:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/flat_timing.py --port $(FLAT_PORT_OUT) --top $(FLAT_TOP_OUT) \
	  --reports $(REPORTS_DIR) --unannotated-max $(FLAT_UNANNOTATED_MAX)

slvt:
	mkdir -p $(REPORTS_DIR)
	$(REPORTS_PYTHON) scripts/slvt_share.py $(SLVT_PORT_ODB) $(SLVT_TOP_ODB) $(REPORTS_DIR)/slvt.txt

ir-split:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/ir_split.py $(IR_PORT_REPORT) $(IR_TOP_REPORT) $(REPORTS_DIR)/ir_split.txt
