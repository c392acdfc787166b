TOP_DIR = build/pfu_top
TOP_CONFIG = flow/pfu_top/config.mk
TOP_SCRIPTS = flow/pfu_top
TOP_SDC = constraints/pfu_top/func.sdc
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))

# the stock flow pins its thread count; the flops must keep scan twins, so DFFHQx4 is barred on the command line
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_DIR)/orfs) TOP_RTL="$(abspath $(TOP_RTL))" PORT_VIEWS=$(abspath $(TOP_VIEWS)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
TOP_THREADS ?= 4
TOP_OPENROAD = PROJECT_DIR=$(CURDIR) TOP_DIR=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-eco top-touchup top-gds top-clock-report top-early

# Partition views: the routed partition's own (TOP_PORT_VIEWS) once they exist, else written here from
# its database (TOP_PORT_ODB), with its tree's latency when it has one; source.txt says which. The
# database is an input only in the second case, so that routed views never rebuild the partition
TOP_PORT_VIEWS ?= build/pfu_port/views
TOP_PORT_ODB ?= build/pfu_port/placed.odb
TOP_VIEWS = $(TOP_DIR)/port
TOP_VIEW_NAMES = pfu_port.lef pfu_port_slow.lib pfu_port_typical.lib pfu_port_fast.lib \
  pfu_port_slow.latency pfu_port_typical.latency pfu_port_fast.latency
TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/,$(TOP_VIEW_NAMES))
TOP_ROUTED_VIEWS = $(wildcard $(addprefix $(TOP_PORT_VIEWS)/,$(filter %.lib,$(TOP_VIEW_NAMES))))
TOP_VIEW_INPUTS = $(if $(TOP_ROUTED_VIEWS),$(TOP_ROUTED_VIEWS),$(STAMPS)/top-views $(TOP_PORT_ODB))

$(STAMPS)/top-views: $(TOP_SCRIPTS)/port_views.tcl flow/view_limits.tcl constraints/pfu_port/func.sdc

