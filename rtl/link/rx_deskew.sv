// =============================================================================
// rx_deskew.sv : lane slips, training and flit boundary
// =============================================================================

module rx_deskew (
  input  logic         rx_clk,
  input  logic         rx_reset,

  // ---------------------------------------------------------------------------
  // Captured lanes
  // ---------------------------------------------------------------------------
  input  logic [31:0]  rise_data,
  input  logic [31:0]  fall_data,

  // ---------------------------------------------------------------------------
  // Control from core_clk, synchronized here
  // ---------------------------------------------------------------------------
  input  logic         train_toggle,
  input  logic         slip_manual,
  input  logic [63:0]  slip_stored,
  input  logic         offset_stored,
  input  logic         slip_toggle,
  input  logic         phase_toggle,

  // ---------------------------------------------------------------------------
  // Status to core_clk, synchronized there
  // ---------------------------------------------------------------------------
  output logic         trained,
  output logic [63:0]  slip_active,
  output logic         offset_active,

  // ---------------------------------------------------------------------------
  // Flits to the receive FIFO
  // ---------------------------------------------------------------------------
  output logic [127:0] flit,
  output logic         flit_write
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    SOLVE,
    ALIGN,
    VERIFY,
    LOCKED
  } state_t;

  localparam logic [127:0] TS_A = {96'd0, 32'hffff_ffff};
  localparam logic [127:0] TS_B = 128'd0;

  // ---------------------------------------------------------------------------
  // Control from core_clk
  // ---------------------------------------------------------------------------
  logic [3:0] control;
  logic [2:0] toggle_last;
  logic       manual;
  logic       train_event;
  logic       slip_event;
  logic       phase_event;

  cdc_sync #(.WIDTH(4)) u_control_sync (
    .clk (rx_clk),
    .d   ({phase_toggle, slip_toggle, train_toggle, slip_manual}),
    .q   (control)
  );

  // Follows the synchronized levels even in reset, so no event is seen on
  // release. Toggles sent while in reset are lost.
  always_ff @(posedge rx_clk) begin
    toggle_last <= control[3:1];
  end

  assign manual      = control[0];
  assign train_event = control[1] ^ toggle_last[0];
  assign slip_event  = control[2] ^ toggle_last[1];
  assign phase_event = control[3] ^ toggle_last[2];

  // ---------------------------------------------------------------------------
  // Lane history, six UIs
  // ---------------------------------------------------------------------------
  logic [31:0] rise_prev;
  logic [31:0] fall_prev;
  logic [31:0] rise_old;
  logic [31:0] fall_old;
  logic [31:0] fall_oldest;

  always_ff @(posedge rx_clk) begin
    rise_prev   <= rise_data;
    fall_prev   <= fall_data;
    rise_old    <= rise_prev;
    fall_old    <= fall_prev;
    fall_oldest <= fall_old;
  end

  // ---------------------------------------------------------------------------
  // Slip select
  // ---------------------------------------------------------------------------
  // Each lane is delayed by its slip plus one UI when the boundary is on a
  // rising-edge UI, so the even output always starts a UI pair of the flit.
  logic [63:0] slip;
  logic        offset;
  logic [5:0]  window [32];
  logic [2:0]  delay  [32];
  logic [31:0] ui_even;
  logic [31:0] ui_odd;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      window[lane]  = {fall_oldest[lane], rise_old[lane], fall_old[lane],
                       rise_prev[lane], fall_prev[lane], rise_data[lane]};
      delay[lane]   = {1'b0, slip[2*lane +: 2]} + {2'b00, ~offset};
      ui_even[lane] = window[lane][delay[lane] + 3'd1];
      ui_odd[lane]  = window[lane][delay[lane]];
    end
  end

  // ---------------------------------------------------------------------------
  // Flit assembly
  // ---------------------------------------------------------------------------
  logic [31:0] held_even;
  logic [31:0] held_odd;
  logic        second_half;

  always_ff @(posedge rx_clk) begin
    held_even <= ui_even;
    held_odd  <= ui_odd;
  end

  assign flit       = {ui_odd, ui_even, held_odd, held_even};
  assign flit_write = second_half & trained;

  // ---------------------------------------------------------------------------
  // Pulse positions during search
  // ---------------------------------------------------------------------------
  state_t      state;
  logic [4:0]  step;
  logic [63:0] position;
  logic [7:0]  occupied;

  always_ff @(posedge rx_clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (state == SEARCH && rise_prev[lane]) begin
        position[2*lane +: 2] <= {step[0], 1'b0};
      end
      if (state == SEARCH && fall_prev[lane]) begin
        position[2*lane +: 2] <= {step[0], 1'b1};
      end
    end

    if (state != SEARCH) begin
      occupied <= '0;
    end else begin
      occupied[{step[1:0], 1'b0}] <= |rise_prev;
      occupied[{step[1:0], 1'b1}] <= |fall_prev;
    end
  end

  // ---------------------------------------------------------------------------
  // Latest lane and slips
  // ---------------------------------------------------------------------------
  // Skew is below 4 UI, so the latest pulse is the one followed by four
  // empty UIs, and every other lane lies 0 to 3 UI before it.
  logic [7:0]  latest;
  logic        latest_found;
  logic [1:0]  latest_index;
  logic [63:0] solved;
  logic [3:0]  slip_used;
  logic [1:0]  excess;
  logic [1:0]  boundary_index;
  logic [63:0] trimmed;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      latest[p] = occupied[p]
                & ~occupied[(p + 1) % 8]
                & ~occupied[(p + 2) % 8]
                & ~occupied[(p + 3) % 8]
                & ~occupied[(p + 4) % 8];
    end
  end

  always_comb begin
    latest_index = '0;
    for (int p = 0; p < 8; p++) begin
      if (latest[p]) begin
        latest_index = p[1:0];
      end
    end
  end

  assign latest_found = |latest;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      solved[2*lane +: 2] = latest_index - position[2*lane +: 2];
    end
  end

  // A stray one from the flits ahead of the pattern can wrap round the
  // window and pass for the latest pulse, which gives every lane the same
  // excess. The smallest slip is taken off every lane, so the latest lane
  // always gets slip 0.
  always_comb begin
    slip_used = '0;
    for (int lane = 0; lane < 32; lane++) begin
      slip_used[solved[2*lane +: 2]] = 1'b1;
    end
  end

  // Smallest slip in use
  assign excess[1] = !slip_used[0] && !slip_used[1];
  assign excess[0] = !slip_used[0] && (slip_used[1] || !slip_used[2]);

  assign boundary_index = latest_index - excess;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      trimmed[2*lane +: 2] = solved[2*lane +: 2] - excess;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern checks
  // ---------------------------------------------------------------------------
  logic start_seen;
  logic start_late;
  logic flit_good;

  assign start_seen = (&ui_even) & ~(|ui_odd);
  assign start_late = ~(|ui_even) & (&ui_odd);
  assign flit_good  = flit == (step[0] ? TS_B : TS_A);

  // ---------------------------------------------------------------------------
  // Training control
  // ---------------------------------------------------------------------------
  logic slip_pending;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      state        <= IDLE;
      trained      <= 1'b0;
      step         <= '0;
      slip         <= '0;
      offset       <= 1'b0;
      slip_pending <= 1'b0;
      second_half  <= 1'b0;
    end else begin
      // Flit boundary
      if (state == ALIGN && start_seen) begin
        second_half <= 1'b1;
      end else if (!phase_event) begin
        second_half <= ~second_half;
      end

      if (slip_event) begin
        slip_pending <= 1'b1;
      end

      if (train_event) begin
        trained      <= 1'b0;
        step         <= '0;
        slip_pending <= 1'b0;
        if (manual) begin
          state  <= ALIGN;
          slip   <= slip_stored;
          offset <= offset_stored;
        end else begin
          state <= SEARCH;
        end
      end else if (slip_pending && second_half) begin
        // Stored slips, applied at a flit boundary without training
        state        <= LOCKED;
        trained      <= 1'b1;
        slip         <= slip_stored;
        offset       <= offset_stored;
        slip_pending <= slip_event;
      end else begin
        case (state)
          SEARCH: begin
            step <= step + 5'd1;
            if (step == 5'd3) begin
              state <= SOLVE;
            end
          end

          SOLVE: begin
            step <= '0;
            if (latest_found) begin
              state  <= ALIGN;
              slip   <= trimmed;
              offset <= boundary_index[0];
            end else begin
              state <= SEARCH;
            end
          end

          ALIGN: begin
            step <= step + 5'd1;
            if (start_seen) begin
              state <= VERIFY;
              step  <= '0;
            end else if (start_late) begin
              offset <= ~offset;
              step   <= '0;
            end else if (step == 5'd7) begin
              state <= manual ? ALIGN : SEARCH;
              step  <= '0;
            end
          end

          // The pair that gave the boundary and 8 more must match
          VERIFY: begin
            if (second_half && !flit_good) begin
              state <= manual ? ALIGN : SEARCH;
              step  <= '0;
            end else if (second_half && step == 5'd17) begin
              state   <= LOCKED;
              trained <= 1'b1;
            end else if (second_half) begin
              step <= step + 5'd1;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign slip_active   = slip;
  assign offset_active = offset;

endmodule
