# litija_plm: synthesis with the partition as a black box, floorplan, placement, global route

LITIJA_PLM := $(BUILD)/litija_plm
LITIJA_PLM_LIST ?= rtl/litija_plm.f
LITIJA_PLM_INCLUDE ?= rtl
LITIJA_PLM_SDC := constraints/litija_plm.func.sdc
# the partition's abstract and timing views from its routed layout
LITIJA_PLM_VIEWS ?= $(BUILD)/plm_channel/final
LITIJA_PLM_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
# the layout tool's own settings for the top, read by every stage
LITIJA_PLM_HOOK := tools/hooks/litija_plm.tcl
LITIJA_PLM_FLOW := flow/common/setup.tcl flow/litija_plm/config.tcl $(LITIJA_PLM_SDC) $(LITIJA_PLM_HOOK)
# The views are named in full, not found, and are prerequisites of the stages
# that read them, so that a parallel build from an empty folder waits for the
# partition and each stage's input sum is the same in every make run.
LITIJA_PLM_PARTITION := $(LITIJA_PLM_VIEWS)/plm_channel.lef $(LITIJA_PLM_VIEWS)/plm_channel_ss.lib
LITIJA_PLM_PARTITION_LIBS := $(addprefix $(LITIJA_PLM_VIEWS)/plm_channel_,ss.lib tt.lib ff.lib)
LITIJA_PLM_STAGE := FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS) FLOW_HOOK=$(LITIJA_PLM_HOOK)

.PHONY: synth-litija_plm floorplan-litija_plm place-litija_plm route-check-litija_plm \
	cts-litija_plm grt-litija_plm route-litija_plm picture-litija_plm picture-cts-litija_plm picture-routed-litija_plm check-floorplan-litija_plm \
	early-litija_plm timing-litija_plm

synth-litija_plm: $(LITIJA_PLM)/synth/litija_plm.v
floorplan-litija_plm: $(LITIJA_PLM)/floorplan.odb
place-litija_plm: $(LITIJA_PLM)/place.odb
route-check-litija_plm: $(LITIJA_PLM)/cuts.rpt
cts-litija_plm: $(LITIJA_PLM)/cts.odb
grt-litija_plm: $(LITIJA_PLM)/grt.odb
route-litija_plm: $(LITIJA_PLM)/route.odb

# synthesis
# The partition is read as a stub with its ports alone, marked as a black box,
# in place of its RTL, so that the top's cells are counted alone.
$(LITIJA_PLM)/plm_channel_stub.v: $(LITIJA_PLM_INCLUDE)/plm_channel.v
	@mkdir -p $(@D)
	{ echo '`include "plm_defines.vh"'; echo '(* blackbox *)'; \
	  sed -n '/^module plm_channel/,/^);/p' $<; echo 'endmodule'; } > $@

$(LITIJA_PLM)/synth_files.f: $(LITIJA_PLM_LIST) $(LITIJA_PLM)/plm_channel_stub.v
	for file in $(filter-out %/plm_channel.v plm_channel.v,$(call list_files,$(LITIJA_PLM_LIST))); do echo $$file; done > $@
	echo $(LITIJA_PLM)/plm_channel_stub.v >> $@

$(LITIJA_PLM)/synth.stamp: STAMP_FILES = $(LITIJA_PLM_LIST) $(call list_files,$(LITIJA_PLM_LIST)) \
	$(LITIJA_PLM_INCLUDE)/plm_defines.vh tools/synth.tcl $(LITIJA_PLM_SDC)
$(LITIJA_PLM)/synth/litija_plm.v: $(LITIJA_PLM)/synth.stamp $(LITIJA_PLM)/synth_files.f
	$(call synth,litija_plm,$(LITIJA_PLM)/synth_files.f,$(LITIJA_PLM_INCLUDE),$(LITIJA_PLM_SDC),$(LITIJA_PLM)/synth,$(LITIJA_PLM_SRAM_LIBS))
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(LITIJA_PLM)/synth/synth.log

