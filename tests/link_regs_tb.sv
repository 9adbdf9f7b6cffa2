// =============================================================================
// link_regs_tb.sv : trained slips kept across a receive reset
// =============================================================================
`timescale 1ns/1ps

module link_regs_tb;

  localparam realtime   PERIOD        = 0.9375;
  localparam bit [63:0] TRAINED_SLIPS = 64'h1b1b_2d2d_3636_0e0e;
  localparam bit        TRAINED_UI    = 1'b1;
  localparam bit [7:0]  ADDR_SLIP0    = 8'h20;
  localparam bit [7:0]  ADDR_SLIP1    = 8'h24;

  // Receive status sets up this long before the core_clk edge that takes it
  localparam realtime   STATUS_SETUP  = 0.2;

  // ===========================================================================
  // Unit
  // ===========================================================================
  logic        clk;
  logic        reset;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rx_in_reset;
  logic        link_up;
  logic        link_start;
  logic        resync_start;
  logic        trained;
  logic [4:0]  token_pool_size;
  logic        train_toggle;
  logic        slip_manual;
  logic [63:0] slip_stored;
  logic        offset_stored;
  logic        slip_toggle;
  logic        phase_toggle;
  logic        rx_trained;
  logic [63:0] rx_slip_active;
  logic        rx_offset_active;

  link_regs dut (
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
    .drop_state       (1'b0),
    .replay_active    (1'b0),
    .tokens           (6'd16),
    .entries_used     (4'd0),
    .crc_error        (1'b0),
    .seq_error        (1'b0),
    .replay_started   (1'b0),
    .phase_step       (1'b0),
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

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = !clk;
  end

  int failures;

  function automatic void check(bit ok, string text);
    if (!ok) begin
      failures++;
      $display("FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Inputs change a quarter period after the edge
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  // ===========================================================================
  // Register bus: one-cycle request, acknowledged 1 to 4 cycles later
  // ===========================================================================
  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    bit seen;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = addr;
    reg_wdata = '0;
    cycles(1);
    reg_req = 1'b0;
    seen = 0;
    for (int i = 0; i < 4 && !seen; i++) begin
      cycles(1);
      seen = (reg_ack === 1'b1);
    end
    check(seen, $sformatf("no reg_ack for a read of %h", addr));
    data = reg_rdata;
  endtask

  task automatic slips_expect(string when);
    bit [31:0] data;
    reg_read(ADDR_SLIP0, data);
    check(data === TRAINED_SLIPS[31:0], $sformatf("SLIP0 reads %h %s, trained %h", data, when,
                                                  TRAINED_SLIPS[31:0]));
    reg_read(ADDR_SLIP1, data);
    check(data === TRAINED_SLIPS[63:32], $sformatf("SLIP1 reads %h %s, trained %h", data, when,
                                                   TRAINED_SLIPS[63:32]));
  endtask

  // ===========================================================================
  // Receive side
  // ===========================================================================
  // The deskew logic clears trained, slips and offset on one rx_clk edge.
  // Their crossings may settle on different core_clk edges, so the slips are
  // made to land lead_cycles ahead of trained (behind it when negative).
  task automatic deskew_clear(int lead_cycles);
    int slips_at;
    int trained_at;
    slips_at   = (lead_cycles > 0) ? 0 : -lead_cycles;
    trained_at = (lead_cycles > 0) ? lead_cycles : 0;
    for (int edge_number = 0; edge_number <= slips_at || edge_number <= trained_at; edge_number++) begin
      @(posedge clk);
      #(PERIOD - STATUS_SETUP);
      if (edge_number == slips_at) begin
        rx_slip_active   = '0;
        rx_offset_active = 1'b0;
      end
      if (edge_number == trained_at)
        rx_trained = 1'b0;
    end
    cycles(1);
  endtask

  task automatic deskew_train(bit [63:0] slips, bit offset);
    rx_slip_active   = slips;
    rx_offset_active = offset;
    cycles(2);
    rx_trained = 1'b1;
  endtask

  function automatic logic toggle_of(bit slip);
    return slip ? slip_toggle : train_toggle;
  endfunction

  task automatic wait_toggle(bit slip, string name, output bit seen);
    logic level;
    level = toggle_of(slip);
    seen = 0;
    for (int i = 0; i < 40 && !seen; i++) begin
      cycles(1);
      seen = (toggle_of(slip) !== level);
    end
    check(seen, $sformatf("no %s within 40 cycles", name));
  endtask

  // ===========================================================================
  // One receive reset of a trained, up link
  // ===========================================================================
  task automatic receive_reset(int lead_cycles, string name);
    bit seen;
    $display("receive reset, %s", name);

    // Core reset, then a link start trained on TRAINED_SLIPS
    reset            = 1'b1;
    rx_in_reset      = 1'b1;
    link_up          = 1'b0;
    rx_trained       = 1'b0;
    rx_slip_active   = '0;
    rx_offset_active = 1'b0;
    cycles(4);
    reset = 1'b0;
    cycles(3);
    rx_in_reset = 1'b0;
    wait_toggle(1'b0, "train_toggle after the core reset", seen);
    cycles(4);
    deskew_train(TRAINED_SLIPS, TRAINED_UI);
    cycles(6);
    link_up = 1'b1;
    cycles(10);
    check(trained === 1'b1, "trained low after the receiver trained");
    slips_expect("after training");

    // Receive reset in traffic: the FIFO's read side enters reset first
    rx_in_reset = 1'b1;
    cycles(2);
    deskew_clear(lead_cycles);
    cycles(16);
    rx_in_reset = 1'b0;

    // The restore command carries the slips and offset trained before it
    wait_toggle(1'b1, "slip_toggle after the receive reset", seen);
    if (seen) begin
      check(slip_stored === TRAINED_SLIPS,
            $sformatf("%s: restore sends slips %h, trained %h", name, slip_stored, TRAINED_SLIPS));
      check(offset_stored === TRAINED_UI,
            $sformatf("%s: restore sends offset %b, trained %b", name, offset_stored, TRAINED_UI));
    end
    cycles(4);
    deskew_train(slip_stored, offset_stored);
    cycles(10);
    slips_expect($sformatf("after the restore, %s", name));
  endtask

  initial begin
    failures    = 0;
    reset       = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    rx_in_reset = 1'b1;
    link_up     = 1'b0;
    rx_trained  = 1'b0;
    #(PERIOD / 4.0);

    receive_reset(1, "slips cleared one core_clk edge before trained falls");
    receive_reset(-1, "slips cleared one core_clk edge after trained falls");
    receive_reset(0, "slips and trained cleared on one core_clk edge");

    if (failures > 0) begin
      $display("link_regs_tb: FAIL, %0d checks failed", failures);
      $error("link_regs_tb: %0d checks failed", failures);
    end else
      $display("link_regs_tb: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2000 * PERIOD);
    $error("link_regs_tb: watchdog");
    $finish;
  end

endmodule
