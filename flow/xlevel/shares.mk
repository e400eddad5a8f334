# per-level figures that the sign-off command does not measure

SHARES_OUT ?= $(BUILD)/shares
SHARES_PARTITION_DEF ?= $(BUILD)/plm_channel/final/plm_channel.def
SHARES_TOP_DEF ?= $(BUILD)/litija_plm/final/litija_plm.def
SHARES_PARTITION_VIEWS ?= $(BUILD)/plm_channel/final
SHARES_PARTITION_SIGNOFF ?= $(BUILD)/signoff/plm_channel
SHARES_TOP_SIGNOFF ?= $(BUILD)/signoff/litija_plm

.PHONY: shares-plm_channel shares-litija_plm shares-ir test-shares test-shares-ir

# utilization, hold buffers and SLVT cells of each routed level
shares-plm_channel: $(SHARES_PARTITION_DEF)
	@mkdir -p $(SHARES_OUT)
	@$(call openroad_status,flow/xlevel/shares.tcl,$(SHARES_OUT)/plm_channel.log,FLOW_LEVEL=plm_channel FLOW_DEF=$< FLOW_TARGETS=flow/plm_channel/targets.tcl); \
	status=$$?; grep -E ' (pass|FAIL)$$|^shares:' $(SHARES_OUT)/plm_channel.log; exit $$status

shares-litija_plm: $(SHARES_TOP_DEF)
	@mkdir -p $(SHARES_OUT)
	@$(call openroad_status,flow/xlevel/shares.tcl,$(SHARES_OUT)/litija_plm.log,FLOW_LEVEL=litija_plm FLOW_DEF=$< FLOW_PARTITION_VIEWS=$(SHARES_PARTITION_VIEWS)); \
	status=$$?; grep -E ' (pass|FAIL)$$|^shares:' $(SHARES_OUT)/litija_plm.log; exit $$status

# static IR drop of both levels added, from each level's sign-off run
shares-ir:
	python3 flow/xlevel/shares_ir.py --level plm_channel $(SHARES_PARTITION_SIGNOFF) signoff/plm_channel.limits.toml \
		--level litija_plm $(SHARES_TOP_SIGNOFF) signoff/litija_plm.limits.toml

# The shares check must fail on its bad case, on exactly the expected figures,
# and on a DEF that is not there.
SHARES_CASE := tests/cases/shares
test-shares:
	@mkdir -p $(BUILD)/tests
	@$(call openroad_status,flow/xlevel/shares.tcl,$(BUILD)/tests/shares.log,FLOW_LEVEL=case FLOW_CONFIG=$(SHARES_CASE)/config.tcl FLOW_DEF=$(SHARES_CASE)/bad.def FLOW_TARGETS=$(SHARES_CASE)/targets.tcl) \
		&& { echo "the shares check passed its bad case"; exit 1; } || true
	@awk '$$NF == "FAIL" {print $$1, $$2}' $(BUILD)/tests/shares.log | sort > $(BUILD)/tests/shares.found
	@sort $(SHARES_CASE)/expected.txt | diff - $(BUILD)/tests/shares.found \
		|| { echo "0 passed, 1 failed"; exit 1; }
	@$(call openroad_status,flow/xlevel/shares.tcl,$(BUILD)/tests/shares_missing.log,FLOW_LEVEL=case FLOW_CONFIG=$(SHARES_CASE)/config.tcl FLOW_DEF=$(SHARES_CASE)/missing.def) \
		&& { echo "the shares check passed without its DEF"; exit 1; } || true
	@grep -q '^shares: missing' $(BUILD)/tests/shares_missing.log \
		&& echo "2 passed, 0 failed" || { echo "1 passed, 1 failed"; exit 1; }

# The IR check must fail on its bad case, on exactly the expected rail, on an
# unparsed line and on a run folder that is not there.
SHARES_IR_CASE := tests/cases/shares_ir
SHARES_IR_TOP := --level top $(SHARES_IR_CASE)/top $(SHARES_IR_CASE)/top.limits.toml
test-shares-ir:
	@mkdir -p $(BUILD)/tests
	@python3 flow/xlevel/shares_ir.py --level partition $(SHARES_IR_CASE)/partition $(SHARES_IR_CASE)/partition.limits.toml \
		$(SHARES_IR_TOP) > $(BUILD)/tests/shares_ir.log 2>&1 && { echo "the IR check passed its bad case"; exit 1; } || true
	@awk '$$NF == "FAIL" {print $$1, $$2}' $(BUILD)/tests/shares_ir.log | diff $(SHARES_IR_CASE)/expected.txt - \
		|| { echo "0 passed, 1 failed"; exit 1; }
	@python3 flow/xlevel/shares_ir.py --level partition $(SHARES_IR_CASE)/unparsed $(SHARES_IR_CASE)/partition.limits.toml \
		$(SHARES_IR_TOP) > $(BUILD)/tests/shares_ir_unparsed.log 2>&1 && { echo "the IR check passed an unparsed line"; exit 1; } || true
	@grep -q 'unparsed line' $(BUILD)/tests/shares_ir_unparsed.log || { echo "1 passed, 1 failed"; exit 1; }
	@python3 flow/xlevel/shares_ir.py --level partition $(SHARES_IR_CASE)/missing $(SHARES_IR_CASE)/partition.limits.toml \
		$(SHARES_IR_TOP) > $(BUILD)/tests/shares_ir_missing.log 2>&1 && { echo "the IR check passed without its run"; exit 1; } || true
	@grep -q '^shares: missing' $(BUILD)/tests/shares_ir_missing.log \
		&& echo "3 passed, 0 failed" || { echo "2 passed, 1 failed"; exit 1; }