$(TOP_VIEW_FILES) &: $(TOP_VIEW_INPUTS)
	mkdir -p $(TOP_VIEWS)
	@if test -f $(TOP_PORT_VIEWS)/pfu_port.lef && test -n "$(TOP_ROUTED_VIEWS)"; then \
	  echo "top views: the routed partition's, from $(TOP_PORT_VIEWS)"; \
	  cp $(addprefix $(TOP_PORT_VIEWS)/,$(TOP_VIEW_NAMES)) $(TOP_VIEWS)/ || exit 1; \
	else \
	  test -f $(TOP_PORT_ODB) || { echo "no partition database at $(TOP_PORT_ODB)"; exit 1; }; \
	  echo "top views: written from $(TOP_PORT_ODB), no routed views in $(TOP_PORT_VIEWS)"; \
	  for corner in slow typical fast; do \
	    (cd $(TOP_VIEWS) && PROJECT_DIR=$(CURDIR) PORT_ODB=$(abspath $(TOP_PORT_ODB)) VIEW_CORNER=$$corner \
	      openroad -threads 4 -no_init -exit $(CURDIR)/$(TOP_SCRIPTS)/port_views.tcl) > $(TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	  done; \
	fi
	echo "$(if $(TOP_ROUTED_VIEWS),$(TOP_PORT_VIEWS),$(TOP_PORT_ODB))" > $(TOP_VIEWS)/source.txt

top-views: $(TOP_VIEW_FILES)

# the partition's pins, not its timing, shape the top's netlist: a new view does not resynthesise it.
# Yosys once stopped here with a heap error in opt_clean (free(): unaligned chunk) and passed on the next
# try with the same inputs, so a failed synthesis runs once more, and a second failure stops the build
$(STAMPS)/top-synth: $(TOP_RTL) $(wildcard rtl/common/*.sv) $(TOP_CONFIG) $(TOP_SDC)
$(TOP_DIR)/synth.v: $(STAMPS)/top-synth | $(TOP_VIEW_FILES)
	mkdir -p $(TOP_DIR)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth || { echo "top synthesis stopped, once more from clean"; $(TOP_ORFS) clean_synth; $(TOP_ORFS) synth; }
	cp $(TOP_DIR)/orfs/results/asap7/pfu_top/base/1_2_yosys.v $@

top-synth: $(TOP_DIR)/synth.v

$(STAMPS)/top-floorplan: $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/scan.tcl $(TOP_SDC)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_VIEW_FILES) $(STAMPS)/top-floorplan
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/floorplan.tcl > $(TOP_DIR)/floorplan.log 2>&1 || { tail -20 $(TOP_DIR)/floorplan.log; exit 1; }

top-floorplan: $(TOP_DIR)/floorplan.odb

$(STAMPS)/top-pdn: $(TOP_SCRIPTS)/pdn.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(STAMPS)/top-pdn
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/pdn.tcl > $(TOP_DIR)/pdn.log 2>&1 || { tail -20 $(TOP_DIR)/pdn.log; exit 1; }

top-pdn: $(TOP_DIR)/pdn.odb

$(STAMPS)/top-place: $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/placed.odb: $(TOP_DIR)/pdn.odb $(STAMPS)/top-place
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/place.tcl > $(TOP_DIR)/place.log 2>&1 || { tail -20 $(TOP_DIR)/place.log; exit 1; }

top-place: $(TOP_DIR)/placed.odb

# the trunk and the column's tree, then repair against the tree's arrivals
$(STAMPS)/top-cts: $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/cts.odb: $(TOP_DIR)/placed.odb $(STAMPS)/top-cts
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/cts.tcl > $(TOP_DIR)/cts.log 2>&1 || { tail -20 $(TOP_DIR)/cts.log; exit 1; }

top-cts: $(TOP_DIR)/cts.odb

$(STAMPS)/top-groute: $(TOP_SCRIPTS)/groute.tcl $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/congestion_map.py
$(TOP_DIR)/groute.odb: $(TOP_DIR)/cts.odb $(STAMPS)/top-groute
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/groute.tcl > $(TOP_DIR)/groute.log 2>&1 || { tail -20 $(TOP_DIR)/groute.log; exit 1; }

top-groute: $(TOP_DIR)/groute.odb

$(STAMPS)/top-droute: $(TOP_SCRIPTS)/droute.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/droute.odb: $(TOP_DIR)/groute.odb $(STAMPS)/top-droute
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/droute.tcl > $(TOP_DIR)/droute.log 2>&1 || { tail -20 $(TOP_DIR)/droute.log; exit 1; }

top-route: $(TOP_DIR)/droute.odb

# timing repair on the routed database, its cells legalised around the routed ones and every signal
# wire routed again
$(STAMPS)/top-eco: $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/eco.odb: $(TOP_DIR)/droute.odb $(STAMPS)/top-eco
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/eco.tcl > $(TOP_DIR)/eco.log 2>&1 || { tail -20 $(TOP_DIR)/eco.log; exit 1; }

top-eco: $(TOP_DIR)/eco.odb

# threshold swaps on the routed repair's database, read on that stage's extraction: no cell moves and no
# wire changes
$(STAMPS)/top-touchup: $(TOP_SCRIPTS)/touchup.tcl flow/touchup_procs.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/touchup.odb: $(TOP_DIR)/eco.odb $(STAMPS)/top-touchup
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/touchup.tcl > $(TOP_DIR)/touchup.log 2>&1 || { tail -20 $(TOP_DIR)/touchup.log; exit 1; }

top-touchup: $(TOP_DIR)/touchup.odb

$(STAMPS)/top-finish: $(TOP_SCRIPTS)/finish.tcl $(TOP_SCRIPTS)/setup.tcl
$(TOP_DIR)/final.odb: $(TOP_DIR)/touchup.odb $(STAMPS)/top-finish
	$(TOP_OPENROAD) $(CURDIR)/$(TOP_SCRIPTS)/finish.tcl > $(TOP_DIR)/finish.log 2>&1 || { tail -20 $(TOP_DIR)/finish.log; exit 1; }

# The partition's layout is merged as the cell pfu_port. It is checked for, not made: a prerequisite
# would let the partition's own rule rebuild it from here
TOP_PORT_GDS ?= build/pfu_port/final.gds
TOP_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef) $(abspath $(TOP_VIEWS)/pfu_port.lef)
TOP_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb
	@test -f $(TOP_PORT_GDS) || { echo "no partition layout at $(TOP_PORT_GDS)"; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pfu_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_GDS_CELLS) $(abspath $(TOP_PORT_GDS))" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(TOP_DIR)/gds.log; exit 1; }

top-gds: $(TOP_DIR)/final.gds

# insertion delay and skew of each level of the clock, and the partitions against the top's registers
TOP_CLOCK_STAGE ?= cts

top-clock-report: $(TOP_DIR)/$(TOP_CLOCK_STAGE).odb scripts/clock_report.tcl $(TOP_SCRIPTS)/clock.tcl
	mkdir -p $(TOP_DIR)/reports
	CLOCK_STAGE=$(TOP_CLOCK_STAGE) $(TOP_OPENROAD) $(CURDIR)/scripts/clock_report.tcl > $(TOP_DIR)/reports/clock_$(TOP_CLOCK_STAGE).log 2>&1 || { tail -20 $(TOP_DIR)/reports/clock_$(TOP_CLOCK_STAGE).log; exit 1; }
	cat $(TOP_DIR)/reports/clock_$(TOP_CLOCK_STAGE).rpt

# constraints and taps before routing, on the placed database once there is one
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_DIR)/placed.odb),$(TOP_DIR)/placed.odb,$(TOP_DIR)/synth.v)

top-early: $(TOP_EARLY_INPUT) $(TOP_SDC) constraints/pfu_top/shift.sdc signoff/pfu_top.toml
	signoff run signoff/pfu_top.toml --early $(TOP_EARLY_INPUT)
