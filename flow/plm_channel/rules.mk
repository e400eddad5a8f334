# plm_channel: synthesis, floorplan, placement, clock trees, routing, views and checks

PLM_CHANNEL := $(BUILD)/plm_channel
PLM_CHANNEL_LIST ?= rtl/plm_channel.f
PLM_CHANNEL_INCLUDE ?= rtl
PLM_CHANNEL_RTL = $(PLM_CHANNEL_LIST) $(call list_files,$(PLM_CHANNEL_LIST)) $(PLM_CHANNEL_INCLUDE)/plm_defines.vh
PLM_CHANNEL_SDC := constraints/plm_channel.func.sdc
PLM_CHANNEL_FLOW := flow/common/setup.tcl flow/plm_channel/config.tcl $(PLM_CHANNEL_SDC)

.PHONY: synth-plm_channel floorplan-plm_channel place-plm_channel views-plm_channel \
	picture-plm_channel check-floorplan-plm_channel early-plm_channel depths-plm_channel \
	cts-plm_channel grt-plm_channel route-plm_channel handoff-plm_channel picture-routed-plm_channel \
	gate-plm_channel test-flow-gate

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

# clock trees, then setup repair; both corners loaded for repair
PLM_CHANNEL_REPAIR := FLOW_CORNERS='SS FF'
$(PLM_CHANNEL)/cts.stamp: STAMP_FILES = $(PLM_CHANNEL)/place.def $(PLM_CHANNEL_FLOW) flow/common/cts.tcl flow/common/report.tcl
$(PLM_CHANNEL)/cts.stamp: $(PLM_CHANNEL)/place.odb
$(PLM_CHANNEL)/cts.odb: $(PLM_CHANNEL)/cts.stamp
	$(call pnr,plm_channel,cts,$(PLM_CHANNEL_REPAIR))
	@grep -E '^figure (setup_wns_SS|hold_wns_FF|utilization_pct)' $(PLM_CHANNEL)/cts.log

# global route, setup and hold repair on its wires
$(PLM_CHANNEL)/grt.stamp: STAMP_FILES = $(PLM_CHANNEL)/cts.def $(PLM_CHANNEL_FLOW) flow/common/grt.tcl flow/common/report.tcl
$(PLM_CHANNEL)/grt.stamp: $(PLM_CHANNEL)/cts.odb
$(PLM_CHANNEL)/grt.odb: $(PLM_CHANNEL)/grt.stamp
	$(call pnr,plm_channel,grt,$(PLM_CHANNEL_REPAIR))
	@grep -E '^figure (setup_wns_SS|hold_wns_FF|hold_buffer_area_pct|utilization_pct)' $(PLM_CHANNEL)/grt.log

# detailed route and fill
$(PLM_CHANNEL)/route.stamp: STAMP_FILES = $(PLM_CHANNEL)/grt.def $(PLM_CHANNEL_FLOW) flow/common/route.tcl flow/common/parasitics.tcl \
	flow/common/report.tcl
$(PLM_CHANNEL)/route.stamp: $(PLM_CHANNEL)/grt.odb
$(PLM_CHANNEL)/route.odb: $(PLM_CHANNEL)/route.stamp
	$(call pnr,plm_channel,route,$(PLM_CHANNEL_REPAIR))
	@grep -E '^figure (setup_wns_SS|hold_wns_FF)|violations' $(PLM_CHANNEL)/route.log | tail -4

cts-plm_channel: $(PLM_CHANNEL)/cts.odb
grt-plm_channel: $(PLM_CHANNEL)/grt.odb
route-plm_channel: $(PLM_CHANNEL)/route.odb

# hand-off views from the routed layout, one corner a session: abstract, netlist,
# DEF, Liberty and SPEF, then the GDS
PLM_CHANNEL_FINAL := $(PLM_CHANNEL)/final
PLM_CHANNEL_HANDOFF := $(addprefix $(PLM_CHANNEL_FINAL)/plm_channel,.lef .v .def .gds _ss.lib _tt.lib _ff.lib)

$(PLM_CHANNEL)/final.stamp: STAMP_FILES = $(PLM_CHANNEL)/route.def $(PLM_CHANNEL_FLOW) flow/common/final.tcl flow/common/parasitics.tcl
$(PLM_CHANNEL)/final.stamp: $(PLM_CHANNEL)/route.odb
$(PLM_CHANNEL_FINAL)/plm_channel.lef: $(PLM_CHANNEL)/final.stamp
	$(call pnr,plm_channel,final,FLOW_CORNER=SS FLOW_VIEW_LEF=1,final_ss)
$(PLM_CHANNEL_FINAL)/plm_channel.v $(PLM_CHANNEL_FINAL)/plm_channel.def $(PLM_CHANNEL_FINAL)/plm_channel_ss.lib: \
	$(PLM_CHANNEL_FINAL)/plm_channel.lef
	@test -f $@
$(PLM_CHANNEL_FINAL)/plm_channel_tt.lib: $(PLM_CHANNEL)/final.stamp
	$(call pnr,plm_channel,final,FLOW_CORNER=TT,final_tt)
