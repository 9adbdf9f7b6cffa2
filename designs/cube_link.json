{
  "top": "cube_link",
  "files": [
    "rtl/common/cube_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/link/rx_capture.sv",
    "rtl/link/rx_deskew.sv",
    "rtl/link/rx_fifo.sv",
    "rtl/link/rx_link.sv",
    "rtl/link/rx_buffer.sv",
    "rtl/link/tx_link.sv",
    "rtl/link/tx_merge.sv",
    "rtl/link/tx_launch.sv",
    "rtl/link/link_regs.sv",
    "rtl/link/cube_link.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk", "period_ns": 0.9374, "target_ns": 0.9374},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cube_router_tb",
    "files": [
      "rtl/top/round_robin_arbiter.sv",
      "rtl/top/flit_queue.sv",
      "rtl/top/host_request.sv",
      "rtl/top/request_xbar.sv",
      "rtl/top/tag_allocator.sv",
      "rtl/top/tag_table.sv",
      "rtl/top/retry_buffer.sv",
      "rtl/top/response_path.sv",
      "rtl/top/register_port.sv",
      "rtl/top/cube_router.sv",
      "model/cube_ref_pkg.sv",
      "tb/cube_model.sv",
      "tb/host_agent.sv",
      "tb/cube_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=resets",
      "+test=rxresets",
      "+test=rxtrain",
      "+test=registers",
      "+test=ppm",
      "+test=contention"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cube_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cube_link/config.mk",
    "sdc": [
      "constraints/cube_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
