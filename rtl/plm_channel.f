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
