VERIF_DESIGN := designs/pfu_top.json

# sources as the design description gives them
VERIF_RTL := $(shell python3 -c 'import glob; import json; design = json.load(open("$(VERIF_DESIGN)")); print(*(name for pattern in design["files"] for name in sorted(glob.glob(pattern))))')
VERIF_BENCH := $(shell python3 -c 'import json; print(*json.load(open("$(VERIF_DESIGN)"))["bench"]["files"])')
VERIF_MACROS := $(filter tb/macros/%,$(VERIF_BENCH))

# the clock gate's kit cell, as a latch
VERIF_CELLS := tests/port_smoke/ICGx1_ASAP7_75t_R.sv

XCHECK_DIR := build/xcheck
XCHECK_TIMEOUT ?= 600
XCHECK_CASE ?=

.PHONY: xcheck

# four-state simulation in Icarus: idle inputs, both resets, then each reset alone. Registers without
# reset start at X. The RTL route shows how the RTL simulates, but an if or case on X takes one branch
# there, so the design is also simulated as Yosys elaborates it, where a select at X gives X.
# XCHECK_CASE adds a test module from tests/cases/, named as its file, beside the bench
XCHECK_TOPS = -s pfu_xcheck_tb $(if $(XCHECK_CASE),-s $(basename $(notdir $(XCHECK_CASE))))

# one simulation, which passes on a last line of XCHECK PASS with no failed assertion
xcheck_run = timeout $(XCHECK_TIMEOUT) vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(X |unknown |error: |XCHECK )' $(1)/xcheck.log | head -40; \
	grep '^ERROR' $(1)/xcheck.log | sort | uniq -c | sed 's/$$/ failed assertion/'; \
	test $$status -eq 0 -a "$$(grep -v 'finish called' $(1)/xcheck.log | tail -1)" = "XCHECK PASS" && ! grep -q '^ERROR' $(1)/xcheck.log

.PHONY: xcheck-rtl xcheck-netlist

xcheck: xcheck-rtl xcheck-netlist

# Icarus reads the RTL directly; it skips the concurrent assertions, which the Verilator bench runs
xcheck-rtl: tb/pfu_xcheck_tb.sv $(VERIF_RTL) $(VERIF_MACROS) $(VERIF_CELLS) $(XCHECK_CASE)
	@test -n "$(VERIF_RTL)" -a -n "$(VERIF_MACROS)" || { echo "no sources read from $(VERIF_DESIGN)"; exit 1; }
	rm -rf $(XCHECK_DIR)/rtl
	mkdir -p $(XCHECK_DIR)/rtl
	iverilog -g2012 -gsupported-assertions -o $(XCHECK_DIR)/rtl/xcheck.vvp $(XCHECK_TOPS) \
	  tb/pfu_xcheck_tb.sv $(XCHECK_CASE) $(VERIF_CELLS) $(VERIF_RTL) $(VERIF_MACROS) \
	  > $(XCHECK_DIR)/rtl/compile.log 2>&1 || { tail -20 $(XCHECK_DIR)/rtl/compile.log; exit 1; }
	$(call xcheck_run,$(XCHECK_DIR)/rtl)

# macros and the clock-gate cell stay black boxes and are simulated by their models. Yosys writes X
# for values that no path uses, which would read as unknowns, so setundef sets them to 0; registers
# and memories without reset are not constants and stay X
xcheck-netlist: tb/pfu_xcheck_tb.sv $(VERIF_RTL) $(VERIF_MACROS) $(VERIF_CELLS) $(XCHECK_CASE)
	@test -n "$(VERIF_RTL)" -a -n "$(VERIF_MACROS)" || { echo "no sources read from $(VERIF_DESIGN)"; exit 1; }
	rm -rf $(XCHECK_DIR)/netlist
	mkdir -p $(XCHECK_DIR)/netlist
	yosys -q -l $(XCHECK_DIR)/netlist/yosys.log -p "read_verilog -sv -lib $(VERIF_MACROS) $(VERIF_CELLS); \
	  read_slang --keep-hierarchy --top pfu_top $(VERIF_RTL); hierarchy -top pfu_top; \
	  proc; setundef -zero; opt_clean; pmuxtree; bwmuxmap; bmuxmap; demuxmap; \
	  write_verilog -noattr $(XCHECK_DIR)/netlist/pfu_top.v" > /dev/null 2>&1 || { tail -20 $(XCHECK_DIR)/netlist/yosys.log; exit 1; }
	iverilog -g2012 -o $(XCHECK_DIR)/netlist/xcheck.vvp $(XCHECK_TOPS) \
	  tb/pfu_xcheck_tb.sv $(XCHECK_CASE) $(VERIF_CELLS) $(XCHECK_DIR)/netlist/pfu_top.v $(VERIF_MACROS) \
	  > $(XCHECK_DIR)/netlist/compile.log 2>&1 || { tail -20 $(XCHECK_DIR)/netlist/compile.log; exit 1; }
	$(call xcheck_run,$(XCHECK_DIR)/netlist)

# the register port's reset rule with the core clock below the management clock's rate, outside the
# specified clocks, so it is not one of the sign-off bench's runs; it fails today (doc/verification.rst)
SLOW_CORE_DIR := build/bench_slow_core

.PHONY: bench-slow-core

bench-slow-core: $(VERIF_RTL) $(VERIF_BENCH) $(VERIF_CELLS)
	rm -rf $(SLOW_CORE_DIR)
	mkdir -p $(SLOW_CORE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module pfu_top_tb --Mdir $(SLOW_CORE_DIR)/obj -o bench \
	  $(VERIF_CELLS) $(VERIF_RTL) $(VERIF_BENCH) > $(SLOW_CORE_DIR)/build.log 2>&1 || { tail -20 $(SLOW_CORE_DIR)/build.log; exit 1; }
	$(SLOW_CORE_DIR)/obj/bench +verilator+seed+1 +test=slow_core +period_ns=1 > $(SLOW_CORE_DIR)/run.log 2>&1; \
	  grep -E 'BENCH (PASS|FAIL)' $(SLOW_CORE_DIR)/run.log | head -5; \
	  test "$$(grep -v '^- ' $(SLOW_CORE_DIR)/run.log | tail -1)" = "BENCH PASS"
