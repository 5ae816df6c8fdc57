// Hand-made stitched netlist with the block's ports: eight short chains, the last on pclk
module mealhada_spmv (clk, rst_n, pclk, presetn, s_mat_tdata, s_mat_tvalid, s_mat_tlast, s_mat_tready,
  s_x_tdata, s_x_tvalid, s_x_tlast, s_x_tready, m_res_tdata, m_res_tvalid, m_res_tlast, m_res_tready,
  s_apb_paddr, s_apb_psel, s_apb_penable, s_apb_pwrite, s_apb_pwdata, s_apb_prdata, s_apb_pready,
  s_apb_pslverr, scan_en, scan_mode, scan_in, scan_out);
  input clk, rst_n, pclk, presetn;
  input [255:0] s_mat_tdata;
  input s_mat_tvalid, s_mat_tlast;
  output s_mat_tready;
  input [255:0] s_x_tdata;
  input s_x_tvalid, s_x_tlast;
  output s_x_tready;
  output [31:0] m_res_tdata;
  output m_res_tvalid, m_res_tlast;
  input m_res_tready;
  input [7:0] s_apb_paddr;
  input s_apb_psel, s_apb_penable, s_apb_pwrite;
  input [31:0] s_apb_pwdata;
  output [31:0] s_apb_prdata;
  output s_apb_pready, s_apb_pslverr;
  input scan_en, scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire se, gclk, data;
  wire [7:0] in;
  wire [15:0] q;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(se), .GCLK(gclk));
  NOR2x1_ASAP7_75t_L u_logic (.A(q[0]), .B(q[5]), .Y(data));
  BUFx2_ASAP7_75t_R in0 (.A(scan_in[0]), .Y(in[0]));
  BUFx2_ASAP7_75t_R in1 (.A(scan_in[1]), .Y(in[1]));
  BUFx2_ASAP7_75t_R in2 (.A(scan_in[2]), .Y(in[2]));
  BUFx2_ASAP7_75t_R in3 (.A(scan_in[3]), .Y(in[3]));
  BUFx2_ASAP7_75t_R in4 (.A(scan_in[4]), .Y(in[4]));
  BUFx2_ASAP7_75t_R in5 (.A(scan_in[5]), .Y(in[5]));
  BUFx2_ASAP7_75t_R in6 (.A(scan_in[6]), .Y(in[6]));
  BUFx2_ASAP7_75t_R in7 (.A(scan_in[7]), .Y(in[7]));

  // chain 0: three flops, one behind the clock gate
  SDFHx1_ASAP7_75t_L \a[0]  (.CLK(clk), .D(data), .SE(se), .SI(in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_SL \a[1]  (.CLK(gclk), .D(q[0]), .SE(se), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \a[2]  (.CLK(clk), .D(q[1]), .SE(se), .SI(q[1]), .QN(q[2]));
  BUFx2_ASAP7_75t_R out0 (.A(q[2]), .Y(scan_out[0]));

  // chain 1: two flops
  SDFHx1_ASAP7_75t_L \b[0]  (.CLK(clk), .D(data), .SE(se), .SI(in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_L \b[1]  (.CLK(clk), .D(q[3]), .SE(se), .SI(q[3]), .QN(q[4]));
  BUFx2_ASAP7_75t_R out1 (.A(q[4]), .Y(scan_out[1]));

  // chains 2 to 6: one flop each
  SDFHx1_ASAP7_75t_L c (.CLK(clk), .D(data), .SE(se), .SI(in[2]), .QN(q[5]));
  SDFHx1_ASAP7_75t_L d (.CLK(clk), .D(data), .SE(se), .SI(in[3]), .QN(q[6]));
  SDFHx1_ASAP7_75t_L e (.CLK(clk), .D(data), .SE(se), .SI(in[4]), .QN(q[7]));
  SDFHx1_ASAP7_75t_L f (.CLK(clk), .D(data), .SE(se), .SI(in[5]), .QN(q[8]));
  SDFHx1_ASAP7_75t_L g (.CLK(clk), .D(data), .SE(se), .SI(in[6]), .QN(q[9]));
  BUFx2_ASAP7_75t_R out2 (.A(q[5]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R out3 (.A(q[6]), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R out4 (.A(q[7]), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_R out5 (.A(q[8]), .Y(scan_out[5]));
  BUFx2_ASAP7_75t_R out6 (.A(q[9]), .Y(scan_out[6]));

  // chain 7 on pclk: four flops
  SDFHx1_ASAP7_75t_L \p.u_stage1  (.CLK(pclk), .D(presetn), .SE(se), .SI(in[7]), .QN(q[10]));
  SDFHx1_ASAP7_75t_L \p.u_stage2  (.CLK(pclk), .D(q[10]), .SE(se), .SI(q[10]), .QN(q[11]));
  SDFHx1_ASAP7_75t_L \r[0]  (.CLK(pclk), .D(q[11]), .SE(se), .SI(q[11]), .QN(q[12]));
  SDFHx1_ASAP7_75t_L \r[1]  (.CLK(pclk), .D(q[12]), .SE(se), .SI(q[12]), .QN(q[13]));
  BUFx2_ASAP7_75t_R out7 (.A(q[13]), .Y(scan_out[7]));

  assign s_mat_tready = 1'b0;
  assign s_x_tready = 1'b0;
  assign m_res_tdata = 32'd0;
  assign m_res_tvalid = 1'b0;
  assign m_res_tlast = 1'b0;
  assign s_apb_prdata = 32'd0;
  assign s_apb_pready = 1'b0;
  assign s_apb_pslverr = 1'b0;
endmodule