# floorplan: partitions, bank row, pins, taps, grid and scan flops
$(LITIJA_PLM)/floorplan.stamp: STAMP_FILES = $(LITIJA_PLM)/synth/litija_plm.v $(LITIJA_PLM_PARTITION) \
	$(LITIJA_PLM_FLOW) flow/litija_plm/floorplan.tcl flow/litija_plm/power.tcl flow/common/pins.tcl flow/common/scan.tcl
$(LITIJA_PLM)/floorplan.stamp: $(LITIJA_PLM)/synth/litija_plm.v $(LITIJA_PLM_PARTITION)
$(LITIJA_PLM)/floorplan.odb: $(LITIJA_PLM)/floorplan.stamp
	$(call pnr,litija_plm,../litija_plm/floorplan,$(LITIJA_PLM_STAGE))
	@grep -E '^(floorplan|scan):' $(LITIJA_PLM)/floorplan.log

# placement, chains and repair
$(LITIJA_PLM)/place.stamp: STAMP_FILES = $(LITIJA_PLM)/floorplan.def $(LITIJA_PLM_FLOW) \
	flow/litija_plm/place.tcl flow/common/scan.tcl
$(LITIJA_PLM)/place.stamp: $(LITIJA_PLM)/floorplan.odb
$(LITIJA_PLM)/place.odb: $(LITIJA_PLM)/place.stamp
	$(call pnr,litija_plm,../litija_plm/place,$(LITIJA_PLM_STAGE))
	@grep -E '^(worst slack|tns|Design area)' $(LITIJA_PLM)/place.log

# global route: overflow, wires at each link cut, congestion map
$(LITIJA_PLM)/route_check.stamp: STAMP_FILES = $(LITIJA_PLM)/place.def $(LITIJA_PLM_FLOW) flow/litija_plm/route_check.tcl
$(LITIJA_PLM)/route_check.stamp: $(LITIJA_PLM)/place.odb
$(LITIJA_PLM)/cuts.rpt: $(LITIJA_PLM)/route_check.stamp
	$(call pnr,litija_plm,../litija_plm/route_check,$(LITIJA_PLM_STAGE))
	python3 flow/litija_plm/congestion_png.py $(LITIJA_PLM)/congestion.csv $(LITIJA_PLM)/congestion.png
	@cat $@

# clock tree and repair, with the partition's SS and FF views in one session
LITIJA_PLM_CORNERS := FLOW_CORNERS="SS FF" $(LITIJA_PLM_STAGE)
$(LITIJA_PLM)/cts.stamp: STAMP_FILES = $(LITIJA_PLM)/place.def $(LITIJA_PLM_FLOW) $(LITIJA_PLM_PARTITION_LIBS) \
	flow/litija_plm/cts.tcl flow/litija_plm/clocks.tcl flow/common/report.tcl
$(LITIJA_PLM)/cts.stamp: $(LITIJA_PLM)/place.odb $(LITIJA_PLM_PARTITION_LIBS)
$(LITIJA_PLM)/cts.odb: $(LITIJA_PLM)/cts.stamp
	$(call pnr,litija_plm,../litija_plm/cts,$(LITIJA_PLM_CORNERS))
	@grep -E '^figure ' $(LITIJA_PLM)/cts.log

# global route and repair after the tree
$(LITIJA_PLM)/grt.stamp: STAMP_FILES = $(LITIJA_PLM)/cts.def $(LITIJA_PLM_FLOW) flow/litija_plm/grt.tcl flow/litija_plm/clocks.tcl
$(LITIJA_PLM)/grt.stamp: $(LITIJA_PLM)/cts.odb
$(LITIJA_PLM)/grt.odb: $(LITIJA_PLM)/grt.stamp
	$(call pnr,litija_plm,../litija_plm/grt,$(LITIJA_PLM_CORNERS))
	@grep -E '^figure ' $(LITIJA_PLM)/grt.log

# detailed route
$(LITIJA_PLM)/route.stamp: STAMP_FILES = $(LITIJA_PLM)/grt.def $(LITIJA_PLM_FLOW) flow/litija_plm/route.tcl
$(LITIJA_PLM)/route.stamp: $(LITIJA_PLM)/grt.odb
$(LITIJA_PLM)/route.odb: $(LITIJA_PLM)/route.stamp
	$(call pnr,litija_plm,../litija_plm/route,$(LITIJA_PLM_CORNERS))
	@grep -E '^figure ' $(LITIJA_PLM)/route.log

