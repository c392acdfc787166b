SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# A stage depends on a stamp of its committed sources, their sha256 sums, which is rewritten only when
# they change, so a checkout that touches a file without changing it redoes nothing. A new stamp takes
# the date of its newest source, to judge an existing build by date once. The + runs the recipe under
# make -n and -q too, so that a dry run shows only what a change redoes
STAMPS := build/stamps

$(STAMPS)/%: FORCE
	+@$(if $(filter-out FORCE,$^),,$(error no sources named for $@))mkdir -p $(@D); set -- $(filter-out FORCE,$^); \
	sha256sum "$$@" | cmp -s - $@ || if test -f $@; then sha256sum "$$@" > $@; \
	else sha256sum "$$@" > $@ && touch -r "$$(ls -t "$$@" | head -1)" $@; fi

.PHONY: FORCE
FORCE:

include flow/port.mk
include flow/top.mk
include flow/verif.mk
include flow/scan.mk
include flow/reports.mk
include flow/handoff.mk
include flow/images.mk

SIGNOFF_JOBS ?= 6
CI_DIR := build/ci

.PHONY: help model reference ci ci-function ci-port ci-top signoff

help:
	@echo "make ci              checks run on every landing (function, coverage, mutants, four-state simulation,"
	@echo "                     partition flow to placement, early sign-off)"
	@echo "make signoff         both levels to GDS, the full sign-off of each and the project's own checks"
	@echo "make model           Murphi models of the miss protocol and the partition pipeline"
	@echo "make reference       self-test of the Python reference model"
	@echo "make port-place      partition: synthesis, floorplan, power grid, placement"
	@echo "make port-gds        partition: clock tree, routing, timing repair on the routed database, fill, GDS"
	@echo "make port-views      partition: LEF and one Liberty view a corner for the top"
	@echo "make top-gds         top: synthesis to GDS against the partition's views"
	@echo "make xcheck          four-state simulation in Icarus after each reset"
	@echo "make scan-sim-port   shift through every chain of the final netlist (also scan-sim-top)"
	@echo "make flat-timing     both levels' final netlists and parasitics timed flat, at each corner"
	@echo "make slvt            share of SLVT cells at each level and over the chip"
	@echo "make ir-split        the two levels' static drops added against the specification's 3%"
	@echo "make bench-slow-core the register-port reset run with a slow core clock (a known miss)"
	@echo "make scan-reach      scan inputs reach only scan flops' SI pins (the functional-mode exception's proof)"
	@echo "make top-image       the top's layout picture for the README, from its final database"
	@echo "make handoff         GDS, LEF, Liberty, netlists, SPEF, SDC, budgets and flat reports of both levels in build/handoff"

model:
	$(MAKE) -C model

reference:
	python3 model/pfu_ref.py --self-test

# lock, design description, bench and coverage at both levels, mutants on the top's bench
ci-function:
	mkdir -p $(CI_DIR)
	signoff run signoff/pfu_port.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(CI_DIR)/pfu_port.function
	signoff run signoff/pfu_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/pfu_top.function

# partition to detailed placement with the flow's own gates, the floorplan and scan check, early sign-off
ci-port: port-place port-check
	mkdir -p $(CI_DIR)
	signoff run signoff/pfu_port.toml --early $(PORT_BUILD)/placed.odb --out $(CI_DIR)/pfu_port.early

# top: early sign-off on its synthesized netlist
ci-top: $(TOP_DIR)/synth.v
	mkdir -p $(CI_DIR)
	signoff run signoff/pfu_top.toml --early $(TOP_DIR)/synth.v --out $(CI_DIR)/pfu_top.early

# the parts run side by side, each with its own log; any failure fails the whole
ci: reference
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function ci-port ci-top xcheck

# every level from the committed files to GDS and views, the full sign-off of each, then the project's
# own checks. A step that fails does not stop the others, and the target fails at the end. Outside CI
signoff:
	status=0; \
	$(MAKE) --no-print-directory port-gds port-views || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	signoff run signoff/pfu_port.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/pfu_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in scan-sim-port scan-sim-top scan-reach xcheck slvt ir-split flat-timing top-clock-report; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status
