# timing pair for each corner, from a routed database and its hand-off views
# PAIR_RESULTS holds 6_final.odb, and PAIR_VIEWS the views that 'views' wrote from it.
PAIR_RESULTS ?= $(FLOW_RESULTS)
PAIR_VIEWS ?= build/views
PAIR_CORNERS = SS TT FF
PAIR_TOOL = openroad -no_init -no_splash -threads 1 -exit
PAIR_INPUTS = lamu_isp.v lamu_isp.lef $(foreach corner,$(PAIR_CORNERS),lamu_isp_$(corner).spef lamu_isp_$(corner).lib)

.PHONY: pair-views pair-check pair-check-cases

# one session a corner, three at once
pair-views:
	for file in $(PAIR_INPUTS); do test -s $(PAIR_VIEWS)/$$file || { echo "pair: no $(PAIR_VIEWS)/$$file"; exit 1; }; done
	test -s $(PAIR_RESULTS)/6_final.odb || { echo "pair: no $(PAIR_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(PAIR_VIEWS)/work
	for corner in $(PAIR_CORNERS); do echo $$corner; done | \
	  xargs -P 3 -n 1 sh -c 'PAIR_DB=$(abspath $(PAIR_RESULTS))/6_final.odb PAIR_DIR=$(abspath $(PAIR_VIEWS)) \
	    PAIR_CORNER=$$0 $(PAIR_TOOL) eco/views/timing_pair.tcl > $(PAIR_VIEWS)/work/timing_pair_$$0.log 2>&1 \
	    || { tail -n 20 $(PAIR_VIEWS)/work/timing_pair_$$0.log; exit 255; }'
	grep -h "^timing pair: wrote" $(PAIR_VIEWS)/work/timing_pair_*.log

# the block and then the pair at each corner
pair-check: pair-views
	for corner in $(PAIR_CORNERS); do echo $$corner; done | \
	  xargs -P 3 -n 1 sh -c 'for side in block pair; do \
	    PAIR_DIR=$(abspath $(PAIR_VIEWS)) PAIR_CORNER=$$0 PAIR_SIDE=$$side $(PAIR_TOOL) eco/views/check_timing_pair.tcl \
	      > $(PAIR_VIEWS)/work/check_timing_pair_$${0}_$$side.log 2>&1 \
	      || { tail -n 30 $(PAIR_VIEWS)/work/check_timing_pair_$${0}_$$side.log; exit 255; }; done'
	for corner in $(PAIR_CORNERS); do grep -h "^pair read-back: $$corner\|^pair read-back: every" \
	  $(PAIR_VIEWS)/work/check_timing_pair_$${corner}_pair.log; cat $(PAIR_VIEWS)/work/pair_readback_$$corner.txt; done

# the read-back stops on each faulty copy of a model, with the message that names the fault
PAIR_CASES = $(PAIR_VIEWS)/work/pair_cases
PAIR_FAULTS = pair_hold_missing pair_output_derated_twice pair_check_underated

pair-check-cases: pair-check
	tclsh tests/cases/pair_faults.tcl $(abspath $(PAIR_VIEWS)) $(PAIR_CASES)
	for fault in $(PAIR_FAULTS); do \
	  if PAIR_DIR=$(PAIR_CASES)/$$fault PAIR_CORNER=SS PAIR_SIDE=pair $(PAIR_TOOL) eco/views/check_timing_pair.tcl \
	    > $(PAIR_CASES)/$$fault.log 2>&1; then echo "$$fault: passed"; exit 1; fi; \
	  grep -F -f $(PAIR_CASES)/$$fault/expected $(PAIR_CASES)/$$fault.log || exit 1; \
	done
