# Tools of the flow and how they are called

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQ       ?= eqcheck
OPENROAD ?= openroad

# Every tool run takes this many threads, whatever THREADS says, because up to
# eight jobs share the machine.
TOOL_THREADS := 4

export FLOW_HOME ?= /opt/orfs/flow

# synthesis
# $(call synth,TOP,FILE_LIST,INCLUDE_DIR,SDC,OUT_DIR[,MACRO_LIBS])
synth = mkdir -p $(5) && \
	SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_INCLUDE=$(3) SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
	$(if $(6),SYNTH_MACRO_LIBS='$(6)') SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	|| { tail -20 $(5)/synth.log; exit 1; }

# place and route, one stage a run
# $(call pnr,LEVEL,STAGE[,VARS[,LOG]]) runs flow/common/STAGE.tcl on build/LEVEL
# and logs to build/LEVEL/LOG.log (default STAGE.log)
pnr = mkdir -p $(BUILD)/$(1) && \
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) $(3) \
	$(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(BUILD)/$(1)/$(or $(4),$(2)).log \
	flow/common/$(2).tcl > /dev/null 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/$(or $(4),$(2)).log; exit 1; }

# a script of the project's own in the layout tool, such as the flow gate
# $(call pnr_status,SCRIPT,LOG[,VARS]) only returns its status
pnr_status = $(3) $(PNR) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1

# plain OpenROAD, for what reads a DEF (pictures, checks)
# $(call openroad,SCRIPT,LOG[,VARS]) stops the recipe on a failure;
# $(call openroad_status,...) only returns it
openroad_status = $(3) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null 2>&1
openroad = $(openroad_status) || { tail -30 $(2); exit 1; }

# simulation, four-state
# $(call sim,FILE_LIST,TOP,SEED[,PLUSARGS])
sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# equivalence of a level's last netlist with its RTL, scan held off
# $(call equivalence,TOP,FILE_LIST,INCLUDE_DIR,NETLIST,HINTS,WORK_DIR,LIBRARIES)
# The checker runs in the real folder of WORK_DIR, with its inputs one folder
# below (tools/eq/run.sh).
equivalence = EQ=$(EQ) sh tools/eq/run.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7)

# content stamps
# A stage depends on its stamp, which holds the sha256 of the contents of the
# stage's inputs and settings and is rewritten only when that sum changes. A
# touched file or a fresh checkout then redoes nothing, and an edit anywhere in
# the inputs redoes the stage and, through its outputs, those after it. Give a
# stamp its inputs as target variables: STAMP_FILES and STAMP_SETTINGS.
.PHONY: FORCE
FORCE:
.PRECIOUS: %.stamp

%.stamp: FORCE
	@mkdir -p $(@D)
	@for f in $(STAMP_FILES); do [ -f "$$f" ] || { echo "missing input $$f for $@"; exit 1; }; done
	@sum=$$( { for f in $(STAMP_FILES); do echo "$$f"; cat "$$f"; done; echo '$(STAMP_SETTINGS)'; } \
		| sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs changed: $@"; fi

# files of a Verilog file list, comments and options left out; a path that is not
# found from the project's root counts from the list's folder
# $(call list_files,FILE_LIST)
list_files = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^[[:space:]]*[-+]/d' $(1) 2>/dev/null | \
	while read -r f; do [ -z "$$f" ] || { [ -e "$$f" ] && echo "$$f" || echo "$(dir $(1))$$f"; }; done)

# gate-level simulation, four-state, with the cells' timing off
# $(call gate_sim,FILE_LIST,TOP,SEED[,PLUSARGS])
gate_sim = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
	-f $(1) --top $(2) --seed $(3) $(4)
