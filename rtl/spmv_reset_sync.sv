// Reset synchronizer: asynchronous active-low reset in, synchronous active-high reset out
module spmv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  spmv_sync u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(released)
  );

  // Bypass in scan mode so that the tester drives the reset directly.
  assign rst = scan_mode ? !rst_n_in : !released;

endmodule
