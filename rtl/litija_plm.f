+incdir+rtl
rtl/plm_sync_2ff.v
rtl/plm_reset_sync.v
rtl/plm_clock_gate.v
rtl/plm_async_fifo.v
rtl/plm_rebuild_acc.v
rtl/plm_hold_buffer.v
rtl/plm_delta.v
rtl/plm_channel_ctrl.v
rtl/plm_channel.v
rtl/plm_sram_256x128.v
rtl/plm_sram_128x64.v
rtl/plm_lock_table.v
rtl/plm_sequencer.v
rtl/plm_config_decoder.v
rtl/plm_fabric_port.v
rtl/plm_xbar_up.v
rtl/plm_xbar_down.v
rtl/plm_parity_bank.v
rtl/plm_link_stage.v
rtl/litija_plm.v
