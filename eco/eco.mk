# ECO 1 on the release 1.0 routed database
ECO_CONFIG = signoff/lamu_isp_eco1.toml
ECO_SOURCE = build/eco1/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-source eco1-bench eco1-function eco1-fourstate

# the patched copy of the frozen sources
eco1-source: $(ECO_SOURCE)/patched
$(ECO_SOURCE)/patched: $(wildcard rtl/*.v tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 --forward --fuzz=0 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco1-bench: eco1-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco1-bench

eco1-function: eco1-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco1-function

# no control output unknown after reset, and the ID of revision 0x0101
eco1-fourstate: eco1-source
	FOURSTATE_BUILD=build/eco1/fourstate DESIGN_JSON=eco/design.json sh scripts/fourstate.sh +identifier=4C4D0101

# synthesis of the patched copy, which equivalence compares the ECO database with
ECO_RESULTS = $(FLOW_WORK)/results/asap7/lamu_isp/eco1
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco1 NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$$(xargs < $(FLOW_CELLS))"

.PHONY: eco1-synth
eco1-synth: $(ECO_RESULTS)/1_2_yosys.v
$(ECO_RESULTS)/1_2_yosys.v: eco/rtl.patch eco/config.mk eco/design.json $(FLOW_SYNTH_INPUTS) | $(ECO_SOURCE)/patched $(FLOW_CELLS)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# the ECO on the release 1.0 routed database, then fill, reports and GDS as in release 1.0
ECO_LOGS = $(FLOW_WORK)/logs/asap7/lamu_isp/eco1
ECO_ACCESS = $(ECO_LOGS)/access_pins.txt

.PHONY: eco1-route eco1-final
eco1-route: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(FLOW_STAMPS)/final-$(FLOW_FINAL_KEY) eco/eco1.tcl | $(FLOW_CELLS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_4_eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_4_eco1_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_ACCESS) $(ECO_RESULTS)/6_*
	# a stop on a pin without an access point is tried again with that pin's net routed too
	for attempt in 1 2 3; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1_$$attempt \
	    ECO_ACCESS_FILE=$(abspath $(ECO_ACCESS)) && exit 0; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(ECO_LOGS)/5_5_eco1_$$attempt.log > $(ECO_ACCESS).new; \
	  test -s $(ECO_ACCESS).new || exit 1; \
	  cat $(ECO_ACCESS).new >> $(ECO_ACCESS); \
	done; exit 1

eco1-final: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# hand-off views of the ECO database, read back as for release 1.0
ECO_VIEWS = build/eco1/views
ECO_VIEW_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(abspath $(ECO_RESULTS)) VIEWS=$(ECO_VIEWS)

.PHONY: eco1-views eco1-views-check eco1-checks signoff-eco1 record-eco1
eco1-views: eco1-final
	$(ECO_VIEW_MAKE) views

eco1-views-check: eco1-final
	$(ECO_VIEW_MAKE) views-check

# own checks on the ECO database and the patched RTL
eco1-checks: eco1-final eco1-synth eco1-source
	DESIGN_FILE=$(ECO_RESULTS)/1_2_yosys.v CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(ECO_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(ECO_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_slvt.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=$(ECO_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
	SCAN_BUILD=build/eco1/scan_sim sh scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb
	$(ECO_VIEW_MAKE) clock-report
	$(MAKE) --no-print-directory eco1-fourstate power-sources

# The whole ECO from a clean checkout: release 1.0, the ECO, views, sign-off and the own checks,
# which run whatever the verdict. make fails unless both pass.
signoff-eco1: eco1-views-check eco1-synth eco1-source
	mkdir -p build/signoff
	-bash -o pipefail -c 'signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/lamu_isp_eco1.log'
	$(MAKE) --no-print-directory eco1-checks eco1-rerouted
	tail -n 1 build/signoff/lamu_isp_eco1.log | grep '^SIGNOFF PASS'

# nets whose wires differ from release 1.0, the changed ones and the neighbours the router moved
.PHONY: eco1-rerouted
eco1-rerouted: eco1-final
	python3 scripts/rerouted_nets.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(FLOW_WORK)/reports/asap7/lamu_isp/eco1/5_5_eco1_nets.txt > build/eco1/rerouted_nets.txt
	cat build/eco1/rerouted_nets.txt

# renews the lamu_isp_eco1 rows of runs/signoff.csv
record-eco1: eco1-views eco1-synth eco1-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record-eco1

# routed picture with the ECO's cells marked
.PHONY: eco1-picture
eco1-picture: eco1-final
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DUMP=$(FLOW_WORK)/eco1_routed.txt \
	  LAYOUT_MARK=$(FLOW_WORK)/reports/asap7/lamu_isp/eco1/5_5_eco1_cells.txt \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/eco1_routed.txt runs/eco1.png