# ECO on the routed top: setup and hold repair on the extracted wires with the
# changed nets routed again, then Vt recovery
$(LITIJA_PLM)/eco.stamp: STAMP_FILES = $(LITIJA_PLM)/route.def $(LITIJA_PLM_FLOW) flow/litija_plm/eco.tcl flow/common/parasitics.tcl \
	flow/litija_plm/clocks.tcl flow/common/report.tcl
$(LITIJA_PLM)/eco.stamp: $(LITIJA_PLM)/route.odb
$(LITIJA_PLM)/eco.odb: $(LITIJA_PLM)/eco.stamp
	$(call pnr,litija_plm,../litija_plm/eco,$(LITIJA_PLM_CORNERS))
	@grep -E '^(eco:|figure (setup_wns|hold_wns|slvt|own_))' $(LITIJA_PLM)/eco.log
.PHONY: eco-litija_plm
eco-litija_plm: $(LITIJA_PLM)/eco.odb

# hold ECO on the routed top, timed on OpenROAD's extraction of the ECO's DEF
# (the sign-off's extractor), with the changed nets routed again
$(LITIJA_PLM)/eco_rcx.stamp: STAMP_FILES = $(LITIJA_PLM)/eco.def flow/litija_plm/config.tcl flow/litija_plm/rcx.tcl $(LITIJA_PLM_VIEWS)/plm_channel.lef
$(LITIJA_PLM)/eco_rcx.stamp: $(LITIJA_PLM)/eco.odb
$(LITIJA_PLM)/eco_rcx.spef: $(LITIJA_PLM)/eco_rcx.stamp
	$(call openroad,flow/litija_plm/rcx.tcl,$(LITIJA_PLM)/eco_rcx.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM) FLOW_STAGE=eco FLOW_SPEF=$@ FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS))
	@grep '^rcx:' $(LITIJA_PLM)/eco_rcx.log
$(LITIJA_PLM)/hold.stamp: STAMP_FILES = $(LITIJA_PLM)/eco.def $(LITIJA_PLM)/eco_rcx.stamp $(LITIJA_PLM_FLOW) flow/litija_plm/hold.tcl \
	flow/common/parasitics.tcl flow/litija_plm/clocks.tcl flow/common/report.tcl
$(LITIJA_PLM)/hold.stamp: $(LITIJA_PLM)/eco_rcx.spef
$(LITIJA_PLM)/hold.odb: $(LITIJA_PLM)/hold.stamp
	$(call pnr,litija_plm,../litija_plm/hold,FLOW_SPEF=$(LITIJA_PLM)/eco_rcx.spef $(LITIJA_PLM_CORNERS))
	@grep -E '^(hold:|figure (setup_wns|hold_wns|slvt|own_))' $(LITIJA_PLM)/hold.log
.PHONY: hold-litija_plm
hold-litija_plm: $(LITIJA_PLM)/hold.odb

# hand-off from the routed top: netlist and DEF, the sign-off's extraction of
# that DEF, then a timing view a corner, each in a session of its own, with the
# abstract from the slow corner's, and the GDS with the partitions merged
LITIJA_PLM_FINAL := $(LITIJA_PLM)/final
LITIJA_PLM_HANDOFF := $(addprefix $(LITIJA_PLM_FINAL)/litija_plm,.v .def .gds .spef .lef _ss.lib _tt.lib _ff.lib)
.PHONY: final-litija_plm views-litija_plm handoff-litija_plm

$(LITIJA_PLM)/final.stamp: STAMP_FILES = $(LITIJA_PLM)/hold.def $(LITIJA_PLM_FLOW) flow/litija_plm/final.tcl
$(LITIJA_PLM)/final.stamp: $(LITIJA_PLM)/hold.odb
$(LITIJA_PLM_FINAL)/litija_plm.v: $(LITIJA_PLM)/final.stamp
	$(call pnr,litija_plm,../litija_plm/final,$(LITIJA_PLM_STAGE))
