# plm_channel: synthesis, floorplan, placement, views and checks

PLM_CHANNEL := $(BUILD)/plm_channel
PLM_CHANNEL_LIST ?= rtl/plm_channel.f
PLM_CHANNEL_INCLUDE ?= rtl
PLM_CHANNEL_RTL = $(PLM_CHANNEL_LIST) $(call list_files,$(PLM_CHANNEL_LIST)) $(PLM_CHANNEL_INCLUDE)/plm_defines.vh
PLM_CHANNEL_SDC := constraints/plm_channel.func.sdc
PLM_CHANNEL_FLOW := flow/common/setup.tcl flow/plm_channel/config.tcl $(PLM_CHANNEL_SDC)

.PHONY: synth-plm_channel floorplan-plm_channel place-plm_channel views-plm_channel \
	picture-plm_channel check-floorplan-plm_channel early-plm_channel depths-plm_channel

synth-plm_channel: $(PLM_CHANNEL)/synth/plm_channel.v
floorplan-plm_channel: $(PLM_CHANNEL)/floorplan.odb
place-plm_channel: $(PLM_CHANNEL)/place.odb
views-plm_channel: $(PLM_CHANNEL)/views/plm_channel.lef $(PLM_CHANNEL)/views/plm_channel_ss.lib

# synthesis
$(PLM_CHANNEL)/synth.stamp: STAMP_FILES = $(PLM_CHANNEL_RTL) tools/synth.tcl $(PLM_CHANNEL_SDC)
$(PLM_CHANNEL)/synth/plm_channel.v: $(PLM_CHANNEL)/synth.stamp
	$(call synth,plm_channel,$(PLM_CHANNEL_LIST),$(PLM_CHANNEL_INCLUDE),$(PLM_CHANNEL_SDC),$(PLM_CHANNEL)/synth)
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(PLM_CHANNEL)/synth/synth.log

# floorplan, pins, taps, grid and scan flops
$(PLM_CHANNEL)/floorplan.stamp: STAMP_FILES = $(PLM_CHANNEL)/synth/plm_channel.v $(PLM_CHANNEL_FLOW) \
	flow/common/floorplan.tcl flow/common/pins.tcl flow/common/pdn.tcl flow/common/scan.tcl
$(PLM_CHANNEL)/floorplan.stamp: $(PLM_CHANNEL)/synth/plm_channel.v
$(PLM_CHANNEL)/floorplan.odb: $(PLM_CHANNEL)/floorplan.stamp
	$(call pnr,plm_channel,floorplan)

# placement and chains
$(PLM_CHANNEL)/place.stamp: STAMP_FILES = $(PLM_CHANNEL)/floorplan.def $(PLM_CHANNEL_FLOW) \
	flow/common/place.tcl flow/common/pins.tcl flow/common/scan.tcl
$(PLM_CHANNEL)/place.stamp: $(PLM_CHANNEL)/floorplan.odb
$(PLM_CHANNEL)/place.odb: $(PLM_CHANNEL)/place.stamp
	$(call pnr,plm_channel,place)
	@grep -E '^(worst slack|tns|Design area)' $(PLM_CHANNEL)/place.log

# views for the top: abstract, and a timing view a corner, each in a run of its own
$(PLM_CHANNEL)/views.stamp: STAMP_FILES = $(PLM_CHANNEL)/place.def $(PLM_CHANNEL_FLOW) flow/common/views.tcl
$(PLM_CHANNEL)/views.stamp: $(PLM_CHANNEL)/place.odb
$(PLM_CHANNEL)/views/plm_channel.lef: $(PLM_CHANNEL)/views.stamp
	$(call pnr,plm_channel,views,FLOW_CORNER=SS FLOW_VIEW_LEF=1)
$(PLM_CHANNEL)/views/plm_channel_%.lib: $(PLM_CHANNEL)/views.stamp
	$(call pnr,plm_channel,views,FLOW_CORNER=$(shell echo $* | tr a-z A-Z))

