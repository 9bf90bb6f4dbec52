// One register fans out to 20 gate inputs through a buffer and an inverter,
// beside a short scan chain whose SCD pins must not count
module fanout_wide_register (clk, rst_n, scan_en, d, y);
  input clk, rst_n, scan_en, d;
  output [9:0] y;
  wire wide, wide_buffered, wide_inverted, narrow;

  sg13g2_sdfrbpq_1 wide_reg (.CLK(clk), .D(d), .SCD(narrow), .SCE(scan_en), .RESET_B(rst_n), .Q(wide));
  sg13g2_sdfrbpq_1 narrow_reg (.CLK(clk), .D(d), .SCD(wide), .SCE(scan_en), .RESET_B(rst_n), .Q(narrow));
  sg13g2_buf_4 wide_buffer (.A(wide), .X(wide_buffered));
  sg13g2_inv_2 wide_inverter (.A(wide), .Y(wide_inverted));
  sg13g2_nand2_1 load_0 (.A(wide_buffered), .B(wide_buffered), .Y(y[0]));
  sg13g2_nand2_1 load_1 (.A(wide_buffered), .B(wide_buffered), .Y(y[1]));
  sg13g2_nand2_1 load_2 (.A(wide_buffered), .B(wide_buffered), .Y(y[2]));
  sg13g2_nand2_1 load_3 (.A(wide_buffered), .B(wide_buffered), .Y(y[3]));
  sg13g2_nand2_1 load_4 (.A(wide_buffered), .B(wide_buffered), .Y(y[4]));
  sg13g2_nand2_1 load_5 (.A(wide_buffered), .B(wide_buffered), .Y(y[5]));
  sg13g2_nand2_1 load_6 (.A(wide_inverted), .B(wide_inverted), .Y(y[6]));
  sg13g2_nand2_1 load_7 (.A(wide_inverted), .B(wide_inverted), .Y(y[7]));
  sg13g2_nand2_1 load_8 (.A(wide_inverted), .B(wide_inverted), .Y(y[8]));
  sg13g2_nand2_1 load_9 (.A(wide_inverted), .B(wide_inverted), .Y(y[9]));
endmodule
