HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_PORT_DIR ?= build/pfu_port
HANDOFF_TOP_DIR ?= build/pfu_top
HANDOFF_REPORTS_DIR ?= build/reports
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2

HANDOFF_SOURCES = --port $(HANDOFF_PORT_DIR) --top $(HANDOFF_TOP_DIR) --reports $(HANDOFF_REPORTS_DIR)
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_LOGS = $(HANDOFF_WORK)/logs

# the partition's own views when they are current, else views.tcl run here on its database
HANDOFF_VIEWS ?= $(HANDOFF_PORT_DIR)/views
HANDOFF_NEW_VIEWS = $(HANDOFF_WORK)/port/views
HANDOFF_SPEFS = $(foreach level,pfu_port pfu_top,$(foreach corner,slow fast,$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))

.PHONY: handoff handoff-sessions handoff-bad-case

# Nothing here names a level's database as a prerequisite: its own rule would rebuild the level
# from synthesis on a fresh checkout. The sources are checked by handoff.py instead.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	python3 scripts/handoff.py inputs $(HANDOFF_SOURCES)
	views=$(HANDOFF_PORT_DIR)/views; \
	python3 scripts/handoff.py views-current $(HANDOFF_SOURCES) || views=$(HANDOFF_NEW_VIEWS); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sessions HANDOFF_VIEWS=$$views && \
	python3 scripts/handoff.py collect $(HANDOFF_SOURCES) --views $$views --out $(HANDOFF_DIR)
	status=0; \
	PORT_FLOW=$(PORT_FLOW) DONT_USE_CELLS="$(PORT_DONT_USE)" python3 scripts/liberty_check.py --port-dir $(HANDOFF_PORT_DIR) \
	  --views $(HANDOFF_DIR)/lib --out $(HANDOFF_DIR) --work $(HANDOFF_WORK)/liberty_check \
	  --jobs $(HANDOFF_JOBS) --threads $(HANDOFF_THREADS) || status=1; \
	python3 scripts/handoff.py check --out $(HANDOFF_DIR) > $(HANDOFF_LOGS)/check.log || status=1; \
	tail -1 $(HANDOFF_LOGS)/check.log; \
	exit $$status

handoff-sessions: $(HANDOFF_SPEFS) $(HANDOFF_DIR)/lef/pfu_top.lef \
                  $(if $(filter $(HANDOFF_NEW_VIEWS),$(HANDOFF_VIEWS)),$(HANDOFF_NEW_VIEWS)/pfu_port.lef)

# parasitics of each level, one corner a session
$(HANDOFF_DIR)/spef/pfu_port_%.spef:
	mkdir -p $(@D)
	HANDOFF_LEVEL_DIR=$(HANDOFF_PORT_DIR) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/pfu_port_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pfu_port_$*.log; exit 1; }

# the top reads the partition's views that it was built with
$(HANDOFF_DIR)/spef/pfu_top_%.spef:
	mkdir -p $(@D)
	HANDOFF_LEVEL_DIR=$(HANDOFF_TOP_DIR) HANDOFF_BLOCK_VIEWS=$(HANDOFF_TOP_DIR)/port HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/pfu_top_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pfu_top_$*.log; exit 1; }

$(HANDOFF_DIR)/lef/pfu_top.lef:
	mkdir -p $(@D)
	HANDOFF_LEVEL_DIR=$(HANDOFF_TOP_DIR) HANDOFF_BLOCK_VIEWS=$(HANDOFF_TOP_DIR)/port HANDOFF_CORNER=slow HANDOFF_LEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/pfu_top_abstract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/pfu_top_abstract.log; exit 1; }

# views.tcl writes into PORT_BUILD/views, so it gets a folder of its own that holds only a link to the database
$(HANDOFF_NEW_VIEWS)/pfu_port_%.lib:
	mkdir -p $(HANDOFF_WORK)/port
	ln -sfn $(abspath $(HANDOFF_PORT_DIR))/final.odb $(HANDOFF_WORK)/port/final.odb
	VIEW_CORNER=$* PORT_BUILD=$(HANDOFF_WORK)/port PORT_FLOW=$(PORT_FLOW) DONT_USE_CELLS="$(PORT_DONT_USE)" \
	  $(HANDOFF_OPENROAD) $(PORT_FLOW)/views.tcl > $(HANDOFF_LOGS)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$*.log; exit 1; }

$(HANDOFF_NEW_VIEWS)/pfu_port.lef: $(HANDOFF_NEW_VIEWS)/pfu_port_slow.lib $(HANDOFF_NEW_VIEWS)/pfu_port_typical.lib \
                                   $(HANDOFF_NEW_VIEWS)/pfu_port_fast.lib
	test -s $@

# each case must fail, and for its own reason; the last two start from a finished hand-off
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad-case:
	test -s $(HANDOFF_DIR)/MANIFEST || { echo "no finished hand-off in $(HANDOFF_DIR): run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/reports $(HANDOFF_BAD)/package $(HANDOFF_BAD)/views

	! $(MAKE) --no-print-directory handoff HANDOFF_PORT_DIR=build/does-not-exist HANDOFF_DIR=$(HANDOFF_BAD)/out \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/missing_partition.log 2>&1
	grep "HANDOFF FAILED: .*no file at build/does-not-exist/final.odb" $(HANDOFF_BAD)/missing_partition.log

	cp $(HANDOFF_REPORTS_DIR)/flat_* $(HANDOFF_BAD)/reports/
	: > $(HANDOFF_BAD)/reports/flat_timing.txt
	! $(MAKE) --no-print-directory handoff HANDOFF_REPORTS_DIR=$(HANDOFF_BAD)/reports HANDOFF_DIR=$(HANDOFF_BAD)/out \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/empty_report.log 2>&1
	grep "HANDOFF FAILED: .*empty file at $(HANDOFF_BAD)/reports/flat_timing.txt" $(HANDOFF_BAD)/empty_report.log

	# the final check on links to the finished hand-off, one of them replaced by an empty file
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST \
	  -exec sh -c 'mkdir -p "$$1/$$(dirname "$$0")" && ln -s "$$PWD/$$0" "$$1/$$0"' {} $(abspath $(HANDOFF_BAD))/package \;
	rm $(HANDOFF_BAD)/package/spef/pfu_top_fast.spef
	: > $(HANDOFF_BAD)/package/spef/pfu_top_fast.spef
	! python3 scripts/handoff.py check --out $(HANDOFF_BAD)/package > $(HANDOFF_BAD)/empty_view.log 2>&1
	grep "HANDOFF FAILED: spef/pfu_top_fast.spef empty" $(HANDOFF_BAD)/empty_view.log

	# the typical view named as the slow one must miss against the slow corner's own timing
	sed 's/^library (pfu_port_typical)/library (pfu_port_slow)/' $(HANDOFF_DIR)/lib/pfu_port_typical.lib > $(HANDOFF_BAD)/views/pfu_port_slow.lib
	! PORT_FLOW=$(PORT_FLOW) DONT_USE_CELLS="$(PORT_DONT_USE)" python3 scripts/liberty_check.py --port-dir $(HANDOFF_PORT_DIR) \
	  --views $(HANDOFF_BAD)/views --out $(HANDOFF_BAD)/liberty --work $(HANDOFF_BAD)/liberty_work --corners slow \
	  --threads $(HANDOFF_THREADS) > $(HANDOFF_BAD)/wrong_view.log 2>&1
	grep "LIBERTY CHECK FAILED: [0-9]* of 16 arcs beyond" $(HANDOFF_BAD)/wrong_view.log

	@echo "handoff bad cases: all four failed as expected"
