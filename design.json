{
  "top": "smse",
  "files": [
    "rtl/smse_pkg.sv",
    "rtl/smse_ctl_pkg.sv",
    "rtl/smse_chacha_core.sv",
    "rtl/smse_chacha_quarter.sv",
    "rtl/smse_clock_gate.sv",
    "rtl/smse_commit.sv",
    "rtl/smse_config_regs.sv",
    "rtl/smse_context_pipe.sv",
    "rtl/smse_control.sv",
    "rtl/smse_ctl_config.sv",
    "rtl/smse_ctl_order_fifo.sv",
    "rtl/smse_ctl_window.sv",
    "rtl/smse_dispatch.sv",
    "rtl/smse_inflight.sv",
    "rtl/smse_key_store.sv",
    "rtl/smse_lane.sv",
    "rtl/smse_lane_ctrl.sv",
    "rtl/smse_lane_hold.sv",
    "rtl/smse_lane_input.sv",
    "rtl/smse_lane_mac.sv",
    "rtl/smse_lane_ring.sv",
    "rtl/smse_mg_in.sv",
    "rtl/smse_mg_out.sv",
    "rtl/smse_passthru.sv",
    "rtl/smse_poly1305.sv",
    "rtl/smse_poly1305_csa.sv",
    "rtl/smse_reset_sync.sv",
    "rtl/smse_rx.sv",
    "rtl/smse_rx_message.sv",
    "rtl/smse_rx_packet.sv",
    "rtl/smse_rx_slice.sv",
    "rtl/smse_sram_256x128.sv",
    "rtl/smse_sram_256x64.sv",
    "rtl/smse_sync.sv",
    "rtl/smse_test_ctrl.sv",
    "rtl/smse_tx_out.sv",
    "rtl/smse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_dp",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smse_tb",
    "files": [
      "tb/smse_tb_pkg.sv",
      "tb/smse_tb_source.sv",
      "tb/smse_tb_monitor.sv",
      "tb/smse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=keyupdate",
      "+test=replay",
      "+test=framing",
      "+test=config",
      "+test=samesession",
      "+test=backpressure",
      "+test=resets",
      "+test=passthrough",
      "+test=ordering",
      "+test=testmode",
      "+test=deepqueues"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ChaCha20 and Poly1305 for IETF Protocols (RFC 8439)",
      "MCTP Base Specification (DSP0236)",
      "Hardware implementation of the Salsa20/8 hash function, section 3"
    ]
  }
}
