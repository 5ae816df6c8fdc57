diff -ruN a/tb/tb_mealhada_spmv.sv b/tb/tb_mealhada_spmv.sv
--- a/tb/tb_mealhada_spmv.sv
+++ b/tb/tb_mealhada_spmv.sv
@@ -24,14 +24,23 @@
   localparam logic [31:0] OFFSET_RANGE = 32'h08;
   localparam logic [31:0] DUPLICATE = 32'h10;
   localparam logic [31:0] X_FORMAT = 32'h20;
+  localparam logic [31:0] NONFINITE = 32'h40;
   localparam logic [31:0] ERRORS = 32'h3C;
-  localparam logic [31:0] EVENTS = 32'h3E;
+  localparam logic [31:0] EVENTS = 32'h7E;
 
   // matrix beat kinds
   localparam logic [1:0] HEADER = 2'd0;
   localparam logic [1:0] SLOT = 2'd1;
   localparam logic [1:0] DROPPED = 2'd2;
 
+  // case folder, +define+CASES_DIR=path to read another
+`define SPMV_STRING(text) `"text`"
+`ifdef CASES_DIR
+  localparam string CASES_FOLDER = `SPMV_STRING(`CASES_DIR);
+`else
+  localparam string CASES_FOLDER = "tests/cases";
+`endif
+
   localparam real RESET_NS = 60.0;
   localparam int PROGRESS_CYCLES = 5000;
   localparam real TIME_LIMIT_NS = 2000000.0;
@@ -385,7 +394,8 @@
     mat_hold = s_mat_tvalid && !mat_handshake;
 
     // results
-    if (res_pending) begin
+    // A clk reset may drop the beat that m_res presents, so a waiting beat counts only with rst_n high.
+    if (res_pending && rst_n) begin
       if (!m_res_tvalid)
         fail("m_res_tvalid fell before m_res_tready took the beat");
       else if (m_res_tdata !== res_pending_data || m_res_tlast !== res_pending_last)
@@ -669,7 +679,7 @@
   task automatic read_case(string name);
     string base;
     string suffixes [6];
-    base = {"tests/cases/", name};
+    base = {CASES_FOLDER, "/", name};
     suffixes = '{".x.hex", ".mat.hex", ".res.hex", ".alt.hex", ".win.hex", ".meta.hex"};
     case_name = name;
     if (lane_rotation != 0)
@@ -760,6 +770,7 @@
     int row_length [4][LANES];
     int row_index [4][LANES];
     int written [256];
+    int nonfinite_count;
     bit last;
     logic [15:0] offset;
 
@@ -891,8 +902,20 @@
       return;
     end
 
+    // non-finite results that the drain sends
+    for (window = 0; window < windows; window++) begin
+      for (beat = res_start[window]; beat < res_start[window + 1]; beat++) begin
+        nonfinite_count = nonfinite_candidates(beat);
+        if (nonfinite_count != 0 && nonfinite_count != 4)
+          fail($sformatf("result file: beat %0d has finite and non-finite candidates", beat));
+        if (nonfinite_count == 4)
+          window_errors[window] |= NONFINITE;
+      end
+      case_errors |= window_errors[window];
+    end
+
     // the model's figures against the rules of the stream format
-    if (case_errors != (meta[6] & ERRORS))
+    if (case_errors != (meta[6] & (ERRORS | NONFINITE)))
       fail($sformatf("error bits from the streams %02x, meta word 6 gives %02x", case_errors, meta[6]));
     if (case_stalls != int'(meta[7]))
       fail($sformatf("conflict stalls from the streams %0d, meta word 7 gives %0d", case_stalls, meta[7]));
@@ -902,6 +925,30 @@
              case_name, windows, x_beats, mat_beats, res_beats, case_nnz, case_stalls, case_errors, meta[4]);
   endtask
 
+  function automatic bit is_nonfinite(logic [31:0] value);
+    return value[30:23] == 8'hFF;
+  endfunction
+
+  // Non-finite values among a result's four candidates. A row written twice sets bit 6 only when
+  // every value that it may carry is non-finite, and the model writes no case where they disagree.
+  function automatic int nonfinite_candidates(int beat);
+    int count;
+    if (!res_mem[beat][33])
+      return is_nonfinite(res_mem[beat][31:0]) ? 4 : 0;
+    count = 0;
+    for (int i = 0; i < 4; i++)
+      if (is_nonfinite(alt_mem[beat][32*i +: 32]))
+        count++;
+    return count;
+  endfunction
+
+  function automatic int first_nonfinite_beat();
+    for (int beat = 0; beat < res_beats; beat++)
+      if (nonfinite_candidates(beat) == 4)
+        return beat;
+    return -1;
+  endfunction
+
   // A slot takes one cycle per distinct word of its busiest bank.
   function automatic int slot_stalls(int beat, int slot, int chunk, int row_length [4][LANES]);
     int worst;
@@ -1113,7 +1160,7 @@
     check_busy_log(first_x_time + 100.0, last_res_time - 2.0 * period_ns);
     wait_idle();
     check_consumed(windows);
-    check_events(meta[6] & ERRORS, meta[7], "after the case");
+    check_events(meta[6] & (ERRORS | NONFINITE), meta[7], "after the case");
     if ((meta[6] & DUPLICATE) == 0 && duplicate_beats != 0)
       fail("result file flags duplicates but meta word 6 has no duplicate bit");
 
@@ -1345,6 +1392,10 @@
     end
     lane_rotation = 0;
     chunks_reversed = 1'b0;
+
+    // STATUS bit 6 window by window
+    run_back_to_back("nonfinite", 1'b1);
+    run_windows("nonfinite");
   endtask
 
   task automatic test_framing();
@@ -1447,7 +1498,7 @@
     wait_results(res_beats, 1'b0);
     wait_idle();
     check_consumed(windows);
-    check_events(meta[6] & ERRORS, meta[7], "after the case");
+    check_events(meta[6] & (ERRORS | NONFINITE), meta[7], "after the case");
     cycles = measured_cycles();
     $display("case %s with RUN toggled: cycles %0d, model %0d", name, cycles, meta[4]);
     if (exact && cycles != meta[4])
@@ -1535,11 +1586,126 @@
       expect_register(STATUS, value, EVENTS, $sformatf("STATUS 1 us after clearing bit %0d", bit_index));
     end
 
+    test_nonfinite_registers();
+
     // RUN toggled and WINDOW_ROWS changed mid-window
     run_toggled("sizes", 1'b0);
     run_toggled("workload", 1'b1);
   endtask
 
+  // Waits for STATUS bit 6, reading STATUS back to back, and fails after limit_ns.
+  task automatic wait_nonfinite(real limit_ns, string what);
+    logic [31:0] value;
+    realtime start;
+    start = $realtime;
+    value = 32'h0;
+    while (!value[6]) begin
+      apb_read(STATUS, value);
+      if ($realtime - start > limit_ns) begin
+        fail($sformatf("STATUS bit 6 not set within %0.0f ns %s", limit_ns, what));
+        return;
+      end
+    end
+  endtask
+
+  // Starts nonfinite_traffic with m_res_tready held low from the result that comes the given number of
+  // beats before its first non-finite one, and returns that result's index. With every_window clear,
+  // RUN is cleared once window 0's load has begun, so that only window 0 runs.
+  task automatic start_held(input int ahead, input bit every_window, output int held);
+    full_reset();
+    load_case("nonfinite_traffic");
+    held = first_nonfinite_beat() - ahead;
+    if (held < 0) begin
+      fatal("nonfinite_traffic has no non-finite result to hold");
+      return;
+    end
+    set_window_rows(meta[5]);
+    streams_from(0, every_window ? windows : 1);
+    res_hold_at = held;
+    res_hold_cycles = 1000000;
+    start_engine();
+    if (!every_window) begin
+      wait_x_beats(x_start[0] + 1, 1'b0);
+      apb_write(CTRL, 32'h0);
+    end
+    wait_results(held, 1'b0);
+    wait_clk(4);
+    if (!m_res_tvalid || m_res_tdata !== res_mem[held][31:0] || res_ptr != held)
+      fail($sformatf("result %0d is not held on m_res: valid %0d data %08x, result %0d next", held,
+                     m_res_tvalid, m_res_tdata, res_ptr));
+  endtask
+
+  task automatic test_nonfinite_registers();
+    logic [31:0] value;
+    int held;
+    int kept;
+
+    // Window 0 of nonfinite_traffic sets bit 6 while windows 1 to 3 still stream.
+    step = "non-finite result in mid-traffic";
+    full_reset();
+    load_case("nonfinite_traffic");
+    set_window_rows(meta[5]);
+    streams_from(0, windows);
+    start_engine();
+    value = 32'h0;
+    streaming = 1'b1;
+    progress_cycle = cycle;
+    while (!value[6] && res_ptr < res_beats)
+      apb_read(STATUS, value);
+    streaming = 1'b0;
+    if (!value[6] || res_ptr >= res_start[2])
+      fail($sformatf("STATUS bit 6 not set before the results of window 1 ended (result %0d)", res_ptr));
+    apb_write(STATUS, 32'h0);
+    expect_register(STATUS, window_errors[0], EVENTS, "STATUS after writing 0 with bit 6 set");
+    apb_write(STATUS, 32'hFFFF_FF81);
+    expect_register(STATUS, window_errors[0], 32'hFFFF_FFFE, "STATUS after writing busy and bits 31 to 7");
+    apb_write(STATUS, NONFINITE);
+    expect_register(STATUS, window_errors[0] & ~NONFINITE, EVENTS, "STATUS in the access after clearing bit 6");
+    wait_x_beats(x_start[windows - 1] + 1, 1'b0);
+    apb_write(CTRL, 32'h0);
+    wait_results(res_beats, 1'b0);
+    wait_idle();
+    check_consumed(windows);
+    check_events(window_errors[0] & ~NONFINITE | window_errors[1] | window_errors[2] | window_errors[3], meta[7],
+                 "after clearing bit 6 in mid-traffic");
+
+    // The non-finite result is presented and held with m_res_tready low, so that every round brings
+    // the event again: bit 6 must be set before the handshake, and come back after every clear.
+    step = "non-finite result held on m_res";
+    start_held(0, 1'b0, held);
+    if (!is_nonfinite(m_res_tdata))
+      fail($sformatf("the held result %0d is %08x, not an infinity or a NaN", held, m_res_tdata));
+    wait_nonfinite(1000.0, "of a non-finite result presented on m_res");
+    if (res_ptr != held)
+      fail("the held non-finite result was taken before bit 6 was checked");
+
+    // Clears at spread phases of the rounds, some meeting a round that brings the event. A round
+    // takes about five pclk cycles, so the read right after a clear sees a round only sometimes.
+    step = "bit 6 cleared while its event arrives";
+    kept = 0;
+    for (int i = 0; i < 21; i++) begin
+      repeat (i % 7)
+        @(posedge pclk);
+      apb_write(STATUS, NONFINITE);
+      apb_read(STATUS, value);
+      if (value[6])
+        kept++;
+      wait_nonfinite(200.0, "of a clear with the non-finite result still presented");
+    end
+    $display("bit 6 read 1 in the access after %0d of 21 clears with the event arriving every round", kept);
+    if (kept == 21)
+      fail("bit 6 read 1 right after every clear, so the clear did not act");
+    if (res_ptr != held)
+      fail("the held non-finite result was taken during the clears");
+
+    res_hold_cycles = 0;
+    res_hold_at = -1;
+    wait_results(res_start[1], 1'b0);
+    wait_idle();
+    check_consumed(1);
+    check_events(window_errors[0], window_stalls[0], "after the held non-finite result");
+  endtask
+
   // Every refused write carries all ones, so that an alias of a register would show in it.
   task automatic refused_accesses();
     logic [31:0] value;
@@ -1690,9 +1856,44 @@
       expect_register(STATUS, 32'h0, EVENTS, "STATUS after clearing clk reset seen");
     end
 
+    test_nonfinite_clk_reset();
     test_scan_mode_resets();
   endtask
 
+  // A clk reset while the non-finite result of window 0 is held on m_res and window 1 computes. Bit 6
+  // is already in STATUS and stays. It is cleared while the reset holds the rounds, and since the
+  // clk side drops the events that it holds, nothing sets it again before the restart.
+  task automatic test_nonfinite_clk_reset();
+    logic [31:0] value;
+    int held;
+    step = "clk reset with a non-finite result held on m_res";
+    start_held(0, 1'b1, held);
+    wait_nonfinite(1000.0, "of a non-finite result presented on m_res");
+    fork
+      pulse_clk_reset(0, 120.0);
+      begin
+        #(7.0);
+        apb_read(STATUS, value);
+        if (!value[6])
+          fail($sformatf("STATUS reads %08x during a clk reset, bit 6 lost", value));
+        apb_write(STATUS, NONFINITE | DUPLICATE);
+        expect_register(STATUS, 32'h0, NONFINITE | DUPLICATE, "STATUS after a clear during a clk reset");
+      end
+    join
+    apb_read(STATUS, value);
+    if (value[6])
+      fail($sformatf("STATUS reads %08x in the first access after a clk reset, bit 6 set again", value));
+    res_hold_cycles = 0;
+    res_hold_at = -1;
+    restart_after_clk_reset();
+    wait_x_beats(x_start[windows - 1] + 1, 1'b0);
+    apb_write(CTRL, 32'h0);
+    wait_results(res_beats, 1'b0);
+    wait_idle();
+    check_consumed(windows);
+    check_events(case_errors, case_stalls, "after restarting nonfinite_traffic");
+  endtask
+
   // With scan_mode 1 the reset synchronizers are bypassed, so each reset acts before the next edge of
   // its clock, and the outputs that it forces may change between edges.
   task automatic test_scan_mode_resets();
@@ -1842,6 +2043,33 @@
       end
     join
     expect_register(WINDOW_ROWS, 32'h4D, 32'hFFFF_FFFF, "WINDOW_ROWS written across a pclk reset");
+
+    test_nonfinite_pclk_reset();
+  endtask
+
+  // The result before the non-finite one is held, presetn falls, and the non-finite result leaves
+  // while pclk is in reset. Its event waits in the clk side and sets bit 6 after the reset.
+  task automatic test_nonfinite_pclk_reset();
+    int held;
+    step = "pclk reset with a non-finite event pending";
+    start_held(1, 1'b0, held);
+    expect_register(STATUS, 32'h0, NONFINITE, "STATUS bit 6 before the non-finite result");
+    presetn = 1'b0;
+    #(20.0);
+    res_hold_cycles = 0;
+    res_hold_at = -1;
+    #(RESET_NS - 20.0);
+    if (res_ptr <= held + 1)
+      fail("the non-finite result did not leave during the pclk reset");
+    @(posedge pclk);
+    #(1.0);
+    presetn = 1'b1;
+    apb_request(1'b0, STATUS, 32'h0, 1'b0, 1'b1, 32'h0, ~(NONFINITE | DUPLICATE | BUSY),
+                "STATUS in the first access after a pclk reset", 1'b1);
+    wait_nonfinite(1000.0, "of a pclk reset with a non-finite event pending");
+    wait_results(res_start[1], 1'b0);
+    wait_idle();
+    check_consumed(1);
   endtask
 
   initial begin