$(LITIJA_PLM_FINAL)/litija_plm.def: $(LITIJA_PLM_FINAL)/litija_plm.v
	@test -f $@

# The kit has one set of extraction rules, so one file serves every corner.
$(LITIJA_PLM)/final_rcx.stamp: STAMP_FILES = $(LITIJA_PLM_FINAL)/litija_plm.def flow/litija_plm/config.tcl flow/litija_plm/rcx.tcl \
	$(LITIJA_PLM_VIEWS)/plm_channel.lef
$(LITIJA_PLM)/final_rcx.stamp: $(LITIJA_PLM_FINAL)/litija_plm.def
$(LITIJA_PLM_FINAL)/litija_plm.spef: $(LITIJA_PLM)/final_rcx.stamp
	$(call openroad,flow/litija_plm/rcx.tcl,$(LITIJA_PLM)/final_rcx.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM_FINAL) \
		FLOW_STAGE=litija_plm FLOW_SPEF=$@ FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS))
	@grep '^rcx:' $(LITIJA_PLM)/final_rcx.log

$(LITIJA_PLM)/views.stamp: STAMP_FILES = $(LITIJA_PLM_FINAL)/litija_plm.def $(LITIJA_PLM)/final_rcx.stamp $(LITIJA_PLM_FLOW) \
	$(LITIJA_PLM_PARTITION_LIBS) flow/litija_plm/views.tcl flow/litija_plm/clocks.tcl
$(LITIJA_PLM)/views.stamp: $(LITIJA_PLM_FINAL)/litija_plm.spef $(LITIJA_PLM_PARTITION_LIBS)
$(LITIJA_PLM_FINAL)/litija_plm.lef: $(LITIJA_PLM)/views.stamp
	$(call pnr,litija_plm,../litija_plm/views,FLOW_CORNER=SS FLOW_VIEW_LEF=1 $(LITIJA_PLM_STAGE),views_ss)
$(LITIJA_PLM_FINAL)/litija_plm_ss.lib: $(LITIJA_PLM_FINAL)/litija_plm.lef
	@test -f $@
$(LITIJA_PLM_FINAL)/litija_plm_tt.lib: $(LITIJA_PLM)/views.stamp
	$(call pnr,litija_plm,../litija_plm/views,FLOW_CORNER=TT $(LITIJA_PLM_STAGE),views_tt)
$(LITIJA_PLM_FINAL)/litija_plm_ff.lib: $(LITIJA_PLM)/views.stamp
	$(call pnr,litija_plm,../litija_plm/views,FLOW_CORNER=FF $(LITIJA_PLM_STAGE),views_ff)

# The kit's SRAMs have no layout, so they stay empty cells (black boxes).
$(LITIJA_PLM_FINAL)/litija_plm.gds: $(LITIJA_PLM_FINAL)/litija_plm.def $(LITIJA_PLM_VIEWS)/plm_channel.gds
	FLOW_VTS='L R SL' FLOW_MACRO_GDS=$(LITIJA_PLM_VIEWS)/plm_channel.gds FLOW_GDS_EMPTY='fakeram*' \
	FLOW_MACRO_LEFS='$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(abspath $(LITIJA_PLM_VIEWS)/plm_channel.lef)' \
	python3 flow/common/gds.py $< $@ > $(LITIJA_PLM)/gds.log 2>&1 || { tail -5 $(LITIJA_PLM)/gds.log; exit 1; }
	@grep '^gds:' $(LITIJA_PLM)/gds.log

final-litija_plm: $(LITIJA_PLM_FINAL)/litija_plm.v
views-litija_plm: $(LITIJA_PLM_FINAL)/litija_plm.lef $(LITIJA_PLM_FINAL)/litija_plm_tt.lib $(LITIJA_PLM_FINAL)/litija_plm_ff.lib
handoff-litija_plm: $(LITIJA_PLM_HANDOFF)
	cp $(LITIJA_PLM_SDC) constraints/litija_plm.shift.sdc $(LITIJA_PLM_FINAL)/
	@ls $(LITIJA_PLM_FINAL)

