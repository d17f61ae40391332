include flow/flow.mk

SIGNOFF_CONFIG = signoff/lamu_isp.toml
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=
CELL_LIST = $(FLOW_WORK)/cells

.PHONY: all ci ci-function ci-flow model cases bench function fourstate checks check-cells check-slvt early signoff scan-shift power-sources

all: place

# reference model and the bench's cases
model:
	python3 model/lamu_model.py

cases:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# function
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

fourstate:
	sh scripts/fourstate.sh

# own checks on the placed design
check-cells: place
	DESIGN_FILE=$(FLOW_RESULTS)/1_2_yosys.v CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(FLOW_RESULTS)/3_place.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl

check-slvt: place
	DESIGN_FILE=$(FLOW_RESULTS)/3_place.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_slvt.tcl

scan-shift: place
	sh scripts/scan_shift.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/reports/asap7/lamu_isp/base/scan_chains.txt

checks: check-cells check-slvt check-floorplan

# IR-drop feed points on the M9 straps, held to the committed list
power-sources: floorplan
	POWER_DATABASE=$(FLOW_RESULTS)/2_floorplan.odb POWER_SOURCES=signoff/lamu_isp.power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
	git diff --exit-code -- signoff/lamu_isp.power.toml

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The flow through placement is the longest chain, so it starts at once, and the function checks run
# one after another beside it. Each chain has a make of its own because ORFS takes its stages from one
# command line and would run them side by side in a spare job slot. ORFS's metric reports are left
# out, because no check reads them and their timing reports take up to a minute and a half a stage.
ci: model cases
	$(MAKE) -j2 ci-flow ci-function SKIP_REPORT_METRICS=1

ci-function:
	$(MAKE) -j1 function fourstate eco1-bench eco1-fourstate eco3-bench eco3-fourstate

# the checks of the placed design side by side, the two long ones first
ci-flow:
	$(MAKE) -j1 power-sources place
	$(MAKE) -j3 early scan-shift checks

# hand-off views from the routed database
.PHONY: views views-check views-check-cases routed-checks record
VIEWS = build/views
VIEW_SOURCE = VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_DIR=$(VIEWS)
VIEW_TOOL = openroad -no_init -no_splash -threads 2 -exit

