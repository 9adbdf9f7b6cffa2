// =============================================================================
// host_request.sv : host request intake, route lookup and tag request
// =============================================================================

module host_request
  import cube_pkg::*;
#(
  parameter logic HOST_PORT = 1'b0
) (
  input  logic              clk,
  input  logic              reset,

  // Host port
  input  logic              req_valid,
  input  logic [127:0]      req_flit,
  output logic              req_ready,

  // Route table
  input  logic [31:0]       route_valid,
  input  logic [31:0][1:0]  route_link,

  // Tag pool of the chosen link
  output logic              tag_request,
  output logic [1:0]        tag_link,
  output logic [21:0]       tag_entry,
  input  logic              tag_grant,
  input  logic [6:0]        tag_index,

  // To the crossbar
  output logic              out_valid,
  output logic [127:0]      out_flit,
  output logic [1:0]        out_link,
  output logic              out_two_flit,
  input  logic              out_take,

  output logic              request_error
);

  // ---------------------------------------------------------------------------
  // Packet framing at the port
  // ---------------------------------------------------------------------------
  // A host whose WR header was taken just before a core reset still offers
  // the data flit after it, so the port keeps its framing through the reset
  // and takes that flit without passing it on. The framing is held in a flop
  // without reset and sampled with req_valid in every reset cycle, so it
  // comes out cleared after a power-on reset with the host idle.
  logic port_take;
  logic port_two;
  logic port_tail;
  logic held_tail;
  logic tail_drop;

  assign port_take = req_valid && req_ready;
  assign port_two  = req_flit[HDR_LNG_LSB +: 2] == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_tail <= held_tail && req_valid;
      tail_drop <= held_tail && req_valid;
    end else if (port_take) begin
      port_tail <= !port_tail && port_two;
      tail_drop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      held_tail <= port_take ? (!port_tail && port_two) : port_tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic [127:0] in_flit;
  logic         in_pop;

  flit_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_input (
    .clk        (clk),
    .reset      (reset),
    .push_valid (req_valid && !tail_drop),
    .push_data  (req_flit),
    .push_ready (req_ready),
    .pop_valid  (in_valid),
    .pop_data   (in_flit),
    .pop_ready  (in_pop),
    .occupied   ()
  );

  // ---------------------------------------------------------------------------
  // Route lookup and command check
  // ---------------------------------------------------------------------------
  logic [5:0] in_command;
  logic [1:0] in_length;
  logic [4:0] in_cube;
  logic       command_ok;
  logic       route_ok;
  logic [1:0] lookup_link;
  logic       expect_data;

  assign in_command  = in_flit[HDR_CMD_LSB +: 6];
  assign in_length   = in_flit[HDR_LNG_LSB +: 2];
  assign in_cube     = in_flit[HDR_CUBE_LSB +: CUBE_BITS];
  assign command_ok  = (in_command == CMD_RD && in_length == 2'd1) || (in_command == CMD_WR && in_length == 2'd2);
  assign route_ok    = route_valid[in_cube];
  assign lookup_link = route_link[in_cube];

  // ---------------------------------------------------------------------------
  // Lookup stage
  // ---------------------------------------------------------------------------
  // A header with LNG 2 is followed by one data flit, whatever its command,
  // so a rejected header takes its data flit with it. The link and the
  // discard flag are loaded by headers only, so a data flit inherits them.
  logic         stage_valid;
  logic [127:0] stage_flit;
  logic         stage_header;
  logic         stage_two_flit;
  logic         stage_discard;
  logic [1:0]   stage_link;
  logic         stage_free;
  logic         stage_advance;
  logic         queue_room;

  assign in_pop = in_valid && stage_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      if (stage_free) begin
        stage_valid <= in_valid;
      end
      if (in_pop) begin
        expect_data <= !expect_data && in_length == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      stage_flit     <= in_flit;
      stage_header   <= !expect_data;
      stage_two_flit <= !expect_data && in_length == 2'd2;
    end
    if (in_pop && !expect_data) begin
      stage_discard <= !(command_ok && route_ok);
      stage_link    <= lookup_link;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag request and tag replacement
  // ---------------------------------------------------------------------------
  logic [127:0] tagged_flit;
  logic         queue_push;

  assign tag_request   = stage_valid && stage_header && !stage_discard && queue_room;
  assign tag_link      = stage_link;
  assign tag_entry     = {stage_flit[HDR_CUBE_LSB +: CUBE_BITS], stage_flit[HDR_CMD_LSB +: 6], stage_flit[HDR_TAG_LSB +: HOST_TAG_BITS]};

  assign stage_advance = stage_valid && (stage_discard || (queue_room && (!stage_header || tag_grant)));
  assign stage_free    = !stage_valid || stage_advance;
  assign queue_push    = stage_valid && !stage_discard && (!stage_header || tag_grant);
  assign request_error = stage_valid && stage_header && stage_discard;

  always_comb begin
    tagged_flit = stage_flit;
    if (stage_header) begin
      tagged_flit[HDR_TAG_LSB +: HOST_TAG_BITS] = {3'b000, HOST_PORT, tag_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar queue
  // ---------------------------------------------------------------------------
  // A WR header is offered only once its data flit sits behind it, so the
  // crossbar can pass the packet in two consecutive grants. The third slot
  // takes the next flit while a WR waits for its grant, which keeps the port
  // at one flit a cycle.
  logic [130:0] head_data;
  logic [2:0]   head_occupied;

  flit_queue #(
    .WIDTH (131),
    .DEPTH (3)
  ) u_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (queue_push),
    .push_data  ({stage_two_flit, stage_link, tagged_flit}),
    .push_ready (queue_room),
    .pop_valid  (),
    .pop_data   (head_data),
    .pop_ready  (out_take),
    .occupied   (head_occupied)
  );

  assign out_flit     = head_data[127:0];
  assign out_link     = head_data[129:128];
  assign out_two_flit = head_data[130];
  assign out_valid    = head_occupied[0] && (!out_two_flit || head_occupied[1]);

endmodule
