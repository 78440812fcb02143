# Waterbuck-DPC build and check targets; `make help` lists them

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/waterbuck_dpc_eco1.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci ci-flow test function four_state apb_answer model scan_test measure signoff release bumps early views picture clean

help:
	@echo "make ci          checks run on every landing (function, four-state, flow to placement, early, floorplan)"
	@echo "make function    signoff lock, design, bench, coverage and mutants on the RTL"
	@echo "make four_state  four-state reset simulation (Icarus)"
	@echo "make apb_answer  APB answer crossing under a core reset (Icarus)"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make flow-place  synthesis, floorplan, grid, taps, scan flops and placement"
	@echo "make views       every stage to GDS and the hand-off views"
	@echo "make signoff     every stage to GDS, the full sign-off and the project's own measurements"
	@echo "make release     every stage to GDS and sign-off's release bars"

include flow/flow.mk
-include flow/post.mk

# function checks on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

four_state:
	bash tests/four_state/run.sh

apb_answer:
	bash tests/apb_answer/run.sh

# rumur is Debian's Murphi model checker
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/murphi/run.sh

# scan shift through every chain of the final netlist
scan_test:
	SCAN_NETLIST=$(FLOW_BUILD)/results/6_final.v SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt bash tests/scan/run.sh

# insertion delay, skew, hold-buffer and SLVT shares, utilization, clock summary
measure:
	status=0; \
	CLOCK_DB=$(FLOW_BUILD)/results/6_final.odb CLOCK_SPEF=$(FLOW_BUILD)/views/waterbuck_dpc_slow.spef \
	    CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_summary.txt \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	SHARES_DB=$(FLOW_BUILD)/results/6_final.odb SHARES_START_DB=$(FLOW_BUILD)/5_scan.odb \
	    openroad -no_init -no_splash -exit scripts/cell_shares.tcl || status=1; \
	exit $$status

# constraints and taps on the placed database
early: $(FLOW_BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_place.odb --out $(SIGNOFF_OUT)/early

# layout picture of a database, cells coloured by kind
PICTURE_DB ?= $(FLOW_BUILD)/6_place.odb
PICTURE ?= doc/layout.png
picture:
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_DUMP=$(FLOW_BUILD)/layout_dump.txt $(if $(PICTURE_MARK),LAYOUT_MARK='$(PICTURE_MARK)') \
	    openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py $(FLOW_BUILD)/layout_dump.txt $(PICTURE) 400

# every stage to GDS and the hand-off views
views: flow-place flow-check flow-stitch flow-cts flow-grt flow-route flow-eco flow-finish flow-views

# The bump feed points follow the routed grid; the committed copy must equal a
# fresh one.
bumps: flow-finish
	BUMP_DB=$(FLOW_BUILD)/results/6_final.odb BUMP_TOML=$(FLOW_BUILD)/bumps.toml \
	    openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	diff signoff/waterbuck_dpc.bumps.toml $(FLOW_BUILD)/bumps.toml

# Full sign-off of the rebuilt design, recorded in runs/signoff.csv, then the
# project's own measurements. The measurements run whatever the verdict.
signoff: views bumps
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) scan_test || status=1; \
	$(MAKE) measure || status=1; \
	exit $$status

# Release bars on the built design: nothing may stand open. The release run
# compares its figures with runs/signoff.csv, which `make signoff` records.
release: views bumps
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

# The checks on the RTL and the flow to placement share no file, so they run side by side.
ci:
	$(MAKE) -j4 function four_state apb_answer ci-flow

ci-flow: flow-place
	$(MAKE) -j2 flow-check early

test: ci

clean:
	rm -rf build/*
