// =============================================================================
// cube_pkg.sv : flit fields, commands and link constants
// =============================================================================

package cube_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int FLIT_BITS      = 128;
  localparam int LANES          = 32;
  localparam int LINKS          = 4;
  localparam int HOSTS          = 2;
  localparam int TAG_INDEX_BITS = 7;
  localparam int HOST_TAG_BITS  = 11;
  localparam int RETRY_PTR_BITS = 8;
  localparam int SEQ_BITS       = 3;
  localparam int TOTAL_BITS     = 5;
  localparam int CUBE_BITS      = 5;
  localparam int ADDR_BITS      = 34;

  // ---------------------------------------------------------------------------
  // Commands (header bits 5:0)
  // ---------------------------------------------------------------------------
  localparam logic [5:0] CMD_NULL  = 6'h00;
  localparam logic [5:0] CMD_IRTRY = 6'h03;
  localparam logic [5:0] CMD_TS    = 6'h3f;
  localparam logic [5:0] CMD_RD    = 6'h30;
  localparam logic [5:0] CMD_WR    = 6'h08;
  localparam logic [5:0] CMD_RD_RS = 6'h38;
  localparam logic [5:0] CMD_WR_RS = 6'h39;

  // ---------------------------------------------------------------------------
  // Header fields (first flit, bits 63:0)
  // ---------------------------------------------------------------------------
  localparam int HDR_CMD_LSB    = 0;   // 6 bits
  localparam int HDR_LNG_LSB    = 6;   // 2 bits, packet length in flits
  localparam int HDR_CUBE_LSB   = 8;   // 5 bits
  localparam int HDR_TAG_LSB    = 13;  // 11 bits
  localparam int HDR_ADDR_LSB   = 24;  // 34 bits
  localparam int HDR_REPLAY_BIT = 58;  // first packet of a replay
  localparam int HDR_TOTAL_LSB  = 59;  // 5 bits, running token total

  // IRTRY reuses the address field
  localparam int IRTRY_START_BIT = 24;

  // ---------------------------------------------------------------------------
  // Tail fields (last flit, bits 127:64, given here relative to bit 64)
  // ---------------------------------------------------------------------------
  localparam int TAIL_RRP_LSB    = 0;   // 8 bits, return retry pointer
  localparam int TAIL_FRP_LSB    = 8;   // 8 bits, forward retry pointer
  localparam int TAIL_SEQ_LSB    = 16;  // 3 bits
  localparam int TAIL_TOTAL_LSB  = 19;  // 5 bits, running token total
  localparam int TAIL_ERRSTAT_LSB = 24; // 8 bits, response error status
  localparam int TAIL_CRC_LSB    = 32;  // 32 bits

  // ---------------------------------------------------------------------------
  // CRC-32 over one 128-bit flit, bit 0 first, polynomial 0x04C11DB7
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CRC_POLY = 32'h04c1_1db7;
  localparam logic [31:0] CRC_INIT = 32'hffff_ffff;

  function automatic logic [31:0] crc_serial(input logic [31:0] crc_in,
                                             input logic [FLIT_BITS-1:0] flit);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 0; i < FLIT_BITS; i++) begin
      if (crc[31] ^ flit[i])
        crc = {crc[30:0], 1'b0} ^ CRC_POLY;
      else
        crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // The CRC is linear in the old value and the flit, so each result bit is
  // the parity of fixed masks. Written as masked reductions, synthesis builds
  // balanced XOR trees instead of the 128-deep chain of the serial form.
  function automatic logic [31:0][FLIT_BITS-1:0] crc_data_masks();
    logic [31:0][FLIT_BITS-1:0] masks;
    logic [31:0]                column;
    for (int i = 0; i < FLIT_BITS; i++) begin
      column = crc_serial(32'd0, FLIT_BITS'(1) << i);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        masks[bit_index][i] = column[bit_index];
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] crc_state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int i = 0; i < 32; i++) begin
      column = crc_serial(32'd1 << i, '0);
      for (int bit_index = 0; bit_index < 32; bit_index++)
        masks[bit_index][i] = column[bit_index];
    end
    return masks;
  endfunction

  localparam logic [31:0][FLIT_BITS-1:0] CRC_DATA_MASKS  = crc_data_masks();
  localparam logic [31:0][31:0]          CRC_STATE_MASKS = crc_state_masks();

  function automatic logic [31:0] crc_flit(input logic [31:0] crc_in,
                                           input logic [FLIT_BITS-1:0] flit);
    logic [31:0] crc;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      crc[bit_index] = ^(flit & CRC_DATA_MASKS[bit_index]) ^ ^(crc_in & CRC_STATE_MASKS[bit_index]);
    return crc;
  endfunction

endpackage