$(PLM_CHANNEL_FINAL)/plm_channel_ff.lib: $(PLM_CHANNEL)/final.stamp
	$(call pnr,plm_channel,final,FLOW_CORNER=FF,final_ff)

# The cells' layouts come from the kit's GDS of each threshold voltage that the
# layout uses (the config's cell_vts).
$(PLM_CHANNEL_FINAL)/plm_channel.gds: $(PLM_CHANNEL_FINAL)/plm_channel.def flow/common/gds.py
	FLOW_VTS='L R SL' python3 flow/common/gds.py $< $@ > $(PLM_CHANNEL)/gds.log 2>&1 || { tail -5 $(PLM_CHANNEL)/gds.log; exit 1; }
	@grep '^gds:' $(PLM_CHANNEL)/gds.log

handoff-plm_channel: $(PLM_CHANNEL_HANDOFF)
	cp $(PLM_CHANNEL_SDC) constraints/plm_channel.shift.sdc $(PLM_CHANNEL_FINAL)/
	@ls $(PLM_CHANNEL_FINAL)

# picture of the routed partition
picture-routed-plm_channel: $(PLM_CHANNEL_FINAL)/plm_channel.def
	$(call openroad,flow/common/picture.tcl,$(PLM_CHANNEL)/picture_routed.log,FLOW_LEVEL=plm_channel FLOW_BUILD=$(PLM_CHANNEL_FINAL) FLOW_STAGE=plm_channel FLOW_IMAGE=doc/images/plm_channel_routed.png)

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

# flow gate on the routed partition, in each mode at SS and FF, one corner a
# session: macros, supplies, routes, the router's check, constraints, and slack
# against the list of open items
PLM_CHANNEL_GATE = FLOW_LEVEL=plm_channel FLOW_NAME=plm_channel FLOW_DEF=$(PLM_CHANNEL_FINAL)/plm_channel.def \
	FLOW_DRC=$(PLM_CHANNEL)/route_drc.rpt FLOW_PENDING='tb/pending signoff/pending'
PLM_CHANNEL_GATE_RUNS := func/SS func/FF shift/SS shift/FF
gate-plm_channel: $(PLM_CHANNEL_FINAL)/plm_channel.def $(PLM_CHANNEL_FINAL)/plm_channel_ff.lib
	@fail=0; for run in $(PLM_CHANNEL_GATE_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; log=$(PLM_CHANNEL)/gate_$${mode}_$$corner.log; \
		spef=$(PLM_CHANNEL_FINAL)/plm_channel_$$(echo $$corner | tr A-Z a-z).spef; \
		$(call pnr_status,flow/common/flow_gate.tcl,$$log,$(PLM_CHANNEL_GATE) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SDC=constraints/plm_channel.$$mode.sdc FLOW_SPEF=$$spef) \
			|| fail=1; grep -E '^(pass|FAIL|gate)' $$log | sed "s|^|$$run: |"; \
	done; exit $$fail

# the gate must fail on its bad case, on exactly the expected items
FLOW_GATE_CASE := tests/cases/flow_gate
test-flow-gate:
	@mkdir -p $(BUILD)/tests
	@$(call pnr_status,flow/common/flow_gate.tcl,$(BUILD)/tests/flow_gate.log,FLOW_CONFIG=$(FLOW_GATE_CASE)/config.tcl FLOW_GATE_GROUPS=$(FLOW_GATE_CASE)/groups.tcl FLOW_NAME=gate_case FLOW_DEF=$(FLOW_GATE_CASE)/bad.def FLOW_SDC=$(FLOW_GATE_CASE)/bad.sdc FLOW_MODE=func FLOW_CORNER=SS FLOW_DRC=$(FLOW_GATE_CASE)/drc.rpt FLOW_PENDING=$(FLOW_GATE_CASE)/pending) \
		&& { echo "the flow gate passed its bad case"; exit 1; } || true
	@grep -oE '^FAIL [^:]+' $(BUILD)/tests/flow_gate.log | sort > $(BUILD)/tests/flow_gate.found
	@sort $(FLOW_GATE_CASE)/expected.txt | diff - $(BUILD)/tests/flow_gate.found \
		&& echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

# equivalence of the hand-off netlist with the RTL, scan held off
PLM_CHANNEL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
.PHONY: eq-plm_channel
eq-plm_channel: $(PLM_CHANNEL_FINAL)/plm_channel.v
	$(call equivalence,plm_channel,$(PLM_CHANNEL_LIST),$(PLM_CHANNEL_INCLUDE),$<,$(PLM_CHANNEL)/synth/stages,$(PLM_CHANNEL)/eq,$(PLM_CHANNEL_LIBS))

# the partition's part of the continuous-integration flow: routed layout and
# hand-off views, the flow gate in both modes, the gate's bad case, and the
# equivalence of the last netlist
.PHONY: ci-flow-plm_channel
ci-flow-plm_channel: handoff-plm_channel
	$(MAKE) --no-print-directory gate-plm_channel test-flow-gate eq-plm_channel
