// Four SLVT cells of ten, above the limit; the macro and the filler are not counted
module slvt_over (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  wire [31:0] rd;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  NOR2x1_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R \u_flop.q_reg  (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_R u10 (.L());
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(32'd0), .rd_out(rd));
  DECAPx1_ASAP7_75t_R u_decap ();
  FILLER_ASAP7_75t_R u_filler ();
endmodule
