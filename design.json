{
  "top": "cube_router",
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
    "rtl/link/cube_link.sv",
    "rtl/top/round_robin_arbiter.sv",
    "rtl/top/flit_queue.sv",
    "rtl/top/host_request.sv",
    "rtl/top/request_xbar.sv",
    "rtl/top/tag_allocator.sv",
    "rtl/top/tag_table.sv",
    "rtl/top/retry_buffer.sv",
    "rtl/top/response_path.sv",
    "rtl/top/register_port.sv",
    "rtl/top/cube_router.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rx_clk0", "period_ns": 0.9374, "target_ns": 0.9374},
    {"port": "rx_clk1", "period_ns": 0.9374, "target_ns": 0.9374},
    {"port": "rx_clk2", "period_ns": 0.9374, "target_ns": 0.9374},
    {"port": "rx_clk3", "period_ns": 0.9374, "target_ns": 0.9374},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cube_router_tb",
    "files": [
      "model/cube_ref_pkg.sv",
      "tb/cube_model.sv",
      "tb/host_agent.sv",
      "tb/cube_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=resets",
      "+test=rxresets",
      "+test=rxtrain",
      "+test=registers",
      "+test=ppm",
      "+test=contention",
      "+test=slips",
      "+test=csrreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cube_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "cube_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cube_router/config.mk",
    "sdc": [
      "constraints/cube_router_func.sdc"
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
