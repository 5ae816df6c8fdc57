`timescale 1ns/1ps

// Top-level testbench of mealhada_spmv: streams the model's cases and checks every result and register
module tb_mealhada_spmv;

  // case file limits
  localparam int X_BEATS = 4096;
  localparam int MAT_BEATS = 32768;
  localparam int RES_BEATS = 2048;
  localparam int WINDOWS = 64;
  localparam int GROUPS = 8192;
  localparam int META_WORDS = 16;
  localparam int LANES = 8;

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] WINDOW_ROWS = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] STALLS = 8'h0C;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] RESET_SEEN = 32'h02;
  localparam logic [31:0] FORMAT = 32'h04;
  localparam logic [31:0] OFFSET_RANGE = 32'h08;
  localparam logic [31:0] DUPLICATE = 32'h10;
  localparam logic [31:0] X_FORMAT = 32'h20;
  localparam logic [31:0] ERRORS = 32'h3C;
  localparam logic [31:0] EVENTS = 32'h3E;

  // matrix beat kinds
  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] SLOT = 2'd1;
  localparam logic [1:0] DROPPED = 2'd2;

  localparam real RESET_NS = 60.0;
  localparam int PROGRESS_CYCLES = 5000;
  localparam real TIME_LIMIT_NS = 2000000.0;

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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  int errors = 0;
  bit abort = 1'b0;
  bit ended = 1'b0;
  string test_name = "";
  string case_name = "";
  string step = "start";
  logic [31:0] random_state = 32'h2545F491;

  real period_ns = 1.111;
  real clk_high_ns = 0.555;
  real clk_low_ns = 0.556;
  real drive_ns = 0.222;
  real sample_ns = 0.944;
  realtime clk_rise_time = 0.0;
  realtime pclk_rise_time = 0.0;

  longint cycle = 0;
  int clk_reset_edges = 0;
  bit clk_judge = 1'b0;
  int presetn_low_edges = 0;
  int presetn_high_edges = 0;
  bit pclk_judge = 1'b0;

  // case data
  logic [259:0] x_mem [X_BEATS];
  logic [259:0] mat_mem [MAT_BEATS];
  logic [35:0]  res_mem [RES_BEATS];
  logic [127:0] alt_mem [RES_BEATS];
  logic [31:0]  win_mem [WINDOWS];
  logic [31:0]  meta [META_WORDS];
  logic [1:0]   beat_kind [MAT_BEATS];

  int windows = 0;
  int x_beats = 0;
  int mat_beats = 0;
  int res_beats = 0;
  int x_start [WINDOWS + 1];
  int mat_start [WINDOWS + 1];
  int res_start [WINDOWS + 1];
  int group_base [WINDOWS + 1];
  int group_first [GROUPS];
  int window_stalls [WINDOWS];
  logic [31:0] window_errors [WINDOWS];
  int case_nnz = 0;
  int case_stalls = 0;
  logic [31:0] case_errors = '0;

  // streams
  bit x_enable = 1'b0;
  int x_ptr = 0;
  int x_stop = 0;
  int x_gap_percent = 0;
  bit x_hold = 1'b0;
  bit mat_enable = 1'b0;
  int mat_ptr = 0;
  int mat_stop = 0;
  int mat_gap_percent = 0;
  bit mat_hold = 1'b0;
  int res_ptr = 0;
  int res_stop = 0;
  int res_ready_percent = 100;
  int res_hold_at = -1;
  int res_hold_cycles = 0;
  bit res_pending = 1'b0;
  logic [31:0] res_pending_data = '0;
  logic res_pending_last = 1'b0;
  bit res_seen = 1'b0;
  logic [31:0] res_seen_data = '0;
  logic res_seen_last = 1'b0;
  int duplicate_beats = 0;

  longint first_x_cycle = -1;
  realtime first_x_time = 0.0;
  longint last_res_cycle = -1;
  realtime last_res_time = 0.0;
  longint first_slot_cycle = -1;
  longint last_slot_cycle = -1;
  int first_slot_beat = 0;
  int last_slot_beat = 0;

  bit expect_idle = 1'b0;
  bit edge_check = 1'b1;
  bit streaming = 1'b0;
  longint progress_cycle = 0;

  // busy log
  localparam int BUSY_LOG = 8192;
  realtime busy_time [BUSY_LOG];
  bit busy_value [BUSY_LOG];
  int busy_count = 0;

  // reporting
  task automatic end_bench();
    if (ended)
      return;
    ended = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns [%s %s]: %s", $realtime, case_name, step, message);
    if (errors >= 20)
      abort = 1'b1;
  endtask

  task automatic fatal(string message);
    fail(message);
    abort = 1'b1;
  endtask

  initial begin
    wait (abort);
    end_bench();
  end

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [255:0] junk();
    logic [255:0] value;
    for (int i = 0; i < LANES; i++)
      value[32*i +: 32] = next_random();
    return value;
  endfunction

  // clk at +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    drive_ns = $rtoi(period_ns * 200.0 + 0.5) / 1000.0;
    sample_ns = $rtoi(period_ns * 850.0 + 0.5) / 1000.0;
    #(2.0);
    forever begin
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // pclk, 10 ns at a phase unrelated to clk
  initial begin
    #(3.7);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    fatal("watchdog: simulation time limit reached");
  end

  // Stream ports are driven a fifth of a period after the rising edge and sampled shortly before the
  // next one, so that zero-delay netlists see the same handshakes as the RTL.
  initial begin
    forever begin
      @(posedge clk);
      if (!rst_n)
        clk_reset_edges++;
      else
        clk_reset_edges = 0;
      if (clk_reset_edges >= 3)
        clk_judge = 1'b1;
      #(drive_ns);
      drive_streams();
      #(sample_ns - drive_ns);
      sample_streams();
      cycle++;
    end
  end

  task automatic drive_streams();
    bit offer;

    offer = x_enable && x_ptr < x_stop && (x_hold || !chance(x_gap_percent));
    s_x_tvalid = offer;
    if (offer) begin
      s_x_tdata = x_mem[x_ptr][255:0];
      s_x_tlast = x_mem[x_ptr][256];
    end else begin
      s_x_tdata = junk();
      s_x_tlast = next_random() > 32'h8000_0000;
    end

    offer = mat_enable && mat_ptr < mat_stop && (mat_hold || !chance(mat_gap_percent));
    s_mat_tvalid = offer;
    if (offer) begin
      s_mat_tdata = mat_mem[mat_ptr][255:0];
      s_mat_tlast = mat_mem[mat_ptr][256];
    end else begin
      s_mat_tdata = junk();
      s_mat_tlast = next_random() > 32'h8000_0000;
    end

    if (res_ptr == res_hold_at && res_hold_cycles > 0) begin
      m_res_tready = 1'b0;
      res_hold_cycles--;
    end else begin
      m_res_tready = chance(res_ready_percent);
    end
  endtask

  task automatic sample_streams();
    bit x_handshake;
    bit mat_handshake;
    bit res_handshake;

    x_handshake = s_x_tvalid && s_x_tready;
    mat_handshake = s_mat_tvalid && s_mat_tready;
    res_handshake = m_res_tvalid && m_res_tready;

    if (!clk_judge) begin
      x_hold = 1'b0;
      mat_hold = 1'b0;
      res_pending = 1'b0;
      res_seen = 1'b0;
      return;
    end

    // ports while the synchronized rst_n is surely asserted
    if (!rst_n && clk_reset_edges >= 3) begin
      if (s_x_tready)
        fail("s_x_tready is 1 while rst_n is low");
      if (s_mat_tready)
        fail("s_mat_tready is 1 while rst_n is low");
      if (m_res_tvalid)
        fail("m_res_tvalid is 1 while rst_n is low");
      x_hold = 1'b0;
      mat_hold = 1'b0;
      res_pending = 1'b0;
      res_seen = 1'b0;
      return;
    end

    if (expect_idle && (s_x_tready || s_mat_tready || m_res_tvalid))
      fail($sformatf("engine not idle: s_x_tready %0d s_mat_tready %0d m_res_tvalid %0d",
                     s_x_tready, s_mat_tready, m_res_tvalid));

    // x load
    if (x_handshake) begin
      if (first_x_cycle < 0) begin
        first_x_cycle = cycle;
        first_x_time = $realtime;
      end
      x_ptr++;
      progress_cycle = cycle;
    end
    x_hold = s_x_tvalid && !x_handshake;

    // matrix
    if (mat_handshake) begin
      if (beat_kind[mat_ptr] == SLOT) begin
        if (first_slot_cycle < 0) begin
          first_slot_cycle = cycle;
          first_slot_beat = mat_ptr;
        end
        last_slot_cycle = cycle;
        last_slot_beat = mat_ptr;
      end
      mat_ptr++;
      progress_cycle = cycle;
    end
    mat_hold = s_mat_tvalid && !mat_handshake;

    // results
    if (res_pending) begin
      if (!m_res_tvalid)
        fail("m_res_tvalid fell before m_res_tready took the beat");
      else if (m_res_tdata !== res_pending_data || m_res_tlast !== res_pending_last)
        fail($sformatf("m_res beat changed while waiting: %08x last %0d became %08x last %0d",
                       res_pending_data, res_pending_last, m_res_tdata, m_res_tlast));
    end
    if (res_handshake) begin
      check_result();
      res_ptr++;
      last_res_cycle = cycle;
      last_res_time = $realtime;
      progress_cycle = cycle;
    end
    res_pending = m_res_tvalid && !m_res_tready;
    res_pending_data = m_res_tdata;
    res_pending_last = m_res_tlast;

    // m_res_tdata and m_res_tlast load only with a new beat, so they hold while m_res_tvalid is 0.
    // A clk reset may load them once while it clears m_res_tvalid, so no sample with rst_n low counts.
    if (rst_n && res_seen && !m_res_tvalid && (m_res_tdata !== res_seen_data || m_res_tlast !== res_seen_last))
      fail($sformatf("m_res_tdata %08x last %0d became %08x last %0d while m_res_tvalid is 0",
                     res_seen_data, res_seen_last, m_res_tdata, m_res_tlast));
    res_seen = rst_n;
    res_seen_data = m_res_tdata;
    res_seen_last = m_res_tlast;

    if (streaming && cycle - progress_cycle > PROGRESS_CYCLES) begin
      fatal($sformatf("watchdog: no stream handshake for %0d cycles (x beat %0d of %0d, matrix beat %0d of %0d, result %0d of %0d)",
                     PROGRESS_CYCLES, x_ptr, x_stop, mat_ptr, mat_stop, res_ptr, res_stop));
      return;
    end
  endtask

  function automatic int window_of_result(int beat);
    for (int w = 0; w < windows; w++)
      if (beat < res_start[w + 1])
        return w;
    return windows;
  endfunction

  task automatic check_result();
    logic [35:0] expected;
    logic [127:0] candidates;
    int window;
    bit match;

    if (res_ptr >= res_stop) begin
      fail($sformatf("unexpected result beat %08x (expected %0d beats)", m_res_tdata, res_stop));
      return;
    end
    expected = res_mem[res_ptr];
    window = window_of_result(res_ptr);
    if (m_res_tlast !== expected[32])
      fail($sformatf("result beat %0d (window %0d row %0d): m_res_tlast %0d, expected %0d",
                     res_ptr, window, res_ptr - res_start[window], m_res_tlast, expected[32]));
    if (expected[33]) begin
      candidates = alt_mem[res_ptr];
      match = 1'b0;
      for (int i = 0; i < 4; i++)
        if (m_res_tdata === candidates[32*i +: 32])
          match = 1'b1;
      duplicate_beats++;
      if (!match)
        fail($sformatf("result beat %0d (window %0d row %0d): %08x is none of the candidates %032x",
                       res_ptr, window, res_ptr - res_start[window], m_res_tdata, candidates));
    end else if (m_res_tdata !== expected[31:0]) begin
      fail($sformatf("result beat %0d (window %0d row %0d): %08x, expected %08x",
                     res_ptr, window, res_ptr - res_start[window], m_res_tdata, expected[31:0]));
    end
  endtask

  // The stream outputs come from flops, so they may change only at a rising clk edge.
  always @(s_x_tready or s_mat_tready or m_res_tvalid or m_res_tlast or m_res_tdata) begin
    if (clk_judge && edge_check && $realtime != clk_rise_time)
      fail($sformatf("s_x_tready %0d s_mat_tready %0d m_res_tvalid %0d changed %0.3f ns after the clk edge",
                     s_x_tready, s_mat_tready, m_res_tvalid, $realtime - clk_rise_time));
  end

  // pclk reset tracking and PREADY during reset
  initial begin
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        presetn_low_edges++;
        presetn_high_edges = 0;
      end else begin
        presetn_high_edges++;
        presetn_low_edges = 0;
      end
      if (presetn_low_edges >= 3)
        pclk_judge = 1'b1;
      #(9.0);
      if (pclk_judge && !presetn && presetn_low_edges >= 3 && s_apb_pready)
        fail("s_apb_pready is 1 while presetn is low");
    end
  end

  // APB master: a transfer is driven 1 ns after a pclk edge and sampled 1 ns before the next one
  realtime apb_sample_time = 0.0;

  task automatic apb_sync();
    realtime since_rise;
    since_rise = $realtime - pclk_rise_time;
    if (!(pclk && since_rise > 0.9995 && since_rise < 1.0005)) begin
      @(posedge pclk);
      #(1.0);
    end
  endtask

  task automatic apb_idle();
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    s_apb_pwrite = next_random() > 32'h8000_0000;
    s_apb_paddr = next_random();
    s_apb_pwdata = next_random();
  endtask

  task automatic apb_setup(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    s_apb_psel = 1'b1;
    s_apb_penable = 1'b0;
    s_apb_pwrite = write;
    s_apb_paddr = address;
    s_apb_pwdata = write ? wdata : next_random();
  endtask

  // Tasks are expanded at every call by the simulator, so transfers are made and checked by one
  // process on request.
  bit apb_go = 1'b0;
  bit apb_done = 1'b0;
  bit apb_now = 1'b0;
  bit apb_request_write = 1'b0;
  logic [7:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  bit apb_request_refused = 1'b0;
  bit apb_request_compare = 1'b0;
  logic [31:0] apb_request_expected = '0;
  logic [31:0] apb_request_mask = '0;
  string apb_request_what = "";
  logic [31:0] apb_answer_rdata = '0;
  bit apb_answer_slverr = 1'b0;

  initial begin
    forever begin
      wait (apb_go);
      if (!apb_now)
        apb_sync();
      apb_setup(apb_request_write, apb_request_address, apb_request_wdata);
      apb_complete(apb_request_address, apb_answer_rdata, apb_answer_slverr);
      apb_check();
      apb_go = 1'b0;
      apb_done = 1'b1;
    end
  end

  task automatic apb_check();
    if (apb_answer_slverr != apb_request_refused)
      fail($sformatf("%s of %02x (data %08x): PSLVERR %0d, expected %0d", apb_request_write ? "write" : "read",
                     apb_request_address, apb_request_wdata, apb_answer_slverr, apb_request_refused));
    if (!apb_request_write && apb_request_refused && apb_answer_rdata != 32'h0)
      fail($sformatf("refused read of %02x returned %08x, expected 0", apb_request_address, apb_answer_rdata));
    if (apb_request_compare && (apb_answer_rdata & apb_request_mask) != (apb_request_expected & apb_request_mask))
      fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", apb_request_what,
                     apb_request_address, apb_answer_rdata, apb_request_expected, apb_request_mask));
  endtask

  // A request with now set begins its setup cycle at once instead of 1 ns after the next pclk edge.
  task automatic apb_request(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             input bit refused, input bit compare, input logic [31:0] expected,
                             input logic [31:0] mask, input string what, input bit now);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_refused = refused;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request_what = what;
    apb_now = now;
    apb_done = 1'b0;
    apb_go = 1'b1;
    wait (apb_done);
  endtask

  // access phase, from the setup cycle on
  task automatic apb_complete(input logic [7:0] address, output logic [31:0] rdata, output bit slverr);
    int waits;
    @(posedge pclk);
    #(1.0);
    s_apb_penable = 1'b1;
    #(8.0);
    waits = 0;
    while (!s_apb_pready) begin
      if (presetn && presetn_high_edges >= 4)
        fail($sformatf("s_apb_pready is 0 outside reset (access to %02x)", address));
      waits++;
      if (waits > 100) begin
        fatal("watchdog: s_apb_pready stays 0");
        break;
      end
      @(posedge pclk);
      #(9.0);
    end
    rdata = s_apb_prdata;
    slverr = s_apb_pslverr;
    apb_sample_time = $realtime;
    @(posedge pclk);
    #(1.0);
    apb_idle();
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data, input bit refused = 1'b0);
    apb_request(1'b1, address, data, refused, 1'b0, 32'h0, 32'h0, "", 1'b0);
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data, input bit refused = 1'b0);
    apb_request(1'b0, address, 32'h0, refused, 1'b0, 32'h0, 32'h0, "", 1'b0);
    data = apb_answer_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    apb_request(1'b0, address, 32'h0, 1'b0, 1'b1, expected, mask, what, 1'b0);
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_read(STATUS, value);
    if (busy_count < BUSY_LOG) begin
      busy_time[busy_count] = apb_sample_time;
      busy_value[busy_count] = value[0];
      busy_count++;
    end
  endtask

  // Reads of STATUS between the start of the load and the last result must show busy: the engine is
  // active there, and a round answered before the last result cannot report it idle.
  task automatic check_busy_log(realtime from_time, realtime to_time);
    int checked;
    checked = 0;
    for (int i = 0; i < busy_count; i++) begin
      if (busy_time[i] >= from_time && busy_time[i] <= to_time) begin
        checked++;
        if (!busy_value[i])
          fail($sformatf("STATUS busy read 0 at %0.3f ns while the engine was active", busy_time[i]));
      end
    end
    if (checked == 0 && to_time - from_time > 200.0)
      fail("no STATUS read fell while the engine was active");
    busy_count = 0;
  endtask

  // case files
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  string load_name = "";
  bit load_go = 1'b0;
  bit load_done = 1'b0;

  initial begin
    forever begin
      wait (load_go);
      read_case(load_name);
      load_go = 1'b0;
      load_done = 1'b1;
    end
  end

  task automatic load_case(string name);
    load_name = name;
    load_done = 1'b0;
    load_go = 1'b1;
    wait (load_done);
  endtask

  task automatic read_case(string name);
    string base;
    string suffixes [6];
    base = {"tests/cases/", name};
    suffixes = '{".x.hex", ".mat.hex", ".res.hex", ".alt.hex", ".win.hex", ".meta.hex"};
    case_name = name;
    if (lane_rotation != 0)
      case_name = {case_name, $sformatf(" with lanes rotated by %0d", lane_rotation)};
    if (chunks_reversed)
      case_name = {case_name, " with chunks reversed"};
    foreach (suffixes[i]) begin
      if (!file_exists({base, suffixes[i]})) begin
        fatal({"missing case file ", base, suffixes[i]});
        return;
      end
    end
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = '0;
    for (int i = 0; i < WINDOWS; i++)
      win_mem[i] = '0;
    $readmemh({base, ".meta.hex"}, meta);
    $readmemh({base, ".win.hex"}, win_mem);
    $readmemh({base, ".x.hex"}, x_mem);
    $readmemh({base, ".mat.hex"}, mat_mem);
    $readmemh({base, ".res.hex"}, res_mem);
    $readmemh({base, ".alt.hex"}, alt_mem);
    if (lane_rotation != 0)
      rotate_lanes();
    parse_case();
    if (chunks_reversed) begin
      reverse_chunks();
      parse_case();
    end
  endtask

  // Case variants. A row's result depends only on its own values, offsets and index, and a slot's
  // stall count only on the set of words that it reads, so moving every row to another lane, or
  // reversing the chunk order of a well-formed group, keeps every result, error bit and stall count.
  // The cycle count may change, because the writer's order and the credit holds do.
  int lane_rotation = 0;
  bit chunks_reversed = 1'b0;
  bit group_well_formed [GROUPS];
  int group_longest [GROUPS];

  task automatic rotate_lanes();
    logic [255:0] data;
    for (int b = 0; b < meta[2] && b < MAT_BEATS; b++) begin
      data = mat_mem[b][255:0];
      for (int i = 0; i < LANES; i++)
        mat_mem[b][32 * ((i + lane_rotation) % LANES) +: 32] = data[32 * i +: 32];
    end
  endtask

  task automatic swap_beats(int first, int second);
    logic [259:0] beat;
    beat = mat_mem[first];
    mat_mem[first] = mat_mem[second];
    mat_mem[second] = beat;
  endtask

  task automatic reverse_chunks();
    int first;
    int beats;
    for (int g = 0; g < group_base[windows]; g++) begin
      if (group_well_formed[g]) begin
        first = group_first[g];
        beats = 4 + 4 * group_longest[g];
        for (int q = 0; q < beats; q += 4) begin
          swap_beats(first + q, first + q + 3);
          swap_beats(first + q + 1, first + q + 2);
        end
        for (int q = 0; q < beats; q++)
          mat_mem[first + q][256] = q == beats - 1;
      end
    end
  endtask

  function automatic int groups_of(int window);
    return (win_mem[window] + 31) / 32;
  endfunction

  // Recomputes the framing, offset range, duplicate and stall events of every window from the streams,
  // so that window-by-window runs know what STATUS and STALLS must show, and cross-checks the model.
  task automatic parse_case();
    int window;
    int group;
    int beat;
    int position;
    int longest;
    int slot;
    int chunk;
    int row_length [4][LANES];
    int row_index [4][LANES];
    int written [256];
    bit last;
    logic [15:0] offset;

    windows = meta[0];
    x_beats = meta[1];
    mat_beats = meta[2];
    res_beats = meta[3];
    if (windows < 1 || windows > WINDOWS || x_beats > X_BEATS || mat_beats > MAT_BEATS || res_beats > RES_BEATS) begin
      fatal($sformatf("case sizes out of range: %0d windows, %0d x beats, %0d matrix beats, %0d results",
                     windows, x_beats, mat_beats, res_beats));
      return;
    end

    // x loads end at their TLAST
    window = 0;
    x_start[0] = 0;
    for (beat = 0; beat < x_beats; beat++) begin
      if (x_mem[beat][256]) begin
        window++;
        if (window <= windows)
          x_start[window] = beat + 1;
      end
    end
    if (window != windows || x_start[windows] != x_beats) begin
      fatal($sformatf("x stream has %0d TLASTs for %0d windows", window, windows));
      return;
    end

    // result packets
    res_start[0] = 0;
    for (window = 0; window < windows; window++) begin
      if (win_mem[window] < 1 || win_mem[window] > 256) begin
        fatal($sformatf("window %0d has WINDOW_ROWS %0d", window, win_mem[window]));
        return;
      end
      res_start[window + 1] = res_start[window] + win_mem[window];
      for (beat = res_start[window]; beat < res_start[window + 1]; beat++)
        if (res_mem[beat][32] != (beat == res_start[window + 1] - 1))
          fail($sformatf("result file: TLAST flag of beat %0d does not close window %0d", beat, window));
    end
    if (res_start[windows] != res_beats) begin
      fatal($sformatf("windows give %0d results, meta word 3 gives %0d", res_start[windows], res_beats));
      return;
    end

    // matrix groups
    beat = 0;
    group = 0;
    case_nnz = 0;
    case_stalls = 0;
    case_errors = '0;
    for (window = 0; window < windows; window++) begin
      mat_start[window] = beat;
      group_base[window] = group;
      window_stalls[window] = 0;
      window_errors[window] = '0;
      if (x_start[window + 1] - x_start[window] != 256)
        window_errors[window] |= X_FORMAT;
      for (int r = 0; r < 256; r++)
        written[r] = 0;

      for (int g = 0; g < groups_of(window); g++) begin
        if (group >= GROUPS) begin
          fatal("too many groups in the case");
          return;
        end
        group_first[group] = beat;
        longest = 0;
        position = 0;
        last = 1'b0;
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < LANES; i++) begin
            row_length[c][i] = 0;
            row_index[c][i] = 0;
          end

        while (!last) begin
          if (beat >= mat_beats) begin
            fatal($sformatf("matrix stream ends inside group %0d of window %0d", g, window));
            return;
          end
          if (position < 4) begin
            beat_kind[beat] = HEADER;
            for (int i = 0; i < LANES; i++) begin
              row_length[position][i] = int'(mat_mem[beat][32*i +: 16]);
              row_index[position][i] = int'(mat_mem[beat][32*i + 16 +: 8]);
              if (row_length[position][i] > longest)
                longest = row_length[position][i];
            end
          end else if (position < 4 + 4 * longest) begin
            beat_kind[beat] = SLOT;
            slot = (position - 4) / 4;
            chunk = (position - 4) % 4;
            window_stalls[window] += slot_stalls(beat, slot, chunk, row_length);
            for (int i = 0; i < LANES; i++) begin
              if (slot < row_length[chunk][i]) begin
                case_nnz++;
                offset = mat_mem[beat][32*i + 16 +: 16];
                if (offset >= 16'd2048)
                  window_errors[window] |= OFFSET_RANGE;
                if (slot == row_length[chunk][i] - 1) begin
                  written[row_index[chunk][i]]++;
                  if (written[row_index[chunk][i]] > 1)
                    window_errors[window] |= DUPLICATE;
                end
              end
            end
          end else begin
            beat_kind[beat] = DROPPED;
          end
          last = mat_mem[beat][256];
          beat++;
          position++;
        end

        group_longest[group] = longest;
        group_well_formed[group] = position == 4 + 4 * longest;
        if (!group_well_formed[group])
          window_errors[window] |= FORMAT;
        group++;
      end
      case_stalls += window_stalls[window];
      case_errors |= window_errors[window];
    end
    mat_start[windows] = beat;
    group_base[windows] = group;
    if (beat != mat_beats) begin
      fatal($sformatf("windows take %0d matrix beats, meta word 2 gives %0d", beat, mat_beats));
      return;
    end

    // the model's figures against the rules of the stream format
    if (case_errors != (meta[6] & ERRORS))
      fail($sformatf("error bits from the streams %02x, meta word 6 gives %02x", case_errors, meta[6]));
    if (case_stalls != int'(meta[7]))
      fail($sformatf("conflict stalls from the streams %0d, meta word 7 gives %0d", case_stalls, meta[7]));
    if (case_nnz != int'(meta[8]))
      fail($sformatf("nonzeros from the streams %0d, meta word 8 gives %0d", case_nnz, meta[8]));
    $display("case %s: %0d windows, %0d x beats, %0d matrix beats, %0d results, %0d nonzeros, %0d stalls, errors %02x, model cycles %0d",
             case_name, windows, x_beats, mat_beats, res_beats, case_nnz, case_stalls, case_errors, meta[4]);
  endtask

  // A slot takes one cycle per distinct word of its busiest bank.
  function automatic int slot_stalls(int beat, int slot, int chunk, int row_length [4][LANES]);
    int worst;
    int distinct;
    logic [15:0] offset_i;
    logic [15:0] offset_j;
    bit seen;
    worst = 0;
    for (int bank = 0; bank < 8; bank++) begin
      distinct = 0;
      for (int i = 0; i < LANES; i++) begin
        offset_i = mat_mem[beat][32*i + 16 +: 16];
        if (slot < row_length[chunk][i] && offset_i[2:0] == bank[2:0]) begin
          seen = 1'b0;
          for (int j = 0; j < i; j++) begin
            offset_j = mat_mem[beat][32*j + 16 +: 16];
            if (slot < row_length[chunk][j] && offset_j[10:0] == offset_i[10:0])
              seen = 1'b1;
          end
          if (!seen)
            distinct++;
        end
      end
      if (distinct - 1 > worst)
        worst = distinct - 1;
    end
    return worst;
  endfunction

  // stream control
  task automatic streams_off();
    x_enable = 1'b0;
    mat_enable = 1'b0;
  endtask

  // Positions every stream at the start of a window and lets it run to the end of another.
  task automatic streams_from(int first_window, int end_window);
    x_ptr = x_start[first_window];
    mat_ptr = mat_start[first_window];
    res_ptr = res_start[first_window];
    x_stop = x_start[end_window];
    mat_stop = mat_start[end_window];
    res_stop = res_start[end_window];
    x_hold = 1'b0;
    mat_hold = 1'b0;
    first_x_cycle = -1;
    last_res_cycle = -1;
    first_slot_cycle = -1;
    last_slot_cycle = -1;
    duplicate_beats = 0;
    x_enable = 1'b1;
    mat_enable = 1'b1;
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Waits for stream progress with the progress watchdog armed, reading STATUS meanwhile when asked.
  task automatic wait_x_beats(int count, bit poll);
    logic [31:0] value;
    streaming = 1'b1;
    progress_cycle = cycle;
    while (x_ptr < count) begin
      if (poll)
        read_status(value);
      else
        @(posedge clk);
    end
    streaming = 1'b0;
  endtask

  task automatic wait_mat_beats(int count, bit poll);
    logic [31:0] value;
    streaming = 1'b1;
    progress_cycle = cycle;
    while (mat_ptr < count) begin
      if (poll)
        read_status(value);
      else
        @(posedge clk);
    end
    streaming = 1'b0;
  endtask

  task automatic wait_results(int count, bit poll);
    logic [31:0] value;
    streaming = 1'b1;
    progress_cycle = cycle;
    while (res_ptr < count) begin
      if (poll)
        read_status(value);
      else
        @(posedge clk);
    end
    streaming = 1'b0;
  endtask

  // Polls busy down, then watches the stream ports for a while: with RUN at 0 nothing may move.
  task automatic wait_idle_body(real watch_ns);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    value = BUSY;
    while (value[0]) begin
      apb_read(STATUS, value);
      if ($realtime - start > 3000.0) begin
        fail("STATUS busy did not fall within 3 us of the last result");
        return;
      end
    end
    expect_idle = 1'b1;
    #(watch_ns);
    expect_idle = 1'b0;
  endtask

  // resets
  task automatic release_clk_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic release_pclk_reset(real phase_ns);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
  endtask

  task automatic clear_events();
    apb_write(STATUS, EVENTS);
    apb_write(STALLS, 32'h0);
  endtask

  task automatic full_reset_body();
    streams_off();
    expect_idle = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    release_clk_reset();
    release_pclk_reset(3.0);
    #(300.0);
    expect_register(STATUS, RESET_SEEN, EVENTS | BUSY, "STATUS after a reset of both clocks");
    clear_events();
    #(200.0);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the clear that follows reset");
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS after reset");
  endtask

  // engine control
  task automatic start_engine();
    logic [31:0] value;
    apb_write(CTRL, 32'h1);
    read_status(value);
    if (!value[0])
      fail("STATUS busy is 0 in the access after RUN was written 1");
  endtask

  task automatic set_window_rows(int rows);
    apb_write(WINDOW_ROWS, rows);
    expect_register(WINDOW_ROWS, rows, 32'hFFFF_FFFF, "WINDOW_ROWS after a write");
  endtask

  task automatic check_events_body(logic [31:0] expected_status, int expected_stalls, string what);
    logic [31:0] value;
    apb_read(STATUS, value);
    if ((value & EVENTS) != expected_status)
      fail($sformatf("%s: STATUS events %02x, expected %02x", what, value & EVENTS, expected_status));
    apb_read(STALLS, value);
    if (value != expected_stalls)
      fail($sformatf("%s: STALLS %0d, expected %0d", what, value, expected_stalls));
  endtask

  task automatic check_consumed(int window_end);
    if (x_ptr != x_start[window_end])
      fail($sformatf("%0d x beats accepted, expected %0d", x_ptr, x_start[window_end]));
    if (mat_ptr != mat_start[window_end])
      fail($sformatf("%0d matrix beats accepted, expected %0d", mat_ptr, mat_start[window_end]));
    if (res_ptr != res_start[window_end])
      fail($sformatf("%0d results received, expected %0d", res_ptr, res_start[window_end]));
  endtask

  function automatic longint measured_cycles();
    return last_res_cycle - first_x_cycle + 1;
  endfunction

  // Runs a whole case with RUN held, clearing RUN once the last window's load has begun so that no
  // further window starts; that window still finishes, which changes none of its cycles.
  task automatic run_back_to_back_body(string name, bit exact);
    longint cycles;
    longint model;

    step = "back to back";
    full_reset();
    load_case(name);
    if (meta[5] == 0) begin
      fail("the case has no common WINDOW_ROWS");
      return;
    end
    if (meta[5] != 256)
      set_window_rows(meta[5]);
    streams_from(0, windows);
    busy_count = 0;
    start_engine();
    wait_x_beats(x_start[windows - 1] + 1, 1'b1);
    apb_write(CTRL, 32'h0);
    wait_results(res_beats, 1'b1);
    check_busy_log(first_x_time + 100.0, last_res_time - 2.0 * period_ns);
    wait_idle();
    check_consumed(windows);
    check_events(meta[6] & ERRORS, meta[7], "after the case");
    if ((meta[6] & DUPLICATE) == 0 && duplicate_beats != 0)
      fail("result file flags duplicates but meta word 6 has no duplicate bit");

    cycles = measured_cycles();
    model = meta[4];
    $display("case %s: cycles %0d, model %0d", case_name, cycles, model);
    if (exact && res_ready_percent == 100 && x_gap_percent == 0 && mat_gap_percent == 0 && cycles != model)
      fail($sformatf("cycle count %0d differs from the model's %0d", cycles, model));
  endtask

  // Runs one window alone: RUN is set, cleared once its load has begun, and the engine drains to idle.
  task automatic run_window_body(int window, bit check_window_events);
    realtime start;
    step = $sformatf("window %0d", window);
    x_stop = x_start[window + 1];
    mat_stop = mat_start[window + 1];
    res_stop = res_start[window + 1];
    if (x_ptr != x_start[window] || mat_ptr != mat_start[window] || res_ptr != res_start[window])
      fail("streams are not at the start of the window");
    set_window_rows(win_mem[window]);
    busy_count = 0;
    first_x_cycle = -1;
    start = $realtime;
    start_engine();
    wait_x_beats(x_start[window] + 1, 1'b1);
    apb_write(CTRL, 32'h0);
    wait_results(res_start[window + 1], 1'b1);
    check_busy_log(first_x_time + 100.0, last_res_time - 2.0 * period_ns);
    wait_idle();
    check_consumed(window + 1);
    if (check_window_events) begin
      check_events(window_errors[window], window_stalls[window], $sformatf("after window %0d", window));
      clear_events();
    end
  endtask

  task automatic run_windows(string name);
    full_reset();
    load_case(name);
    streams_from(0, 1);
    for (int w = 0; w < windows; w++)
      run_window(w, 1'b1);
  endtask

  // Procedures used from many places run in their own processes, for the same reason as the APB
  // transfers, and the callers wait for them.
  bit idle_go = 1'b0;
  bit idle_done = 1'b0;
  real idle_watch_ns = 300.0;
  bit reset_go = 1'b0;
  bit reset_done = 1'b0;
  bit events_go = 1'b0;
  bit events_done = 1'b0;
  logic [31:0] events_status = '0;
  int events_stalls = 0;
  string events_what = "";
  bit case_go = 1'b0;
  bit case_done = 1'b0;
  string case_request = "";
  bit case_exact = 1'b0;
  bit window_go = 1'b0;
  bit window_done = 1'b0;
  int window_request = 0;
  bit window_events = 1'b0;

  initial forever begin
    wait (idle_go);
    wait_idle_body(idle_watch_ns);
    idle_go = 1'b0;
    idle_done = 1'b1;
  end

  initial forever begin
    wait (reset_go);
    full_reset_body();
    reset_go = 1'b0;
    reset_done = 1'b1;
  end

  initial forever begin
    wait (events_go);
    check_events_body(events_status, events_stalls, events_what);
    events_go = 1'b0;
    events_done = 1'b1;
  end

  initial forever begin
    wait (case_go);
    run_back_to_back_body(case_request, case_exact);
    case_go = 1'b0;
    case_done = 1'b1;
  end

  initial forever begin
    wait (window_go);
    run_window_body(window_request, window_events);
    window_go = 1'b0;
    window_done = 1'b1;
  end

  task automatic wait_idle(real watch_ns = 300.0);
    idle_watch_ns = watch_ns;
    idle_done = 1'b0;
    idle_go = 1'b1;
    wait (idle_done);
  endtask

  task automatic full_reset();
    reset_done = 1'b0;
    reset_go = 1'b1;
    wait (reset_done);
  endtask

  task automatic check_events(logic [31:0] expected_status, int expected_stalls, string what);
    events_status = expected_status;
    events_stalls = expected_stalls;
    events_what = what;
    events_done = 1'b0;
    events_go = 1'b1;
    wait (events_done);
  endtask

  task automatic run_back_to_back(string name, bit exact);
    case_request = name;
    case_exact = exact;
    case_done = 1'b0;
    case_go = 1'b1;
    wait (case_done);
  endtask

  task automatic run_window(int window, bit check_window_events);
    window_request = window;
    window_events = check_window_events;
    window_done = 1'b0;
    window_go = 1'b1;
    wait (window_done);
  endtask

  // runs
  task automatic test_workload();
    longint cycles;
    longint model;
    real ratio;
    run_back_to_back("workload", 1'b0);
    cycles = measured_cycles();
    model = meta[4];
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE model_cycles %0d", model);
    $display("FIGURE workload_start_ns %0.1f", first_x_time);
    $display("FIGURE workload_end_ns %0.1f", last_res_time);
    ratio = real'(cycles) / real'(model);
    if (ratio < 0.98 || ratio > 1.02)
      fail($sformatf("workload takes %0d cycles, %0.2f%% of the model's %0d, outside 2%%",
                     cycles, 100.0 * ratio, model));
    else if (cycles != model)
      $display("note: workload cycle count is within 2%% but not equal to the model's");
  endtask

  task automatic test_peak();
    int headers;
    int span;
    real peak;
    run_back_to_back("peak", 1'b1);
    headers = 0;
    for (int b = first_slot_beat; b <= last_slot_beat; b++)
      if (beat_kind[b] == HEADER)
        headers++;
    span = int'(last_slot_cycle - first_slot_cycle + 1) - headers;
    if (first_slot_cycle < 0 || span <= 0) begin
      fail("no slot beats seen");
      return;
    end
    peak = real'(case_nnz) / real'(span);
    $display("slot beats %0d to %0d: %0d cycles, %0d header beats, %0d nonzeros", first_slot_beat,
             last_slot_beat, last_slot_cycle - first_slot_cycle + 1, headers, case_nnz);
    $display("FIGURE peak_nnz_per_cycle %0.3f", peak);
    if (meta[9] != 0 && (peak * 1000.0 > real'(meta[9]) + 1.0 || peak * 1000.0 < real'(meta[9]) - 1.0))
      fail($sformatf("peak %0.3f differs from the model's %0.3f", peak, real'(meta[9]) / 1000.0));
  endtask

  task automatic test_exact();
    run_back_to_back("conflicts", 1'b1);
    run_back_to_back("short_rows", 1'b1);
    run_back_to_back("length8", 1'b1);
    run_back_to_back("buffer_wait", 1'b1);
  endtask

  task automatic test_duplicates();
    run_back_to_back("duplicates", 1'b1);
    if (duplicate_beats == 0)
      fail("no result beat carries the duplicate flag");
    run_back_to_back("random", 1'b1);
    chunks_reversed = 1'b1;
    lane_rotation = 2;
    run_back_to_back("duplicates", 1'b0);
    lane_rotation = 5;
    run_back_to_back("random", 1'b0);
    chunks_reversed = 1'b0;
    lane_rotation = 0;

    // One duplicate event per window, each checked in STATUS on its own, since a bit that crosses
    // only at some phases of the event rounds could hide among several events of one window.
    run_windows("duplicate_once");
  endtask

  // The special values of fp_special and the workload's values pass through every lane. fp_directed
  // repeats each of its rows in all eight lanes itself, so it runs once.
  task automatic test_special();
    run_back_to_back("fp_directed", 1'b1);
    run_back_to_back("nan_payloads", 1'b1);
    run_back_to_back("adder_edges", 1'b1);
    run_back_to_back("arith", 1'b1);
    lane_rotation = 3;
    chunks_reversed = 1'b1;
    run_back_to_back("arith", 1'b0);
    lane_rotation = 0;
    chunks_reversed = 1'b0;
    run_back_to_back("fp_special", 1'b1);
    for (int rotation = 1; rotation < LANES; rotation++) begin
      lane_rotation = rotation;
      run_back_to_back("fp_special", 1'b0);
    end
    lane_rotation = 0;
    run_back_to_back("offsets", 1'b1);
    for (int rotation = 1; rotation < LANES; rotation++) begin
      lane_rotation = rotation;
      chunks_reversed = rotation % 2 == 1;
      run_back_to_back("workload", 1'b0);
    end
    lane_rotation = 0;
    chunks_reversed = 1'b0;
  endtask

  task automatic test_framing();
    run_back_to_back("framing", 1'b1);
    run_windows("framing");
    run_back_to_back("long_loads", 1'b1);
    run_windows("short_loads");
    run_windows("format_once");
  endtask

  task automatic test_sizes();
    run_windows("sizes");
    run_back_to_back("turns", 1'b1);

    // groups whose only rows are in chunk 3
    chunks_reversed = 1'b1;
    lane_rotation = 6;
    run_windows("sizes");
    run_back_to_back("turns", 1'b0);
    chunks_reversed = 1'b0;

    // the 33-row window, whose second group holds one row, with that row in every lane
    clear_events();
    for (int rotation = 1; rotation < LANES; rotation++) begin
      if (rotation != 6) begin
        lane_rotation = rotation;
        load_case("sizes");
        streams_from(4, 5);
        run_window(4, 1'b1);
      end
    end
    lane_rotation = 0;
  endtask

  task automatic test_slow();
    // m_res_tready held low for 1 us before the last result: busy must stay 1 all that time
    res_ready_percent = 40;
    res_hold_at = 127;
    res_hold_cycles = 900;
    run_back_to_back("conflicts", 1'b0);
    if (res_hold_cycles != 0)
      fail("the consumer hold before the last result did not happen");
    res_hold_at = -1;
    res_ready_percent = 60;
    run_back_to_back("short_rows", 1'b0);
    res_ready_percent = 20;
    run_back_to_back("workload", 1'b0);
    res_ready_percent = 100;
  endtask

  task automatic test_gaps();
    x_gap_percent = 30;
    mat_gap_percent = 30;
    run_back_to_back("conflicts", 1'b0);
    run_back_to_back("short_rows", 1'b0);
    run_back_to_back("random", 1'b0);
    x_gap_percent = 15;
    mat_gap_percent = 40;
    res_ready_percent = 50;
    run_back_to_back("workload", 1'b0);
    x_gap_percent = 0;
    mat_gap_percent = 0;
    res_ready_percent = 100;
  endtask

  // RUN 0, WINDOW_ROWS and RUN 1 in three back-to-back accesses (60 ns), then a refused size write
  task automatic toggle_run(int rows, bit try_refused);
    apb_write(CTRL, 32'h0);
    apb_write(WINDOW_ROWS, rows);
    apb_write(CTRL, 32'h1);
    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the toggle");
    if (try_refused)
      apb_write(WINDOW_ROWS, rows == 200 ? 201 : 200, 1'b1);
    expect_register(WINDOW_ROWS, rows, 32'hFFFF_FFFF, "WINDOW_ROWS after the toggle");
  endtask

  // Windows run back to back while RUN is toggled during each one, in its second group when it has
  // three or more, else halfway through its load, and the last is stopped halfway through its load.
  task automatic run_toggled(string name, bit exact);
    longint cycles;
    step = "RUN toggled";
    full_reset();
    load_case(name);
    streams_from(0, windows);
    set_window_rows(win_mem[0]);
    start_engine();
    for (int w = 0; w < windows; w++) begin
      step = $sformatf("RUN toggled in window %0d", w);
      if (w == windows - 1) begin
        wait_x_beats(x_start[w] + 128, 1'b0);
        apb_write(CTRL, 32'h0);
      end else if (groups_of(w) >= 3) begin
        wait_mat_beats(group_first[group_base[w] + 1] + 1, 1'b0);
        toggle_run(win_mem[w + 1], 1'b1);
      end else begin
        wait_x_beats(x_start[w] + 128, 1'b0);
        toggle_run(win_mem[w + 1], 1'b0);
      end
    end
    wait_results(res_beats, 1'b0);
    wait_idle();
    check_consumed(windows);
    check_events(meta[6] & ERRORS, meta[7], "after the case");
    cycles = measured_cycles();
    $display("case %s with RUN toggled: cycles %0d, model %0d", name, cycles, meta[4]);
    if (exact && cycles != meta[4])
      fail($sformatf("cycle count %0d with RUN toggled differs from the model's %0d", cycles, meta[4]));
  endtask

  task automatic test_registers();
    logic [31:0] value;

    step = "reset values";
    full_reset();
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    expect_register(WINDOW_ROWS, 32'h100, 32'hFFFF_FFFF, "WINDOW_ROWS reset value");

    // WINDOW_ROWS range, all 32 bits compared
    step = "WINDOW_ROWS range";
    apb_write(WINDOW_ROWS, 32'h0, 1'b1);
    apb_write(WINDOW_ROWS, 32'h101, 1'b1);
    apb_write(WINDOW_ROWS, 32'h200, 1'b1);
    apb_write(WINDOW_ROWS, 32'h8000_0001, 1'b1);
    apb_write(WINDOW_ROWS, 32'h0001_0040, 1'b1);
    apb_write(WINDOW_ROWS, 32'hFFFF_FFFF, 1'b1);
    expect_register(WINDOW_ROWS, 32'h100, 32'hFFFF_FFFF, "WINDOW_ROWS after refused writes");
    set_window_rows(1);
    set_window_rows(32'hAA);
    set_window_rows(32'h55);
    set_window_rows(256);

    // other addresses, read and written
    step = "address decode";
    refused_accesses();
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after refused writes");
    expect_register(WINDOW_ROWS, 32'h100, 32'hFFFF_FFFF, "WINDOW_ROWS after refused writes");
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after refused writes");
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS after refused writes");

    // reserved bits and read-only busy
    step = "reserved bits";
    apb_write(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing reserved bits");
    apb_write(STATUS, 32'hFFFF_FFC1);
    expect_register(STATUS, 32'h0, 32'hFFFF_FFFE, "STATUS after writing busy and reserved bits");

    // stalls accumulate across windows and rounds, and any write clears them
    step = "stalls";
    load_case("conflicts");
    streams_from(0, 1);
    run_window(0, 1'b0);
    check_events(window_errors[0], window_stalls[0], "after conflicts window 0");
    run_window(1, 1'b0);
    check_events(window_errors[0] | window_errors[1], window_stalls[0] + window_stalls[1],
                 "after conflicts windows 0 and 1");
    refused_accesses();
    expect_register(STALLS, window_stalls[0] + window_stalls[1], 32'hFFFF_FFFF, "STALLS after refused writes");
    apb_write(STALLS, 32'h1234_5678);
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS in the access after a write");
    #(1000.0);
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS 1 us after a write");

    // error bits raised, then cleared one at a time
    step = "error bits";
    load_case("offsets");
    streams_from(0, 1);
    for (int w = 0; w < windows; w++)
      run_window(w, 1'b0);
    load_case("duplicates");
    streams_from(0, 1);
    run_window(0, 1'b0);
    load_case("framing");
    streams_from(0, 1);
    for (int w = 0; w < windows; w++)
      run_window(w, 1'b0);
    expect_register(STATUS, FORMAT | OFFSET_RANGE | DUPLICATE | X_FORMAT, EVENTS,
                    "STATUS after the offsets, duplicates and framing cases");
    refused_accesses();
    expect_register(STATUS, FORMAT | OFFSET_RANGE | DUPLICATE | X_FORMAT, EVENTS, "STATUS after refused writes");
    apb_write(STATUS, 32'h0);
    expect_register(STATUS, FORMAT | OFFSET_RANGE | DUPLICATE | X_FORMAT, EVENTS, "STATUS after writing 0");
    value = ERRORS;
    for (int bit_index = 2; bit_index <= 5; bit_index++) begin
      apb_write(STATUS, 32'h1 << bit_index);
      value &= ~(32'h1 << bit_index);
      expect_register(STATUS, value, EVENTS, $sformatf("STATUS in the access after clearing bit %0d", bit_index));
      #(1000.0);
      expect_register(STATUS, value, EVENTS, $sformatf("STATUS 1 us after clearing bit %0d", bit_index));
    end

    // RUN toggled and WINDOW_ROWS changed mid-window
    run_toggled("sizes", 1'b0);
    run_toggled("workload", 1'b1);
  endtask

  // Every refused write carries all ones, so that an alias of a register would show in it.
  task automatic refused_accesses();
    logic [31:0] value;
    for (int i = 0; i < 13; i++) begin
      apb_read(pick_address(i), value, 1'b1);
      apb_write(pick_address(i), 32'hFFFF_FFFF, 1'b1);
    end
  endtask

  function automatic logic [7:0] pick_address(int i);
    case (i)
      0: return 8'h01;
      1: return 8'h02;
      2: return 8'h03;
      3: return 8'h05;
      4: return 8'h0A;
      5: return 8'h0F;
      6: return 8'h10;
      7: return 8'h14;
      8: return 8'h20;
      9: return 8'h40;
      10: return 8'h80;
      11: return 8'hC4;
      default: return 8'hFC;
    endcase
  endfunction

  // A clk reset in mid-traffic loses the window in progress. The sources keep offering from the first
  // cycle after the reset, restarting at the first window whose results did not all arrive.
  task automatic pulse_clk_reset(int restart_window, real low_ns);
    realtime start;
    start = $realtime;
    rst_n = 1'b0;
    while (clk_reset_edges < 3)
      @(posedge clk);
    #(period_ns * 0.5);
    x_ptr = x_start[restart_window];
    mat_ptr = mat_start[restart_window];
    res_ptr = res_start[restart_window];
    x_hold = 1'b0;
    mat_hold = 1'b0;
    first_x_cycle = -1;
    #(low_ns - ($realtime - start));
    rst_n = 1'b1;
  endtask

  // After a clk reset the engine waits for RUN 0 then 1, and the first round sets STATUS bit 1.
  task automatic restart_after_clk_reset();
    logic [31:0] value;
    realtime start;

    expect_idle = 1'b1;
    start = $realtime;
    value = 32'h0;
    while (!value[1]) begin
      apb_read(STATUS, value);
      if ($realtime - start > 1000.0) begin
        fail("STATUS clk reset seen not set within 1 us of a clk reset");
        break;
      end
    end
    expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL keeps RUN through a clk reset");
    apb_write(CTRL, 32'h1);
    #(500.0);
    expect_register(STATUS, RESET_SEEN, EVENTS | BUSY, "STATUS with the engine idle after a clk reset");
    expect_idle = 1'b0;
    clear_events();
    expect_register(STATUS, 32'h0, EVENTS, "STATUS after clearing clk reset seen");
    apb_write(CTRL, 32'h0);
    start_engine();
  endtask

  // The clk reset is pulsed while an APB read runs, which must complete without a wait state.
  task automatic clk_reset_with_access(int restart_window, real low_ns);
    logic [31:0] value;
    fork
      pulse_clk_reset(restart_window, low_ns);
      begin
        #(7.0);
        apb_read(CTRL, value);
        if (value != 32'h1)
          fail($sformatf("CTRL reads %08x during a clk reset, expected 1", value));
      end
    join
    apb_read(CTRL, value);
    if (value != 32'h1)
      fail($sformatf("CTRL reads %08x right after a clk reset, expected 1", value));
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    realtime start;

    // lane FIFOs full of short-row results
    step = "clk reset with lane FIFOs in use";
    full_reset();
    load_case("short_rows");
    streams_from(0, windows);
    start_engine();
    wait_mat_beats(group_first[group_base[0] + 4], 1'b0);
    clk_reset_with_access(0, RESET_NS);
    restart_after_clk_reset();
    wait_x_beats(x_start[windows - 1] + 1, 1'b0);
    apb_write(CTRL, 32'h0);
    wait_results(res_beats, 1'b0);
    wait_idle();
    check_consumed(windows);
    check_events(case_errors, case_stalls, "after restarting short_rows");

    // 40 ns resets while window 1 drains and window 2 computes, then in window 2's matrix
    step = "clk reset during a drain";
    full_reset();
    load_case("workload");
    streams_from(0, windows);
    start_engine();
    wait_results(res_start[1] + 100, 1'b0);
    clk_reset_with_access(1, 40.0);
    restart_after_clk_reset();
    wait_results(res_start[2], 1'b0);
    wait_mat_beats(group_first[group_base[2] + 2], 1'b0);
    pulse_clk_reset(2, 40.0);
    restart_after_clk_reset();
    wait_x_beats(x_start[windows - 1] + 1, 1'b0);
    apb_write(CTRL, 32'h0);
    wait_results(res_beats, 1'b0);
    wait_idle();
    check_consumed(windows);
    check_events(window_errors[2] | window_errors[3], window_stalls[2] + window_stalls[3],
                 "after restarting the workload");

    // 40 ns resets at several phases of the event rounds, engine idle. The matrix input entries
    // hold the last two beats of idle_entries, which a reset must not decode into results.
    run_back_to_back("idle_entries", 1'b1);
    step = "short clk resets";
    for (int i = 0; i < 5; i++) begin
      #(7.9 * i + 3.1);
      pulse_clk_reset(windows, 40.0);
      start = $realtime;
      value = 32'h0;
      while (!value[1]) begin
        apb_read(STATUS, value);
        if ($realtime - start > 1000.0) begin
          fail($sformatf("STATUS clk reset seen not set after 40 ns clk reset %0d", i));
          break;
        end
      end
      apb_write(STATUS, RESET_SEEN);
      expect_register(STATUS, 32'h0, EVENTS, "STATUS after clearing clk reset seen");
    end

    test_scan_mode_resets();
  endtask

  // With scan_mode 1 the reset synchronizers are bypassed, so each reset acts before the next edge of
  // its clock, and the outputs that it forces may change between edges.
  task automatic test_scan_mode_resets();
    longint cycles;

    step = "resets with scan_mode 1";
    full_reset();
    load_case("conflicts");
    streams_from(0, windows);
    scan_mode = 1'b1;
    @(posedge pclk);
    #(2.0);
    presetn = 1'b0;
    #(6.0);
    if (s_apb_pready)
      fail("s_apb_pready is still 1 6 ns after presetn fell with scan_mode 1");
    #(RESET_NS);
    release_pclk_reset(3.0);
    expect_register(WINDOW_ROWS, 32'h100, 32'hFFFF_FFFF, "WINDOW_ROWS after a pclk reset with scan_mode 1");
    set_window_rows(meta[5]);
    start_engine();

    wait_x_beats(x_start[0] + 10, 1'b0);
    edge_check = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.3);
    if (s_x_tready)
      fail("s_x_tready is still 1 after rst_n fell with scan_mode 1");
    pulse_clk_reset(0, 40.0);
    wait_clk(4);
    edge_check = 1'b1;
    restart_after_clk_reset();
    wait_x_beats(x_start[windows - 1] + 1, 1'b0);
    apb_write(CTRL, 32'h0);
    wait_results(res_beats, 1'b0);
    wait_idle();
    check_consumed(windows);
    check_events(case_errors, case_stalls, "after conflicts with scan_mode 1");
    cycles = measured_cycles();
    $display("case %s with scan_mode 1 after a clk reset: cycles %0d, model %0d", case_name, cycles, meta[4]);
    if (cycles != meta[4])
      fail($sformatf("cycle count %0d after a clk reset differs from the model's %0d", cycles, meta[4]));
    scan_mode = 1'b0;
  endtask

  // Releases presetn at a given time after a pclk edge with a write driven from that moment, so that
  // the access begins in the cycle in which the reset ends, then reads the written value back.
  task automatic release_with_access(real phase_ns, logic [31:0] rows);
    @(posedge pclk);
    #(phase_ns);
    presetn = 1'b1;
    apb_request(1'b1, WINDOW_ROWS, rows, 1'b0, 1'b0, 32'h0, 32'h0, "", 1'b1);
    expect_register(WINDOW_ROWS, rows, 32'hFFFF_FFFF,
                    $sformatf("WINDOW_ROWS written as presetn rose %0.1f ns after a pclk edge", phase_ns));
  endtask

  task automatic test_reset_pclk();
    logic [31:0] value;
    real phases [6];

    // pclk reset mid-window with no APB traffic
    step = "pclk reset mid-window";
    full_reset();
    load_case("random");
    streams_from(0, windows);
    set_window_rows(meta[5]);
    start_engine();
    wait_mat_beats(group_first[group_base[1] + 1] + 1, 1'b0);
    #(2.3);
    presetn = 1'b0;
    #(RESET_NS);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    apb_read(CTRL, value);
    if (value != 32'h0)
      fail($sformatf("CTRL reads %08x in the first access after a pclk reset", value));
    expect_register(WINDOW_ROWS, 32'h100, 32'hFFFF_FFFF, "WINDOW_ROWS after a pclk reset");
    apb_read(STATUS, value);
    if ((value & ~case_errors & EVENTS) != 0)
      fail($sformatf("STATUS reads %08x after a pclk reset", value));
    apb_read(STALLS, value);
    if (value > case_stalls)
      fail($sformatf("STALLS reads %0d after a pclk reset, more than the case's %0d", value, case_stalls));

    // the engine finishes window 1 and stops
    step = "engine stops after a pclk reset";
    wait_results(res_start[2], 1'b0);
    wait_idle(2000.0);
    check_consumed(2);

    // events cleared after the reset stay cleared
    clear_events();
    expect_register(STATUS, 32'h0, EVENTS, "STATUS in the access after a clear");
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS in the access after a clear");
    #(1000.0);
    expect_register(STATUS, 32'h0, EVENTS, "STATUS 1 us after a clear");
    expect_register(STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS 1 us after a clear");

    // a window after the reset reports its own events exactly
    run_window(2, 1'b1);

    // Reset at the end of window 0: whether window 1 starts is free, but if it does it must be a whole
    // window of the old size.
    step = "pclk reset at a window boundary";
    full_reset();
    load_case("conflicts");
    streams_from(0, windows);
    set_window_rows(meta[5]);
    start_engine();
    wait_mat_beats(mat_start[1] - 1, 1'b0);
    presetn = 1'b0;
    #(RESET_NS);
    release_pclk_reset(4.4);
    wait_results(res_start[1], 1'b0);
    #(200.0);
    streaming = 1'b1;
    progress_cycle = cycle;
    wait_idle(1000.0);
    streaming = 1'b0;
    if (x_ptr == x_start[1])
      check_consumed(1);
    else
      check_consumed(2);

    // accesses in the first cycle after presetn rises, at several release phases
    step = "access right after a pclk reset";
    phases = '{0.3, 1.7, 3.5, 5.0, 7.2, 9.6};
    for (int i = 0; i < 6; i++) begin
      presetn = 1'b0;
      #(RESET_NS);
      release_with_access(phases[i], 32'h10 + i);
      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a pclk reset");
    end

    // an access begun during the reset waits and completes after it
    step = "access across a pclk reset";
    presetn = 1'b0;
    #(25.0);
    fork
      apb_write(WINDOW_ROWS, 32'h4D);
      begin
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
    expect_register(WINDOW_ROWS, 32'h4D, 32'hFFFF_FFFF, "WINDOW_ROWS written across a pclk reset");
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    apb_idle();
    s_apb_psel = 1'b0;

    // power-on reset of both clocks
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    release_clk_reset();
    release_pclk_reset(3.0);
    #(100.0);

    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "exact": test_exact();
      "duplicates": test_duplicates();
      "special": test_special();
      "framing": test_framing();
      "sizes": test_sizes();
      "slow": test_slow();
      "gaps": test_gaps();
      "registers": test_registers();
      "reset_clk": test_reset_clk();
      "reset_pclk": test_reset_pclk();
      default: fail({"unknown run '", test_name, "'"});
    endcase
    end_bench();
  end

endmodule