views: final
	mkdir -p $(VIEWS)/cells
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/lamu_isp.gds
	$(VIEW_SOURCE) $(VIEW_TOOL) flow/views/abstract.tcl
	$(VIEW_SOURCE) CELL_LIST_DIR=$(CELL_LIST) $(VIEW_TOOL) flow/views/netlist.tcl
	$(VIEW_SOURCE) $(VIEW_TOOL) flow/views/parasitics.tcl
	$(VIEW_SOURCE) VIEW_CORNER=SS $(VIEW_TOOL) flow/views/timing_model.tcl
	$(VIEW_SOURCE) VIEW_CORNER=TT $(VIEW_TOOL) flow/views/timing_model.tcl
	$(VIEW_SOURCE) VIEW_CORNER=FF $(VIEW_TOOL) flow/views/timing_model.tcl
	for mode in func shift; do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -P 3 -n 2 sh -c '$(VIEW_SOURCE) VIEW_MODE=$$0 VIEW_CORNER=$$1 $(VIEW_TOOL) flow/views/constraints.tcl'
	cp flow/pin_order.cfg flow/cell_list.tcl $(VIEWS)
	cp $(CELL_LIST)/*.txt $(VIEWS)/cells

# each view read back in a fresh session with the installed kit alone, as the SoC reads it
views-check: views
	$(VIEW_SOURCE) $(VIEW_TOOL) flow/views/check_abstract.tcl
	$(PYTHON_EXE) flow/views/check_layout.py $(VIEWS)
	tclsh $(VIEWS)/cell_list.tcl $(VIEWS)/work/cells
	diff -r $(VIEWS)/cells $(VIEWS)/work/cells
	VIEW_DIR=$(VIEWS) VIEW_CORNER=SS VIEW_SIDE=block $(VIEW_TOOL) flow/views/check_timing_model.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=SS VIEW_SIDE=model $(VIEW_TOOL) flow/views/check_timing_model.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=TT VIEW_SIDE=block $(VIEW_TOOL) flow/views/check_timing_model.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=TT VIEW_SIDE=model $(VIEW_TOOL) flow/views/check_timing_model.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=FF VIEW_SIDE=block $(VIEW_TOOL) flow/views/check_timing_model.tcl
	VIEW_DIR=$(VIEWS) VIEW_CORNER=FF VIEW_SIDE=model $(VIEW_TOOL) flow/views/check_timing_model.tcl
	for mode in func shift; do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -P 3 -n 2 sh -c 'VIEW_DIR=$(VIEWS) VIEW_MODE=$$0 VIEW_CORNER=$$1 $(VIEW_TOOL) flow/views/check_constraints.tcl'

# every read-back stops on a faulty copy of its view, with the message that names the fault
VIEW_CASES = $(VIEWS)/work/cases
ABSTRACT_FAULTS = abstract_pin_moved abstract_pin_twice abstract_outline abstract_keepout_m3 abstract_keepout_m6
LAYOUT_FAULTS = layout_cell_missing layout_keepout_m3
TIMING_FAULTS = timing_arc_shifted timing_output_arc_shifted timing_arcs_removed timing_header

views-check-cases: views-check
	tclsh tests/cases/view_faults.tcl $(abspath $(VIEWS)) $(VIEW_CASES)
	$(PYTHON_EXE) tests/cases/view_faults_layout.py $(abspath $(VIEWS)) $(VIEW_CASES)
	for fault in $(ABSTRACT_FAULTS); do \
	  if VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_CASES)/$$fault $(VIEW_TOOL) flow/views/check_abstract.tcl \
	    > $(VIEW_CASES)/$$fault.log 2>&1; then echo "$$fault: passed"; exit 1; fi; \
	  grep -F -f $(VIEW_CASES)/$$fault/expected $(VIEW_CASES)/$$fault.log || exit 1; \
	done
	for fault in $(LAYOUT_FAULTS); do \
	  if $(PYTHON_EXE) flow/views/check_layout.py $(VIEW_CASES)/$$fault > $(VIEW_CASES)/$$fault.log 2>&1; \
	    then echo "$$fault: passed"; exit 1; fi; \
	  grep -F -f $(VIEW_CASES)/$$fault/expected $(VIEW_CASES)/$$fault.log || exit 1; \
	done
	for fault in $(TIMING_FAULTS); do \
	  if VIEW_DIR=$(VIEW_CASES)/$$fault VIEW_CORNER=SS VIEW_SIDE=model $(VIEW_TOOL) flow/views/check_timing_model.tcl \
	    > $(VIEW_CASES)/$$fault.log 2>&1; then echo "$$fault: passed"; exit 1; fi; \
	  grep -F -f $(VIEW_CASES)/$$fault/expected $(VIEW_CASES)/$$fault.log || exit 1; \
	done
	tclsh $(VIEW_CASES)/cells_edited/cell_list.tcl $(VIEW_CASES)/cells_edited/work/cells
	if diff -r $(VIEW_CASES)/cells_edited/cells $(VIEW_CASES)/cells_edited/work/cells > $(VIEW_CASES)/cells_edited.log; \
	  then echo "cells_edited: passed"; exit 1; fi
	grep -F -f $(VIEW_CASES)/cells_edited/expected $(VIEW_CASES)/cells_edited.log
	if VIEW_DIR=$(VIEW_CASES)/constraints_delay VIEW_MODE=func VIEW_CORNER=SS $(VIEW_TOOL) flow/views/check_constraints.tcl \
	  > $(VIEW_CASES)/constraints_delay.log 2>&1; then echo "constraints_delay: passed"; exit 1; fi
	grep -F -f $(VIEW_CASES)/constraints_delay/expected $(VIEW_CASES)/constraints_delay.log

# own checks on the clock tree and the routed design
routed-checks: final
	DESIGN_FILE=$(FLOW_RESULTS)/1_2_yosys.v CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(FLOW_RESULTS)/4_cts.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(FLOW_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(FLOW_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_slvt.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
	sh scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/reports/asap7/lamu_isp/base/scan_chains_ordered.txt

# The own checks run whatever the verdict, and make fails unless both pass.
signoff: views views-check
	mkdir -p build/signoff
	-bash -o pipefail -c 'signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/lamu_isp.log'
	$(MAKE) routed-checks clock-report fourstate power-sources
	tail -n 1 build/signoff/lamu_isp.log | grep '^SIGNOFF PASS'

# renews runs/signoff.csv from a whole run on the built design
record: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record

include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
