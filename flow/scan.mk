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
