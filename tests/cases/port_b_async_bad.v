// written by hand: a frame buffer whose read address flop resets asynchronously
module btu (clk_mac, rst_mac_n);
  input clk_mac;
  input rst_mac_n;
  wire one;
  wire zero;
  wire address0;
  wire enable;
  sg13g2_tiehi tie_high (
    .L_HI(one)
  );
  sg13g2_tielo tie_low (
    .L_LO(zero)
  );
  sg13g2_dfrbpq_1 \u_frame_out.fb_read_address[0]_reg  (
    .CLK(clk_mac),
    .D(zero),
    .Q(address0),
    .RESET_B(rst_mac_n)
  );
  sg13g2_dfrbpq_1 \u_frame_out.fb_read_enable[0]_reg  (
    .CLK(clk_mac),
    .D(one),
    .Q(enable),
    .RESET_B(one)
  );
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_frame_buffer_0.u_macro  (
    .B_ADDR({ zero, zero, zero, zero, zero, zero, zero, zero, address0 }),
    .B_CLK(clk_mac),
    .B_MEN(enable),
    .B_REN(one),
    .B_WEN(zero)
  );
endmodule