# picture of the placed partition
picture-plm_channel: $(PLM_CHANNEL)/place.odb
	$(call openroad,flow/common/picture.tcl,$(PLM_CHANNEL)/picture.log,FLOW_LEVEL=plm_channel FLOW_BUILD=$(PLM_CHANNEL) FLOW_STAGE=place FLOW_IMAGE=doc/images/plm_channel_placed.png)

# floorplan and scan targets
check-floorplan-plm_channel: $(PLM_CHANNEL)/place.odb
	@$(call openroad_status,flow/common/check_floorplan.tcl,$(PLM_CHANNEL)/check_floorplan.log,FLOW_LEVEL=plm_channel FLOW_DEF=$(PLM_CHANNEL)/place.def FLOW_TARGETS=flow/plm_channel/targets.tcl); \
	status=$$?; grep -E '^(pass|FAIL|check)' $(PLM_CHANNEL)/check_floorplan.log; exit $$status

# constraints and taps on the placed layout
early-plm_channel: $(PLM_CHANNEL)/place.odb
	signoff run signoff/plm_channel.toml --early $(PLM_CHANNEL)/place.def

# cell counts by line depth, from copies of the RTL with the depth changed
PLM_CHANNEL_DEPTHS := 2 3 4 5 6
depths-plm_channel: $(foreach depth,$(PLM_CHANNEL_DEPTHS),$(PLM_CHANNEL)/depth$(depth)/synth/plm_channel.v)
	@for depth in $(PLM_CHANNEL_DEPTHS); do \
		printf 'depth %s: ' $$depth; grep -E '^cells ' $(PLM_CHANNEL)/depth$$depth/synth/synth.log; done

$(PLM_CHANNEL)/depth%.stamp: STAMP_FILES = $(PLM_CHANNEL_RTL) tools/synth.tcl $(PLM_CHANNEL_SDC)
$(PLM_CHANNEL)/depth%.stamp: STAMP_SETTINGS = $*
$(PLM_CHANNEL)/depth%/synth/plm_channel.v: $(PLM_CHANNEL)/depth%.stamp
	rm -rf $(PLM_CHANNEL)/depth$*/rtl && mkdir -p $(PLM_CHANNEL)/depth$*/rtl
	cp $(call list_files,$(PLM_CHANNEL_LIST)) $(PLM_CHANNEL_INCLUDE)/plm_defines.vh $(PLM_CHANNEL)/depth$*/rtl/
	sed -i 's/^`define PLM_LINE_DEPTH .*/`define PLM_LINE_DEPTH $*/' $(PLM_CHANNEL)/depth$*/rtl/plm_defines.vh
	for file in $(notdir $(call list_files,$(PLM_CHANNEL_LIST))); do echo $$file; done > $(PLM_CHANNEL)/depth$*/rtl/plm_channel.f
	$(call synth,plm_channel,$(PLM_CHANNEL)/depth$*/rtl/plm_channel.f,$(PLM_CHANNEL)/depth$*/rtl,$(PLM_CHANNEL_SDC),$(PLM_CHANNEL)/depth$*/synth)

# the floorplan check must fail on its bad case, on exactly the expected items
CHECK_FLOORPLAN_CASE := tests/cases/check_floorplan
.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(BUILD)/tests
	@$(call openroad_status,flow/common/check_floorplan.tcl,$(BUILD)/tests/check_floorplan.log,FLOW_CONFIG=$(CHECK_FLOORPLAN_CASE)/config.tcl FLOW_DEF=$(CHECK_FLOORPLAN_CASE)/bad.def FLOW_TARGETS=$(CHECK_FLOORPLAN_CASE)/targets.tcl) \
		&& { echo "the floorplan check passed its bad case"; exit 1; } || true
	@grep -oE '^FAIL [^:]+' $(BUILD)/tests/check_floorplan.log | sort > $(BUILD)/tests/check_floorplan.found
	@sort $(CHECK_FLOORPLAN_CASE)/expected.txt | diff - $(BUILD)/tests/check_floorplan.found \
		&& echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }
