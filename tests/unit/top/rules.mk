# Unit tests of the top's RTL: make unit-top (Verilator), make unit-top-sim (four-state)

UNIT_TOP_DIR := $(BUILD)/rtl_top/unit
UNIT_TOP_FILES := tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v \
	tests/unit/top/icg_model.sv tests/unit/top/ctrl_model.sv tests/unit/top/grant_check.sv \
	tests/unit/top/smoke_tb.sv
UNIT_TOP_RUNS := smoke stream errors twobad race chreset corereset backpressure random lend

.PHONY: unit-top unit-top-sim lint-top

lint-top:
	verilator --lint-only -Wall -Irtl --top-module litija_plm -f rtl/litija_plm.f tb/models/fakeram_256x128.v \
		tb/models/fakeram7_128x64.v tests/unit/top/icg_model.sv tests/unit/top/lint.vlt

$(UNIT_TOP_DIR)/obj/Vsmoke_tb: $(call list_files,rtl/litija_plm.f) rtl/plm_defines.vh $(UNIT_TOP_FILES) tests/unit/top/rules.mk
	mkdir -p $(UNIT_TOP_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TOOL_THREADS) --top-module smoke_tb \
		-f rtl/litija_plm.f $(UNIT_TOP_FILES) --Mdir $(UNIT_TOP_DIR)/obj > $(UNIT_TOP_DIR)/build.log 2>&1 \
		|| { tail -20 $(UNIT_TOP_DIR)/build.log; exit 1; }

# A run passes when its last BENCH line says PASS and nothing else failed.
unit_top_verdict = if grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '^exit status' $(1) \
	|| [ "$$(grep BENCH $(1) | tail -1)" != "BENCH PASS" ]; then \
	echo "FAIL $(2) ($(1))"; fail=1; else echo "pass $(2) $$(grep -h '^smoke: .*per 1000' $(1))"; fi

unit-top: lint-top $(UNIT_TOP_DIR)/obj/Vsmoke_tb
	@fail=0; for run in $(UNIT_TOP_RUNS); do \
		$(UNIT_TOP_DIR)/obj/Vsmoke_tb +$$run > $(UNIT_TOP_DIR)/$$run.log 2>&1 || echo "exit status $$?" >> $(UNIT_TOP_DIR)/$$run.log; \
		$(call unit_top_verdict,$(UNIT_TOP_DIR)/$$run.log,$$run); \
	done; exit $$fail

$(UNIT_TOP_DIR)/unit.f: rtl/litija_plm.f tests/unit/top/rules.mk FORCE
	@mkdir -p $(UNIT_TOP_DIR)
	{ cat rtl/litija_plm.f; for f in $(UNIT_TOP_FILES); do echo $$f; done; } > $@

unit-top-sim: $(UNIT_TOP_DIR)/unit.f
	@fail=0; for run in $(UNIT_TOP_RUNS); do \
		$(call sim,$(UNIT_TOP_DIR)/unit.f,smoke_tb,1,+$$run) > $(UNIT_TOP_DIR)/sim_$$run.log 2>&1 \
			|| echo "exit status $$?" >> $(UNIT_TOP_DIR)/sim_$$run.log; \
		$(call unit_top_verdict,$(UNIT_TOP_DIR)/sim_$$run.log,$$run); \
	done; exit $$fail
