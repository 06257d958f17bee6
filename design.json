{
  "top": "rta",
  "files": [
    "rtl/rta_pkg.sv",
    "rtl/rta_reset.sv",
    "rtl/rta_sync.sv",
    "rtl/rta_clock_gate.sv",
    "rtl/rta_regfile_128x64.sv",
    "rtl/rta_sram_256x128.sv",
    "rtl/rta_limit_pipe.sv",
    "rtl/rta_rx.sv",
    "rtl/rta_xfer.sv",
    "rtl/rta_rxbuf.sv",
    "rtl/rta_tx_arbiter.sv",
    "rtl/rta_tx_crc.sv",
    "rtl/rta_tx_output.sv",
    "rtl/rta_tx_replay.sv",
    "rtl/rta_tx_staging.sv",
    "rtl/rta_tx_status.sv",
    "rtl/rta_tx.sv",
    "rtl/rta_sb_fifo.sv",
    "rtl/rta_sb.sv",
    "rtl/rta_coord.sv",
    "rtl/rta_regs_counter.sv",
    "rtl/rta_regs.sv",
    "rtl/rta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "clk_sb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_sb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rta_tb",
    "files": [
      "tb/cells/icg_model.sv",
      "model/ref_reset_sync.sv",
      "model/ref_sb_fifo.sv",
      "model/ref_sb_port.sv",
      "model/ref_coord.sv",
      "model/ref_regs.sv",
      "model/rta_ref.sv",
      "tb/rta_tb_pkg.sv",
      "tb/rta_tb_port_monitor.sv",
      "tb/rta_tb_axil_master.sv",
      "tb/rta_tb_link_manager.sv",
      "tb/rta_tb_channel.sv",
      "tb/rta_tb_far_end.sv",
      "tb/rta_tb_env.sv",
      "tb/rta_tb.sv"
    ],
    "inc": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc",
      "+test=lost",
      "+test=retrain",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_sb",
      "+test=registers",
      "+test=sideband",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rta_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
