rtl/common/cube_pkg.sv
rtl/common/cdc_sync.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/link/rx_capture.sv
rtl/link/rx_deskew.sv
rtl/link/rx_fifo.sv
rtl/link/rx_link.sv
rtl/link/rx_buffer.sv
rtl/link/tx_link.sv
rtl/link/tx_merge.sv
rtl/link/tx_launch.sv
rtl/link/link_regs.sv
rtl/link/cube_link.sv
rtl/top/round_robin_arbiter.sv
rtl/top/flit_queue.sv
rtl/top/host_request.sv
rtl/top/request_xbar.sv
rtl/top/tag_allocator.sv
rtl/top/tag_table.sv
rtl/top/retry_buffer.sv
rtl/top/response_path.sv
rtl/top/register_port.sv
rtl/top/cube_router.sv
macros/fakeram_256x128.sv
macros/fakeregfile_128x64.sv
model/cube_ref_pkg.sv
tb/cube_model.sv
tb/host_agent.sv
tb/cube_router_tb.sv
