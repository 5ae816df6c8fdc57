// Unit bench of the register file and the crossings, on asynchronous clk and pclk
`timescale 1ns / 100fs

module regs_unit_tb;

  // clocks, pclk with a chosen phase against clk
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int phase_ps;
  int reset_ns;
  int seed;
  int errors = 0;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 3217;
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 40;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
  end

  always #0.5555 clk = !clk;

  initial begin
    #(phase_ps / 1000.0);
    forever #5 pclk = !pclk;
  end

  // resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;

  spmv_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(1'b0),
    .rst(rst)
  );

  spmv_reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .scan_mode(1'b0),
    .rst(prst)
  );

  // units under test
  logic [7:0]  paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        reg_run;
  logic [8:0]  reg_window_rows;
  logic        round_done;
  logic        round_active;
  logic        round_reset_seen;
  logic        round_format;
  logic        round_offset_range;
  logic        round_duplicate;
  logic        round_x_format;
  logic [31:0] round_stalls;
  logic        round_started;

  logic        run;
  logic [8:0]  window_rows;
  logic        engine_active = 1'b0;
  logic        ev_format = 1'b0;
  logic        ev_offset_range = 1'b0;
  logic        ev_duplicate = 1'b0;
  logic        ev_x_format = 1'b0;
  logic        ev_stall = 1'b0;

  spmv_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .scan_en(1'b0),
    .s_apb_paddr(paddr),
    .s_apb_psel(psel),
    .s_apb_penable(penable),
    .s_apb_pwrite(pwrite),
    .s_apb_pwdata(pwdata),
    .s_apb_prdata(prdata),
    .s_apb_pready(pready),
    .s_apb_pslverr(pslverr),
    .reg_run(reg_run),
    .reg_window_rows(reg_window_rows),
    .round_done(round_done),
    .round_active(round_active),
    .round_reset_seen(round_reset_seen),
    .round_format(round_format),
    .round_offset_range(round_offset_range),
    .round_duplicate(round_duplicate),
    .round_x_format(round_x_format),
    .round_stalls(round_stalls),
    .round_started(round_started)
  );

  spmv_cdc u_cdc (
    .clk(clk),
    .rst(rst),
    .presetn(presetn),
    .run(run),
    .window_rows(window_rows),
    .engine_active(engine_active),
    .ev_format(ev_format),
    .ev_offset_range(ev_offset_range),
    .ev_duplicate(ev_duplicate),
    .ev_x_format(ev_x_format),
    .ev_stall(ev_stall),
    .pclk(pclk),
    .prst(prst),
    .rst_n(rst_n),
    .reg_run(reg_run),
    .reg_window_rows(reg_window_rows),
    .round_done(round_done),
    .round_active(round_active),
    .round_reset_seen(round_reset_seen),
    .round_format(round_format),
    .round_offset_range(round_offset_range),
    .round_duplicate(round_duplicate),
    .round_x_format(round_x_format),
    .round_stalls(round_stalls),
    .round_started(round_started)
  );

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns: ERROR %s", $realtime, message);
  endtask

  // engine model on clk
  int stall_percent = 0;
  int error_permille = 0;
  int tail_cycles = 20;
  int tail_left = 0;
  realtime engine_idle_at = 0;
  bit stall_train = 1'b0;
  bit [3:0] error_request = '0;

  always @(posedge clk) begin
    #0.1;
    ev_stall = stall_train || $urandom_range(99) < stall_percent;
    ev_format = error_request[0] || $urandom_range(999) < error_permille;
    ev_offset_range = error_request[1] || $urandom_range(999) < error_permille;
    ev_duplicate = error_request[2] || $urandom_range(999) < error_permille;
    ev_x_format = error_request[3] || $urandom_range(999) < error_permille;
    error_request = '0;
    if (rst) begin
      engine_active = 1'b0;
      tail_left = 0;
    end else if (run) begin
      engine_active = 1'b1;
      tail_left = tail_cycles;
    end else if (tail_left > 0) begin
      tail_left--;
    end else if (engine_active) begin
      engine_active = 1'b0;
      engine_idle_at = $realtime;
    end
  end

  // clk-side reference: accumulators and the payload of each answer
  bit          model_reset_seen = 1'b0;
  bit [3:0]    model_errors = '0;
  logic [31:0] model_stalls = '0;
  bit          expect_active;
  bit          expect_reset_seen;
  bit [3:0]    expect_errors;
  logic [31:0] expect_stalls;
  int          answers = 0;
  int          delivered_answer = 0;
  bit          reset_since_answer = 1'b0;
  int          rounds_with_reset_seen = 0;
  int          answer_with_event = 0;
  int          stale_request_cycles = 0;
  int          presetn_low_cycles = 0;
  int          generated_stalls = 0;
  int          run_lag = 0;
  logic        run_written = 1'b0;
  logic [8:0]  window_rows_before = '0;
  logic        run_before = 1'b0;

  always @(negedge clk) begin
    if ($realtime > 200 && !rst && u_cdc.pclk_running && u_cdc.req_seen && !u_cdc.armed && !u_cdc.ack)
      stale_request_cycles++;
    presetn_low_cycles = presetn ? 0 : presetn_low_cycles + 1;
    if (ev_stall && !rst)
      generated_stalls++;

    if (u_cdc.answer && (rst || presetn_low_cycles > 3))
      fail("answer while a reset is seen");

    if (u_cdc.answer) begin
      if (answers != delivered_answer && !reset_since_answer)
        fail($sformatf("answer %0d was never delivered", answers));
      if ({u_cdc.pending_x_format, u_cdc.pending_duplicate, u_cdc.pending_offset_range, u_cdc.pending_format} != model_errors
          || u_cdc.pending_reset_seen != model_reset_seen || u_cdc.pending_stalls !== model_stalls)
        fail("accumulators differ from the model when answering");
      if (ev_format || ev_offset_range || ev_duplicate || ev_x_format || ev_stall)
        answer_with_event++;
      answers++;
      reset_since_answer = 1'b0;
      expect_active = engine_active;
      expect_reset_seen = model_reset_seen;
      expect_errors = model_errors;
      expect_stalls = model_stalls;
    end

    if (rst || !rst_n || !presetn || prst)
      reset_since_answer = 1'b1;

    // accumulator update at the coming edge
    if (rst) begin
      model_reset_seen = 1'b1;
      model_errors = '0;
      model_stalls = '0;
    end else if (u_cdc.answer) begin
      model_reset_seen = 1'b0;
      model_errors = {ev_x_format, ev_duplicate, ev_offset_range, ev_format};
      model_stalls = {31'd0, ev_stall};
    end else begin
      model_errors |= {ev_x_format, ev_duplicate, ev_offset_range, ev_format};
      if (ev_stall && model_stalls != 32'hFFFF_FFFF)
        model_stalls++;
    end

    if ($realtime > 60 && (^{run, window_rows}) === 1'bx)
      fail("run or window_rows is unknown after reset");

    // RUN arrives within three clk cycles, and WINDOW_ROWS holds still while run is 1
    run_lag = (reg_run == run_written) ? run_lag + 1 : 0;
    run_written = reg_run;
    if (run_lag > 3 && run != reg_run)
      fail("run does not follow RUN within three clk cycles");
    if (run && run_before && window_rows != window_rows_before)
      fail("window_rows changed while run is 1");
    run_before = run;
    window_rows_before = window_rows;
  end

  // pclk-side reference: the register file, PREADY and each delivered round
  bit          model_run = 1'b0;
  logic [8:0]  model_window_rows = 9'd256;
  bit [5:1]    model_status = '0;
  logic [31:0] model_stall_total = '0;
  bit          model_active = 1'b0;
  bit          model_ctrl_pending = 1'b0;
  bit          model_round_after_write = 1'b0;
  logic        prst_before = 1'b0;
  int          clear_with_round = 0;
  int          stalls_write_with_round = 0;

  function automatic logic [31:0] saturating_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  always @(negedge pclk) begin
    bit          access;
    bit          address_valid;
    bit          expect_error;
    logic [31:0] expect_data;
    bit [5:1]    round_bits;

    // The synchronizers hold their start values until presetn has been low for two edges.
    if ($realtime > 40 && pready !== !(prst || prst_before))
      fail("PREADY is not low exactly while the synchronized presetn or its delayed copy is asserted");
    if ($realtime > 60 && (^{pready, pslverr, prdata, reg_run, reg_window_rows, round_done, round_started}) === 1'bx)
      fail("an output of the pclk side is unknown after reset");

    access = psel && penable && pready;
    address_valid = paddr == 8'h00 || paddr == 8'h04 || paddr == 8'h08 || paddr == 8'h0C;
    expect_error = !address_valid
                || (pwrite && paddr == 8'h04 && (model_run || pwdata == 0 || pwdata > 256));
    case (paddr)
      8'h00: expect_data = {31'd0, model_run};
      8'h04: expect_data = {23'd0, model_window_rows};
      8'h08: expect_data = {26'd0, model_status, model_active || model_ctrl_pending};
      8'h0C: expect_data = model_stall_total;
      default: expect_data = '0;
    endcase

    if (access && pslverr !== expect_error)
      fail($sformatf("PSLVERR %b for %s of 0x%02h, expected %b", pslverr, pwrite ? "write" : "read", paddr, expect_error));
    if (access && !pwrite && prdata !== expect_data)
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", paddr, prdata, expect_data));

    if (round_done) begin
      if (answers == 0 || delivered_answer == answers)
        fail("round delivered without a new answer");
      if (round_active !== expect_active || round_reset_seen !== expect_reset_seen
          || {round_x_format, round_duplicate, round_offset_range, round_format} !== expect_errors
          || round_stalls !== expect_stalls)
        fail("delivered payload differs from the answer");
      delivered_answer = answers;
      if (round_reset_seen)
        rounds_with_reset_seen++;
    end

    // register update at the coming edge
    round_bits = round_done ? {round_x_format, round_duplicate, round_offset_range, round_format, round_reset_seen} : '0;
    if (access && pwrite && paddr == 8'h08 && round_done && |(pwdata[5:1] & round_bits))
      clear_with_round++;
    if (access && pwrite && paddr == 8'h0C && round_done && round_stalls != 0)
      stalls_write_with_round++;

    if (prst) begin
      model_run = 1'b0;
      model_status = '0;
      model_stall_total = '0;
      model_active = 1'b0;
      model_ctrl_pending = 1'b0;
      model_round_after_write = 1'b0;
    end else begin
      if (access && pwrite && !expect_error && paddr == 8'h00) begin
        model_run = pwdata[0];
        model_ctrl_pending = 1'b1;
        model_round_after_write = 1'b0;
      end else if (round_done && model_round_after_write) begin
        model_ctrl_pending = 1'b0;
        model_round_after_write = 1'b0;
      end else if (round_started && model_ctrl_pending) begin
        model_round_after_write = 1'b1;
      end
      if (access && pwrite && !expect_error && paddr == 8'h04)
        model_window_rows = pwdata[8:0];
      if (access && pwrite && paddr == 8'h08)
        model_status &= ~pwdata[5:1];
      model_status |= round_bits;
      if (access && pwrite && paddr == 8'h0C)
        model_stall_total = '0;
      if (round_done) begin
        model_stall_total = saturating_add(model_stall_total, round_stalls);
        model_active = round_active;
      end
    end
    if (prst_before)
      model_window_rows = 9'd256;
    prst_before = prst;
  end

  // APB master
  task automatic apb(input bit write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready)
        break;
      waits++;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb(1'b1, address, data, read_data, error, waits);
    if (error != expect_error)
      fail($sformatf("write 0x%08h to 0x%02h answered PSLVERR %b", data, address, error));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] read_data);
    bit error;
    int waits;
    apb(1'b0, address, 32'd0, read_data, error, waits);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] read_data;
    read_register(address, read_data);
    if ((read_data & mask) !== value)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, read_data, value, mask));
  endtask

  task automatic wait_ns(input int ns);
    #(ns * 1.0);
  endtask

  // Events stop, and every round that carries them has arrived.
  task automatic quiesce();
    stall_percent = 0;
    error_permille = 0;
    stall_train = 1'b0;
    wait_ns(400);
  endtask

  // presetn low for reset_ns at a random phase, then an access started in the release cycle
  task automatic reset_pclk(input bit access_in_release_cycle);
    logic [31:0] read_data;
    bit error;
    int waits;
    logic [8:0] rows;
    @(posedge pclk);
    #($urandom_range(9800, 100) / 1000.0);
    presetn = 1'b0;
    wait_ns(reset_ns);
    rows = 9'($urandom_range(256, 1));
    if (access_in_release_cycle) begin
      @(posedge pclk);
      #1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = 8'h04;
      pwdata = {23'd0, rows};
      #($urandom_range(8000, 100) / 1000.0);
      presetn = 1'b1;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (pready)
          break;
        waits++;
      end
      error = pslverr;
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end else begin
      @(posedge pclk);
      #($urandom_range(9800, 100) / 1000.0);
      presetn = 1'b1;
      apb(1'b1, 8'h04, {23'd0, rows}, read_data, error, waits);
    end
    if (waits == 0)
      fail("the first access after presetn rose did not wait");
    if (error)
      fail("the first access after presetn rose answered PSLVERR");
    expect_register(8'h04, 32'hFFFF_FFFF, {23'd0, rows});
    expect_register(8'h00, 32'hFFFF_FFFF, 32'd0);
  endtask

  // rst_n low at a random phase of clk, or just after a pclk edge so that pclk sees it late
  task automatic reset_clk(input int width_ns, input bit after_pclk_edge);
    if (after_pclk_edge)
      @(posedge pclk);
    else
      @(posedge clk);
    #($urandom_range(900, 10) / 1000.0);
    rst_n = 1'b0;
    wait_ns(width_ns);
    rst_n = 1'b1;
  endtask

  // directed steps
  logic [31:0] value;
  bit          error;
  int          waits;

  initial begin
    #(400_000 * 1.0);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait_ns(100);

    // reset values, read in the release cycle of presetn, with clk held in reset
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = 8'h00;
    #3;
    presetn = 1'b1;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready)
        break;
      waits++;
    end
    if (waits < 2 || prdata !== 32'd0 || pslverr)
      fail($sformatf("first CTRL read after reset: %0d waits, data 0x%08h, PSLVERR %b", waits, prdata, pslverr));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    expect_register(8'h04, 32'hFFFF_FFFF, 32'd256);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'd0);
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'd0);

    // the clk reset reaches STATUS once clk runs
    wait_ns(200);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'd0);
    rst_n = 1'b1;
    wait_ns(300);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h2);
    write_register(8'h08, 32'h2, 1'b0);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'd0);
    wait_ns(1000);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'd0);
    if (rounds_with_reset_seen != 1)
      fail($sformatf("the first clk reset was delivered %0d times", rounds_with_reset_seen));

    // PSLVERR
    read_register(8'h10, value);
    write_register(8'h10, 32'h1, 1'b1);
    write_register(8'h01, 32'h1, 1'b1);
    write_register(8'hFC, 32'h1, 1'b1);
    read_register(8'h06, value);
    write_register(8'h04, 32'd0, 1'b1);
    write_register(8'h04, 32'd257, 1'b1);
    write_register(8'h04, 32'h0001_0001, 1'b1);
    write_register(8'h04, 32'd1, 1'b0);
    expect_register(8'h04, 32'hFFFF_FFFF, 32'd1);
    write_register(8'h04, 32'd256, 1'b0);
    expect_register(8'h04, 32'hFFFF_FFFF, 32'd256);
    write_register(8'h04, 32'd100, 1'b0);
    write_register(8'h00, 32'hFFFF_FFFF, 1'b0);
    expect_register(8'h00, 32'hFFFF_FFFF, 32'd1);
    write_register(8'h04, 32'd50, 1'b1);
    expect_register(8'h04, 32'hFFFF_FFFF, 32'd100);
    write_register(8'h00, 32'd0, 1'b0);
    expect_register(8'h00, 32'hFFFF_FFFF, 32'd0);
    write_register(8'h04, 32'd50, 1'b0);
    expect_register(8'h04, 32'hFFFF_FFFF, 32'd50);

    // W1C: each error bit once, then partial clears
    error_request = 4'b0001;
    wait_ns(50);
    error_request = 4'b0010;
    wait_ns(50);
    error_request = 4'b0100;
    wait_ns(50);
    error_request = 4'b1000;
    wait_ns(400);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h3C);
    write_register(8'h08, 32'h04, 1'b0);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h38);
    write_register(8'h08, 32'hFFFF_FFC1, 1'b0);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h38);
    write_register(8'h08, 32'h3E, 1'b0);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h00);
    wait_ns(1000);
    expect_register(8'h08, 32'hFFFF_FFFF, 32'h00);

    // STALLS counts every stall cycle once, and any write clears it
    generated_stalls = 0;
    stall_train = 1'b1;
    repeat (1000) @(posedge clk);
    #0.2;
    stall_train = 1'b0;
    stall_percent = 37;
    repeat (3000) @(posedge clk);
    quiesce();
    expect_register(8'h0C, 32'hFFFF_FFFF, generated_stalls);
    if (generated_stalls < 1000)
      fail("the stall train did not run");
    write_register(8'h0C, 32'h1234_5678, 1'b0);
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'd0);
    wait_ns(500);
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'd0);

    // STALLS saturates on pclk
    force u_apb.stalls = 32'hFFFF_FE00;
    @(posedge pclk);
    #1;
    release u_apb.stalls;
    model_stall_total = 32'hFFFF_FE00;
    stall_train = 1'b1;
    repeat (600) @(posedge clk);
    #0.2;
    stall_train = 1'b0;
    quiesce();
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    stall_percent = 50;
    wait_ns(500);
    quiesce();
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    write_register(8'h0C, 32'd0, 1'b0);
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'd0);

    // the clk-side count saturates while a pclk reset holds the rounds off
    presetn = 1'b0;
    wait_ns(reset_ns);
    @(posedge clk);
    #0.2;
    force u_cdc.pending_stalls = 32'hFFFF_FFF0;
    @(posedge clk);
    #0.2;
    release u_cdc.pending_stalls;
    model_stalls = 32'hFFFF_FFF0;
    stall_train = 1'b1;
    repeat (40) @(posedge clk);
    #0.2;
    stall_train = 1'b0;
    presetn = 1'b1;
    quiesce();
    expect_register(8'h0C, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    write_register(8'h0C, 32'd0, 1'b0);

    // busy from a RUN write until a later round, and while the engine is active
    tail_cycles = 1500;
    write_register(8'h00, 32'd1, 1'b0);
    repeat (40) expect_register(8'h08, 32'h1, 32'h1);
    write_register(8'h00, 32'd0, 1'b0);
    forever begin
      read_register(8'h08, value);
      if (!value[0])
        break;
    end
    if (engine_active || $realtime - engine_idle_at > 300)
      fail($sformatf("busy fell %0.1f ns after the engine went idle", $realtime - engine_idle_at));
    write_register(8'h00, 32'd0, 1'b0);
    expect_register(8'h08, 32'h1, 32'h1);
    wait_ns(300);
    expect_register(8'h08, 32'h1, 32'h0);
    tail_cycles = 20;

    // reset of pclk alone mid-round with events pending, and an access in the release cycle
    for (int i = 0; i < 12; i++) begin
      write_register(8'h00, 32'd1, 1'b0);
      stall_percent = 30;
      error_permille = 20;
      wait_ns($urandom_range(200, 20));
      if (i % 3 == 0) begin
        stall_percent = 0;
        error_permille = 0;
      end
      reset_pclk(i % 2 == 0);
      expect_register(8'h00, 32'hFFFF_FFFF, 32'd0);
      quiesce();
      write_register(8'h08, 32'h3E, 1'b0);
      write_register(8'h0C, 32'd0, 1'b0);
    end

    // Reset of clk alone mid-round with events pending. Every other reset falls just after a pclk
    // edge and is 12 ns short of the minimum, which stands for a synchronizer stage in pclk that
    // resolves an edge late: only then can the clk side leave its reset while it still sees the
    // request of the abandoned round.
    for (int i = 0; i < 60; i++) begin
      write_register(8'h00, 32'd1, 1'b0);
      stall_percent = 30;
      error_permille = 20;
      wait_ns($urandom_range(150, 1));
      rounds_with_reset_seen = 0;
      fork
        reset_clk(i % 2 == 0 ? reset_ns : reset_ns - 12, i % 2 == 1);
        begin
          wait_ns(10);
          apb(1'b0, 8'h08, 32'd0, value, error, waits);
          if (waits != 0)
            fail("a read during a clk reset waited");
        end
      join
      wait_ns($urandom_range(400, 100));
      quiesce();
      expect_register(8'h08, 32'h2, 32'h2);
      if (rounds_with_reset_seen != 1)
        fail($sformatf("a clk reset was reported %0d times", rounds_with_reset_seen));
      write_register(8'h08, 32'h3E, 1'b0);
      expect_register(8'h08, 32'h3E, 32'h0);
    end

    // random traffic with clears meeting rounds
    write_register(8'h0C, 32'd0, 1'b0);
    for (int i = 0; i < 2000; i++) begin
      repeat ($urandom_range(3)) @(posedge pclk);
      stall_percent = $urandom_range(60);
      error_permille = $urandom_range(50);
      case ($urandom_range(5))
        0: write_register(8'h08, {26'd0, 5'($urandom), 1'b0}, 1'b0);
        1: write_register(8'h0C, $urandom, 1'b0);
        2: read_register(8'h08, value);
        3: read_register(8'h0C, value);
        4: write_register(8'h00, {31'd0, 1'($urandom)}, 1'b0);
        default: read_register(8'($urandom_range(15)), value);
      endcase
    end
    quiesce();

    // end-to-end stall count after the traffic
    write_register(8'h00, 32'd0, 1'b0);
    write_register(8'h0C, 32'd0, 1'b0);
    generated_stalls = 0;
    stall_percent = 80;
    repeat (5000) @(posedge clk);
    quiesce();
    expect_register(8'h0C, 32'hFFFF_FFFF, generated_stalls);

    // Each hazard must have been met at least once, or the steps above proved nothing about it.
    if (answer_with_event == 0)
      fail("no event arrived in an answering cycle");
    if (stale_request_cycles == 0)
      fail("no clk reset left a stale request for the clk side to ignore");
    if (clear_with_round == 0)
      fail("no STATUS clear met a round setting the same bit");
    if (stalls_write_with_round == 0)
      fail("no STALLS write met a round");
    $display("answers %0d, delivered events in answering cycles %0d, stale request cycles %0d, clears meeting rounds %0d and %0d",
             answers, answer_with_event, stale_request_cycles, clear_with_round, stalls_write_with_round);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
