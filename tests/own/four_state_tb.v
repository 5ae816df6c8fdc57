// Four-state bench: no control output of mealhada_spmv is unknown after reset
`timescale 1ns/100fs

module four_state_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [255:0] s_mat_tdata = 256'd0;
  reg          s_mat_tvalid = 1'b0;
  reg          s_mat_tlast = 1'b0;
  wire         s_mat_tready;
  reg  [255:0] s_x_tdata = 256'd0;
  reg          s_x_tvalid = 1'b0;
  reg          s_x_tlast = 1'b0;
  wire         s_x_tready;
  wire [31:0]  m_res_tdata;
  wire         m_res_tvalid;
  wire         m_res_tlast;
  reg          m_res_tready = 1'b1;
  reg  [7:0]   s_apb_paddr = 8'd0;
  reg          s_apb_psel = 1'b0;
  reg          s_apb_penable = 1'b0;
  reg          s_apb_pwrite = 1'b0;
  reg  [31:0]  s_apb_pwdata = 32'd0;
  wire [31:0]  s_apb_prdata;
  wire         s_apb_pready;
  wire         s_apb_pslverr;
  reg          scan_en = 1'b0;
  reg          scan_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;

  mealhada_spmv dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_mat_tdata(s_mat_tdata),
    .s_mat_tvalid(s_mat_tvalid),
    .s_mat_tlast(s_mat_tlast),
    .s_mat_tready(s_mat_tready),
    .s_x_tdata(s_x_tdata),
    .s_x_tvalid(s_x_tvalid),
    .s_x_tlast(s_x_tlast),
    .s_x_tready(s_x_tready),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #0.5555 clk = ~clk;
  always #5 pclk = ~pclk;

  // Checks
  // Outputs are sampled at the falling edge, half a cycle after the inputs and the flops have moved.
  reg     checking = 1'b0;
  integer errors = 0;
  integer results = 0;
  integer accesses = 0;

  // Unknown outputs, counted by output; the first three of each are printed
  localparam OUTPUTS = 9;
  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  integer        unknown_count [0:OUTPUTS-1];
  integer        index;

  initial begin
    output_name[0] = "s_mat_tready";
    output_name[1] = "s_x_tready";
    output_name[2] = "m_res_tvalid";
    output_name[3] = "m_res_tlast";
    output_name[4] = "scan_out";
    output_name[5] = "m_res_tdata";
    output_name[6] = "s_apb_pready";
    output_name[7] = "s_apb_pslverr";
    output_name[8] = "s_apb_prdata";
    for (index = 0; index < OUTPUTS; index = index + 1)
      unknown_count[index] = 0;
  end

  task report_unknown(input integer number, input [31:0] value);
    begin
      errors = errors + 1;
      unknown_count[number] = unknown_count[number] + 1;
      if (unknown_count[number] <= 3)
        $display("ERROR %0.3f ns: %0s is unknown (%h)", $realtime, output_name[number], value);
    end
  endtask

  task report_counts;
    begin
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown_count[index] > 0)
          $display("%0s unknown in %0d samples", output_name[index], unknown_count[index]);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (^s_mat_tready === 1'bx) report_unknown(0, s_mat_tready);
      if (^s_x_tready === 1'bx) report_unknown(1, s_x_tready);
      if (^m_res_tvalid === 1'bx) report_unknown(2, m_res_tvalid);
      if (^m_res_tlast === 1'bx) report_unknown(3, m_res_tlast);
      // scan_out shows the last flop of each chain, a data flop without reset, so it is judged only in shift mode
      if (scan_mode === 1'b1 && ^scan_out === 1'bx) report_unknown(4, scan_out);
      if (m_res_tvalid === 1'b1 && ^m_res_tdata === 1'bx) report_unknown(5, m_res_tdata);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if (^s_apb_pready === 1'bx) report_unknown(6, s_apb_pready);
      if (^s_apb_pslverr === 1'bx) report_unknown(7, s_apb_pslverr);
      if (s_apb_psel && s_apb_penable && s_apb_pready === 1'b1 && ^s_apb_prdata === 1'bx)
        report_unknown(8, s_apb_prdata);
    end
  end

  // Results of the window: 32 rows of +0.0, since the empty group writes no row
  always @(negedge clk) begin
    if (checking && m_res_tvalid === 1'b1 && m_res_tready) begin
      results = results + 1;
      if (m_res_tdata !== 32'd0 || m_res_tlast !== (results == 32)) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: result %0d is %h, last %b", $realtime, results, m_res_tdata, m_res_tlast);
      end
    end
  end

  // APB access with setup and access phases, waiting while PREADY is low
  reg [31:0] read_data;
  reg        read_error;

  task apb_access(input write, input [7:0] address, input [31:0] data);
    integer waits;
    begin
      @(posedge pclk);
      #1;
      s_apb_psel = 1'b1;
      s_apb_penable = 1'b0;
      s_apb_pwrite = write;
      s_apb_paddr = address;
      s_apb_pwdata = data;
      @(posedge pclk);
      #1;
      s_apb_penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (s_apb_pready !== 1'b1 && waits < 20) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      if (s_apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: no PREADY for the access to %h", $realtime, address);
      end
      read_data = s_apb_prdata;
      read_error = s_apb_pslverr;
      @(posedge pclk);
      #1;
      s_apb_psel = 1'b0;
      s_apb_penable = 1'b0;
      accesses = accesses + 1;
    end
  endtask

  task expect_access(input write, input [7:0] address, input [31:0] data, input [31:0] expected, input expected_error);
    begin
      apb_access(write, address, data);
      if (read_error !== expected_error || (!write && read_data !== expected)) begin
        errors = errors + 1;
        $display("ERROR %0.3f ns: access to %h gave data %h error %b, expected %h error %b",
                 $realtime, address, read_data, read_error, expected, expected_error);
      end
    end
  endtask

  // Streams: one x load of zeros, then one group of four empty chunks
  integer x_beats = 0;
  integer mat_beats = 0;
  reg     x_taken = 1'b0;
  reg     mat_taken = 1'b0;

  always @(negedge clk) begin
    x_taken = s_x_tvalid === 1'b1 && s_x_tready === 1'b1;
    mat_taken = s_mat_tvalid === 1'b1 && s_mat_tready === 1'b1;
  end

  always @(posedge clk) begin
    if (x_taken) begin
      x_beats = x_beats + 1;
      #0.1;
      s_x_tvalid = x_beats < 256;
      s_x_tlast = x_beats == 255;
    end
  end

  always @(posedge clk) begin
    if (mat_taken) begin
      mat_beats = mat_beats + 1;
      #0.1;
      s_mat_tvalid = mat_beats < 4;
      s_mat_tlast = mat_beats == 3;
    end
  end

  // Sequence
  initial begin
    #40;
    checking = 1'b1;

    #10.3;
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle
    repeat (300) @(posedge clk);

    expect_access(1'b0, 8'h04, 32'd0, 32'h100, 1'b0);
    expect_access(1'b0, 8'h00, 32'd0, 32'h0, 1'b0);
    expect_access(1'b0, 8'h0C, 32'd0, 32'h0, 1'b0);
    expect_access(1'b0, 8'h10, 32'd0, 32'h0, 1'b1);
    expect_access(1'b1, 8'h04, 32'd0, 32'h0, 1'b1);
    expect_access(1'b1, 8'h04, 32'd32, 32'h0, 1'b0);
    expect_access(1'b0, 8'h04, 32'd0, 32'd32, 1'b0);
    apb_access(1'b0, 8'h08, 32'd0);
    expect_access(1'b1, 8'h00, 32'd1, 32'h0, 1'b0);

    // one window of 32 rows
    @(posedge clk);
    #0.1;
    s_x_tvalid = 1'b1;
    s_mat_tvalid = 1'b1;
    wait (results == 32);
    repeat (20) @(posedge clk);
    expect_access(1'b1, 8'h00, 32'd0, 32'h0, 1'b0);
    apb_access(1'b0, 8'h08, 32'd0);
    repeat (50) @(posedge clk);

    $display("%0d APB accesses, %0d x beats, %0d matrix beats, %0d results", accesses, x_beats, mat_beats, results);
    report_counts;
    if (errors == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("%0d APB accesses, %0d x beats, %0d matrix beats, %0d results", accesses, x_beats, mat_beats, results);
    report_counts;
    $display("FOUR_STATE FAIL: time-out at 5000 ns");
    $finish;
  end

endmodule
