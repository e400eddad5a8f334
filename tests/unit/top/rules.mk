# Unit tests of the top's RTL: make unit-top

UNIT_TOP_DIR := $(BUILD)/rtl_top/unit
UNIT_TOP_FILES := tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v \
	tests/unit/top/icg_model.sv tests/unit/top/ctrl_model.sv tests/unit/top/smoke_tb.sv

.PHONY: unit-top

$(UNIT_TOP_DIR)/obj/Vsmoke_tb: $(call list_files,rtl/litija_plm.f) rtl/plm_defines.vh $(UNIT_TOP_FILES) tests/unit/top/rules.mk
	mkdir -p $(UNIT_TOP_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TOOL_THREADS) --top-module smoke_tb \
		-f rtl/litija_plm.f $(UNIT_TOP_FILES) --Mdir $(UNIT_TOP_DIR)/obj > $(UNIT_TOP_DIR)/build.log 2>&1 \
		|| { tail -20 $(UNIT_TOP_DIR)/build.log; exit 1; }

unit-top: $(UNIT_TOP_DIR)/obj/Vsmoke_tb
	$< | tee $(UNIT_TOP_DIR)/smoke.log | grep -E '^smoke|BENCH'
	tail -5 $(UNIT_TOP_DIR)/smoke.log | grep -q 'BENCH PASS'
