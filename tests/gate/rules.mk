# Gate-level runs of our own: a scan shift through every chain, and the control
# outputs after reset in four states, at both levels

GATE_DIR ?= $(BUILD)/gatesim
GATE_CHANNEL_NETLIST ?= $(BUILD)/plm_channel/final/plm_channel.v
GATE_TOP_NETLIST ?= $(BUILD)/litija_plm/final/litija_plm.v

# kit cell models, and our SRAM models, which the top needs
GATE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS := $(addprefix $(GATE_CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
GATE_MACROS := tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v

# $(call gate_run,NAME,PASS_LINE,TESTBENCH_FILES,TESTBENCH_TOP,NETLISTS[,TRACE])
# prints one line for each fault and a last line that starts with pass or FAIL
gate_run = GATE_FILES='$(GATE_CELLS) $(GATE_MACROS)' TRACE='$(6)' \
	SIMULATE='$(call gate_sim,$(GATE_DIR)/$(1)/sim.f,$(4),1)' \
	sh tests/gate/run.sh $(GATE_DIR)/$(1) '$(2)' '$(3)' $(5)

GATE_SCAN := tests/gate/scan_shift.sv
GATE_X := tests/gate/x_watch.sv

.PHONY: gate-sim scan-shift scan-shift-plm_channel scan-shift-litija_plm \
	x-check x-check-plm_channel x-check-litija_plm test-scan-shift test-x-check

gate-sim: scan-shift x-check
scan-shift: scan-shift-plm_channel scan-shift-litija_plm
x-check: x-check-plm_channel x-check-litija_plm

# scan shift, with scan_en high and every clock port on scan_clk
scan-shift-plm_channel:
	@$(call gate_run,scan_shift_plm_channel,SCAN PASS,$(GATE_SCAN) tests/gate/scan_channel_tb.sv,scan_channel_tb,$(GATE_CHANNEL_NETLIST),plm_channel 8)

scan-shift-litija_plm:
	@$(call gate_run,scan_shift_litija_plm,SCAN PASS,$(GATE_SCAN) tests/gate/scan_top_tb.sv,scan_top_tb,$(GATE_TOP_NETLIST) $(GATE_CHANNEL_NETLIST),litija_plm 28)

# control outputs from an unknown start through reset and 300 core cycles
x-check-plm_channel:
	@$(call gate_run,x_check_plm_channel,XCHECK PASS,$(GATE_X) tests/gate/x_channel_tb.sv,x_channel_tb,$(GATE_CHANNEL_NETLIST))

x-check-litija_plm:
	@$(call gate_run,x_check_litija_plm,XCHECK PASS,$(GATE_X) tests/gate/x_top_tb.sv,x_top_tb,$(GATE_TOP_NETLIST) $(GATE_CHANNEL_NETLIST))

# Each check must fail on its bad case, on exactly the expected items. The bad
# netlists are edited copies of the partition's, made afresh for each run.
# $(call gate_case,NAME,CASE_DIR) compares the run's FAIL items with the case's
gate_case = grep -oE '^FAIL [^:]+' $(GATE_DIR)/cases/$(1).log | sort > $(GATE_DIR)/cases/$(1).found; \
	sort $(2)/expected.txt | diff - $(GATE_DIR)/cases/$(1).found \
	&& echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }

SCAN_SHIFT_CASE := tests/cases/scan_shift
test-scan-shift:
	@mkdir -p $(GATE_DIR)/cases
	@python3 tests/gate/edit_netlist.py --top plm_channel --out $(GATE_DIR)/cases/scan_broken.v \
		$$(cat $(SCAN_SHIFT_CASE)/edit.txt) $(GATE_CHANNEL_NETLIST) || exit 1
	@$(call gate_run,scan_shift_case,SCAN PASS,$(GATE_SCAN) tests/gate/scan_channel_tb.sv,scan_channel_tb,$(GATE_DIR)/cases/scan_broken.v,plm_channel 8) \
		> $(GATE_DIR)/cases/scan_shift.log && { echo "the scan shift passed its bad case"; exit 1; } || true
	@$(call gate_case,scan_shift,$(SCAN_SHIFT_CASE))

X_CHECK_CASE := tests/cases/x_check
test-x-check:
	@mkdir -p $(GATE_DIR)/cases
	@python3 tests/gate/edit_netlist.py --top plm_channel --out $(GATE_DIR)/cases/x_unreset.v \
		$$(cat $(X_CHECK_CASE)/edit.txt) $(GATE_CHANNEL_NETLIST) || exit 1
	@$(call gate_run,x_check_case,XCHECK PASS,$(GATE_X) tests/gate/x_channel_tb.sv,x_channel_tb,$(GATE_DIR)/cases/x_unreset.v) \
		> $(GATE_DIR)/cases/x_check.log && { echo "the X check passed its bad case"; exit 1; } || true
	@$(call gate_case,x_check,$(X_CHECK_CASE))
