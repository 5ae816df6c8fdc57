// Directed bench of the whole block: groups cut short by an early TLAST on a slot held by conflicts
`timescale 1ns / 1ps

module framing_unit_tb;

  localparam int MAX_CASES = 8;
  localparam int X_BEATS = 256;
  localparam int MAX_MATRIX_BEATS = 64;
  localparam int WINDOW_ROWS = 64;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] WINDOW_ROWS_REGISTER = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] STALLS = 8'h0C;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] RESET_SEEN = 32'h02;
  localparam logic [31:0] EVENTS = 32'h7E;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_NS = 0.222;
  localparam real SAMPLE_NS = 0.944;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] s_mat_tdata = '0;
  logic         s_mat_tvalid = 1'b0;
  logic         s_mat_tlast = 1'b0;
  logic         s_mat_tready;
  logic [255:0] s_x_tdata = '0;
  logic         s_x_tvalid = 1'b0;
  logic         s_x_tlast = 1'b0;
  logic         s_x_tready;
  logic [31:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tlast;
  logic         m_res_tready = 1'b1;
  logic [7:0]   s_apb_paddr = '0;
  logic         s_apb_psel = 1'b0;
  logic         s_apb_penable = 1'b0;
  logic         s_apb_pwrite = 1'b0;
  logic [31:0]  s_apb_pwdata = '0;
  logic [31:0]  s_apb_prdata;
  logic         s_apb_pready;
  logic         s_apb_pslverr;
  logic [7:0]   scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    #2.0;
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // case files
  string cases;
  logic [259:0] x_memory [MAX_CASES * X_BEATS];
  logic [259:0] matrix_memory [MAX_CASES * MAX_MATRIX_BEATS];
  logic [31:0]  result_memory [MAX_CASES * WINDOW_ROWS];
  logic [31:0]  info [1 + 4 * MAX_CASES];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    #200000.0;
    $display("FRAMING UNIT FAIL watchdog: simulation time limit reached");
    $finish;
  end

  // streams
  bit streams_on = 1'b0;
  int x_next = 0;
  int x_stop = 0;
  int matrix_next = 0;
  int matrix_stop = 0;
  int result_base = 0;
  int result_count = 0;
  longint cycle = 0;
  longint first_x_cycle = -1;
  longint last_result_cycle = -1;

  // Inputs change a fifth of a period after the rising edge and handshakes are sampled shortly
  // before the next one, with every TVALID and TREADY high while a case runs.
  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      s_x_tvalid = streams_on && x_next < x_stop;
      s_x_tdata = s_x_tvalid ? x_memory[x_next][255:0] : '0;
      s_x_tlast = s_x_tvalid ? x_memory[x_next][256] : 1'b0;
      s_mat_tvalid = streams_on && matrix_next < matrix_stop;
      s_mat_tdata = s_mat_tvalid ? matrix_memory[matrix_next][255:0] : '0;
      s_mat_tlast = s_mat_tvalid ? matrix_memory[matrix_next][256] : 1'b0;
      #(SAMPLE_NS - DRIVE_NS);
      sample_streams();
      cycle++;
    end
  end

  task automatic sample_streams();
    if (s_x_tvalid && s_x_tready) begin
      if (first_x_cycle < 0) begin
        first_x_cycle = cycle;
      end
      x_next++;
    end
    if (s_mat_tvalid && s_mat_tready) begin
      matrix_next++;
    end
    if (m_res_tvalid && m_res_tready) begin
      if (!streams_on || result_count >= WINDOW_ROWS) begin
        fail($sformatf("unexpected result %08x", m_res_tdata));
      end else begin
        if (m_res_tdata !== result_memory[result_base + result_count]) begin
          fail($sformatf("row %0d: result %08x, model %08x", result_count, m_res_tdata, result_memory[result_base + result_count]));
        end
        if (m_res_tlast !== (result_count == WINDOW_ROWS - 1)) begin
          fail($sformatf("row %0d: m_res_tlast %b", result_count, m_res_tlast));
        end
      end
      result_count++;
      last_result_cycle = cycle;
    end
  endtask

  // APB master, one access at a time
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data, output logic [31:0] read_data);
    int waits = 0;
    @(posedge pclk);
    #1.0;
    s_apb_psel = 1'b1;
    s_apb_penable = 1'b0;
    s_apb_pwrite = write;
    s_apb_paddr = address;
    s_apb_pwdata = write_data;
    @(posedge pclk);
    #1.0;
    s_apb_penable = 1'b1;
    #8.0;
    while (!s_apb_pready && waits < 100) begin
      waits++;
      @(posedge pclk);
      #9.0;
    end
    if (!s_apb_pready) begin
      fail($sformatf("s_apb_pready stays 0 in an access to %02x", address));
    end
    if (s_apb_pslverr) begin
      fail($sformatf("PSLVERR in an access to %02x", address));
    end
    read_data = s_apb_prdata;
    @(posedge pclk);
    #1.0;
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // reset of both clocks, then the reset seen bit cleared
  task automatic reset_block();
    logic [31:0] value;
    realtime start;
    streams_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    @(posedge clk);
    #(PERIOD_NS * 0.4);
    rst_n = 1'b1;
    @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    start = $realtime;
    value = '0;
    while (!value[1] && $realtime - start < 1000.0) begin
      apb_read(STATUS, value);
    end
    if (!value[1]) begin
      fail("STATUS clk reset seen not set within 1 us of a reset");
    end
    apb_write(STATUS, EVENTS);
    apb_write(STALLS, 32'h0);
    #200.0;
    apb_read(STATUS, value);
    if ((value & EVENTS) != 0) begin
      fail($sformatf("STATUS reads %08x after the clear that follows reset", value));
    end
  endtask

  // One window of WINDOW_ROWS rows: RUN is cleared once the load has begun, so no window follows.
  task automatic run_case(input int index, input int matrix_base);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] stalls;
    realtime start;
    longint cycles;
    int matrix_beats = int'(info[1 + 4 * index]);
    logic [31:0] expected_status = info[2 + 4 * index];
    int expected_stalls = int'(info[3 + 4 * index]);
    longint model_cycles = longint'(info[4 + 4 * index]);

    reset_block();
    apb_write(WINDOW_ROWS_REGISTER, WINDOW_ROWS);
    apb_read(WINDOW_ROWS_REGISTER, value);
    if (value != WINDOW_ROWS) begin
      fail($sformatf("WINDOW_ROWS reads %0d", value));
    end

    x_next = index * X_BEATS;
    x_stop = x_next + X_BEATS;
    matrix_next = matrix_base;
    matrix_stop = matrix_base + matrix_beats;
    result_base = index * WINDOW_ROWS;
    result_count = 0;
    first_x_cycle = -1;
    last_result_cycle = -1;
    streams_on = 1'b1;

    apb_write(CTRL, 32'h1);
    start = $realtime;
    while (x_next == index * X_BEATS && $realtime - start < 2000.0) begin
      @(posedge clk);
    end
    apb_write(CTRL, 32'h0);
    while (result_count < WINDOW_ROWS && $realtime - start < 5000.0) begin
      @(posedge clk);
    end
    if (result_count != WINDOW_ROWS) begin
      fail($sformatf("case %0d: %0d of %0d results within 5 us", index, result_count, WINDOW_ROWS));
    end

    // busy falls once the last result has left
    value = BUSY;
    start = $realtime;
    while (value[0] && $realtime - start < 3000.0) begin
      apb_read(STATUS, value);
    end
    if (value[0]) begin
      fail("STATUS busy did not fall within 3 us of the last result");
    end
    status = value & EVENTS;
    if (status != expected_status) begin
      fail($sformatf("case %0d: STATUS events %02x, expected %02x", index, status, expected_status));
    end
    apb_read(STALLS, stalls);
    if (stalls != expected_stalls) begin
      fail($sformatf("case %0d: STALLS %0d, expected %0d", index, stalls, expected_stalls));
    end
    if (x_next != x_stop || matrix_next != matrix_stop) begin
      fail($sformatf("case %0d: %0d x beats and %0d matrix beats left", index, x_stop - x_next, matrix_stop - matrix_next));
    end
    cycles = last_result_cycle - first_x_cycle + 1;
    if (cycles != model_cycles) begin
      fail($sformatf("case %0d: %0d cycles, model %0d", index, cycles, model_cycles));
    end
    $display("case %0d: %0d results, STATUS events %02x, STALLS %0d, %0d cycles, model %0d", index, result_count, status, stalls, cycles, model_cycles);
    streams_on = 1'b0;
  endtask

  initial begin
    int matrix_base = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/unit_framing/cases";
    end
    for (int i = 0; i < $size(info); i++) begin
      info[i] = '0;
    end
    $readmemh({cases, "/x.hex"}, x_memory);
    $readmemh({cases, "/mat.hex"}, matrix_memory);
    $readmemh({cases, "/res.hex"}, result_memory);
    $readmemh({cases, "/info.hex"}, info);
    if (info[0] == 0 || info[0] > MAX_CASES) begin
      $display("FRAMING UNIT FAIL %0d cases in %s", info[0], cases);
      $finish;
    end

    for (int index = 0; index < int'(info[0]); index++) begin
      run_case(index, matrix_base);
      matrix_base += int'(info[1 + 4 * index]);
    end

    if (errors == 0) begin
      $display("FRAMING UNIT PASS");
    end else begin
      $display("FRAMING UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
