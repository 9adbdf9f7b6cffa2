// =============================================================================
// register_port.sv : register handshake, top registers and link register bus
// =============================================================================

module register_port (
  // Register port on cfg_clk
  input  logic                  cfg_clk,
  input  logic                  cfg_reset,
  input  logic                  cfg_core_reset,
  input  logic                  cfg_core_early,
  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [11:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic                  csr_ack,
  output logic [31:0]           csr_rdata,

  // Core side
  input  logic                  clk,
  input  logic                  reset,

  // Route table
  output logic [31:0]           route_valid,
  output logic [31:0][1:0]      route_link,

  // Error events
  input  logic [1:0]            request_error,
  input  logic [1:0]            response_error,

  // Link register bus
  output logic [3:0]            reg_req,
  output logic                  reg_write,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [3:0]            reg_ack,
  input  logic [3:0][31:0]      reg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_0001;

  // ===========================================================================
  // cfg_clk side
  // ===========================================================================
  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_LAUNCH,
    CFG_WAIT,
    CFG_CAPTURE,
    CFG_RAISE,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        request_level;
  logic        ack_level;
  logic        ack_seen;
  logic [31:0] rdata_hold;
  logic [31:0] rdata_seen;
  logic        core_reset_seen;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  cdc_sync #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_rdata_sync (
    .clk (cfg_clk),
    .d   (rdata_hold),
    .q   (rdata_seen)
  );

  // A core reset after the launch may undo the access while an acknowledge
  // from before it is still on its way. csr_ack then stays low, and the
  // access runs again once the core reset has ended. The early reset asserts
  // with the pin, so a reset that falls just before the raising edge is not
  // missed.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      core_reset_seen <= 1'b0;
    end else if (cfg_state == CFG_LAUNCH) begin
      core_reset_seen <= cfg_core_early;
    end else begin
      core_reset_seen <= core_reset_seen || cfg_core_early;
    end
  end

  // The request level is raised one cycle after the held data is loaded, and
  // read data is taken one cycle after the acknowledge is seen, so that every
  // data synchronizer has settled before its level is acted on. csr_rdata is
  // loaded one cycle before csr_ack rises.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_state     <= CFG_IDLE;
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (csr_req && !ack_seen && !cfg_core_reset) begin
            cfg_state <= CFG_LAUNCH;
          end
        end
        CFG_LAUNCH: begin
          request_level <= 1'b1;
          cfg_state     <= CFG_WAIT;
        end
        CFG_WAIT: begin
          if (ack_seen) begin
            cfg_state <= CFG_CAPTURE;
          end
        end
        CFG_CAPTURE: begin
          request_level <= 1'b0;
          cfg_state     <= CFG_RAISE;
        end
        CFG_RAISE: begin
          csr_ack   <= !core_reset_seen && !cfg_core_early;
          cfg_state <= CFG_ACK;
        end
        CFG_ACK: begin
          if (!csr_ack) begin
            cfg_state <= CFG_IDLE;
          end else if (!csr_req && !ack_seen) begin
            csr_ack   <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE && csr_req && !ack_seen) begin
      hold_write <= csr_write;
      hold_addr  <= csr_addr;
      hold_wdata <= csr_wdata;
    end
    if (cfg_state == CFG_CAPTURE) begin
      csr_rdata <= rdata_seen;
    end
  end

  // ===========================================================================
  // core_clk side
  // ===========================================================================
  logic        request_seen;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  cdc_sync #(
    .WIDTH  (45),
    .STAGES (2)
  ) u_data_sync (
    .clk (clk),
    .d   ({hold_write, hold_addr, hold_wdata}),
    .q   ({access_write, access_addr, access_wdata})
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic       link_access;
  logic [1:0] link_select;
  logic       top_page;
  logic       route_page;
  logic [4:0] route_select;
  logic [1:0] top_select;
  logic       status_read;
  logic       status_write;

  assign link_access  = access_addr[11:10] == 2'b10;
  assign link_select  = access_addr[9:8];
  assign top_page     = access_addr[11:4] == 8'h00;
  assign top_select   = access_addr[3:2];
  assign route_page   = access_addr[11:7] == 5'b00010;
  assign route_select = access_addr[6:2];
  assign status_read  = top_page && top_select == 2'd1 && !access_write;
  assign status_write = top_page && top_select == 2'd1 && access_write;

  // ---------------------------------------------------------------------------
  // Error flags and counters
  // ---------------------------------------------------------------------------
  logic        request_flag;
  logic        response_flag;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic [32:0] request_sum;
  logic [32:0] response_sum;
  logic        clear_request_flag;
  logic        clear_response_flag;

  logic [1:0]  registered_request_error;
  logic [1:0]  registered_response_error;

  // Errors are flagged and counted one cycle after they occur. A response
  // error comes from the in-use lookup late in its cycle, which leaves too
  // little of it for the saturating add.
  always_ff @(posedge clk) begin
    if (reset) begin
      registered_request_error  <= '0;
      registered_response_error <= '0;
    end else begin
      registered_request_error  <= request_error;
      registered_response_error <= response_error;
    end
  end

  assign request_sum  = {1'b0, request_count}
                      + 33'(registered_request_error[0]) + 33'(registered_request_error[1]);
  assign response_sum = {1'b0, response_count}
                      + 33'(registered_response_error[0]) + 33'(registered_response_error[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_flag   <= 1'b0;
      response_flag  <= 1'b0;
      request_count  <= '0;
      response_count <= '0;
    end else begin
      request_flag   <= (request_flag && !clear_request_flag) || (|registered_request_error);
      response_flag  <= (response_flag && !clear_response_flag) || (|registered_response_error);
      request_count  <= request_sum[32] ? '1 : request_sum[31:0];
      response_count <= response_sum[32] ? '1 : response_sum[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_LINK,
    CORE_POLL,
    CORE_DONE,
    CORE_HOLD
  } core_state_t;

  core_state_t core_state;
  logic        start;
  logic [3:0]  poll_done;
  logic [3:0]  link_up;
  logic [3:0]  link_up_next;
  logic [31:0] top_rdata;
  logic [31:0] status_word;

  // ---------------------------------------------------------------------------
  // Link register bus landing
  // ---------------------------------------------------------------------------
  // Acknowledge and read data from the partitions are registered before any
  // use. They leave the partitions at the end of their own clock trees and
  // cross up to the whole die, which leaves no time for the read mux and the
  // poll logic behind them. Each link access then takes one core_clk cycle
  // more.
  logic [3:0]       link_ack;
  logic [3:0][31:0] link_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_ack <= '0;
    end else begin
      link_ack <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    link_rdata <= reg_rdata;
  end

  // Accesses are held off for 40 cycles after a core reset. The partitions
  // leave reset two cycles after this logic, so an earlier reg_req would be
  // lost and the access would wait for ever. The cfg_clk side needs up to
  // three of its cycles (about 30 core cycles) to reset request_level, so an
  // earlier start could act on a power-up value of it.
  logic [5:0] settle_count;
  logic       settled;

  assign settled = settle_count == 6'd40;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 6'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign start = core_state == CORE_IDLE && request_seen && !ack_level && settled;

  assign clear_request_flag  = start && status_write && access_wdata[8];
  assign clear_response_flag = start && status_write && access_wdata[9];

  // Link up bits of STATUS are read from each link's own STATUS register.
  for (genvar k = 0; k < 4; k++) begin : g_link_up
    assign link_up_next[k] = link_ack[k] ? link_rdata[k][0] : link_up[k];
  end

  assign status_word = {22'd0, response_flag, request_flag, 4'd0, link_up_next};

  always_comb begin
    top_rdata = '0;
    if (top_page) begin
      case (top_select)
        2'd0:    top_rdata = BLOCK_ID;
        2'd2:    top_rdata = request_count;
        2'd3:    top_rdata = response_count;
        default: top_rdata = '0;
      endcase
    end
    if (route_page) begin
      top_rdata = {route_valid[route_select], 29'd0, route_link[route_select]};
    end
  end

  assign reg_write = access_write;
  assign reg_wdata = access_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_state <= CORE_IDLE;
      ack_level  <= 1'b0;
      reg_req    <= '0;
      poll_done  <= '0;
    end else begin
      reg_req <= '0;
      case (core_state)
        CORE_IDLE: begin
          if (start && link_access) begin
            reg_req[link_select] <= 1'b1;
            core_state           <= CORE_LINK;
          end else if (start && status_read) begin
            reg_req    <= 4'b1111;
            poll_done  <= '0;
            core_state <= CORE_POLL;
          end else if (start) begin
            core_state <= CORE_DONE;
          end
        end
        CORE_LINK: begin
          if (link_ack[link_select]) begin
            core_state <= CORE_DONE;
          end
        end
        CORE_POLL: begin
          poll_done <= poll_done | link_ack;
          if ((poll_done | link_ack) == 4'b1111) begin
            core_state <= CORE_DONE;
          end
        end
        CORE_DONE: begin
          ack_level  <= 1'b1;
          core_state <= CORE_HOLD;
        end
        CORE_HOLD: begin
          if (!request_seen) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read data is loaded a cycle before ack_level rises
  always_ff @(posedge clk) begin
    if (start) begin
      rdata_hold <= top_rdata;
      reg_addr   <= link_access ? access_addr[7:0] : 8'h04;
    end
    if (core_state == CORE_LINK && link_ack[link_select]) begin
      rdata_hold <= link_rdata[link_select];
    end
    if (core_state == CORE_POLL) begin
      link_up <= link_up_next;
    end
    if (core_state == CORE_POLL && (poll_done | link_ack) == 4'b1111) begin
      rdata_hold <= status_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Route table
  // ---------------------------------------------------------------------------
  // After reset cube c is routed to link c/8.
  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= '1;
      for (int c = 0; c < 32; c++) begin
        route_link[c] <= 2'(c / 8);
      end
    end else if (start && route_page && access_write) begin
      route_valid[route_select] <= access_wdata[31];
      route_link[route_select]  <= access_wdata[1:0];
    end
  end

endmodule
