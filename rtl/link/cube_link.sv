// =============================================================================
// cube_link.sv : one link partition
// =============================================================================

module cube_link
  import cube_pkg::*;
#(
  parameter int RX_BUFFER_DEPTH = 15
) (
  // ---------------------------------------------------------------------------
  // Link, north edge
  // ---------------------------------------------------------------------------
  input  logic         rx_clk,
  input  logic [31:0]  rx_data,
  input  logic         rx_rst_n,
  output logic         tx_clk,
  output logic [31:0]  tx_data,

  // ---------------------------------------------------------------------------
  // Requests in, responses out
  // ---------------------------------------------------------------------------
  input  logic         req_valid,
  input  logic [127:0] req_flit,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [127:0] rsp_flit,
  input  logic         rsp_ready,

  // ---------------------------------------------------------------------------
  // Retry buffer macro, at the top
  // ---------------------------------------------------------------------------
  output logic         rb_ce,
  output logic         rb_we,
  output logic [7:0]   rb_addr,
  output logic [127:0] rb_wdata,
  input  logic [127:0] rb_rdata,

  // ---------------------------------------------------------------------------
  // Register bus, core_clk
  // ---------------------------------------------------------------------------
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---------------------------------------------------------------------------
  // Clock, reset and test
  // ---------------------------------------------------------------------------
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ===========================================================================
  // Clock roots
  // ===========================================================================
  logic clk;
  logic rx_clk_root;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (clk)
  );

  clock_mux u_rx_clock_mux (
    .clk_func  (rx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (rx_clk_root)
  );

  // ===========================================================================
  // Core reset
  // ===========================================================================
  // The top's registered reset crosses most of a clock period of wire, so it
  // is taken into a flop here before it fans out.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ===========================================================================
  // Receive path, rx_clk
  // ===========================================================================
  logic [31:0]  rise_data;
  logic [31:0]  fall_data;
  logic         rx_reset;
  logic         train_toggle;
  logic         slip_manual;
  logic [63:0]  slip_stored;
  logic         offset_stored;
  logic         slip_toggle;
  logic         phase_toggle;
  logic         rx_trained;
  logic [63:0]  rx_slip_active;
  logic         rx_offset_active;
  logic [127:0] deskew_flit;
  logic         deskew_write;

  rx_capture u_rx_capture (
    .rx_clk    (rx_clk_root),
    .rx_data   (rx_data),
    .rise_data (rise_data),
    .fall_data (fall_data)
  );

  rx_deskew u_rx_deskew (
    .rx_clk        (rx_clk_root),
    .rx_reset      (rx_reset),
    .rise_data     (rise_data),
    .fall_data     (fall_data),
    .train_toggle  (train_toggle),
    .slip_manual   (slip_manual),
    .slip_stored   (slip_stored),
    .offset_stored (offset_stored),
    .slip_toggle   (slip_toggle),
    .phase_toggle  (phase_toggle),
    .trained       (rx_trained),
    .slip_active   (rx_slip_active),
    .offset_active (rx_offset_active),
    .flit          (deskew_flit),
    .flit_write    (deskew_write)
  );

  // ===========================================================================
  // Receive FIFO
  // ===========================================================================
  logic         rx_in_reset;
  logic         fifo_valid;
  logic [127:0] fifo_flit;
  logic [3:0]   fifo_count;
  logic         fifo_pop;

  rx_fifo u_rx_fifo (
    .scan_mode    (scan_mode),
    .rx_clk       (rx_clk_root),
    .rx_rst_n     (rx_rst_n),
    .rx_reset     (rx_reset),
    .write_flit   (deskew_flit),
    .write_enable (deskew_write),
    .core_clk     (clk),
    .core_reset   (reset),
    .rx_in_reset  (rx_in_reset),
    .fifo_valid   (fifo_valid),
    .fifo_flit    (fifo_flit),
    .fifo_count   (fifo_count),
    .fifo_pop     (fifo_pop)
  );

  // ===========================================================================
  // Receive link layer
  // ===========================================================================
  logic         link_start;
  logic         link_active;
  logic         link_up;
  logic         resync_start;
  logic         store_valid;
  logic         store_two;
  logic [127:0] store_head;
  logic [127:0] store_tail;
  logic         store_commit;
  logic         store_room;
  logic         peer_valid;
  logic [4:0]   peer_total;
  logic [7:0]   peer_rrp;
  logic         peer_retry;
  logic         null_received;
  logic         retry_request;
  logic [7:0]   return_pointer;
  logic         crc_error;
  logic         seq_error;
  logic         phase_step;
  logic         drop_state;

  rx_link u_rx_link (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .rx_reset       (rx_in_reset),
    .link_start     (link_start),
    .link_active    (link_active),
    .link_up        (link_up),
    .resync_start   (resync_start),
    .fifo_valid     (fifo_valid),
    .fifo_flit      (fifo_flit),
    .fifo_count     (fifo_count),
    .fifo_pop       (fifo_pop),
    .store_valid    (store_valid),
    .store_two      (store_two),
    .store_head     (store_head),
    .store_tail     (store_tail),
    .store_commit   (store_commit),
    .store_room     (store_room),
    .peer_valid     (peer_valid),
    .peer_total     (peer_total),
    .peer_rrp       (peer_rrp),
    .peer_retry     (peer_retry),
    .null_received  (null_received),
    .retry_request  (retry_request),
    .return_pointer (return_pointer),
    .crc_error      (crc_error),
    .seq_error      (seq_error),
    .phase_step     (phase_step),
    .drop_state     (drop_state)
  );

  // ===========================================================================
  // Receive buffer
  // ===========================================================================
  logic       entry_freed;
  logic [3:0] entries_used;

  rx_buffer #(
    .DEPTH (RX_BUFFER_DEPTH)
  ) u_rx_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .store_valid  (store_valid),
    .store_two    (store_two),
    .store_head   (store_head),
    .store_tail   (store_tail),
    .store_commit (store_commit),
    .store_room   (store_room),
    .rsp_valid    (rsp_valid),
    .rsp_flit     (rsp_flit),
    .rsp_ready    (rsp_ready),
    .entry_freed  (entry_freed),
    .entries_used (entries_used)
  );

  // ===========================================================================
  // Transmit link layer
  // ===========================================================================
  logic         trained;
  logic [4:0]   token_pool_size;
  logic [127:0] tx_flit;
  logic         tx_load;
  logic         replay_active;
  logic [5:0]   tokens;
  logic         replay_started;

  tx_link #(
    .RX_BUFFER_DEPTH (RX_BUFFER_DEPTH)
  ) u_tx_link (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .link_start      (link_start),
    .trained         (trained),
    .token_pool_size (token_pool_size),
    .req_valid       (req_valid),
    .req_flit        (req_flit),
    .req_ready       (req_ready),
    .rb_ce           (rb_ce),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rdata        (rb_rdata),
    .tx_flit         (tx_flit),
    .tx_load         (tx_load),
    .peer_valid      (peer_valid),
    .peer_total      (peer_total),
    .peer_rrp        (peer_rrp),
    .peer_retry      (peer_retry),
    .null_received   (null_received),
    .retry_request   (retry_request),
    .return_pointer  (return_pointer),
    .entry_freed     (entry_freed),
    .entries_used    (entries_used),
    .link_up         (link_up),
    .link_active     (link_active),
    .replay_active   (replay_active),
    .tokens          (tokens),
    .replay_started  (replay_started)
  );

  tx_launch u_tx_launch (
    .core_clk   (clk),
    .core_reset (reset),
    .tx_flit    (tx_flit),
    .tx_load    (tx_load),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================
  link_regs u_link_regs (
    .clk              (clk),
    .reset            (reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .rx_in_reset      (rx_in_reset),
    .link_up          (link_up),
    .drop_state       (drop_state),
    .replay_active    (replay_active),
    .tokens           (tokens),
    .entries_used     (entries_used),
    .crc_error        (crc_error),
    .seq_error        (seq_error),
    .replay_started   (replay_started),
    .phase_step       (phase_step),
    .link_start       (link_start),
    .resync_start     (resync_start),
    .trained          (trained),
    .token_pool_size  (token_pool_size),
    .train_toggle     (train_toggle),
    .slip_manual      (slip_manual),
    .slip_stored      (slip_stored),
    .offset_stored    (offset_stored),
    .slip_toggle      (slip_toggle),
    .phase_toggle     (phase_toggle),
    .rx_trained       (rx_trained),
    .rx_slip_active   (rx_slip_active),
    .rx_offset_active (rx_offset_active)
  );

endmodule