# flow gate on the routed top, in each mode at SS, TT and FF as the sign-off
# times it, one corner a session, with the partition's timing view of that
# corner and the top's groups of ends
LITIJA_PLM_GATE = FLOW_LEVEL=litija_plm FLOW_NAME=litija_plm FLOW_DEF=$(LITIJA_PLM_FINAL)/litija_plm.def \
	FLOW_DRC=$(LITIJA_PLM)/hold_drc.rpt FLOW_PENDING='tb/pending signoff/pending' FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS) \
	FLOW_GATE_GROUPS=flow/litija_plm/gate_groups.tcl
LITIJA_PLM_GATE_RUNS := func/SS func/TT func/FF shift/SS shift/TT shift/FF
.PHONY: gate-litija_plm
gate-litija_plm: $(LITIJA_PLM_FINAL)/litija_plm.def $(LITIJA_PLM_FINAL)/litija_plm.spef
	@fail=0; for run in $(LITIJA_PLM_GATE_RUNS); do \
		mode=$${run%/*}; corner=$${run#*/}; log=$(LITIJA_PLM)/gate_$${mode}_$$corner.log; \
		$(call pnr_status,flow/common/flow_gate.tcl,$$log,$(LITIJA_PLM_GATE) FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SDC=constraints/litija_plm.$$mode.sdc FLOW_SPEF=$(LITIJA_PLM_FINAL)/litija_plm.spef) \
			|| fail=1; grep -E '^(pass|FAIL|gate)' $$log | sed "s|^|$$run: |"; \
	done; exit $$fail

# sign-off's timing, electrical and clock checks on the routed layout
timing-litija_plm: $(LITIJA_PLM)/route.odb
	signoff run signoff/litija_plm.toml --only slack,electrical,clocks --out $(BUILD)/signoff/litija_plm-timing

# pictures of the placed top, its congestion and its clock tree, shrunk to
# about 1,600 pixels across
picture-litija_plm: $(LITIJA_PLM)/place.odb $(LITIJA_PLM)/cuts.rpt
	$(call openroad,flow/litija_plm/picture.tcl,$(LITIJA_PLM)/picture.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM) FLOW_STAGE=place FLOW_IMAGE=$(LITIJA_PLM)/place.png FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS))
	python3 flow/litija_plm/shrink_png.py $(LITIJA_PLM)/place.png doc/images/litija_plm_placed.png 4
	cp $(LITIJA_PLM)/congestion.png doc/images/litija_plm_congestion.png

picture-cts-litija_plm: $(LITIJA_PLM)/cts.odb
	$(call openroad,flow/litija_plm/picture.tcl,$(LITIJA_PLM)/picture_cts.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM) FLOW_STAGE=cts FLOW_IMAGE=$(LITIJA_PLM)/cts.png FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS))
	python3 flow/litija_plm/shrink_png.py $(LITIJA_PLM)/cts.png doc/images/litija_plm_cts.png 4

picture-routed-litija_plm: $(LITIJA_PLM_FINAL)/litija_plm.def
	$(call openroad,flow/litija_plm/picture.tcl,$(LITIJA_PLM)/picture_routed.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM_FINAL) FLOW_STAGE=litija_plm FLOW_IMAGE=$(LITIJA_PLM)/routed.png FLOW_PARTITION_VIEWS=$(LITIJA_PLM_VIEWS))
	python3 flow/litija_plm/shrink_png.py $(LITIJA_PLM)/routed.png doc/images/litija_plm_routed.png 4

# floorplan and scan targets
check-floorplan-litija_plm: $(LITIJA_PLM)/place.odb
	$(call openroad_status,flow/common/check_floorplan.tcl,$(LITIJA_PLM)/check_floorplan.log,FLOW_LEVEL=litija_plm FLOW_BUILD=$(LITIJA_PLM) FLOW_DEF=$(LITIJA_PLM)/place.def FLOW_TARGETS=flow/litija_plm/targets.tcl) ; \
	status=$$?; grep -E '^(pass|FAIL|check)' $(LITIJA_PLM)/check_floorplan.log; exit $$status

# constraints and taps on the placed layout
early-litija_plm: $(LITIJA_PLM)/place.odb
	signoff run signoff/litija_plm.toml --early $(LITIJA_PLM)/place.def
