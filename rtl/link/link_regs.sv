// =============================================================================
// link_regs.sv : link registers, counters and deskew control
// =============================================================================

module link_regs
  import cube_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---------------------------------------------------------------------------
  // Link control and status
  // ---------------------------------------------------------------------------
  input  logic         rx_in_reset,
  input  logic         link_up,
  input  logic         drop_state,
  input  logic         replay_active,
  input  logic [5:0]   tokens,
  input  logic [3:0]   entries_used,
  input  logic         crc_error,
  input  logic         seq_error,
  input  logic         replay_started,
  input  logic         phase_step,
  output logic         link_start,
  output logic         resync_start,
  output logic         trained,
  output logic [4:0]   token_pool_size,

  // ---------------------------------------------------------------------------
  // Deskew control, synchronized in rx_deskew
  // ---------------------------------------------------------------------------
  output logic         train_toggle,
  output logic         slip_manual,
  output logic [63:0]  slip_stored,
  output logic         offset_stored,
  output logic         slip_toggle,
  output logic         phase_toggle,

  // ---------------------------------------------------------------------------
  // Deskew status, rx_clk domain
  // ---------------------------------------------------------------------------
  input  logic         rx_trained,
  input  logic [63:0]  rx_slip_active,
  input  logic         rx_offset_active
);

  // ===========================================================================
  // Access register
  // ===========================================================================
  // The bus is taken into flops first, because it arrives late from the
  // register port at the top. reg_ack then follows reg_req by two cycles.
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_request <= 1'b0;
    end else begin
      access_request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write   <= reg_write;
    access_address <= reg_addr;
    access_data    <= reg_wdata;
  end

  localparam logic [7:0] ADDR_CTRL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_TOKEN_POOL = 8'h08;
  localparam logic [7:0] ADDR_TOKENS     = 8'h0c;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_SEQ_ERRORS = 8'h14;
  localparam logic [7:0] ADDR_REPLAYS    = 8'h18;
  localparam logic [7:0] ADDR_SLIP0      = 8'h20;
  localparam logic [7:0] ADDR_SLIP1      = 8'h24;

  // ===========================================================================
  // Register writes
  // ===========================================================================
  logic        write_access;
  logic        retrain_write;
  logic        slip_write;
  logic [63:0] slip_register;

  assign write_access  = access_request && access_write;
  assign retrain_write = write_access && (access_address == ADDR_CTRL) && access_data[0];
  assign slip_write    = write_access && (access_address == ADDR_SLIP0 || access_address == ADDR_SLIP1);

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_manual <= 1'b0;
    end else if (write_access && access_address == ADDR_CTRL) begin
      slip_manual <= access_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_pool_size <= 5'd16;
    end else if (write_access && access_address == ADDR_TOKEN_POOL) begin
      token_pool_size <= access_data[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_register <= 64'd0;
    end else if (write_access && access_address == ADDR_SLIP0) begin
      slip_register[31:0] <= access_data;
    end else if (write_access && access_address == ADDR_SLIP1) begin
      slip_register[63:32] <= access_data;
    end
  end

  // ===========================================================================
  // Counters
  // ===========================================================================
  logic [15:0] crc_errors;
  logic [15:0] seq_errors;
  logic [15:0] replays;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_errors <= 16'd0;
    end else if (crc_error && crc_errors != 16'hffff) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_errors <= 16'd0;
    end else if (seq_error && seq_errors != 16'hffff) begin
      seq_errors <= seq_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replays <= 16'd0;
    end else if (replay_started && replays != 16'hffff) begin
      replays <= replays + 16'd1;
    end
  end

  // ===========================================================================
  // Deskew status
  // ===========================================================================
  logic        trained_before;
  logic [63:0] slip_synced;
  logic        offset_synced;
  logic [63:0] slip_kept;
  logic        offset_kept;

  cdc_sync #(.WIDTH(1)) u_trained_sync (
    .clk (clk),
    .d   (rx_trained),
    .q   (trained)
  );

  // The slips pass one flop more than trained. A receive reset clears both on
  // one rx_clk edge, and the extra flop keeps the cleared slips behind the
  // fall of trained, whichever edge each crossing settles on.
  cdc_sync #(
    .WIDTH  (65),
    .STAGES (3)
  ) u_slip_sync (
    .clk (clk),
    .d   ({rx_offset_active, rx_slip_active}),
    .q   ({offset_synced, slip_synced})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      trained_before <= 1'b0;
    end else begin
      trained_before <= trained;
    end
  end

  // The slips are static while trained is high, so they are kept once
  // trained has been seen high for two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      slip_kept   <= 64'd0;
      offset_kept <= 1'b0;
    end else if (trained && trained_before) begin
      slip_kept   <= slip_synced;
      offset_kept <= offset_synced;
    end
  end

  // ===========================================================================
  // Link start and receive reset
  // ===========================================================================
  logic rx_in_reset_before;
  logic rx_released;

  logic rx_reset_began;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_in_reset_before <= 1'b1;
    end else begin
      rx_in_reset_before <= rx_in_reset;
    end
  end

  assign rx_released = rx_in_reset_before && !rx_in_reset;

  // The receive FIFO stays in reset for its clear round trip after a core
  // reset, which has already started the link. Only a receive reset that
  // began after the core reset counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_reset_began <= 1'b0;
    end else if (rx_in_reset && !rx_in_reset_before) begin
      rx_reset_began <= 1'b1;
    end else if (rx_released) begin
      rx_reset_began <= 1'b0;
    end
  end

  // A receive reset before the link is up restarts the link, because the
  // receiver has nothing to resume from.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_start <= 1'b0;
    end else begin
      link_start <= retrain_write || (rx_released && rx_reset_began && !link_up);
    end
  end

  // ===========================================================================
  // Deskew commands
  // ===========================================================================
  // The data toward rx_clk is set first and its toggle follows four cycles
  // later, so the synchronized data has settled when the toggle is seen.
  logic       train_pending;
  logic       restore_pending;
  logic       apply_pending;
  logic [2:0] settle;
  logic       settle_train;
  logic       settle_restore;
  logic       command_idle;
  logic       command_start;
  logic       choose_train;
  logic       choose_restore;
  logic       toggle_now;

  assign command_idle   = (settle == 3'd0) && !rx_in_reset;
  assign command_start  = command_idle && (train_pending || restore_pending || apply_pending);
  assign choose_train   = train_pending;
  assign choose_restore = restore_pending && !train_pending;
  assign toggle_now     = settle == 3'd1;

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      train_pending <= 1'b1;
    end else if (command_start) begin
      train_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      restore_pending <= 1'b0;
    end else if (rx_released && link_up) begin
      restore_pending <= 1'b1;
    end else if (command_start && !choose_train) begin
      restore_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      apply_pending <= 1'b0;
    end else if (slip_write && slip_manual && link_up) begin
      apply_pending <= 1'b1;
    end else if (command_start && !choose_train && !choose_restore) begin
      apply_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_start) begin
      settle         <= 3'd0;
      settle_train   <= 1'b0;
      settle_restore <= 1'b0;
    end else if (command_start) begin
      settle         <= 3'd4;
      settle_train   <= choose_train;
      settle_restore <= choose_restore;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slip_stored   <= 64'd0;
      offset_stored <= 1'b0;
    end else if (command_start) begin
      slip_stored   <= choose_restore ? slip_kept : slip_register;
      offset_stored <= offset_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      train_toggle <= 1'b0;
      slip_toggle  <= 1'b0;
    end else if (toggle_now && settle_train) begin
      train_toggle <= !train_toggle;
    end else if (toggle_now) begin
      slip_toggle <= !slip_toggle;
    end
  end

  // The phase search starts once the kept slips are on their way
  assign resync_start = toggle_now && settle_restore;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_toggle <= 1'b0;
    end else if (phase_step) begin
      phase_toggle <= !phase_toggle;
    end
  end

  // ===========================================================================
  // Register reads
  // ===========================================================================
  logic [31:0] read_value;
  logic [63:0] slip_in_use;

  assign slip_in_use = slip_manual ? slip_register : slip_kept;

  always_comb begin
    case (access_address)
      ADDR_CTRL       : read_value = {30'd0, slip_manual, 1'b0};
      ADDR_STATUS     : read_value = {28'd0, replay_active, drop_state, trained, link_up};
      ADDR_TOKEN_POOL : read_value = {27'd0, token_pool_size};
      ADDR_TOKENS     : read_value = {20'd0, entries_used, 2'd0, tokens};
      ADDR_CRC_ERRORS : read_value = {16'd0, crc_errors};
      ADDR_SEQ_ERRORS : read_value = {16'd0, seq_errors};
      ADDR_REPLAYS    : read_value = {16'd0, replays};
      ADDR_SLIP0      : read_value = slip_in_use[31:0];
      ADDR_SLIP1      : read_value = slip_in_use[63:32];
      default         : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
    end else if (access_request) begin
      reg_rdata <= access_write ? 32'd0 : read_value;
    end
  end

endmodule
