# Unit tests of the channel partition, in Verilator

CHANNEL_UNIT     := $(BUILD)/rtl_channel
CHANNEL_RTL      := $(call list_files,rtl/plm_channel.f)
CHANNEL_CELLS    := tests/unit/channel/ICGx1_ASAP7_75t_R.v
# Verilator splits the partition test's long initial block and then loses the
# join of a fork in it, so each function is kept whole.
CHANNEL_VERILATE := verilator --binary --timing --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -Irtl

.PHONY: unit-channel lint-channel

lint-channel:
	verilator --lint-only -Wall -Irtl --top-module plm_channel $(CHANNEL_RTL) $(CHANNEL_CELLS)

$(CHANNEL_UNIT)/fifo/fifo_tb: rtl/plm_sync_2ff.v rtl/plm_clock_gate.v rtl/plm_async_fifo.v $(CHANNEL_CELLS) tests/unit/channel/fifo_tb.sv
	mkdir -p $(@D)
	$(CHANNEL_VERILATE) --top-module fifo_tb -Mdir $(@D) -o $(@F) $^ > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

$(CHANNEL_UNIT)/channel/channel_tb: $(CHANNEL_RTL) rtl/plm_defines.vh $(CHANNEL_CELLS) tests/unit/channel/channel_tb.sv
	mkdir -p $(@D)
	$(CHANNEL_VERILATE) --top-module channel_tb -Mdir $(@D) -o $(@F) $(CHANNEL_RTL) $(CHANNEL_CELLS) tests/unit/channel/channel_tb.sv > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }

# $(call channel_run,BINARY,PLUSARGS) runs one test and prints its result lines
channel_run = $(1) $(2) > $(1).run.log 2>&1 || { grep -v '^-' $(1).run.log; exit 1; }; grep -v '^-' $(1).run.log

# The FIFO runs with each clock the faster one, the partition with several seeds.
unit-channel: lint-channel $(CHANNEL_UNIT)/fifo/fifo_tb $(CHANNEL_UNIT)/channel/channel_tb
	$(call channel_run,$(CHANNEL_UNIT)/fifo/fifo_tb,+seed=1)
	$(call channel_run,$(CHANNEL_UNIT)/fifo/fifo_tb,+seed=2 +wr_period=1250 +rd_period=741)
	$(call channel_run,$(CHANNEL_UNIT)/channel/channel_tb,+seed=1)
	$(call channel_run,$(CHANNEL_UNIT)/channel/channel_tb,+seed=2)
	$(call channel_run,$(CHANNEL_UNIT)/channel/channel_tb,+seed=3)
	$(call channel_run,$(CHANNEL_UNIT)/channel/channel_tb,+seed=4)
