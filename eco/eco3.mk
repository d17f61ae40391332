# ECO 3 on the release 1.2 routed database: CLEAR_ON_START from the spares, on M1 to M4
ECO3_CONFIG = signoff/lamu_isp_eco3.toml
ECO3_SOURCE = build/eco3/source
ECO3_PATCHES = eco/eco3/rtl.patch eco/eco3/bench.patch eco/eco3/model.patch
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/lamu_isp/eco3
ECO3_LOGS = $(FLOW_WORK)/logs/asap7/lamu_isp/eco3
ECO3_REPORTS = $(FLOW_WORK)/reports/asap7/lamu_isp/eco3
ECO3_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/eco/eco3/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco3 NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$$(xargs < $(FLOW_CELLS))"

.PHONY: eco3-source eco3-bench eco3-function eco3-fourstate eco3-synth eco3-route eco3-final

# the copy patched for releases 1.1 and 1.3
eco3-source: $(ECO3_SOURCE)/patched
$(ECO3_SOURCE)/patched: $(wildcard rtl/*.v tb/*.sv model/*.py) $(ECO_PATCHES) $(ECO3_PATCHES)
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r rtl tb model $(ECO3_SOURCE)
	for patch in $(ECO_PATCHES) $(ECO3_PATCHES); do patch -p1 --forward --fuzz=0 -d $(ECO3_SOURCE) < $$patch || exit 1; done
	touch $@

eco3-bench: eco3-source
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco3-bench

eco3-function: eco3-source
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco3-function

eco3-fourstate: eco3-source
	FOURSTATE_BUILD=build/eco3/fourstate DESIGN_JSON=eco/eco3/design.json sh scripts/fourstate.sh +identifier=4C4D0102

# synthesis of the doubly patched copy, which equivalence compares the ECO 3 database with
eco3-synth: $(ECO3_RESULTS)/1_2_yosys.v
$(ECO3_RESULTS)/1_2_yosys.v: eco/eco3/rtl.patch eco/eco3/config.mk eco/eco3/design.json $(FLOW_SYNTH_INPUTS) | $(ECO3_SOURCE)/patched $(FLOW_CELLS)
	$(ECO3_ORFS) clean_synth
	$(ECO3_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The edit, the branch cut, the scratch route and the splice are tried again while a marker is left.
# A router marker at a route's start moves it to the net's next pin, and one at a spare leaves that
# spare out for the same cell of the next cluster. A rule marker that the spliced wires add against
# a held wire, which the scratch router does not see against special wiring, is kept out of the
# next scratch route.
ECO3_STAGE = SPARE_LIST=$(abspath $(ECO2_RESULTS))/spare_cells.txt ECO3_BLOCKED=$(abspath $(ECO3_RESULTS))/eco3_blocked.txt \
  ECO3_DEF=$(abspath $(ECO3_RESULTS))/5_5_eco3_patched.def ECO3_CUT=$(abspath $(ECO3_RESULTS))/eco3_cut.txt \
  ECO3_NETS=$(abspath $(ECO3_RESULTS))/eco3_nets.txt ECO3_ROUTES=$(abspath $(ECO3_RESULTS))/eco3_routes.txt \
  ECO3_ANCHORS=$(abspath $(ECO3_RESULTS))/eco3_anchors.txt ECO3_DRC=$(abspath $(ECO3_REPORTS))/5_5_eco3_scratch_drc.rpt \
  ECO3_KEEPOUTS=$(abspath $(ECO3_RESULTS))/eco3_keepouts.txt \
  ECO3_SCRATCH_DEF=$(abspath $(ECO3_RESULTS))/5_5_eco3_scratch.def ECO3_ROUTED=$(abspath $(ECO3_RESULTS))/eco3_routed.txt
ECO3_WIRES = python3 eco/eco3/wires.py
ECO3_MARKERS = ECO3_REGION=$(ECO3_RESULTS)/eco3_region.txt openroad -no_init -no_splash -threads 4 -exit eco/eco3/markers.tcl

eco3-route: $(ECO3_RESULTS)/5_route.odb
$(ECO3_RESULTS)/5_route.odb: $(ECO2_RESULTS)/6_final.gds \
  $(addprefix eco/eco3/,edit.tcl scratch.tcl splice.tcl wire_lines.tcl markers.tcl wires.py) | $(FLOW_CELLS)
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/5_4_eco3_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_4_eco3_start.sdc
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc
	rm -f $(ECO3_RESULTS)/eco3_blocked.txt $(ECO3_RESULTS)/eco3_anchors.txt $(ECO3_RESULTS)/eco3_keepouts.txt \
	  $(ECO3_RESULTS)/5_route.odb $(ECO3_RESULTS)/6_* $(ECO3_REPORTS)/5_5_eco3_*
	for attempt in 1 2 3 4 5 6 7 8; do \
	  test $$attempt -lt 8 || { echo "eco3: markers are left after seven attempts"; exit 1; }; \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco3/edit.tcl RUN_LOG_NAME_STEM=5_5_eco3_edit_$$attempt $(ECO3_STAGE) || exit 1; \
	  test -f $(ECO3_REPORTS)/5_5_eco3_markers_start.rpt || MARKER_DB=$(ECO3_RESULTS)/5_4_eco3_start.odb \
	    MARKER_REPORT=$(ECO3_REPORTS)/5_5_eco3_markers_start.rpt $(ECO3_MARKERS) > $(ECO3_LOGS)/5_5_eco3_markers_start.log || exit 1; \
	  $(ECO3_WIRES) cut $(ECO3_RESULTS)/eco3_wires.txt $(ECO3_RESULTS)/eco3_nets.txt $(ECO3_RESULTS)/5_5_eco3_patched.def \
	    $(ECO3_RESULTS)/eco3_cut.txt > $(ECO3_REPORTS)/5_5_eco3_cut.txt || { cat $(ECO3_REPORTS)/5_5_eco3_cut.txt; exit 1; }; \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco3/scratch.tcl RUN_LOG_NAME_STEM=5_5_eco3_scratch_$$attempt $(ECO3_STAGE) || exit 1; \
	  test -f $(ECO3_REPORTS)/5_5_eco3_scratch_drc.rpt || exit 1; \
	  cp $(ECO3_REPORTS)/5_5_eco3_scratch_drc.rpt $(ECO3_REPORTS)/5_5_eco3_scratch_drc_$$attempt.rpt; \
	  if grep -q "violation type" $(ECO3_REPORTS)/5_5_eco3_scratch_drc.rpt; then \
	    $(ECO3_WIRES) retry $(ECO3_RESULTS)/eco3_wires.txt $(ECO3_RESULTS)/eco3_nets.txt $(ECO3_RESULTS)/eco3_routes.txt \
	      $(ECO3_REPORTS)/5_5_eco3_scratch_drc.rpt $(ECO3_RESULTS)/eco3_anchors.txt $(ECO3_RESULTS)/eco3_blocked.txt \
	      >> $(ECO3_REPORTS)/5_5_eco3_retry.txt || { cat $(ECO3_REPORTS)/5_5_eco3_retry.txt; exit 1; }; \
	    continue; \
	  fi; \
	  $(ECO3_WIRES) routes $(ECO3_RESULTS)/eco3_wires.txt $(ECO3_RESULTS)/eco3_routes.txt $(ECO3_RESULTS)/5_5_eco3_scratch.def \
	    $(ECO3_RESULTS)/eco3_routed.txt > $(ECO3_REPORTS)/5_5_eco3_routes.txt || { cat $(ECO3_REPORTS)/5_5_eco3_routes.txt; exit 1; }; \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/eco/eco3/splice.tcl RUN_LOG_NAME_STEM=5_5_eco3_splice_$$attempt $(ECO3_STAGE) || exit 1; \
	  MARKER_DB=$(ECO3_RESULTS)/5_route.odb MARKER_REPORT=$(ECO3_REPORTS)/5_5_eco3_markers_$$attempt.rpt \
	    $(ECO3_MARKERS) > $(ECO3_LOGS)/5_5_eco3_markers_$$attempt.log || exit 1; \
	  $(ECO3_WIRES) markers $(ECO3_REPORTS)/5_5_eco3_markers_start.rpt $(ECO3_REPORTS)/5_5_eco3_markers_$$attempt.rpt \
	    $(ECO3_RESULTS)/eco3_nets.txt $(ECO3_RESULTS)/eco3_keepouts.txt >> $(ECO3_REPORTS)/5_5_eco3_retry.txt; \
	  status=$$?; \
	  test $$status -eq 0 && break; \
	  test $$status -eq 3 || { cat $(ECO3_REPORTS)/5_5_eco3_retry.txt; exit 1; }; \
	  rm $(ECO3_RESULTS)/5_route.odb; \
	done
	cat $(ECO3_REPORTS)/5_5_eco3_cut.txt $(ECO3_REPORTS)/5_5_eco3_routes.txt
	test ! -f $(ECO3_REPORTS)/5_5_eco3_retry.txt || cat $(ECO3_REPORTS)/5_5_eco3_retry.txt

eco3-final: $(ECO3_RESULTS)/6_final.gds
$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/5_route.odb
	$(ECO3_ORFS) do-finish
	$(ECO3_ORFS) do-gds

# hand-off views of the ECO 3 database, with the spare list marking the spares used
ECO3_VIEWS = build/eco3/views
ECO3_VIEW_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(abspath $(ECO3_RESULTS)) VIEWS=$(ECO3_VIEWS)

.PHONY: eco3-views eco3-views-check eco3-compare eco3-endpoints eco3-rerouted

eco3-views: eco3-final
	$(ECO3_VIEW_MAKE) views
	cp $(ECO3_RESULTS)/spare_cells.txt $(ECO3_VIEWS)

eco3-views-check: eco3-views
	$(ECO3_VIEW_MAKE) views-check

# LEF and pin order as files against release 1.2, and the masks that change from a per-layer
# comparison of the two GDS files
eco3-compare: eco3-views eco2-views
	cmp $(ECO2_VIEWS)/lamu_isp.lef $(ECO3_VIEWS)/lamu_isp.lef
	cmp $(ECO2_VIEWS)/pin_order.cfg $(ECO3_VIEWS)/pin_order.cfg
	$(PYTHON_EXE) eco/eco3/compare_layers.py $(ECO2_VIEWS)/lamu_isp.gds $(ECO3_VIEWS)/lamu_isp.gds \
	  > build/eco3/masks.txt || { cat build/eco3/masks.txt; exit 1; }
	cat build/eco3/masks.txt

# setup at SS and hold at SS and FF on every ECO endpoint in both modes, before routing from
# placement parasitics in release 1.2's sign-off set-up
eco3-endpoints: eco3-route
	mkdir -p build/eco3/slack
	for mode in func shift; do for corner in SS FF; do \
	  SLACK_RUN=build/signoff/lamu_isp_eco2 SLACK_MODE=$$mode SLACK_CORNER=$$corner \
	    SLACK_DB=$(ECO3_RESULTS)/5_5_eco3_patched.odb SLACK_ENDPOINTS=$(ECO3_RESULTS)/eco3_endpoints.txt \
	    openroad -no_init -no_splash -threads 4 -exit eco/eco3/endpoints.tcl \
	    > build/eco3/slack/endpoints_before_$${mode}_$$corner.txt || exit 1; \
	done; done
	grep -H '^listed' build/eco3/slack/endpoints_before_*.txt

# nets whose wires differ from release 1.2: exactly the nets of the edit list
eco3-rerouted: eco3-final
	sed -n 's/^net \([^ ]*\) .*/changed \1/p' $(ECO3_RESULTS)/eco3_nets.txt > build/eco3/routed_nets.txt
	python3 scripts/rerouted_nets.py $(ECO2_RESULTS)/6_final.def $(ECO3_RESULTS)/6_final.def \
	  build/eco3/routed_nets.txt > build/eco3/rerouted_nets.txt
	cat build/eco3/rerouted_nets.txt

# routed picture with the used spares, the new wires and the cut wires, whole and around the edit
.PHONY: eco3-picture
eco3-picture: eco3-final
	awk '$$NF == "used" { print $$1 }' $(ECO3_RESULTS)/spare_cells.txt > $(FLOW_WORK)/eco3_spares.txt
	LAYOUT_DB=$(ECO3_RESULTS)/6_final.odb LAYOUT_DUMP=$(FLOW_WORK)/eco3_routed.txt \
	  LAYOUT_MARK=$(FLOW_WORK)/eco3_spares.txt \
	  openroad -no_init -no_splash -exit scripts/layout_dump.tcl
	$(PYTHON_EXE) eco/eco3/picture.py $(FLOW_WORK)/eco3_routed.txt $(ECO3_RESULTS)/eco3_routed.txt \
	  $(ECO3_RESULTS)/eco3_cut.txt runs/eco3.png runs/eco3_detail.png

# scan target of release 1.3: the spares that the list marks used count, free ones stay off the chains
.PHONY: eco3-floorplan eco3-floorplan-case
ECO3_FLOORPLAN = FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_init -no_splash -threads 4 -exit eco/eco3/check_floorplan.tcl

eco3-floorplan: eco3-final
	PLACED_DB=$(ECO3_RESULTS)/6_final.odb SPARE_LIST=$(ECO3_RESULTS)/spare_cells.txt $(ECO3_FLOORPLAN)

# Release 1.2 passes with every spare free. A spare marked used but off the chains, a free spare on
# chain 15 and a list without the state column each fail.
ECO3_CASES = build/eco3/cases

eco3-floorplan-case: eco2-final
	mkdir -p $(ECO3_CASES)
	awk '/^#/ { print $$0 " state"; next } { print $$0 " free" }' $(ECO2_RESULTS)/spare_cells.txt > $(ECO3_CASES)/spares_free.txt
	PLACED_DB=$(ECO2_RESULTS)/6_final.odb SPARE_LIST=$(ECO3_CASES)/spares_free.txt $(ECO3_FLOORPLAN)
	for case in used_spare_unchained free_spare_chained; do \
	  CASE_SOURCE=$(ECO2_RESULTS)/6_final.odb CASE_SPARES=$(ECO2_RESULTS)/spare_cells.txt \
	    CASE_DATABASE=$(ECO3_CASES)/$$case.odb CASE_LIST=$(ECO3_CASES)/$$case.txt \
	    openroad -no_init -no_splash -threads 4 -exit tests/cases/$$case.tcl || exit 1; \
	done
	if PLACED_DB=$(ECO3_CASES)/used_spare_unchained.odb SPARE_LIST=$(ECO3_CASES)/used_spare_unchained.txt \
	  $(ECO3_FLOORPLAN) > $(ECO3_CASES)/used_spare_unchained.log 2>&1; \
	  then echo "used spare case: the floorplan check passed"; exit 1; fi
	grep 'FAIL  spare_flops .*used spare spare_06_flop is on no chain' $(ECO3_CASES)/used_spare_unchained.log
	if PLACED_DB=$(ECO3_CASES)/free_spare_chained.odb SPARE_LIST=$(ECO3_CASES)/free_spare_chained.txt \
	  $(ECO3_FLOORPLAN) > $(ECO3_CASES)/free_spare_chained.log 2>&1; \
	  then echo "chained spare case: the floorplan check passed"; exit 1; fi
	grep 'FAIL  spare_flops .*free spare spare_06_flop is on chain 15' $(ECO3_CASES)/free_spare_chained.log
	if PLACED_DB=$(ECO2_RESULTS)/6_final.odb SPARE_LIST=$(ECO2_RESULTS)/spare_cells.txt \
	  $(ECO3_FLOORPLAN) > $(ECO3_CASES)/list_without_state.log 2>&1; \
	  then echo "list case: the floorplan check passed"; exit 1; fi
	grep "FAIL  spare_list .*not '.* state'" $(ECO3_CASES)/list_without_state.log

# read-back of the pair at every load point of the output tables and at scan_en
.PHONY: pair-readback pair-readback-cases eco3-pair

pair-readback: pair-views
	for corner in $(PAIR_CORNERS); do echo $$corner; done | \
	  xargs -P 3 -n 1 sh -c 'for side in block pair; do \
	    PAIR_DIR=$(abspath $(PAIR_VIEWS)) PAIR_CORNER=$$0 PAIR_SIDE=$$side $(PAIR_TOOL) eco/eco3/check_timing_pair.tcl \
	      > $(PAIR_VIEWS)/work/readback_$${0}_$$side.log 2>&1 \
	      || { tail -n 30 $(PAIR_VIEWS)/work/readback_$${0}_$$side.log; exit 255; }; done'
	for corner in $(PAIR_CORNERS); do grep -h "^pair read-back: $$corner\|^pair read-back: every" \
	  $(PAIR_VIEWS)/work/readback_$${corner}_pair.log; cat $(PAIR_VIEWS)/work/readback_table_$$corner.txt; done

# the read-back stops on each faulty copy, with the message that names the fault
PAIR_READBACK_CASES = $(abspath $(PAIR_VIEWS))/work/readback_cases
PAIR_READBACK_FAULTS = pair_output_load_point pair_output_slew_point pair_scan_en_shifted pair_scan_en_missing

pair-readback-cases: pair-readback
	tclsh tests/cases/pair_table_faults.tcl $(abspath $(PAIR_VIEWS)) $(abspath $(PAIR_VIEWS))/work $(PAIR_READBACK_CASES)
	for fault in $(PAIR_READBACK_FAULTS); do \
	  if PAIR_DIR=$(PAIR_READBACK_CASES)/$$fault PAIR_WORK=$(PAIR_READBACK_CASES)/$$fault/work PAIR_CORNER=SS PAIR_SIDE=pair \
	    $(PAIR_TOOL) eco/eco3/check_timing_pair.tcl > $(PAIR_READBACK_CASES)/$$fault.log 2>&1; then echo "$$fault: passed"; exit 1; fi; \
	  grep -F -f $(PAIR_READBACK_CASES)/$$fault/expected $(PAIR_READBACK_CASES)/$$fault.log || exit 1; \
	done

eco3-pair: eco3-views
	$(MAKE) --no-print-directory PAIR_RESULTS=$(abspath $(ECO3_RESULTS)) PAIR_VIEWS=$(ECO3_VIEWS) pair-readback-cases

# slack of release 1.2's worst endpoints and of every ECO endpoint, in both modes at SS and FF, from
# the sign-off runs of both releases
.PHONY: eco3-slack
eco3-slack:
	mkdir -p build/eco3/slack
	for mode in func shift; do for corner in SS FF; do \
	  SLACK_RUN=build/signoff/lamu_isp_eco2 SLACK_MODE=$$mode SLACK_CORNER=$$corner \
	    openroad -no_init -no_splash -threads 4 -exit scripts/slack_table.tcl > build/eco3/slack/before_$${mode}_$$corner.txt || exit 1; \
	  sed -n 's/^worst [a-z]* \([^ ]*\) .*/\1/p' build/eco3/slack/before_$${mode}_$$corner.txt | sort -u \
	    > build/eco3/slack/endpoints_$${mode}_$$corner.txt; \
	  test -s build/eco3/slack/endpoints_$${mode}_$$corner.txt || exit 1; \
	  cat $(ECO3_RESULTS)/eco3_endpoints.txt >> build/eco3/slack/endpoints_$${mode}_$$corner.txt; \
	  SLACK_RUN=build/signoff/lamu_isp_eco3 SLACK_MODE=$$mode SLACK_CORNER=$$corner \
	    SLACK_ENDPOINTS=build/eco3/slack/endpoints_$${mode}_$$corner.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/slack_table.tcl > build/eco3/slack/after_$${mode}_$$corner.txt || exit 1; \
	  if grep -q '^listed .* missing' build/eco3/slack/after_$${mode}_$$corner.txt; then exit 1; fi; \
	done; done
	grep -H '^worst\|^listed' build/eco3/slack/before_*.txt build/eco3/slack/after_*.txt

# arcs of the model pair that differ from release 1.2, once both pairs are written
.PHONY: eco3-arcs
eco3-arcs:
	for corner in SS TT FF; do for side in late early; do \
	  echo "$$corner $$side"; \
	  python3 eco/eco3/compare_arcs.py $(ECO2_VIEWS)/lamu_isp_$${corner}_$$side.lib $(ECO3_VIEWS)/lamu_isp_$${corner}_$$side.lib || exit 1; \
	done; done > build/eco3/arcs.txt
	grep -v '^changed' build/eco3/arcs.txt

# own checks on the ECO 3 database and the doubly patched RTL
.PHONY: eco3-checks signoff-eco3 record-eco3
eco3-checks: eco3-final eco3-synth eco3-source
	DESIGN_FILE=$(ECO3_RESULTS)/1_2_yosys.v CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(ECO3_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_cells.tcl
	DESIGN_FILE=$(ECO3_RESULTS)/6_final.odb CELL_LIST_DIR=$(CELL_LIST) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_slvt.tcl
	$(MAKE) --no-print-directory eco3-floorplan eco3-floorplan-case
	SCAN_BUILD=build/eco3/scan_sim sh scripts/scan_shift.sh $(ECO3_RESULTS)/6_final.odb
	$(ECO3_VIEW_MAKE) clock-report
	$(MAKE) --no-print-directory eco3-fourstate power-sources

# The whole of release 1.3 from a clean checkout: releases 1.0 to 1.2, ECO 3, its views, the model
# pair and their read-back, the whole signoff run and the own checks, the crossing-order check and
# its failing case on this run among them, which run whatever the verdict. make fails unless both
# pass.
signoff-eco3: eco3-views-check eco3-pair eco3-compare eco3-synth eco3-source
	mkdir -p build/signoff
	-bash -o pipefail -c 'signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/lamu_isp_eco3.log'
	$(MAKE) --no-print-directory eco3-checks eco3-rerouted eco3-endpoints eco3-arcs
	$(MAKE) --no-print-directory ORDER_RUN=build/signoff/lamu_isp_eco3 ORDER_OUT=build/eco3/order crossing-order crossing-order-case
	tail -n 1 build/signoff/lamu_isp_eco3.log | grep '^SIGNOFF PASS'

# renews the lamu_isp_eco3 rows of runs/signoff.csv
record-eco3: eco3-views eco3-synth eco3-source
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/record-eco3
