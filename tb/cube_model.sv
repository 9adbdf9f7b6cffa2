// =============================================================================
// cube_model.sv : cube chain behind one link, at the lanes
// =============================================================================
`timescale 1ns/1ps

module cube_model
  import cube_ref_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic        rx_clk,
  output logic [31:0] rx_data,
  input  logic        tx_clk,
  input  logic [31:0] tx_data,
  input  logic        rx_rst_n
);

  // ===========================================================================
  // Transmit to the router: rx_clk center-aligned, lanes skewed
  // ===========================================================================
  realtime   unit_interval;
  realtime   origin;
  longint    ui_number;
  bit [31:0] history [4];
  bit [31:0] lanes;
  int        max_skew;
  int        position;
  flit_t     flit;
  realtime   reset_fall;
  realtime   reset_rise;

  // Packets on the wire, judged once their last UI has left
  localparam int WIRE = 16;
  realtime wire_first [WIRE];
  realtime wire_end   [WIRE];
  realtime wire_last  [WIRE];
  int      wire_frp   [WIRE];
  int      wire_id    [WIRE];
  bit      wire_lost  [WIRE];
  int      wire_read;
  int      wire_write;

  always @(negedge rx_rst_n) reset_fall = $realtime;
  always @(posedge rx_rst_n) reset_rise = $realtime;

  task automatic wire_retire();
    bit lost;
    int slot;
    while (wire_read != wire_write && wire_end[wire_read] <= $realtime) begin
      slot = wire_read;
      // Certainly lost: every UI came while the receiver was held in reset
      lost = wire_lost[slot] ||
             (reset_fall > 0.0 && wire_first[slot] >= reset_fall + 8 * unit_interval &&
              (rx_rst_n !== 1'b1 || reset_rise >= wire_end[slot]));
      cube_tx_packet_out(LINK, wire_frp[slot], lost);
      if (wire_id[slot] >= 0 && !lost)
        rq_last_ui[wire_id[slot]] = wire_last[slot];
      wire_read = (wire_read + 1) % WIRE;
    end
  endtask

  initial begin
    rx_clk = 1'b0;
    rx_data = '0;
    reset_fall = 0.0;
    reset_rise = 0.0;
    wire_read = 0;
    wire_write = 0;
    for (int i = 0; i < 4; i++)
      history[i] = '0;
    wait (models_go);

    unit_interval = core_period / 2.0 / (1.0 + link_ppm[LINK] * 1.0e-6);
    max_skew = 0;
    for (int l = 0; l < 32; l++)
      if (lane_skew[LINK][l] > max_skew)
        max_skew = lane_skew[LINK][l];
    origin = $realtime + link_offset[LINK];
    ui_number = 0;

    forever begin
      #(origin + ui_number * unit_interval - $realtime);
      wire_retire();

      // A silent cube may start its flits on another UI after a restart
      if (cube_state[LINK] == CUBE_SILENT)
        flit_phase[LINK] = flit_phase_next[LINK];
      position = int'((ui_number + longint'(flit_phase[LINK])) % 4);
      wire_position[LINK] = position;
      if (position == 0) begin
        flit = cube_tx_slot(LINK);
        if (tx_packet_sent[LINK] == 1 && cube_state[LINK] == CUBE_UP) begin
          wire_first[wire_write] = $realtime;
          wire_last[wire_write]  = origin + (ui_number + 4 * tx_packet_flits[LINK] - 1 + max_skew) *
                                   unit_interval;
          wire_end[wire_write]   = wire_last[wire_write] + unit_interval;
          wire_frp[wire_write]   = tx_packet_frp[LINK];
          wire_id[wire_write]    = tx_packet_id[LINK];
          wire_lost[wire_write]  = tx_packet_lost[LINK];
          wire_write = (wire_write + 1) % WIRE;
        end
      end

      for (int i = 3; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = flit[32 * position +: 32];
      for (int l = 0; l < 32; l++)
        lanes[l] = history[lane_skew[LINK][l]][l];
      rx_data = lanes;

      #(origin + (ui_number + 0.5) * unit_interval - $realtime);
      rx_clk = (ui_number % 2 == 0);
      ui_number++;
    end
  end

  // ===========================================================================
  // Receive from the router: sample a quarter period after each tx_clk edge
  // ===========================================================================
  bit [31:0] seen      [16];
  bit        seen_rise [16];
  longint    samples;
  int        pairs;
  longint    last_pair;
  int        framing;
  flit_t     assembling;
  realtime   launch [4];

  initial begin
    samples = 0;
    pairs = 0;
    last_pair = 0;
    framing = 0;
    forever begin
      @(posedge tx_clk);
      #(core_period / 4.0);
      take_ui(1'b1);
    end
  end

  initial begin
    forever begin
      @(negedge tx_clk);
      #(core_period / 4.0);
      take_ui(1'b0);
    end
  end

  // ===========================================================================
  // Router training pattern: TS_A and TS_B in pairs from every link start
  // ===========================================================================
  // A gap of more than one period between UIs means tx_clk was stopped by a
  // core reset, so the stream is judged afresh from the next UI.
  realtime last_sample;
  longint  stream_uis;
  int      pattern_position;
  int      pattern_faults;

  initial begin
    last_sample = 0.0;
    stream_uis = 0;
    pattern_position = -1;
    pattern_faults = 0;
  end

  task automatic pattern_fault(string text);
    pattern_faults++;
    if (pattern_faults <= 4)
      fail($sformatf("link %0d: %s", LINK, text));
  endtask

  task automatic pattern_check(bit [31:0] ui, bit rising);
    bit ones;
    bit zero;
    bit zero_flit;
    ones = (ui == '1);
    zero = (ui == '0);
    if ($realtime - last_sample > core_period) begin
      stream_uis = 0;
      pattern_position = -1;
    end
    last_sample = $realtime;
    stream_uis++;

    if (pattern_position >= 0) begin
      pattern_position = (pattern_position + 1) % 8;
      if (!ones && !zero)
        pattern_position = -1;
      else if (pattern_position == 0 && !ones)
        pattern_fault("router sends TS_B where its pattern needs TS_A");
      else if (pattern_position != 0 && ones) begin
        pattern_fault((pattern_position == 4) ? "router sends TS_A after a TS_A"
                                              : $sformatf("router TS_A %0d UIs into a pair",
                                                          pattern_position));
        pattern_position = 0;
      end
      return;
    end

    // A zero flit just after tx_clk starts may come before the link start,
    // so only one that follows a packet is judged.
    if (ones && rising) begin
      pattern_position = 0;
      zero_flit = (stream_uis > 8);
      for (int i = 1; i <= 4; i++)
        if (seen[i] != '0)
          zero_flit = 0;
      if (seen[5] == '0 && seen[6] == '0 && seen[7] == '0 && seen[8] == '0)
        zero_flit = 0;
      if (zero_flit)
        pattern_fault("router sends an all-zero flit ahead of its first TS_A");
    end
  endtask

  function automatic bit is_pair();
    if (seen[7] != '1 || !seen_rise[7])
      return 0;
    for (int i = 0; i < 7; i++)
      if (seen[i] != '0)
        return 0;
    return 1;
  endfunction

  function automatic bit is_two_pairs();
    if (!is_pair() || seen[15] != '1)
      return 0;
    for (int i = 8; i < 15; i++)
      if (seen[i] != '0)
        return 0;
    return 1;
  endfunction

  task automatic take_ui(bit rising);
    bit [31:0] ui;
    if (!models_go || !core_reset_acted)
      return;
    ui = tx_data;
    for (int i = 15; i > 0; i--) begin
      seen[i] = seen[i - 1];
      seen_rise[i] = seen_rise[i - 1];
    end
    seen[0] = ui;
    seen_rise[0] = rising;
    samples++;
    pattern_check(ui, rising);

    // Training: TS_A and then eight more pairs that line up
    if (cube_state[LINK] == CUBE_SILENT) begin
      if (is_pair()) begin
        if (pairs > 0 && samples - last_pair == 8)
          pairs++;
        else
          pairs = 1;
        last_pair = samples;
        if (pairs >= 9) begin
          cube_trained(LINK);
          framing = 0;
        end
      end
      return;
    end

    if (cube_state[LINK] == CUBE_UP && is_two_pairs()) begin
      cube_restart(LINK);
      pairs = 2;
      last_pair = samples;
      return;
    end

    if (framing == 0 && !rising && !cube_errors_allowed[LINK])
      fail($sformatf("link %0d: flit starts on a falling tx_clk edge", LINK));
    launch[framing] = $realtime - core_period / 4.0;
    assembling[32 * framing +: 32] = ui;
    framing++;
    if (framing == 4) begin
      framing = 0;
      cube_rx_flit(LINK, assembling, launch[0], launch[1], launch[2]);
    end
  endtask

endmodule
