// =============================================================================
// host_agent.sv : one host port, requests out and responses checked
// =============================================================================
`timescale 1ns/1ps

module host_agent
  import cube_ref_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic         core_clk,
  output logic         req_valid,
  output logic [127:0] req_flit,
  input  logic         req_ready,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_flit,
  output logic         rsp_ready
);

  int      current;
  int      beat;
  int      next_link;
  int      link_turn;
  bit      read_turn [LINKS];
  bit      held_low  [4];
  int      took_link [4];
  bit      taken;
  int      id;
  int      link;
  bit      counted;

  initial begin
    req_valid = 1'b0;
    req_flit  = '0;
    rsp_ready = 1'b0;
    current   = -1;
    beat      = 0;
    link_turn = 0;
    for (int k = 0; k < LINKS; k++)
      read_turn[k] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      held_low[i]  = 1'b1;
      took_link[i] = -1;
    end
  end

  // Next packet: directed ones first, then the generator
  function automatic int next_request();
    int chosen;
    int cube;
    int links [LINKS];
    int count;
    if (directed_read[HOST] != directed_write[HOST]) begin
      chosen = directed_id[HOST][directed_read[HOST]];
      directed_read[HOST] = (directed_read[HOST] + 1) % DIRECTED;
      return chosen;
    end
    if (!generate_on[HOST] || generate_left[HOST] == 0)
      return -1;

    count = 0;
    for (int k = 0; k < LINKS; k++)
      if (generate_links[HOST][k]) begin
        links[count] = k;
        count++;
      end
    if (count == 0)
      return -1;
    if (generate_alternate[HOST]) begin
      link_turn = (link_turn + 1) % count;
      next_link = links[link_turn];
    end else
      next_link = links[random_range(0, count - 1)];
    cube = cube_for_link(next_link);
    if (cube < 0)
      return -1;
    if (generate_left[HOST] > 0)
      generate_left[HOST]--;
    if (generate_alternate[HOST]) begin
      read_turn[next_link] = !read_turn[next_link];
      return read_turn[next_link] ? request_write(HOST, cube) : request_read(HOST, cube);
    end
    return random_chance(generate_reads[HOST]) ? request_read(HOST, cube)
                                               : request_write(HOST, cube);
  endfunction

  // Inputs change a quarter period after the edge, clear of the design's
  // clock muxes, which deliver the edge a few delta cycles late. Outputs are
  // not judged before the power-on reset has acted, because every flop
  // starts in an unknown state.
  always @(posedge core_clk) begin
    // ---------------------------------------------------------------------------
    // Request channel
    // ---------------------------------------------------------------------------
    taken = core_reset_acted && (req_valid === 1'b1) && (req_ready === 1'b1);
    if (core_in_reset && req_ready === 1'b1)
      fail($sformatf("host %0d: req_ready high while the core is in reset", HOST));
    if (taken) begin
      if (beat == 0)
        request_taken(current);
      host_request_flits[HOST]++;
      beat++;
      if (beat == rq_flits[current]) begin
        current = -1;
        beat = 0;
      end
    end
    if (req_valid !== 1'b1 || taken) begin
      if (current < 0) begin
        current = next_request();
        if (current >= 0 && !request_offer(current)) begin
          fail($sformatf("host %0d: no free host tag", HOST));
          current = -1;
        end
      end
      if (current >= 0 && !(beat > 0 && hold_data[HOST]) && !random_chance(generate_gaps[HOST])) begin
        req_valid <= #(core_period / 4.0) 1'b1;
        req_flit  <= #(core_period / 4.0) request_flit(current, beat);
      end else begin
        req_valid <= #(core_period / 4.0) 1'b0;
        req_flit  <= #(core_period / 4.0) {random32(), random32(), random32(), random32()};
      end
    end

    // ---------------------------------------------------------------------------
    // Response channel
    // ---------------------------------------------------------------------------
    if (core_in_reset && rsp_valid === 1'b1)
      fail($sformatf("host %0d: rsp_valid high while the core is in reset", HOST));
    link = -1;
    if (core_reset_acted && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      id = host_response_flit(HOST, rsp_flit, core_cycle);
      host_response_count[HOST]++;
      if (id >= 0 && rq_link[id] >= 0) begin
        link = rq_link[id];
        // Freed four cycles ago, unless held in those cycles
        counted = 1'b1;
        for (int i = 0; i < 4; i++)
          if (held_low[i] || (took_link[i] >= 0 && took_link[i] != link))
            counted = 1'b0;
        token_flit_taken(link, $realtime - 4.0 * core_period, counted);
      end
    end
    for (int i = 3; i > 0; i--) begin
      held_low[i]  = held_low[i - 1];
      took_link[i] = took_link[i - 1];
    end
    held_low[0]  = (rsp_ready !== 1'b1);
    took_link[0] = link;

    case (ready_mode[HOST])
      READY_ALWAYS: rsp_ready <= #(core_period / 4.0) 1'b1;
      READY_RANDOM: rsp_ready <= #(core_period / 4.0) random_chance(70);
      default:      rsp_ready <= #(core_period / 4.0) 1'b0;
    endcase
  end

endmodule
