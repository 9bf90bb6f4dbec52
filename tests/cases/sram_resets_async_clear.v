// One SRAM whose write address register keeps an asynchronous reset from a
// port, beside a data register tied inactive through a buffer
module sram_resets_async_clear (clk, rst_n, address_in, data_in, enable_in);
  input clk, rst_n, address_in, data_in, enable_in;
  wire address_q, address_n, data_q, enable_q, high, high_buffered, low;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_1 high_buffer (.A(high), .X(high_buffered));

  sg13g2_dfrbpq_1 address_reg (.CLK(clk), .D(address_in), .RESET_B(rst_n), .Q(address_q));
  sg13g2_inv_1 address_inverter (.A(address_q), .Y(address_n));
  sg13g2_dfrbpq_1 data_reg (.CLK(clk), .D(data_in), .RESET_B(high_buffered), .Q(data_q));
  sg13g2_dfrbpq_1 enable_reg (.CLK(clk), .D(enable_in), .RESET_B(high), .Q(enable_q));

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
    .A_CLK(clk), .A_MEN(enable_q), .A_WEN(enable_q), .A_REN(low),
    .A_ADDR({9'b0, address_n}), .A_DIN({31'b0, data_q}), .A_DLY(high),
    .B_CLK(clk), .B_MEN(low), .B_WEN(low), .B_REN(low), .B_ADDR(10'b0), .B_DLY(high)
  );
endmodule
