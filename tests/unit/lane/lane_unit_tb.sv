// Unit bench of the lane arithmetic and one lane against the reference model
`timescale 1ns / 1ps

module lane_unit_tb;

  localparam int DEPTH = 6;

  logic clk = 1'b0;
  always #5 clk = !clk;

  string vectors;
  string mode;
  int errors = 0;

  // units under test
  logic [15:0] mul_value;
  logic [31:0] mul_x;
  logic [31:0] mul_product;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_sum;

  spmv_fmul u_fmul (
    .clk(clk),
    .value(mul_value),
    .x(mul_x),
    .product(mul_product)
  );

  spmv_fadd u_fadd (
    .clk(clk),
    .a(add_a),
    .b(add_b),
    .sum(add_sum)
  );

  logic        rst;
  logic        scan_en;
  logic        op_valid;
  logic [15:0] op_value;
  logic [31:0] op_x;
  logic [1:0]  op_chunk;
  logic        op_first;
  logic        op_last;
  logic [7:0]  op_row;
  logic        res_valid;
  logic [31:0] res_sum;
  logic [7:0]  res_row;
  logic        res_pop;

  spmv_lane #(.DEPTH(DEPTH)) u_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_value(op_value),
    .op_x(op_x),
    .op_chunk(op_chunk),
    .op_first(op_first),
    .op_last(op_last),
    .op_row(op_row),
    .res_valid(res_valid),
    .res_sum(res_sum),
    .res_row(res_row),
    .res_pop(res_pop)
  );

  // vector files
  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
  } pair_t;

  typedef struct {
    logic        valid;
    logic [15:0] value;
    logic [31:0] x;
    logic [1:0]  chunk;
    logic        first;
    logic        last;
    logic [7:0]  row;
  } beat_t;

  pair_t mul_vectors[$];
  pair_t add_vectors[$];
  beat_t beats[$];
  logic [39:0] results[$];
  logic pops[$];

  task automatic read_pairs(input string name, ref pair_t list[$]);
    int file;
    pair_t entry;
    file = $fopen({vectors, "/", name}, "r");
    if (file == 0) begin
      $display("LANE UNIT FAIL cannot open %s/%s", vectors, name);
      $finish;
    end
    while ($fscanf(file, "%h %h %h", entry.a, entry.b, entry.expected) == 3) begin
      list.push_back(entry);
    end
    $fclose(file);
  endtask

  task automatic read_lane_files();
    int file;
    beat_t beat;
    logic [7:0] row;
    logic [31:0] total;
    logic allowed;
    file = $fopen({vectors, "/lane_ops.hex"}, "r");
    while ($fscanf(file, "%h %h %h %h %h %h %h", beat.valid, beat.value, beat.x, beat.chunk, beat.first, beat.last, beat.row) == 7) begin
      beats.push_back(beat);
    end
    $fclose(file);
    file = $fopen({vectors, "/lane_results.hex"}, "r");
    while ($fscanf(file, "%h %h", row, total) == 2) begin
      results.push_back({row, total});
    end
    $fclose(file);
    file = $fopen({vectors, "/lane_pops.hex"}, "r");
    while ($fscanf(file, "%h", allowed) == 1) begin
      pops.push_back(allowed);
    end
    $fclose(file);
    if (beats.size() == 0 || results.size() == 0 || pops.size() == 0) begin
      $display("LANE UNIT FAIL lane vector files missing or empty");
      $finish;
    end
  endtask

  // multiplier, two cycles
  task automatic check_multiplier();
    int mismatches = 0;
    for (int n = 0; n < mul_vectors.size() + 2; n++) begin
      @(negedge clk);
      if (n >= 2 && mul_product !== mul_vectors[n - 2].expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("fmul mismatch: %h * %h gives %h, model %h", mul_vectors[n - 2].a[15:0], mul_vectors[n - 2].b, mul_product, mul_vectors[n - 2].expected);
        end
      end
      if (n < mul_vectors.size()) begin
        mul_value = mul_vectors[n].a[15:0];
        mul_x = mul_vectors[n].b;
      end
    end
    $display("fmul: %0d vectors, %0d mismatches", mul_vectors.size(), mismatches);
    errors += mismatches;
  endtask

  // adder, sum three cycles after the operands
  task automatic check_adder();
    int mismatches = 0;
    for (int n = 0; n < add_vectors.size() + 3; n++) begin
      @(negedge clk);
      if (n >= 3 && add_sum !== add_vectors[n - 3].expected) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("fadd mismatch: %h + %h gives %h, model %h", add_vectors[n - 3].a, add_vectors[n - 3].b, add_sum, add_vectors[n - 3].expected);
        end
      end
      if (n < add_vectors.size()) begin
        add_a = add_vectors[n].a;
        add_b = add_vectors[n].b;
      end
    end
    $display("fadd: %0d vectors, %0d mismatches", add_vectors.size(), mismatches);
    errors += mismatches;
  endtask

  // lane drive
  task automatic drive_idle();
    op_valid = 1'b0;
    op_value = 'x;
    op_x = 'x;
    op_chunk = 'x;
    op_first = 'x;
    op_last = 'x;
    op_row = 'x;
  endtask

  task automatic drive_beat(input beat_t beat);
    op_valid = beat.valid;
    op_value = beat.value;
    op_x = beat.x;
    op_chunk = beat.chunk;
    op_first = beat.first;
    op_last = beat.last;
    op_row = beat.row;
  endtask

  task automatic reset_lane(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    res_pop = 1'b0;
    drive_idle();
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // One pass of the stream. Inputs change and outputs are sampled at the falling edge. A beat that
  // ends a row waits for a credit, as in the decoder, and a credit comes back with each pop. A row
  // whose last beat is driven before the edge that ends cycle k must show in res_valid from cycle
  // k + 6, so the bench keeps its own FIFO count and checks res_valid against it in every cycle.
  task automatic run_lane_stream(input bit random_scan, output int max_fill);
    int beat_index = 0;
    int result_index = 0;
    int pop_index = 0;
    int credits = DEPTH;
    int mismatches = 0;
    int cycles = 0;
    int visible[$];
    int fifo_count = 0;
    int chunk_cycle[4] = '{-100, -100, -100, -100};
    int close_first[4] = '{0, 0, 0, 0};
    int spacing;
    max_fill = 0;
    while (result_index < results.size()) begin
      @(negedge clk);
      cycles++;
      while (visible.size() > 0 && visible[0] <= cycles) begin
        void'(visible.pop_front());
        fifo_count++;
      end
      if (res_valid !== (fifo_count > 0)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("lane: res_valid %b in cycle %0d with %0d rows due in the FIFO", res_valid, cycles, fifo_count);
        end
      end
      if (cycles > 20 * beats.size() + 10000) begin
        $display("LANE UNIT FAIL lane watchdog with %0d of %0d rows popped", result_index, results.size());
        $finish;
      end
      scan_en = random_scan ? 1'($urandom_range(1)) : 1'b0;

      // pop the head
      res_pop = 1'b0;
      if (res_valid && pops[pop_index % pops.size()]) begin
        res_pop = 1'b1;
        fifo_count--;
        if (result_index >= results.size() || {res_row, res_sum} !== results[result_index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("lane mismatch at row %0d: got row %h sum %h, model row %h sum %h", result_index, res_row, res_sum, results[result_index][39:32], results[result_index][31:0]);
          end
        end
        result_index++;
      end
      pop_index++;

      // next beat, held while it would end a row without a credit
      if (beat_index < beats.size() && !(beats[beat_index].valid && beats[beat_index].last && credits == 0)) begin
        drive_beat(beats[beat_index]);

        // slots that start a row soon after their chunk
        if (beats[beat_index].valid) begin
          spacing = cycles - chunk_cycle[beats[beat_index].chunk];
          if (beats[beat_index].first && spacing < 4) begin
            close_first[spacing]++;
          end
          chunk_cycle[beats[beat_index].chunk] = cycles;
        end

        if (beats[beat_index].valid && beats[beat_index].last) begin
          credits--;
          visible.push_back(cycles + 6);
        end
        beat_index++;
      end else begin
        drive_idle();
      end
      if (DEPTH - credits > max_fill) begin
        max_fill = DEPTH - credits;
      end
      if (res_pop) begin
        credits++;
      end
    end
    @(negedge clk);
    res_pop = 1'b0;
    drive_idle();
    repeat (10) @(negedge clk);
    if (res_valid !== 1'b0) begin
      mismatches++;
      $display("lane: res_valid still high after the last row");
    end
    $display("lane: %0d beats, %0d rows, %0d cycles, %0d mismatches, up to %0d credits taken", beats.size(), results.size(), cycles, mismatches, max_fill);
    $display("lane: first slots 1, 2 and 3 cycles after their chunk: %0d, %0d, %0d", close_first[1], close_first[2], close_first[3]);
    if (close_first[1] == 0 || close_first[2] == 0) begin
      mismatches++;
      $display("lane: no first slot came 1 or 2 cycles after its chunk");
    end
    errors += mismatches;
  endtask

  // Rows left in the FIFO and in the pipeline must vanish with a reset that arrives while the clock
  // gate is closed.
  task automatic check_reset_clears();
    beat_t beat;
    for (int c = 0; c < 4; c++) begin
      @(negedge clk);
      beat = '{valid: 1'b1, value: 16'h3F80, x: 32'h3F800000, chunk: 2'(c), first: 1'b1, last: 1'b1, row: 8'(c)};
      drive_beat(beat);
    end
    @(negedge clk);
    drive_idle();
    repeat (12) @(negedge clk);
    if (res_valid !== 1'b1) begin
      errors++;
      $display("lane: rows before the reset never reached the FIFO");
    end
    for (int c = 0; c < 2; c++) begin
      @(negedge clk);
      beat = '{valid: 1'b1, value: 16'h4000, x: 32'h40000000, chunk: 2'(c), first: 1'b1, last: 1'b1, row: 8'(c + 4)};
      drive_beat(beat);
    end
    @(negedge clk);
    drive_idle();
    reset_lane(1);
    repeat (12) begin
      @(negedge clk);
      if (res_valid !== 1'b0) begin
        errors++;
        $display("lane: res_valid high after a reset");
        break;
      end
    end
  endtask

  // deliberate rule breaks
  task automatic break_chunk_spacing();
    beat_t beat;
    beat = '{valid: 1'b1, value: 16'h3F80, x: 32'h3F800000, chunk: 2'd1, first: 1'b1, last: 1'b0, row: 8'd7};
    @(negedge clk);
    drive_beat(beat);
    repeat (2) begin
      @(negedge clk);
      drive_idle();
    end
    @(negedge clk);
    beat.first = 1'b0;
    beat.last = 1'b1;
    drive_beat(beat);
    @(negedge clk);
    drive_idle();
    repeat (10) @(negedge clk);
  endtask

  task automatic break_credits();
    beat_t beat;
    for (int n = 0; n <= DEPTH; n++) begin
      @(negedge clk);
      beat = '{valid: 1'b1, value: 16'h3F80, x: 32'h3F800000, chunk: 2'(n % 4), first: 1'b1, last: 1'b1, row: 8'(n)};
      drive_beat(beat);
    end
    @(negedge clk);
    drive_idle();
    repeat (12) @(negedge clk);
  endtask

  initial begin
    int max_fill;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_lane/vectors";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "check";
    end
    rst = 1'b1;
    scan_en = 1'b0;
    res_pop = 1'b0;
    drive_idle();
    mul_value = '0;
    mul_x = '0;
    add_a = '0;
    add_b = '0;
    reset_lane(4);

    if (mode == "spacing") begin
      break_chunk_spacing();
      $display("LANE UNIT FAIL chunk spacing broken without an assertion");
      $finish;
    end
    if (mode == "overflow") begin
      break_credits();
      $display("LANE UNIT FAIL FIFO overflow without an assertion");
      $finish;
    end

    read_pairs("fmul.hex", mul_vectors);
    read_pairs("fadd.hex", add_vectors);
    read_lane_files();
    if (mul_vectors.size() == 0 || add_vectors.size() == 0) begin
      $display("LANE UNIT FAIL arithmetic vector files empty");
      $finish;
    end

    check_multiplier();
    check_adder();

    run_lane_stream(1'b0, max_fill);
    if (max_fill != DEPTH) begin
      errors++;
      $display("lane: the stream never filled the FIFO");
    end
    check_reset_clears();
    run_lane_stream(1'b1, max_fill);

    if (errors == 0) begin
      $display("LANE UNIT PASS");
    end else begin
      $display("LANE UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
