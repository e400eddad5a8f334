# flat timing and clocks across both levels

XLEVEL := $(BUILD)/xlevel
XLEVEL_TOP ?= $(BUILD)/litija_plm/final
XLEVEL_PARTITION ?= $(BUILD)/plm_channel/final

.PHONY: flat-timing test-flat-timing

# Both final netlists with their extracted wires, in each mode at SS and FF,
# one corner a session. The functional sessions also measure the clocks, and
# the one at SS checks the offset record. A miss passes as open while the list
# of open items holds its item.
XLEVEL_RUNS := func/SS func/FF shift/SS shift/FF
XLEVEL_INPUTS := FLOW_TARGETS=flow/xlevel/targets.tcl FLOW_OFFSETS=doc/offsets.rst FLOW_PENDING='tb/pending signoff/pending' \
	FLOW_TOP_NETLIST=$(XLEVEL_TOP)/litija_plm.v FLOW_PARTITION_NETLIST=$(XLEVEL_PARTITION)/plm_channel.v
# Each level's final DEF extracted by OpenROAD's extractor with the kit's via
# resistances, as the sign-off extracts it. The top's hand-off SPEF is that
# extraction. The partition's hand-off SPEF comes from the layout tool's, so
# its DEF is extracted here. The kit has one set of extraction rules, so one
# file serves every corner.
XLEVEL_RCX_TOP := $(XLEVEL_TOP)/litija_plm.spef
XLEVEL_RCX_PARTITION := $(XLEVEL)/plm_channel_rcx.spef
$(XLEVEL)/plm_channel_rcx.stamp: STAMP_FILES = $(XLEVEL_PARTITION)/plm_channel.def flow/plm_channel/config.tcl flow/litija_plm/rcx.tcl
$(XLEVEL)/plm_channel_rcx.stamp: $(XLEVEL_PARTITION)/plm_channel.def
$(XLEVEL_RCX_PARTITION): $(XLEVEL)/plm_channel_rcx.stamp
	$(call openroad,flow/litija_plm/rcx.tcl,$(XLEVEL)/plm_channel_rcx.log,FLOW_LEVEL=plm_channel FLOW_BUILD=$(XLEVEL_PARTITION) \
		FLOW_STAGE=plm_channel FLOW_SPEF=$@)
	@grep '^rcx:' $(XLEVEL)/plm_channel_rcx.log

flat-timing: $(XLEVEL_RCX_TOP) $(XLEVEL_RCX_PARTITION)
	@mkdir -p $(XLEVEL)
	@fail=0; for run in $(XLEVEL_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; \
		log=$(XLEVEL)/flat_$${mode}_$$corner.log; \
		$(call pnr_status,flow/xlevel/flat.tcl,$$log,$(XLEVEL_INPUTS) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
			FLOW_TOP_SPEF=$(XLEVEL_RCX_TOP) FLOW_PARTITION_SPEF=$(XLEVEL_RCX_PARTITION) \
			FLOW_SDC=constraints/litija_plm.$$mode.sdc FLOW_PARTITION_SDC=constraints/plm_channel.$$mode.sdc \
			FLOW_REPORTS=$(XLEVEL)/$${mode}_$$corner) || fail=1; \
		grep -E '(pass|open|FAIL)$$|^check:' $$log | sed "s|^|$$run: |"; \
		grep -q '^check:' $$log || { fail=1; tail -5 $$log; }; \
	done; exit $$fail

# The check must fail on its bad case, on exactly the expected items, and on
# a missing input.
XLEVEL_CASE := tests/cases/xlevel
XLEVEL_CASE_INPUTS := FLOW_MODE=func FLOW_CORNER=SS \
	FLOW_TARGETS=$(XLEVEL_CASE)/targets.tcl FLOW_OFFSETS=$(XLEVEL_CASE)/offsets.rst \
	FLOW_TOP_NETLIST=$(XLEVEL_CASE)/top.v FLOW_TOP_SPEF=$(XLEVEL_CASE)/top.spef FLOW_PARTITION_NETLIST=$(XLEVEL_CASE)/part.v \
	FLOW_SDC=$(XLEVEL_CASE)/top.sdc FLOW_PARTITION_SDC=$(XLEVEL_CASE)/part.sdc FLOW_PENDING=$(XLEVEL_CASE)/pending
test-flat-timing:
	@mkdir -p $(XLEVEL)/tests
	@$(call pnr_status,flow/xlevel/flat.tcl,$(XLEVEL)/tests/flat_timing.log,$(XLEVEL_CASE_INPUTS) \
		FLOW_PARTITION_SPEF=$(XLEVEL_CASE)/part.spef FLOW_REPORTS=$(XLEVEL)/tests/flat_timing) \
		&& { echo "flat timing passed its bad case"; exit 1; } || true
	@grep -q '^check:' $(XLEVEL)/tests/flat_timing.log || { tail -5 $(XLEVEL)/tests/flat_timing.log; exit 1; }
	@awk '$$NF == "FAIL" {print $$1}' $(XLEVEL)/tests/flat_timing.log | sort > $(XLEVEL)/tests/flat_timing.found
	@sort $(XLEVEL_CASE)/expected.txt | diff - $(XLEVEL)/tests/flat_timing.found \
		|| { echo "0 passed, 2 failed"; exit 1; }
	@$(call pnr_status,flow/xlevel/flat.tcl,$(XLEVEL)/tests/flat_missing.log,$(XLEVEL_CASE_INPUTS) \
		FLOW_PARTITION_SPEF=$(XLEVEL_CASE)/absent.spef FLOW_REPORTS=$(XLEVEL)/tests/flat_missing) \
		&& { echo "flat timing passed without the partition's wires"; exit 1; } || true
	@awk '$$NF == "FAIL" {print $$1}' $(XLEVEL)/tests/flat_missing.log | grep -qx input/partition_spef \
		&& echo "2 passed, 0 failed" || { echo "1 passed, 1 failed"; exit 1; }
