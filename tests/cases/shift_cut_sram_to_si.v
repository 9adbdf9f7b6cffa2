// An SRAM output that reaches a scan input, which captures while shifting
module shift_cut_sram_to_si (clk, scan_en, scan_in, data_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input data_in;
  output scan_out;
  wire [127:0] read_data;
  wire buffered;
  wire first_qn;

  fakeram_256x128 u_macro (.clk(clk), .rd_out(read_data), .ce_in(1'b1), .we_in(1'b0),
    .addr_in(8'd0), .wd_in(128'd0), .w_mask_in(128'd0));
  BUFx2_ASAP7_75t_R u_buffer (.A(read_data[5]), .Y(buffered));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_qn), .SE(scan_en), .SI(buffered), .QN(scan_out));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(data_in), .SE(scan_en), .GCLK());
endmodule
