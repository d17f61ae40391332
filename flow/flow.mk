FLOW_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_CONFIG ?= $(FLOW_ROOT)/flow/config.mk
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 6
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lamu_isp/base

# the platform resets DONT_USE_CELLS, so the approved list goes on the command line
FLOW_CELLS = $(FLOW_WORK)/cells/dont_use_cells.txt
FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$$(xargs < $(FLOW_CELLS))"

# a stage is redone when the content of its inputs changes
FLOW_DESIGN = python3 -c 'import json; design = json.load(open("$(FLOW_ROOT)/design.json")); print(" ".join($(1)))'
FLOW_RTL := $(addprefix $(FLOW_ROOT)/,$(shell $(call FLOW_DESIGN,design["files"])))
FLOW_SDC := $(addprefix $(FLOW_ROOT)/,$(shell $(call FLOW_DESIGN,design["flow"]["sdc"])))
FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_SDC) $(FLOW_ROOT)/design.json \
  $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth.mk $(FLOW_ROOT)/flow/cell_list.tcl
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.mk outline.tcl floorplan.tcl scan_replace.tcl \
  pins.tcl pin_order.cfg macros.tcl tapcell.tcl pdn.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,place.mk scan_stitch.tcl repair_cells.tcl connect_supplies.tcl)
FLOW_CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,cts.mk clock_tree.tcl sram_clocks.tcl scan_order.tcl clock_tree_repair.tcl)
FLOW_ROUTE_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,route.mk global_route.tcl)
FLOW_ECO_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco.mk eco.tcl)
FLOW_FINAL_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,final.mk final_layers.tcl final_timing.tcl)
flow_key = $(shell (echo $(1); cat $(2)) | sha1sum | cut -c1-16)
FLOW_SYNTH_KEY := $(call flow_key,,$(FLOW_SYNTH_INPUTS))
FLOW_FLOORPLAN_KEY := $(call flow_key,$(FLOW_SYNTH_KEY),$(FLOW_FLOORPLAN_INPUTS))
FLOW_PLACE_KEY := $(call flow_key,$(FLOW_FLOORPLAN_KEY),$(FLOW_PLACE_INPUTS))
FLOW_CTS_KEY := $(call flow_key,$(FLOW_PLACE_KEY),$(FLOW_CTS_INPUTS))
FLOW_ROUTE_KEY := $(call flow_key,$(FLOW_CTS_KEY),$(FLOW_ROUTE_INPUTS))
FLOW_ECO_KEY := $(call flow_key,$(FLOW_ROUTE_KEY),$(FLOW_ECO_INPUTS))
FLOW_FINAL_KEY := $(call flow_key,$(FLOW_ECO_KEY),$(FLOW_FINAL_INPUTS))

.PHONY: synth floorplan place cts route eco final
synth: $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
place: $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY)
cts: $(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY)
route: $(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY)
eco: $(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY)
final: $(FLOW_STAMPS)/final-$(FLOW_FINAL_KEY)

$(FLOW_CELLS): $(FLOW_ROOT)/flow/cell_list.tcl
	tclsh $< $(dir $@)

$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY): | $(FLOW_CELLS)
	rm -f $(FLOW_STAMPS)/*
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS)
	touch $@

# the core is sized from the synthesized area before the floorplan is made
$(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY): $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-* $(FLOW_WORK)/outline.mk
	$(FLOW_ORFS) clean_floorplan clean_place
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline \
	  OUTLINE_FILE=$(FLOW_WORK)/outline.mk
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY): $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
	rm -f $(FLOW_STAMPS)/place-*
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place
	touch $@

$(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY): $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY)
	rm -f $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/final-*
	$(FLOW_ORFS) clean_cts clean_route clean_finish
	$(FLOW_ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY): $(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY)
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/final-*
	$(FLOW_ORFS) clean_route clean_finish
	$(FLOW_ORFS) do-route
	touch $@

# the ECO round starts again from the filled routed database and writes 5_route.odb, routing
# every net again if routing the changed nets alone stops
$(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY): $(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY)
	rm -f $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/final-*
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_all ECO_ROUTE_ALL=1
	touch $@

$(FLOW_STAMPS)/final-$(FLOW_FINAL_KEY): $(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY)
	rm -f $(FLOW_STAMPS)/final-*
	$(FLOW_ORFS) clean_finish
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	touch $@

.PHONY: check-floorplan placed-picture
check-floorplan: place
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

placed-picture: place
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DUMP=$(FLOW_WORK)/placed.txt \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/layout_dump.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/layout_picture.py $(FLOW_WORK)/placed.txt $(FLOW_ROOT)/runs/placed.png

.PHONY: clock-report routed-picture
clock-report: final
	CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef CLOCK_CORNER=slow \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/scripts/clock_report.tcl
	CLOCK_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef CLOCK_CORNER=fast \
	  openroad -no_init -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/scripts/clock_report.tcl

routed-picture: final
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_DUMP=$(FLOW_WORK)/routed.txt \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/layout_dump.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/layout_picture.py $(FLOW_WORK)/routed.txt $(FLOW_ROOT)/runs/routed.png
