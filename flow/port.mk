PORT_BUILD := build/pfu_port
PORT_FLOW := flow/pfu_port
PORT_ORFS := $(PORT_BUILD)/orfs
PORT_SYNTH := $(PORT_ORFS)/results/asap7/pfu_port/base
PORT_RTL ?= $(sort $(wildcard rtl/port/*.sv))

# DFFHQx4 and DFFLQx4 have no scan twin; the platform overwrites DONT_USE_CELLS, so it goes on make's command line
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

PORT_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(PORT_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(PORT_ORFS) \
  PORT_RTL="$(abspath $(PORT_RTL))" DONT_USE_CELLS="$(PORT_DONT_USE)"

PORT_THREADS ?= 8
PORT_STAGE = PORT_BUILD=$(PORT_BUILD) PORT_FLOW=$(PORT_FLOW) DONT_USE_CELLS="$(PORT_DONT_USE)" \
  openroad -exit -no_init -no_splash -threads $(PORT_THREADS)

PORT_COMMON = $(PORT_FLOW)/setup.tcl $(PORT_FLOW)/checks.tcl constraints/pfu_port/func.sdc

.PHONY: port-synth port-floorplan port-pdn port-place port-check port-early port-image port-cts port-groute port-route port-eco port-touchup port-gds port-views

port-synth: $(PORT_BUILD)/synth.odb
port-floorplan: $(PORT_BUILD)/floorplan.odb
port-pdn: $(PORT_BUILD)/pdn.odb
port-place: $(PORT_BUILD)/placed.odb

# the cells barred from synthesis, rewritten only when they change, so that other edits to this file
# leave the netlist alone. It is written under make -n too, as the stamps are
$(PORT_BUILD)/synth.settings: FORCE
	+@mkdir -p $(PORT_BUILD)
	+@echo '$(PORT_DONT_USE)' | cmp -s - $@ || echo '$(PORT_DONT_USE)' > $@

# a failed synthesis runs once more, as the top's does, for the same Yosys crash
$(STAMPS)/port-synth: $(PORT_FLOW)/config.mk constraints/pfu_port/func.sdc $(wildcard rtl/common/*.sv) $(PORT_RTL)
$(PORT_BUILD)/synth.odb: $(PORT_BUILD)/synth.settings $(STAMPS)/port-synth
	mkdir -p $(PORT_BUILD)
	$(PORT_ORFS_MAKE) clean_synth
	$(PORT_ORFS_MAKE) synth || { echo "partition synthesis stopped, once more from clean"; $(PORT_ORFS_MAKE) clean_synth; $(PORT_ORFS_MAKE) synth; }
	cp $(PORT_SYNTH)/1_synth.odb $@
	cp $(PORT_SYNTH)/1_2_yosys.v $(PORT_BUILD)/synth.v

$(STAMPS)/port-floorplan: $(PORT_FLOW)/floorplan.tcl $(PORT_FLOW)/scan.tcl $(PORT_COMMON)
$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/synth.odb $(STAMPS)/port-floorplan
	$(PORT_STAGE) $(PORT_FLOW)/floorplan.tcl > $(PORT_BUILD)/floorplan.log 2>&1 || { tail -20 $(PORT_BUILD)/floorplan.log; exit 1; }

$(STAMPS)/port-pdn: $(PORT_FLOW)/pdn.tcl $(PORT_COMMON)
$(PORT_BUILD)/pdn.odb: $(PORT_BUILD)/floorplan.odb $(STAMPS)/port-pdn
	$(PORT_STAGE) $(PORT_FLOW)/pdn.tcl > $(PORT_BUILD)/pdn.log 2>&1 || { tail -20 $(PORT_BUILD)/pdn.log; exit 1; }

$(STAMPS)/port-place: $(PORT_FLOW)/place.tcl $(PORT_FLOW)/scan.tcl $(PORT_COMMON)
$(PORT_BUILD)/placed.odb: $(PORT_BUILD)/pdn.odb $(STAMPS)/port-place
	$(PORT_STAGE) $(PORT_FLOW)/place.tcl > $(PORT_BUILD)/place.log 2>&1 || { tail -20 $(PORT_BUILD)/place.log; exit 1; }

port-cts: $(PORT_BUILD)/cts.odb

$(STAMPS)/port-cts: $(PORT_FLOW)/cts.tcl $(PORT_COMMON)
$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/placed.odb $(STAMPS)/port-cts
	$(PORT_STAGE) $(PORT_FLOW)/cts.tcl > $(PORT_BUILD)/cts.log 2>&1 || { tail -20 $(PORT_BUILD)/cts.log; exit 1; }

port-groute: $(PORT_BUILD)/groute.odb
port-route: $(PORT_BUILD)/droute.odb

$(STAMPS)/port-groute: $(PORT_FLOW)/groute.tcl $(PORT_COMMON)
$(PORT_BUILD)/groute.odb: $(PORT_BUILD)/cts.odb $(STAMPS)/port-groute
	$(PORT_STAGE) $(PORT_FLOW)/groute.tcl > $(PORT_BUILD)/groute.log 2>&1 || { tail -20 $(PORT_BUILD)/groute.log; exit 1; }

$(STAMPS)/port-droute: $(PORT_FLOW)/droute.tcl $(PORT_COMMON)
$(PORT_BUILD)/droute.odb: $(PORT_BUILD)/groute.odb $(STAMPS)/port-droute
	$(PORT_STAGE) $(PORT_FLOW)/droute.tcl > $(PORT_BUILD)/droute.log 2>&1 || { tail -20 $(PORT_BUILD)/droute.log; exit 1; }

# timing repair on the routed database, its cells legalised around the routed ones and their nets routed again
port-eco: $(PORT_BUILD)/eco.odb

$(STAMPS)/port-eco: $(PORT_FLOW)/eco.tcl $(PORT_COMMON)
$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/droute.odb $(STAMPS)/port-eco
	$(PORT_STAGE) $(PORT_FLOW)/eco.tcl > $(PORT_BUILD)/eco.log 2>&1 || { tail -20 $(PORT_BUILD)/eco.log; exit 1; }

# the last misses of the routed block repaired by threshold swaps alone, with no placement or routing
port-touchup: $(PORT_BUILD)/touchup.odb

$(STAMPS)/port-touchup: $(PORT_FLOW)/touchup.tcl flow/touchup_procs.tcl $(PORT_COMMON)
$(PORT_BUILD)/touchup.odb: $(PORT_BUILD)/eco.odb $(STAMPS)/port-touchup
	@test -s $(PORT_BUILD)/reports/eco_after.spef || { echo "no extraction of the routed repair's database"; exit 1; }
	$(PORT_STAGE) $(PORT_FLOW)/touchup.tcl > $(PORT_BUILD)/touchup.log 2>&1 || { tail -20 $(PORT_BUILD)/touchup.log; exit 1; }

port-gds: $(PORT_BUILD)/final.gds

$(STAMPS)/port-finish: $(PORT_FLOW)/finish.tcl $(PORT_COMMON)
$(PORT_BUILD)/final.odb: $(PORT_BUILD)/touchup.odb $(STAMPS)/port-finish
	$(PORT_STAGE) $(PORT_FLOW)/finish.tcl > $(PORT_BUILD)/finish.log 2>&1 || { tail -20 $(PORT_BUILD)/finish.log; exit 1; }

# the platform's layer map and LEFs in a run-time copy of its KLayout technology, with the LEF paths
# counted from the DEF's folder; the SRAMs have no layout of their own
PORT_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PORT_BUILD)/klayout.lyt --lef-files $(PORT_LEFS) --reference-dir $(PORT_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pfu_port -rd in_def=$(PORT_BUILD)/final.def \
	  -rd in_files="$(PORT_GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PORT_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/gds.log 2>&1 || { rm -f $@; tail -20 $(PORT_BUILD)/gds.log; exit 1; }

# timing views for the top, each corner in a session of its own, and the abstract
PORT_VIEWS := $(PORT_BUILD)/views

port-views: $(PORT_VIEWS)/pfu_port.lef

$(STAMPS)/port-views: $(PORT_FLOW)/views.tcl flow/view_limits.tcl $(PORT_COMMON)
$(PORT_VIEWS)/pfu_port.lef: $(PORT_BUILD)/final.odb $(STAMPS)/port-views
	mkdir -p $(PORT_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(PORT_STAGE) $(PORT_FLOW)/views.tcl > $(PORT_VIEWS)/$$corner.log 2>&1 || { tail -20 $(PORT_VIEWS)/$$corner.log; exit 1; }; \
	done

port-check: $(PORT_BUILD)/placed.odb scripts/check_floorplan.py
	openroad -exit -no_init -no_splash -python scripts/check_floorplan.py $(PORT_BUILD)/placed.odb

port-early: $(PORT_BUILD)/placed.odb signoff/pfu_port.toml
	signoff run signoff/pfu_port.toml --early $(PORT_BUILD)/placed.odb

# layout picture of the placed partition, and the LEFs of the GDS
PORT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram7_64x28.lef fakeram7_64x256.lef fakeregfile_32x46.lef)

port-image: $(PORT_BUILD)/placed.odb scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py $(PORT_BUILD)/placed.def runs/pfu_port_placed.png $(PORT_LEFS)
