# litija_plm: equivalence of the last netlist with the RTL, scan held off

LITIJA_PLM_EQ_NETLIST ?= $(LITIJA_PLM)/final/litija_plm.v
LITIJA_PLM_EQ_DIR ?= $(LITIJA_PLM)/eq
LITIJA_PLM_EQ_LIBS = $(PLM_CHANNEL_LIBS) $(LITIJA_PLM_SRAM_LIBS)

# The partitions are compared at their pins, as boxes with the ports of their
# RTL, because eq-plm_channel proves the partition itself. The SRAMs are
# compared at their pins too.
LITIJA_PLM_EQ_SETTINGS = EQUIVALENCE_CLOCKS='core_clk $(foreach index,0 1 2 3 4 5 6 7,ch$(index)_clk)' \
	EQUIVALENCE_BOXES=plm_channel EQUIVALENCE_THREADS=$(TOOL_THREADS)

.PHONY: eq-litija_plm test-eq-litija_plm

eq-litija_plm: $(LITIJA_PLM_EQ_NETLIST)
	@$(LITIJA_PLM_EQ_SETTINGS) $(call equivalence,litija_plm,$(LITIJA_PLM_LIST),$(LITIJA_PLM_INCLUDE),$<,$(LITIJA_PLM)/synth/stages,$(LITIJA_PLM_EQ_DIR),$(LITIJA_PLM_EQ_LIBS))

# bad case: one gate of the netlist changed, which must end as a difference
LITIJA_PLM_EQ_CASE := tests/cases/equivalence
LITIJA_PLM_EQ_BAD := $(LITIJA_PLM_EQ_DIR)_case
test-eq-litija_plm: $(LITIJA_PLM_EQ_NETLIST)
	@mkdir -p $(LITIJA_PLM_EQ_BAD)
	@python3 tests/equivalence/change_cell.py --top litija_plm $$(cat $(LITIJA_PLM_EQ_CASE)/edit.txt) \
		--out $(LITIJA_PLM_EQ_BAD)/litija_plm.v $<
	@$(LITIJA_PLM_EQ_SETTINGS) $(call equivalence,litija_plm,$(LITIJA_PLM_LIST),$(LITIJA_PLM_INCLUDE),$(LITIJA_PLM_EQ_BAD)/litija_plm.v,$(LITIJA_PLM)/synth/stages,$(LITIJA_PLM_EQ_BAD)/run,$(LITIJA_PLM_EQ_LIBS)) \
		> $(LITIJA_PLM_EQ_BAD)/run.log && { echo "the equivalence check passed its bad case"; exit 1; } || true
	@grep '^equivalence' $(LITIJA_PLM_EQ_BAD)/run.log
	@grep '^equivalence: ' $(LITIJA_PLM_EQ_BAD)/run.log | cut -d' ' -f2- | diff $(LITIJA_PLM_EQ_CASE)/expected.txt - \
		&& echo "1 passed, 0 failed" || { echo "0 passed, 1 failed"; exit 1; }
