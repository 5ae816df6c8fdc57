// Two-flop synchronizer on kit flip-flops
module spmv_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage's inverted output feeds only the second stage, whose inverted output is d again.
  logic stage1_n;

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(d),
    .QN(stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .QN(q)
  );

endmodule
