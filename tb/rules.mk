# top-level testbench, in Verilator and in the simulator

TB_DIR    := $(BUILD)/tb
TB_TOP    := plm_tb
TB_PERIOD := 0.7407
TB_SEED   ?= 1
TB_RUNS   := workload random collisions flush degraded config backpressure errors core_reset \
             channel_reset lock_full fix_order fix_order_shuffled fix_queue fix_queue_random error_order fixes
TB_FILES  := tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v model/plm_ref_model.sv \
             tb/plm_tb_pkg.sv tb/plm_ctrl_model.sv tb/plm_tb.sv
TB_RTL    := $(call list_files,rtl/litija_plm.f)
# kit cells that the RTL instantiates (the clock gate)
TB_CELLS  := tb/plm_cells.v

.PHONY: bench bench-build sim

bench-build: $(TB_DIR)/obj/V$(TB_TOP)

$(TB_DIR)/obj/V$(TB_TOP): $(TB_RTL) rtl/plm_defines.vh $(TB_FILES) $(TB_CELLS) tb/rules.mk
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Irtl \
		--top-module $(TB_TOP) -Mdir $(TB_DIR)/obj -j $(TOOL_THREADS) $(TB_RTL) $(TB_FILES) $(TB_CELLS) \
		> $(TB_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(TB_DIR)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and nothing failed.
tb_verdict = if grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e '^exit status' $(1) \
	|| [ "$$(grep -v -e '^- ' -e '^\s*$$' $(1) | tail -1)" != "BENCH PASS" ]; then \
	echo "FAIL $(2) ($(1))"; fail=1; else echo "pass $(2) $$(grep -h '^FIGURE' $(1) | tr '\n' ' ')"; fi

bench: bench-build
	@fail=0; for run in $(TB_RUNS); do \
		start=$$(date +%s%N); \
		./$(TB_DIR)/obj/V$(TB_TOP) +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $(TB_DIR)/$$run.log 2>&1; \
		awk "BEGIN { printf \"%6.1f s  \", ($$(date +%s%N) - $$start) / 1e9 }"; \
		$(call tb_verdict,$(TB_DIR)/$$run.log,$$run); \
	done; exit $$fail

$(TB_DIR)/bench.f: rtl/litija_plm.f tb/rules.mk FORCE
	@mkdir -p $(TB_DIR)
	{ cat rtl/litija_plm.f; for f in $(TB_FILES); do echo $$f; done; echo $(TB_CELLS); } > $@

sim: $(TB_DIR)/bench.f
	@fail=0; for run in $(TB_RUNS); do \
		start=$$(date +%s%N); \
		$(call sim,$(TB_DIR)/bench.f,$(TB_TOP),$(TB_SEED),+test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD)) \
			> $(TB_DIR)/sim_$$run.log 2>&1 || echo "exit status $$?" >> $(TB_DIR)/sim_$$run.log; \
		awk "BEGIN { printf \"%6.1f s  \", ($$(date +%s%N) - $$start) / 1e9 }"; \
		$(call tb_verdict,$(TB_DIR)/sim_$$run.log,$$run); \
	done; exit $$fail

# Builds the bench on a copy of the RTL at each line depth of $(1) and runs
# $(2) there.
define depth_bench
	@fail=0; for depth in $(1); do \
		dir=$(TB_DIR)/depth$$depth; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.v rtl/*.vh $$dir/rtl/; \
		sed -i "s/^\`define PLM_LINE_DEPTH .*/\`define PLM_LINE_DEPTH $$depth/" $$dir/rtl/plm_defines.vh; \
		grep -q "^\`define PLM_LINE_DEPTH $$depth\$$" $$dir/rtl/plm_defines.vh || { echo "FAIL depth $$depth: not set"; exit 1; }; \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I$$dir/rtl \
			--top-module $(TB_TOP) -Mdir $$dir/obj -j $(TOOL_THREADS) $(patsubst rtl/%,$$dir/rtl/%,$(TB_RTL)) \
			$(TB_FILES) $(TB_CELLS) > $$dir/build.log 2>&1 || { grep -m 20 '%Error' $$dir/build.log; exit 1; }; \
		for run in $(2); do \
			./$$dir/obj/V$(TB_TOP) +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD) > $$dir/$$run.log 2>&1; \
			printf 'depth %s: ' $$depth; $(call tb_verdict,$$dir/$$run.log,$$run); \
		done; \
	done; exit $$fail
endef

# The workload and random runs at each line depth (review finding R4). A
# rate below the run's floor fails the run; the rates are printed either way.
TB_DEPTHS := 2 3 4 5 6
.PHONY: bench-depths bench-depth2
bench-depths:
	$(call depth_bench,$(TB_DEPTHS),workload random)

# The runs of bad parity behind evictions at the smallest accepted depth,
# where the hold buffers fill soonest.
bench-depth2:
	$(call depth_bench,2,fix_order fix_order_shuffled fix_queue fix_queue_random)
