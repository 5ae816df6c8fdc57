// Unit bench of the front of the core: x load, matrix input, decoder and gather
`timescale 1ns / 1ps

module gather_unit_tb;

  localparam int LANES = 8;
  localparam int DEPTH = 6;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the units
  logic [255:0]      s_mat_tdata;
  logic              s_mat_tvalid;
  logic              s_mat_tlast;
  logic              s_mat_tready;
  logic [255:0]      s_x_tdata;
  logic              s_x_tvalid;
  logic              s_x_tlast;
  logic              s_x_tready;
  logic              load_next;
  logic              load_done;
  logic              matrix_next;
  logic              matrix_start;
  logic [3:0]        window_groups;
  logic              window_accepted;
  logic              in_valid;
  logic [255:0]      in_data;
  logic              in_last;
  logic              in_pop;
  logic              in_empty;
  logic              dec_valid;
  logic [7:0]        dec_active;
  logic [7:0]        dec_first;
  logic [7:0]        dec_last;
  logic [1:0]        dec_chunk;
  logic [7:0][15:0]  dec_value;
  logic [7:0][2:0]   dec_bank;
  logic [7:0][7:0]   dec_word;
  logic [7:0][7:0]   dec_row;
  logic [7:0][7:0]   dec_same_bank;
  logic [7:0][7:0]   dec_same_word;
  logic              iss_accept;
  logic              iss_empty;
  logic              dec_move;
  logic [7:0]        res_pop;
  logic              credits_full;
  logic              dec_empty;
  logic              ev_format;
  logic              ev_offset_range;
  logic              ev_x_format;
  logic              ev_stall;
  logic              xw_valid;
  logic [7:0]        xw_word;
  logic [255:0]      xw_data;
  logic [7:0]        op_valid;
  logic [7:0][15:0]  op_value;
  logic [7:0][31:0]  op_x;
  logic [7:0][1:0]   op_chunk;
  logic [7:0]        op_first;
  logic [7:0]        op_last;
  logic [7:0][7:0]   op_row;

  spmv_xload u_xload (
    .clk(clk),
    .rst(rst),
    .s_x_tdata(s_x_tdata),
    .s_x_tvalid(s_x_tvalid),
    .s_x_tlast(s_x_tlast),
    .s_x_tready(s_x_tready),
    .load_next(load_next),
    .load_done(load_done),
    .xw_valid(xw_valid),
    .xw_word(xw_word),
    .xw_data(xw_data),
    .ev_x_format(ev_x_format)
  );

  spmv_mat_in u_mat_in (
    .clk(clk),
    .rst(rst),
    .s_mat_tdata(s_mat_tdata),
    .s_mat_tvalid(s_mat_tvalid),
    .s_mat_tlast(s_mat_tlast),
    .s_mat_tready(s_mat_tready),
    .matrix_next(matrix_next),
    .matrix_start(matrix_start),
    .window_groups(window_groups),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_pop(in_pop),
    .in_empty(in_empty),
    .window_accepted(window_accepted)
  );

  spmv_decoder u_decoder (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_pop(in_pop),
    .matrix_start(matrix_start),
    .dec_valid(dec_valid),
    .dec_active(dec_active),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_chunk(dec_chunk),
    .dec_value(dec_value),
    .dec_bank(dec_bank),
    .dec_word(dec_word),
    .dec_row(dec_row),
    .dec_same_bank(dec_same_bank),
    .dec_same_word(dec_same_word),
    .iss_accept(iss_accept),
    .dec_move(dec_move),
    .res_pop(res_pop),
    .credits_full(credits_full),
    .dec_empty(dec_empty),
    .ev_format(ev_format),
    .ev_offset_range(ev_offset_range)
  );

  spmv_gather u_gather (
    .clk(clk),
    .rst(rst),
    .dec_valid(dec_valid),
    .dec_active(dec_active),
    .dec_first(dec_first),
    .dec_last(dec_last),
    .dec_chunk(dec_chunk),
    .dec_value(dec_value),
    .dec_bank(dec_bank),
    .dec_word(dec_word),
    .dec_row(dec_row),
    .dec_same_bank(dec_same_bank),
    .dec_same_word(dec_same_word),
    .dec_move(dec_move),
    .iss_accept(iss_accept),
    .iss_empty(iss_empty),
    .xw_valid(xw_valid),
    .xw_word(xw_word),
    .xw_data(xw_data),
    .op_valid(op_valid),
    .op_value(op_value),
    .op_x(op_x),
    .op_chunk(op_chunk),
    .op_first(op_first),
    .op_last(op_last),
    .op_row(op_row),
    .ev_stall(ev_stall)
  );

  // expected slots, in the order in which they leave DEC
  typedef struct {
    logic [7:0]      active;
    logic [7:0]      first;
    logic [7:0]      last;
    logic [1:0]      chunk;
    logic [7:0][7:0] row;
    int              stalls;
    int              serve [8];
  } slot_t;

  // expected operands, per lane
  typedef struct {
    logic [15:0] value;
    logic [31:0] x;
    logic [1:0]  chunk;
    logic        first;
    logic        last;
    logic [7:0]  row;
    int          slot;
  } operand_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  slot_t    expected_slot [$];
  operand_t expected_operand [LANES][$];
  beat_t    mat_queue [$];
  beat_t    x_queue [$];
  int       window_group_count [$];
  int       expected_format = 0;
  int       expected_offset_range = 0;
  int       expected_x_format = 0;
  int       expected_stalls = 0;
  int       errors = 0;
  int       mat_beats;
  string    break_mode;

  // x window of the window being built
  logic [31:0] x_entry [2048];

  // Stream of one window's x load. A short load ends at its TLAST; the words it skips keep the values
  // of the previous window.
  task automatic add_x_load(input int beats);
    beat_t beat;
    for (int k = 0; k < beats; k++) begin
      for (int b = 0; b < 8; b++) begin
        logic [31:0] entry;
        entry = $urandom();
        beat.data[32 * b +: 32] = entry;
        if (k < 256) begin
          x_entry[8 * k + b] = entry;
        end
      end
      beat.last = k == beats - 1;
      x_queue.push_back(beat);
    end
    if (beats != 256) begin
      expected_x_format++;
    end
  endtask

  // slot offset patterns
  localparam int PATTERN_FREE = 0;
  localparam int PATTERN_PAIR = 1;
  localparam int PATTERN_SHARED = 2;
  localparam int PATTERN_EIGHT = 3;
  localparam int PATTERN_EXAMPLE = 4;
  localparam int PATTERN_MIXED = 5;
  localparam int PATTERN_LOWEST = 6;
  localparam int PATTERN_RANDOM = 7;
  localparam int PATTERN_RANGE = 8;
  localparam int PATTERNS = 9;

  function automatic logic [15:0] pattern_offset(int pattern, int lane, int seed);
    logic [7:0] word;
    word = 8'(seed * 37 + lane * 11);
    case (pattern)
      PATTERN_FREE: return {5'd0, word, 3'(lane)};
      PATTERN_PAIR: return lane < 2 ? {5'd0, 8'(lane + 1), 3'd0} : {5'd0, word, 3'(lane)};
      PATTERN_SHARED: return {5'd0, 8'(seed), 3'(seed)};
      PATTERN_EIGHT: return {5'd0, 8'(lane + seed), 3'd0};
      PATTERN_EXAMPLE: return lane == 1 ? 16'd16 : lane < 3 ? 16'd8 : {5'd0, word, 3'(lane)};
      PATTERN_MIXED: begin
        case (lane)
          0, 2: return {5'd0, 8'd10, 3'd2};
          1: return {5'd0, 8'd11, 3'd2};
          3: return {5'd0, 8'd12, 3'd2};
          4, 5: return {5'd0, 8'd20, 3'd5};
          default: return {5'd0, 8'd21, 3'd5};
        endcase
      end
      PATTERN_LOWEST: return {5'd0, lane[0] ? 8'd3 : 8'd7, 3'd1};
      PATTERN_RANGE: return lane == 3 ? {5'b10110, word, 3'(lane)} : {5'd0, word, 3'(lane)};
      default: return 16'($urandom_range(2047));
    endcase
  endfunction

  // Conflict stalls of one slot: 1 + max over banks of (distinct words - 1), less one.
  function automatic int slot_stalls(logic [7:0] active, logic [7:0][15:0] offset);
    int worst = 0;
    for (int b = 0; b < 8; b++) begin
      int distinct = 0;
      for (int i = 0; i < LANES; i++) begin
        logic seen = 1'b0;
        if (!active[i] || offset[i][2:0] != 3'(b)) begin
          continue;
        end
        for (int j = 0; j < i; j++) begin
          if (active[j] && offset[j][2:0] == 3'(b) && offset[j][10:3] == offset[i][10:3]) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          distinct++;
        end
      end
      if (distinct - 1 > worst) begin
        worst = distinct - 1;
      end
    end
    return worst;
  endfunction

  // ISS cycle in which each active lane is served: each bank serves the word of its lowest-numbered
  // pending lane, and every pending lane asking for that word.
  task automatic serve_cycles(input logic [7:0] active, input logic [7:0][15:0] offset, output int serve [8]);
    logic [7:0] pending = active;
    for (int i = 0; i < LANES; i++) begin
      serve[i] = -1;
    end
    for (int t = 0; pending != 0; t++) begin
      logic [7:0] served = 8'd0;
      for (int b = 0; b < 8; b++) begin
        int lead = -1;
        for (int i = 0; i < LANES; i++) begin
          if (pending[i] && offset[i][2:0] == 3'(b)) begin
            if (lead < 0) begin
              lead = i;
            end
            if (offset[i][10:3] == offset[lead][10:3]) begin
              served[i] = 1'b1;
              serve[i] = t;
            end
          end
        end
      end
      pending = pending & ~served;
    end
  endtask

  // One group: four header beats and the slot beats. A TLAST early by `early` beats cuts the group; a
  // TLAST late by `late` beats appends beats that the decoder must drop.
  task automatic add_group(input int length [4][8], input int pattern_base, input int random_share,
                           input int early, input int late);
    beat_t      beat;
    int         group_length = 0;
    int         beats;
    int         tlast_beat;
    logic [7:0] index [4][8];

    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < LANES; i++) begin
        index[c][i] = 8'($urandom());
        if (length[c][i] > group_length) begin
          group_length = length[c][i];
        end
      end
    end
    beats = 4 + 4 * group_length;
    tlast_beat = beats - 1 - early + late;
    if (early != 0 || late != 0) begin
      expected_format++;
    end

    for (int b = 0; b <= tlast_beat; b++) begin
      beat.last = b == tlast_beat;
      if (b < 4) begin
        for (int i = 0; i < LANES; i++) begin
          beat.data[32 * i +: 32] = {8'($urandom()), index[b][i], 16'(length[b][i])};
        end
      end else begin
        int               q = b - 4;
        int               s = q / 4;
        int               c = q % 4;
        int               pattern;
        slot_t            slot;
        logic [7:0][15:0] offset;
        logic [7:0][15:0] value;
        if (pattern_base < 0) begin
          pattern = PATTERN_FREE;
        end else if (int'($urandom_range(99)) < random_share) begin
          pattern = PATTERN_RANDOM;
        end else begin
          pattern = (pattern_base + q) % PATTERNS;
        end
        for (int i = 0; i < LANES; i++) begin
          offset[i] = pattern_offset(pattern, i, q);
          value[i] = 16'($urandom());
          beat.data[32 * i +: 32] = {offset[i], value[i]};
        end
        if (q < 4 * group_length) begin
          for (int i = 0; i < LANES; i++) begin
            slot.active[i] = s < length[c][i];
            slot.first[i] = slot.active[i] && s == 0;
            slot.last[i] = s == length[c][i] - 1;
            slot.row[i] = index[c][i];
          end
          slot.chunk = 2'(c);
          slot.stalls = slot_stalls(slot.active, offset);
          serve_cycles(slot.active, offset, slot.serve);
          for (int i = 0; i < LANES; i++) begin
            if (slot.serve[i] > slot.stalls) begin
              $display("BENCH FAIL bench: the serve order and the stall formula disagree");
              errors++;
            end
          end
          expected_stalls += slot.stalls;
          expected_slot.push_back(slot);
          if ((slot.active & {offset[7][15:11] != 0, offset[6][15:11] != 0, offset[5][15:11] != 0,
                              offset[4][15:11] != 0, offset[3][15:11] != 0, offset[2][15:11] != 0,
                              offset[1][15:11] != 0, offset[0][15:11] != 0}) != 0) begin
            expected_offset_range++;
          end
          for (int i = 0; i < LANES; i++) begin
            if (slot.active[i]) begin
              operand_t operand;
              operand.value = value[i];
              operand.x = x_entry[offset[i][10:0]];
              operand.chunk = 2'(c);
              operand.first = slot.first[i];
              operand.last = slot.last[i];
              operand.row = index[c][i];
              operand.slot = expected_slot.size() - 1;
              expected_operand[i].push_back(operand);
            end
          end
        end
      end
      mat_queue.push_back(beat);
    end
  endtask

  task automatic random_lengths(output int length [4][8], input int low, input int high);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < LANES; i++) begin
        length[c][i] = int'($urandom_range(high, low));
      end
    end
  endtask

  // windows
  task automatic build_windows();
    int length [4][8];

    // Window 0: every directed pattern on full rows, with some rows cut short so that inactive
    // lanes carry conflicting offsets that must be ignored.
    add_x_load(256);
    random_lengths(length, 9, 9);
    length[1][0] = 3;
    length[2][5] = 0;
    length[3][7] = 1;
    add_group(length, 0, 0, 0, 0);
    random_lengths(length, 4, 10);
    add_group(length, 4, 0, 0, 0);
    window_group_count.push_back(2);

    // Window 1: random offsets and lengths, with an empty group in the middle, after an x load whose
    // TLAST comes two beats late
    add_x_load(258);
    random_lengths(length, 0, 12);
    add_group(length, 0, 70, 0, 0);
    random_lengths(length, 0, 0);
    add_group(length, 0, 0, 0, 0);
    random_lengths(length, 1, 6);
    add_group(length, 3, 40, 0, 0);
    window_group_count.push_back(3);

    // Window 2: rows of one to three nonzeros, which return results faster than the writer takes
    // them, so slots wait in DEC for credits
    add_x_load(256);
    for (int g = 0; g < 6; g++) begin
      random_lengths(length, 1, g < 3 ? 1 : 3);
      add_group(length, g < 3 ? -1 : 0, 0, 0, 0);
    end
    window_group_count.push_back(6);

    // Window 3: framing errors, each followed by a good group, and an out-of-range offset
    add_x_load(256);
    random_lengths(length, 2, 5);
    add_group(length, 0, 20, 3, 0);
    random_lengths(length, 2, 5);
    add_group(length, 1, 20, 0, 0);
    random_lengths(length, 1, 4);
    add_group(length, 2, 20, 0, 2);
    random_lengths(length, 1, 4);
    add_group(length, PATTERN_RANGE, 0, 0, 0);
    random_lengths(length, 0, 0);
    add_group(length, 0, 0, 2, 0);
    random_lengths(length, 2, 2);
    add_group(length, 0, 0, 0, 0);
    window_group_count.push_back(6);

    // Window 4: an x load that ends early, then the longest rows of the run
    add_x_load(200);
    random_lengths(length, 20, 40);
    add_group(length, 0, 30, 0, 0);
    window_group_count.push_back(1);

    // Window 5: the longest row that the header can give, 65,535 nonzeros, beside short rows
    add_x_load(256);
    random_lengths(length, 0, 3);
    length[2][6] = 65535;
    add_group(length, -1, 0, 0, 0);
    window_group_count.push_back(1);

    // Window 6: the worked example of the cycle rule, 32 rows of 8 without conflicts and without gaps
    add_x_load(256);
    random_lengths(length, 8, 8);
    add_group(length, -1, 0, 0, 0);
    window_group_count.push_back(1);
  endtask

  // stream drivers
  always @(posedge clk) begin
    if (rst) begin
      s_mat_tvalid <= 1'b0;
      s_x_tvalid <= 1'b0;
    end else begin
      if (!s_mat_tvalid || s_mat_tready) begin
        if (mat_queue.size() > 0 && (window >= window_group_count.size() - 1 || $urandom_range(99) >= 5)) begin
          beat_t beat;
          beat = mat_queue.pop_front();
          s_mat_tvalid <= 1'b1;
          s_mat_tdata <= beat.data;
          s_mat_tlast <= beat.last;
        end else begin
          s_mat_tvalid <= 1'b0;
        end
      end
      if (!s_x_tvalid || s_x_tready) begin
        if (x_queue.size() > 0) begin
          beat_t beat;
          beat = x_queue.pop_front();
          s_x_tvalid <= 1'b1;
          s_x_tdata <= beat.data;
          s_x_tlast <= beat.last;
        end else begin
          s_x_tvalid <= 1'b0;
        end
      end
    end
  end

  // control unit stand-in: LOAD, WAIT, MATRIX per window
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_WAIT,
    PHASE_MATRIX
  } phase_t;

  phase_t phase;
  int     window = 0;
  logic   matrix_end;
  logic   window_start;

  assign matrix_end = phase == PHASE_MATRIX && window_accepted && in_empty && dec_empty && iss_empty;
  assign window_start = (phase == PHASE_IDLE || matrix_end) && window < window_group_count.size();
  assign load_next = window_start || (phase == PHASE_LOAD && !load_done);
  assign matrix_start = phase == PHASE_WAIT && credits_full;
  assign matrix_next = matrix_start || (phase == PHASE_MATRIX && !matrix_end);

  always @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      if (window_start) begin
        phase <= PHASE_LOAD;
      end else if (matrix_end) begin
        phase <= PHASE_IDLE;
      end else if (phase == PHASE_LOAD && load_done) begin
        phase <= PHASE_WAIT;
      end else if (matrix_start) begin
        phase <= PHASE_MATRIX;
        window_groups <= 4'(window_group_count[window]);
        window <= window + 1;
      end
    end
  end

  // result writer stand-in: a sum can be popped six cycles after its last operand, one lane per cycle
  int   ready_time [LANES][$];
  int   pointer = 0;
  logic extra_pop = 1'b0;

  always @(posedge clk) begin
    res_pop <= 8'd0;
    if (!rst) begin
      for (int k = 0; k < LANES; k++) begin
        int lane;
        lane = (pointer + k) % LANES;
        if (ready_time[lane].size() > 0 && ready_time[lane][0] <= cycle + 1) begin
          void'(ready_time[lane].pop_front());
          res_pop[lane] <= 1'b1;
          pointer <= (lane + 1) % LANES;
          break;
        end
      end
      if (extra_pop) begin
        res_pop[0] <= 1'b1;
      end
    end
  end

  // checks on DEC, ISS and the operand registers
  int slot_count = 0;
  int iss_slot = -1;
  int entry_cycle [$];
  int seen_stalls [$];
  int total_stalls = 0;
  int worst_latency = 0;
  int format_count = 0;
  int offset_range_count = 0;
  int x_format_count = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ev_stall) begin
        total_stalls++;
        seen_stalls[iss_slot]++;
      end
      if (dec_move) begin
        if (slot_count >= expected_slot.size()) begin
          $display("BENCH FAIL cycle %0d: slot %0d leaves DEC, but only %0d are expected", cycle, slot_count,
                   expected_slot.size());
          errors++;
        end else begin
          slot_t slot;
          slot = expected_slot[slot_count];
          if (dec_active != slot.active || dec_first != slot.first || dec_last != (slot.last & slot.active)
              || dec_chunk != slot.chunk) begin
            $display("BENCH FAIL cycle %0d: slot %0d flags active %b first %b last %b chunk %0d, expected %b %b %b %0d",
                     cycle, slot_count, dec_active, dec_first, dec_last, dec_chunk, slot.active, slot.first,
                     slot.last & slot.active, slot.chunk);
            errors++;
          end
          for (int i = 0; i < LANES; i++) begin
            if (slot.active[i] && dec_row[i] != slot.row[i]) begin
              $display("BENCH FAIL cycle %0d: slot %0d lane %0d row %0d, expected %0d", cycle, slot_count, i,
                       dec_row[i], slot.row[i]);
              errors++;
            end
          end
        end
        entry_cycle.push_back(cycle + 1);
        seen_stalls.push_back(0);
        iss_slot = slot_count;
        slot_count++;
      end
      for (int i = 0; i < LANES; i++) begin
        if (op_valid[i]) begin
          if (expected_operand[i].size() == 0) begin
            $display("BENCH FAIL cycle %0d: lane %0d operand without a slot", cycle, i);
            errors++;
          end else begin
            operand_t operand;
            int       latency;
            operand = expected_operand[i].pop_front();
            latency = cycle - entry_cycle[operand.slot];
            if (op_value[i] != operand.value || op_x[i] != operand.x || op_chunk[i] != operand.chunk
                || op_first[i] != operand.first || op_last[i] != operand.last || op_row[i] != operand.row) begin
              $display("BENCH FAIL cycle %0d: lane %0d slot %0d operand value %h x %h chunk %0d first %b last %b row %0d, expected %h %h %0d %b %b %0d",
                       cycle, i, operand.slot, op_value[i], op_x[i], op_chunk[i], op_first[i], op_last[i], op_row[i],
                       operand.value, operand.x, operand.chunk, operand.first, operand.last, operand.row);
              errors++;
            end
            if (latency != 3 + expected_slot[operand.slot].serve[i]) begin
              $display("BENCH FAIL cycle %0d: lane %0d slot %0d reached its operand register after %0d cycles, expected %0d",
                       cycle, i, operand.slot, latency, 3 + expected_slot[operand.slot].serve[i]);
              errors++;
            end
            if (expected_slot[operand.slot].stalls == 0) begin
              if (latency > worst_latency) begin
                worst_latency = latency;
              end
              if (latency != 3) begin
                $display("BENCH FAIL cycle %0d: lane %0d slot %0d without conflicts reached its operand register after %0d cycles",
                         cycle, i, operand.slot, latency);
                errors++;
              end
            end
            if (op_last[i]) begin
              ready_time[i].push_back(cycle + 6);
              if (ready_time[i].size() > DEPTH) begin
                $display("BENCH FAIL cycle %0d: lane %0d holds %0d results", cycle, i, ready_time[i].size());
                errors++;
              end
            end
          end
        end
      end
      format_count += int'(ev_format);
      offset_range_count += int'(ev_offset_range);
      x_format_count += int'(ev_x_format);
    end
  end

  // Cycles of the last window, counted from its first x handshake
  int   x_first = -1;
  int   matrix_first = -1;
  int   tlast_accept = -1;
  int   first_entry = -1;
  int   last_entry = -1;
  int   credit_hold = 0;
  logic last_window;

  assign last_window = window >= window_group_count.size() - 1 && window_group_count.size() > 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (last_window && s_x_tvalid && s_x_tready && x_first < 0) begin
        x_first = cycle;
      end
      if (window == window_group_count.size() && phase == PHASE_MATRIX) begin
        if (matrix_first < 0) begin
          matrix_first = cycle - x_first;
        end
        if (s_mat_tvalid && s_mat_tready && s_mat_tlast) begin
          tlast_accept = cycle - x_first;
        end
        if (dec_move) begin
          if (first_entry < 0) begin
            first_entry = cycle + 1 - x_first;
          end
          last_entry = cycle + 1 - x_first;
        end
      end
      if (dec_valid && iss_accept && !dec_move) begin
        credit_hold++;
      end
    end
  end

  // run
  initial begin
    if (!$value$plusargs("break=%s", break_mode)) begin
      break_mode = "none";
    end
    build_windows();
    mat_beats = mat_queue.size();

    // A bad input: the stream carries another offset than the one the expectations were built from.
    if (break_mode == "offset") begin
      mat_queue[6].data[32 * 2 + 16 +: 16] = mat_queue[6].data[32 * 2 + 16 +: 16] ^ 16'h0008;
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // A pop without a result in flight must trip the credit check.
    if (break_mode == "credit") begin
      repeat (2) @(posedge clk);
      extra_pop <= 1'b1;
      @(posedge clk);
      extra_pop <= 1'b0;
    end

    fork
      begin
        wait (window == window_group_count.size() && phase == PHASE_IDLE && credits_full
              && x_queue.size() == 0);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (20000 + 2 * mat_beats) @(posedge clk);
        $display("BENCH FAIL watchdog at cycle %0d: window %0d phase %0d", cycle, window, phase);
        errors++;
      end
    join_any

    if (slot_count != expected_slot.size()) begin
      $display("BENCH FAIL %0d slots left DEC, expected %0d", slot_count, expected_slot.size());
      errors++;
    end
    for (int n = 0; n < slot_count && n < expected_slot.size(); n++) begin
      if (seen_stalls[n] != expected_slot[n].stalls) begin
        $display("BENCH FAIL slot %0d stalled %0d cycles, expected %0d", n, seen_stalls[n], expected_slot[n].stalls);
        errors++;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      if (expected_operand[i].size() != 0) begin
        $display("BENCH FAIL lane %0d missed %0d operands", i, expected_operand[i].size());
        errors++;
      end
    end
    if (format_count != expected_format || offset_range_count != expected_offset_range
        || x_format_count != expected_x_format) begin
      $display("BENCH FAIL events format %0d offset %0d x format %0d, expected %0d %0d %0d", format_count,
               offset_range_count, x_format_count, expected_format, expected_offset_range, expected_x_format);
      errors++;
    end

    if (matrix_first != 257 || tlast_accept != 292 || first_entry != 264 || last_entry != 295) begin
      $display("BENCH FAIL last window: MATRIX from %0d, TLAST taken in %0d, slots in ISS from %0d to %0d, expected 257 292 264 295",
               matrix_first, tlast_accept, first_entry, last_entry);
      errors++;
    end
    if (credit_hold == 0) begin
      $display("BENCH FAIL no slot was held in DEC for a credit");
      errors++;
    end

    $display("slots %0d, stall cycles %0d (expected %0d), credit hold cycles %0d, run %0d cycles", slot_count,
             total_stalls, expected_stalls, credit_hold, cycle);
    $display("FIGURE gather_latency_cycles %0d", worst_latency);
    if (errors == 0 && total_stalls == expected_stalls) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
