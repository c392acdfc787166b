REPORTS_DIR := build/reports

# flat timing across both levels, from signoff's final netlists and parasitics of each level
FLAT_PORT_OUT ?= build/signoff/pfu_port
FLAT_TOP_OUT ?= build/signoff/pfu_top
FLAT_UNANNOTATED_MAX ?= 5
FLAT_CASE_DIR := $(REPORTS_DIR)/flat_cases

# threshold flavours, on the routed databases
SLVT_PORT_ODB ?= build/pfu_port/final.odb
SLVT_TOP_ODB ?= build/pfu_top/final.odb

# static drop of both grids, from each level's sign-off report
IR_PORT_REPORT ?= build/signoff/pfu_port/report.json
IR_TOP_REPORT ?= build/signoff/pfu_top/report.json

REPORTS_PYTHON = openroad -exit -no_init -no_splash -threads 1 -python

.PHONY: flat-timing flat-timing-slew-case flat-timing-log-case slvt ir-split

# one sta session a corner, the two side by side on one thread each
flat-timing:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/flat_timing.py --port $(FLAT_PORT_OUT) --top $(FLAT_TOP_OUT) \
	  --reports $(REPORTS_DIR) --unannotated-max $(FLAT_UNANNOTATED_MAX)

# one partition input net loaded far over its limits: the run must fail and name the cells behind
# that pin
flat-timing-slew-case:
	mkdir -p $(FLAT_CASE_DIR)/slew
	python3 scripts/flat_timing.py --port $(FLAT_PORT_OUT) --top $(FLAT_TOP_OUT) --reports $(FLAT_CASE_DIR)/slew \
	  --unannotated-max $(FLAT_UNANNOTATED_MAX) --extra-sdc tests/cases/flat_slew_over.sdc > $(FLAT_CASE_DIR)/slew.log 2>&1; \
	  status=$$?; grep "^OVER LIMIT\|^FLAT" $(FLAT_CASE_DIR)/slew.log; \
	  test $$status -eq 1 || { echo "flat timing ended with $$status on the overloaded net, not with a failed limit"; exit 1; }
	grep -q "^OVER LIMIT slow: u_port2/inv_valid: u_port2/[^ ]* slew [0-9.]* ps over its max_transition" $(FLAT_CASE_DIR)/slew.log \
	  || { echo "flat timing failed the overloaded net, but not at the cells behind u_port2/inv_valid"; exit 1; }
	@echo "flat timing failed the overloaded net as it should"

# canned logs of both sessions with u_port2/inv_valid over its limits at SS, judged without sta, so
# the case needs no build
flat-timing-log-case:
	mkdir -p $(FLAT_CASE_DIR)/log
	python3 scripts/flat_timing.py --from-logs tests/cases/flat_slew_logs --reports $(FLAT_CASE_DIR)/log \
	  > $(FLAT_CASE_DIR)/log.log 2>&1; \
	  status=$$?; grep "^OVER LIMIT\|^FLAT" $(FLAT_CASE_DIR)/log.log; \
	  test $$status -eq 1 || { echo "flat timing ended with $$status on the logged run, not with a failed limit"; exit 1; }
	grep -q "^OVER LIMIT slow: u_port2/inv_valid: u_port2/input140/A slew 3320.5 ps over its max_transition 320.0 ps$$" $(FLAT_CASE_DIR)/log.log
	grep -q "^OVER LIMIT slow: u_port2/inv_valid: rebuffer62/Y drives 2004.90 fF over its max_capacitance 184.32 fF$$" $(FLAT_CASE_DIR)/log.log
	grep -q "^FLAT TIMING FAILED: 3 slew or load limits missed" $(FLAT_CASE_DIR)/log.log \
	  || { echo "flat timing failed the logged run for another reason"; exit 1; }
	@echo "flat timing failed the logged run as it should"

slvt:
	mkdir -p $(REPORTS_DIR)
	$(REPORTS_PYTHON) scripts/slvt_share.py $(SLVT_PORT_ODB) $(SLVT_TOP_ODB) $(REPORTS_DIR)/slvt.txt

ir-split:
	mkdir -p $(REPORTS_DIR)
	python3 scripts/ir_split.py $(IR_PORT_REPORT) $(IR_TOP_REPORT) $(REPORTS_DIR)/ir_split.txt
