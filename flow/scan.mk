SCAN_BUILD := build/scan_sim
SCAN_PORT_NETLIST ?= build/pfu_port/final.v
SCAN_TOP_NETLIST ?= build/pfu_top/final.v

.PHONY: scan-sim-port scan-sim-top

# shift through every chain of the final netlists, the top with the partition's netlist in its four places
scan-sim-port:
	python3 scripts/scan_shift.py --top pfu_port --netlist $(SCAN_PORT_NETLIST) \
	  --sdc constraints/pfu_port/shift.sdc --out $(SCAN_BUILD)/pfu_port

scan-sim-top:
	python3 scripts/scan_shift.py --top pfu_top --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_PORT_NETLIST) \
	  --sdc constraints/pfu_top/shift.sdc --out $(SCAN_BUILD)/pfu_top

# proof for the functional-mode false path from the scan inputs, on sign-off's netlists when they exist and
# else on the flow's. At the top the partitions are their Liberty view, and their scan_in pins end the walks
SCAN_REACH_BUILD := build/scan_reach
SCAN_REACH_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_REACH_CELLS = $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach threshold,L R SL, \
  $(wildcard $(SCAN_REACH_NLDM)/asap7sc7p5t_$(family)_$(threshold)VT_TT_nldm_*.lib*))) \
  $(wildcard $(SCAN_REACH_NLDM)/fakeram*.lib $(SCAN_REACH_NLDM)/fakeregfile*.lib)
SCAN_REACH_PORT_NETLIST ?= $(firstword $(wildcard build/signoff/pfu_port/layout/final.v) $(SCAN_PORT_NETLIST))
SCAN_REACH_TOP_NETLIST ?= $(firstword $(wildcard build/signoff/pfu_top/layout/final.v) $(SCAN_TOP_NETLIST))
SCAN_REACH_PORT_VIEW ?= build/pfu_top/port/pfu_port_typical.lib
SCAN_REACH_CASE_ODB ?= build/pfu_port/final.odb
SCAN_REACH = sta -no_init -no_splash -threads 1 -exit scripts/scan_reach.tcl

.PHONY: scan-reach scan-reach-port scan-reach-top scan-reach-case

scan-reach: scan-reach-port scan-reach-top

scan-reach-port: export SCAN_REACH_LIBERTY = $(strip $(SCAN_REACH_CELLS))
scan-reach-port:
	mkdir -p $(SCAN_REACH_BUILD)
	SCAN_REACH_DESIGN=pfu_port SCAN_REACH_NETLIST=$(SCAN_REACH_PORT_NETLIST) SCAN_REACH_SDC=constraints/pfu_port/func.sdc \
	  $(SCAN_REACH) > $(SCAN_REACH_BUILD)/pfu_port.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(SCAN_REACH_BUILD)/pfu_port.log; exit $$status

scan-reach-top: export SCAN_REACH_LIBERTY = $(strip $(SCAN_REACH_CELLS) $(SCAN_REACH_PORT_VIEW))
scan-reach-top:
	mkdir -p $(SCAN_REACH_BUILD)
	SCAN_REACH_DESIGN=pfu_top SCAN_REACH_NETLIST=$(SCAN_REACH_TOP_NETLIST) SCAN_REACH_SDC=constraints/pfu_top/func.sdc \
	  SCAN_REACH_BLOCK=pfu_port $(SCAN_REACH) > $(SCAN_REACH_BUILD)/pfu_top.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(SCAN_REACH_BUILD)/pfu_top.log; exit $$status

# the partition with one scan input also tied to a data pin, a bad input that the check must fail
scan-reach-case:
	mkdir -p $(SCAN_REACH_BUILD)/case
	PORT_ODB=$(SCAN_REACH_CASE_ODB) CASE_NETLIST=$(SCAN_REACH_BUILD)/case/pfu_port.v \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_reach_data_pin.tcl > $(SCAN_REACH_BUILD)/case/edit.log 2>&1 \
	  || { tail -20 $(SCAN_REACH_BUILD)/case/edit.log; exit 1; }
	if $(MAKE) --no-print-directory scan-reach-port SCAN_REACH_BUILD=$(SCAN_REACH_BUILD)/case \
	  SCAN_REACH_PORT_NETLIST=$(SCAN_REACH_BUILD)/case/pfu_port.v; then \
	  echo "scan reach passed the bad case"; exit 1; fi
	grep -q '^MISS scan_in\[3\] reaches .*/D (SDF' $(SCAN_REACH_BUILD)/case/pfu_port.log \
	  || { echo "scan reach failed the bad case, but not at scan_in[3]'s data pin"; exit 1; }
	@echo "scan reach failed the bad case as it should"
