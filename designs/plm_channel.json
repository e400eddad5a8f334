{
  "top": "plm_channel",
  "files": [
    "rtl/plm_sync_2ff.v",
    "rtl/plm_reset_sync.v",
    "rtl/plm_clock_gate.v",
    "rtl/plm_async_fifo.v",
    "rtl/plm_rebuild_acc.v",
    "rtl/plm_hold_buffer.v",
    "rtl/plm_delta.v",
    "rtl/plm_channel_ctrl.v",
    "rtl/plm_channel.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ch_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_sync_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plm_tb",
    "files": [
      "rtl/plm_sram_256x128.v",
      "rtl/plm_sram_128x64.v",
      "rtl/plm_lock_table.v",
      "rtl/plm_sequencer.v",
      "rtl/plm_config_decoder.v",
      "rtl/plm_fabric_port.v",
      "rtl/plm_xbar_up.v",
      "rtl/plm_xbar_down.v",
      "rtl/plm_parity_bank.v",
      "rtl/plm_link_stage.v",
      "rtl/litija_plm.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_128x64.v",
      "model/plm_ref_model.sv",
      "tb/plm_tb_pkg.sv",
      "tb/plm_ctrl_model.sv",
      "tb/plm_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=collisions",
      "+test=flush",
      "+test=degraded",
      "+test=config",
      "+test=backpressure",
      "+test=errors",
      "+test=core_reset",
      "+test=channel_reset",
      "+test=lock_full",
      "+test=fixes"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_channel0"
  },
  "spec": "doc/interface.rst",
  "model": "model/plm_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/plm_channel/config.tcl",
    "sdc": [
      "constraints/plm_channel.func.sdc",
      "constraints/plm_channel.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
