// Scan shift bench: every chain passes a pattern from scan_in to scan_out in exactly its length
`timescale 1ns/100fs

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PATTERN = 48;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         s_mat_tready;
  wire         s_x_tready;
  wire [31:0]  m_res_tdata;
  wire         m_res_tvalid;
  wire         m_res_tlast;
  wire [31:0]  s_apb_prdata;
  wire         s_apb_pready;
  wire         s_apb_pslverr;

  mealhada_spmv dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .s_mat_tdata(256'd0),
    .s_mat_tvalid(1'b0),
    .s_mat_tlast(1'b0),
    .s_mat_tready(s_mat_tready),
    .s_x_tdata(256'd0),
    .s_x_tvalid(1'b0),
    .s_x_tlast(1'b0),
    .s_x_tready(s_x_tready),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(1'b0),
    .s_apb_paddr(8'd0),
    .s_apb_psel(1'b0),
    .s_apb_penable(1'b0),
    .s_apb_pwrite(1'b0),
    .s_apb_pwdata(32'd0),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains from the chain description
  integer chain_length [0:CHAINS-1];
  integer chain_parity [0:CHAINS-1];
  integer chain_on_pclk [0:CHAINS-1];

  initial begin
`include "chains.vh"
  end

  // Pattern of chain i: 0011 four times, eight zeros, then a one at 24 + i among zeros, so that
  // a chain cannot pass for another chain, nor for a shorter, longer or inverted one.
  function pattern_bit(input integer chain, input integer cycle);
    begin
      if (cycle < 16)
        pattern_bit = cycle % 4 >= 2;
      else
        pattern_bit = cycle == 24 + chain;
    end
  endfunction

  integer errors = 0;
  integer chain_errors [0:CHAINS-1];
  reg [7:0] held;

  // One phase per clock: only that clock runs, so a flop of the other clock on a chain stops the pattern.
  task shift_phase(input integer on_pclk);
    integer i;
    integer cycle;
    integer cycles;
    integer expected;
    begin
      cycles = 0;
      for (i = 0; i < CHAINS; i = i + 1)
        if (chain_on_pclk[i] == on_pclk && chain_length[i] + PATTERN > cycles)
          cycles = chain_length[i] + PATTERN;
      held = scan_out;

      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (i = 0; i < CHAINS; i = i + 1)
          scan_in[i] = pattern_bit(i, cycle);
        #2.5;

        // scan_out in this cycle, just before the edge that ends it
        for (i = 0; i < CHAINS; i = i + 1) begin
          if (chain_on_pclk[i] != on_pclk) begin
            if (scan_out[i] !== held[i]) begin
              chain_errors[i] = chain_errors[i] + 1;
              if (chain_errors[i] <= 3)
                $display("ERROR chain %0d moved while its clock was stopped, cycle %0d", i, cycle);
            end
          end else if (cycle >= chain_length[i] && cycle < chain_length[i] + PATTERN) begin
            expected = pattern_bit(i, cycle - chain_length[i]) ^ chain_parity[i];
            if (scan_out[i] !== expected) begin
              chain_errors[i] = chain_errors[i] + 1;
              if (chain_errors[i] <= 3)
                $display("ERROR chain %0d cycle %0d: scan_out %b, expected %0d (bit %0d of the pattern)",
                         i, cycle, scan_out[i], expected, cycle - chain_length[i]);
            end
          end
        end

        #2.5;
        if (on_pclk)
          pclk = 1'b1;
        else
          clk = 1'b1;
        #5;
        pclk = 1'b0;
        clk = 1'b0;
      end
    end
  endtask

  integer i;

  initial begin
    #0.1;
    for (i = 0; i < CHAINS; i = i + 1)
      chain_errors[i] = 0;
    #10;
    shift_phase(0);
    shift_phase(1);

    for (i = 0; i < CHAINS; i = i + 1) begin
      $display("chain %0d: %0s, %0d flops, parity %0d, %0d errors", i, chain_on_pclk[i] ? "pclk" : "clk",
               chain_length[i], chain_parity[i], chain_errors[i]);
      errors = errors + chain_errors[i];
    end
    if (errors == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
