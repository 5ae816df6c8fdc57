// Chunk decoder: frames every group into four header beats and 4L slot beats, ending it at its TLAST,
// and keeps the row lengths and indices of the four chunks in a clock-gated header store. Each slot
// beat becomes the DEC register: per-lane active, first and last flags with the row index, the bank and
// word of each offset, and the pairwise same-bank and same-word matrices. A slot moves on to ISS only
// when every lane whose row ends in it holds a result credit, so ISS never waits for a FIFO entry.
module spmv_decoder #(
  parameter int DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [255:0]         in_data,
  input  logic                 in_last,
  output logic                 in_pop,
  input  logic                 matrix_start,
  output logic                 dec_valid,
  output logic [7:0]           dec_active,
  output logic [7:0]           dec_first,
  output logic [7:0]           dec_last,
  output logic [1:0]           dec_chunk,
  output logic [7:0][15:0]     dec_value,
  output logic [7:0][2:0]      dec_bank,
  output logic [7:0][7:0]      dec_word,
  output logic [7:0][7:0]      dec_row,
  output logic [7:0][7:0]      dec_same_bank,
  output logic [7:0][7:0]      dec_same_word,
  input  logic                 iss_accept,
  output logic                 dec_move,
  input  logic [7:0]           res_pop,
  output logic                 credits_full,
  output logic                 dec_empty,
  output logic                 ev_format,
  output logic                 ev_offset_range
);

  localparam int LANES = 8;
  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  // lane fields of the oldest beat
  logic [15:0] field_low [LANES];
  logic [15:0] field_high [LANES];
  logic        beat_nonzero;

  always_comb begin
    beat_nonzero = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      field_low[i] = in_data[32 * i +: 16];
      field_high[i] = in_data[32 * i + 16 +: 16];
      beat_nonzero = beat_nonzero || field_low[i] != 16'd0;
    end
  end

  // group framing
  logic        header_phase;
  logic [1:0]  beat_chunk;
  logic [15:0] slot;
  logic [15:0] slot_plus_one;
  logic        past_end;
  logic        any_length;
  logic        final_slot_beat;
  logic [2:0]  chunk_continues;
  logic        beat_continues;
  logic        dec_advance;
  logic        header_take;
  logic        slot_take;
  logic        group_error;

  assign dec_advance = !dec_valid || dec_move;
  assign in_pop = in_valid && dec_advance;
  assign header_take = in_pop && header_phase;
  assign slot_take = in_pop && !header_phase && !past_end;
  assign slot_plus_one = slot + 16'd1;
  assign final_slot_beat = beat_chunk == 2'd3 && chunk_continues == 3'd0 && !beat_continues;

  always_ff @(posedge clk) begin
    if (rst || matrix_start) begin
      header_phase <= 1'b1;
      beat_chunk <= 2'd0;
      slot <= 16'd0;
      past_end <= 1'b0;
      any_length <= 1'b0;
    end else if (in_pop) begin
      if (in_last) begin
        header_phase <= 1'b1;
        beat_chunk <= 2'd0;
        slot <= 16'd0;
        past_end <= 1'b0;
        any_length <= 1'b0;
      end else if (header_phase) begin
        beat_chunk <= beat_chunk + 2'd1;
        any_length <= any_length || beat_nonzero;
        if (beat_chunk == 2'd3) begin
          header_phase <= 1'b0;
          past_end <= !(any_length || beat_nonzero);
        end
      end else if (!past_end) begin
        beat_chunk <= beat_chunk + 2'd1;
        if (beat_chunk == 2'd3) begin
          slot <= slot_plus_one;
        end
        if (final_slot_beat) begin
          past_end <= 1'b1;
        end
      end
    end
  end

  // An early TLAST ends the group on a header beat, on the fourth header of a group with rows, or
  // before the last slot beat. A TLAST on a dropped beat is late.
  always_comb begin
    if (header_phase) begin
      group_error = beat_chunk != 2'd3 || any_length || beat_nonzero;
    end else if (past_end) begin
      group_error = 1'b1;
    end else begin
      group_error = !final_slot_beat;
    end
  end

  // The group's last slot beat is the one of chunk 3 after which no row of any chunk goes on. Rows
  // that go on are flagged per chunk as the beats of each slot pass.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (slot_take && beat_chunk == 2'(c)) begin
        chunk_continues[c] <= beat_continues;
      end
    end
  end

  // Header beats arrive in chunk order and no slot is decoded before the fourth, so the store shifts
  // by one chunk on every header beat and needs no write select. Its clock runs only then.
  logic        store_clk;
  logic        store_enable;
  logic [15:0] row_length [4][LANES];
  logic [7:0]  row_index [4][LANES];

  assign store_enable = rst || header_take;

  spmv_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_enable),
    .test_enable(scan_en),
    .gclk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int c = 0; c < 3; c++) begin
        row_length[c][i] <= row_length[c + 1][i];
        row_index[c][i] <= row_index[c + 1][i];
      end
      row_length[3][i] <= field_low[i];
      row_index[3][i] <= field_high[i][7:0];
    end
  end

  // slot decode
  logic [15:0] lane_length [LANES];
  logic [7:0]  lane_active;
  logic [7:0]  lane_last;
  logic [7:0]  lane_range;
  logic [7:0]  pair_same_bank [LANES];
  logic [7:0]  pair_same_word [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_length[i] = row_length[beat_chunk][i];
      lane_active[i] = slot < lane_length[i];
      lane_last[i] = slot_plus_one == lane_length[i];
      lane_range[i] = field_high[i][15:11] != 5'd0;
    end
    beat_continues = (lane_active & ~lane_last) != 8'd0;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        pair_same_bank[i][j] = i < j && field_high[i][2:0] == field_high[j][2:0];
        pair_same_word[i][j] = i < j && field_high[i][10:3] == field_high[j][10:3];
      end
    end
  end

  // DEC register
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (dec_advance) begin
      dec_valid <= slot_take;
    end
  end

  // The data fields load whenever DEC advances, since dec_valid marks the cycles in which they count.
  always_ff @(posedge clk) begin
    if (dec_advance) begin
      dec_active <= lane_active;
      dec_first <= slot == 16'd0 ? lane_active : 8'd0;
      dec_last <= lane_last;
      dec_chunk <= beat_chunk;
      for (int i = 0; i < LANES; i++) begin
        dec_same_bank[i] <= pair_same_bank[i];
        dec_same_word[i] <= pair_same_word[i];
        dec_value[i] <= field_low[i];
        dec_bank[i] <= field_high[i][2:0];
        dec_word[i] <= field_high[i][10:3];
        dec_row[i] <= row_index[beat_chunk][i];
      end
    end
  end

  assign dec_empty = !dec_valid;

  // format events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_format <= 1'b0;
      ev_offset_range <= 1'b0;
    end else begin
      ev_format <= in_pop && in_last && group_error;
      ev_offset_range <= slot_take && (lane_active & lane_range) != 8'd0;
    end
  end

  // result credits
  logic [7:0][CREDIT_BITS-1:0] credit;
  logic [7:0]                  credit_blocked;
  logic [7:0]                  credit_full;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      credit_blocked[i] = dec_last[i] && credit[i] == '0;
      credit_full[i] = credit[i] == CREDIT_BITS'(DEPTH);
    end
  end

  assign dec_move = dec_valid && iss_accept && credit_blocked == 8'd0;
  assign credits_full = credit_full == 8'hff;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) begin
        credit[i] <= CREDIT_BITS'(DEPTH);
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        credit[i] <= credit[i] - CREDIT_BITS'(dec_move && dec_last[i]) + CREDIT_BITS'(res_pop[i]);
      end
    end
  end

  // checks
  for (genvar i = 0; i < LANES; i++) begin : g_check
    credit_overflow : assert property (@(posedge clk) disable iff (rst) !(res_pop[i] && credit_full[i]));
  end

endmodule
