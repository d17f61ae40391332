# ECO 2 on the release 1.1 routed database: spare cells and the timing-model pair
include eco/views.mk

ECO2_CONFIG = signoff/lamu_isp_eco2.toml
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/lamu_isp/eco2
ECO2_LOGS = $(FLOW_WORK)/logs/asap7/lamu_isp/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/lamu_isp/eco2
ECO2_ACCESS = $(ECO2_LOGS)/access_pins.txt
ECO2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco2 NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$$(xargs < $(FLOW_CELLS))"

.PHONY: eco2-route eco2-final eco2-views eco2-views-check eco2-checks eco2-rerouted eco2-spares signoff-eco2 record-eco2 eco2-picture

# spares in free sites, then only the tie nets routed
eco2-route: $(ECO2_RESULTS)/5_route.odb
$(ECO2_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.gds eco/eco2.tcl | $(FLOW_CELLS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_4_eco2_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_4_eco2_start.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	rm -f $(ECO2_ACCESS) $(ECO2_RESULTS)/6_*
	# a stop on a pin without an access point is tried again with that pin's net routed too
	for attempt in 1 2 3; do \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2_$$attempt \
	    ECO_ACCESS_FILE=$(abspath $(ECO2_ACCESS)) && exit 0; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(ECO2_LOGS)/5_5_eco2_$$attempt.log > $(ECO2_ACCESS).new; \
	  test -s $(ECO2_ACCESS).new || exit 1; \
	  cat $(ECO2_ACCESS).new >> $(ECO2_ACCESS); \
	done; exit 1

eco2-final: $(ECO2_RESULTS)/6_final.gds
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds

# hand-off views of the ECO 2 database, the spare list and the model pair
ECO2_VIEWS = build/eco2/views
ECO2_VIEW_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(abspath $(ECO2_RESULTS)) VIEWS=$(ECO2_VIEWS)

eco2-views: eco2-final
	$(ECO2_VIEW_MAKE) views
	cp $(ECO2_RESULTS)/spare_cells.txt $(ECO2_VIEWS)

eco2-views-check: eco2-views
	$(ECO2_VIEW_MAKE) views-check

# the late and early model of each corner, read back as the SoC reads them, and their faulty copies
.PHONY: eco2-pair
eco2-pair: eco2-views
	$(MAKE) --no-print-directory PAIR_RESULTS=$(abspath $(ECO2_RESULTS)) PAIR_VIEWS=$(ECO2_VIEWS) pair-check-cases

# own checks on the ECO 2 database; the RTL is that of release 1.1
eco2-checks: eco2-final eco1-synth eco1-source
	DESIGN_FILE=$(ECO2_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(ECO2_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_slvt.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=$(ECO2_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl
	SCAN_BUILD=build/eco2/scan_sim sh scripts/scan_shift.sh $(ECO2_RESULTS)/6_final.odb
	$(ECO2_VIEW_MAKE) clock-report
	$(MAKE) --no-print-directory eco1-fourstate power-sources eco2-floorplan-case

# nets whose wires differ from release 1.1: the tie nets and the neighbours the router moved
eco2-rerouted: eco2-final
	grep -v '^moved ' $(ECO2_REPORTS)/5_5_eco2_nets.txt > build/eco2/routed_nets.txt
	python3 scripts/rerouted_nets.py $(ECO_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.def \
	  build/eco2/routed_nets.txt > build/eco2/rerouted_nets.txt
	cat build/eco2/rerouted_nets.txt

# distance from every placed cell to its nearest cluster, and spares for the cells of ECO 1
eco2-spares: eco2-final
	SPARE_DB=$(ECO2_RESULTS)/6_final.odb SPARE_LIST=$(ECO2_RESULTS)/spare_cells.txt \
	  ECO1_CELLS=$(FLOW_WORK)/reports/asap7/lamu_isp/eco1/5_5_eco1_cells.txt SPARE_REPORT=build/eco2/spares.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/spare_reach.tcl
	cat build/eco2/spares.txt

# The whole of release 1.2 from a clean checkout: releases 1.0 and 1.1, ECO 2, views, sign-off and
# the own checks, which run whatever the verdict. make fails unless both pass.
signoff-eco2: eco2-views-check eco2-pair eco1-synth eco1-source
	mkdir -p build/signoff
	-bash -o pipefail -c 'signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/lamu_isp_eco2.log'
	$(MAKE) --no-print-directory eco2-checks eco2-rerouted eco2-spares crossing-order crossing-order-case
	tail -n 1 build/signoff/lamu_isp_eco2.log | grep '^SIGNOFF PASS'

# renews the lamu_isp_eco2 rows of runs/signoff.csv
record-eco2: eco2-views eco1-synth eco1-source
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record-eco2

# routed picture with the clusters marked
eco2-picture: eco2-final
	grep -v '^#' $(ECO2_RESULTS)/spare_cells.txt > $(FLOW_WORK)/eco2_spares.txt
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_DUMP=$(FLOW_WORK)/eco2_routed.txt \
	  LAYOUT_MARK=$(FLOW_WORK)/eco2_spares.txt \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_WORK)/eco2_routed.txt runs/eco2.png

# the scan count leaves out only the spares: a scan flip-flop of another name off the chains fails
.PHONY: eco2-floorplan-case
eco2-floorplan-case: eco2-final
	mkdir -p build/eco2/cases
	CASE_SOURCE=$(ECO2_RESULTS)/6_final.odb CASE_DATABASE=build/eco2/cases/unchained.odb \
	  openroad -no_init -no_splash -threads 4 -exit tests/cases/unchained_flop.tcl
	if FLOW_RESULTS=$(FLOW_RESULTS) PLACED_DB=build/eco2/cases/unchained.odb \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > build/eco2/cases/unchained.log 2>&1; \
	  then echo "unchained case: the floorplan check passed"; exit 1; fi
	grep 'FAIL  scan_chains .* scan flip-flops on the chains' build/eco2/cases/unchained.log

# slack of release 1.1's worst endpoints before and after the spares, from both sign-off runs
.PHONY: eco2-slack
eco2-slack:
	mkdir -p build/eco2/slack
	for corner in SS FF; do \
	  SLACK_RUN=build/signoff/lamu_isp_eco1 SLACK_CORNER=$$corner \
	    openroad -no_init -no_splash -threads 4 -exit scripts/slack_table.tcl > build/eco2/slack/before_$$corner.txt || exit 1; \
	  sed -n 's/^worst [a-z]* \([^ ]*\) .*/\1/p' build/eco2/slack/before_$$corner.txt | sort -u > build/eco2/slack/endpoints_$$corner.txt; \
	  test -s build/eco2/slack/endpoints_$$corner.txt || exit 1; \
	  SLACK_RUN=build/signoff/lamu_isp_eco2 SLACK_CORNER=$$corner SLACK_ENDPOINTS=build/eco2/slack/endpoints_$$corner.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/slack_table.tcl > build/eco2/slack/after_$$corner.txt || exit 1; \
	  if grep -q '^listed .* missing' build/eco2/slack/after_$$corner.txt; then exit 1; fi; \
	done
	grep -h '^worst\|^listed' build/eco2/slack/*.txt

# the six ordered crossings against their 400 ps bound, in each mode and corner of a sign-off run:
# lamu_isp_eco2's unless ORDER_RUN and ORDER_OUT name another
ORDER_RUN ?= build/signoff/lamu_isp_eco2
ORDER_OUT ?= build/eco2/order
.PHONY: crossing-order crossing-order-case
crossing-order:
	mkdir -p $(ORDER_OUT)
	test -d $(ORDER_RUN)/timing/func && test -d $(ORDER_RUN)/timing/shift
	for timing in $(ORDER_RUN)/timing/*/*; do \
	  test -d $$timing || continue; \
	  mode=$$(basename $$(dirname $$timing)); corner=$$(basename $$timing); \
	  ORDER_RUN=$(ORDER_RUN) ORDER_MODE=$$mode ORDER_CORNER=$$corner \
	    openroad -no_init -no_splash -threads 4 -exit scripts/crossing_order.tcl \
	    > $(ORDER_OUT)/$${mode}_$$corner.txt 2>&1 || { cat $(ORDER_OUT)/$${mode}_$$corner.txt; exit 1; }; \
	done
	grep -h '^pass\|^FAIL' $(ORDER_OUT)/*.txt

# the same check fails once the bound is taken out of the resolved constraints
crossing-order-case:
	mkdir -p $(ORDER_OUT)_case
	python3 tests/cases/crossing_order_unbound.py $(ORDER_RUN)/timing/func/SS/effective.sdc $(ORDER_OUT)_case/unbound.sdc
	if ORDER_RUN=$(ORDER_RUN) ORDER_MODE=func ORDER_CORNER=SS ORDER_SDC=$(ORDER_OUT)_case/unbound.sdc \
	  openroad -no_init -no_splash -threads 4 -exit scripts/crossing_order.tcl > $(ORDER_OUT)_case/unbound.log 2>&1; \
	  then echo "unbound case: the crossing-order check passed"; exit 1; fi
	test $$(grep -c '^FAIL .*not timed against the 400.0 ps bound' $(ORDER_OUT)_case/unbound.log) -eq 6
