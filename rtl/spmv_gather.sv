// Gather: the ISS register holds one slot and its pending mask, and in each cycle every bank serves the
// word of its lowest-numbered pending lane together with every pending lane that asks for that word.
// A slot that leaves lanes unserved stays in ISS with the served lanes cleared, which stalls DEC and IN.
// A lane served in ISS has its bank read in RD and its entry steered through the 8x8 crossbar into its
// operand register at the end of XB, three cycles after it was served. The x load writes all banks.
module spmv_gather (
  input  logic               clk,
  input  logic               rst,
  input  logic               dec_valid,
  input  logic [7:0]         dec_active,
  input  logic [7:0]         dec_first,
  input  logic [7:0]         dec_last,
  input  logic [1:0]         dec_chunk,
  input  logic [7:0][15:0]   dec_value,
  input  logic [7:0][2:0]    dec_bank,
  input  logic [7:0][7:0]    dec_word,
  input  logic [7:0][7:0]    dec_row,
  input  logic [7:0][7:0]    dec_same_bank,
  input  logic [7:0][7:0]    dec_same_word,
  input  logic               dec_move,
  output logic               iss_accept,
  output logic               iss_empty,
  input  logic               xw_valid,
  input  logic [7:0]         xw_word,
  input  logic [255:0]       xw_data,
  output logic [7:0]         op_valid,
  output logic [7:0][15:0]   op_value,
  output logic [7:0][31:0]   op_x,
  output logic [7:0][1:0]    op_chunk,
  output logic [7:0]         op_first,
  output logic [7:0]         op_last,
  output logic [7:0][7:0]    op_row,
  output logic               ev_stall
);

  localparam int LANES = 8;
  localparam int BANKS = 8;

  // ISS register
  logic             iss_valid;
  logic [7:0]       iss_pending;
  logic [7:0][2:0]  iss_bank;
  logic [7:0][7:0]  iss_word;
  logic [7:0]       iss_same_bank [LANES];
  logic [7:0]       iss_other_word [LANES];
  logic [7:0][15:0] iss_value;
  logic [1:0]       iss_chunk;
  logic [7:0]       iss_first;
  logic [7:0]       iss_last;
  logic [7:0][7:0]  iss_row;
  logic [7:0]       waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      iss_pending <= 8'd0;
    end else begin
      iss_valid <= dec_move || (iss_valid && !iss_accept);
      iss_pending <= dec_move ? dec_active : waiting;
    end
  end

  // The fields load whenever ISS can take a slot, which keeps dec_valid and the credit check off the
  // enable of these flops. iss_valid and the pending mask say whether they count.
  always_ff @(posedge clk) begin
    if (iss_accept) begin
      iss_chunk <= dec_chunk;
      iss_first <= dec_first;
      iss_last <= dec_last;
      iss_value <= dec_value;
      iss_word <= dec_word;
      iss_row <= dec_row;
      iss_bank <= dec_bank;
      for (int i = 0; i < LANES; i++) begin
        iss_same_bank[i] <= dec_same_bank[i];
        iss_other_word[i] <= dec_same_bank[i] & ~dec_same_word[i];
      end
    end
  end

  assign iss_empty = !iss_valid;

  // conflict decision
  logic [7:0] lead;
  logic [7:0] blocked;
  logic [7:0] served;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lead[j] = iss_pending[j];
      blocked[j] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j && iss_pending[i] && iss_same_bank[i][j]) begin
          lead[j] = 1'b0;
        end
      end
    end
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i < j && lead[i] && iss_other_word[i][j]) begin
          blocked[j] = 1'b1;
        end
      end
    end
    served = iss_pending & ~blocked;
    waiting = iss_pending & blocked;
  end

  assign iss_accept = waiting == 8'd0;
  assign ev_stall = waiting != 8'd0;

  // bank requests
  logic [7:0]       iss_bank_select [LANES];
  logic [7:0]       bank_read;
  logic [7:0][7:0]  bank_read_word;
  logic [7:0]       bank_ce;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][31:0] bank_rdata;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      iss_bank_select[i] = 8'd1 << iss_bank[i];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_read_word[b] = 8'd0;
      for (int i = 0; i < LANES; i++) begin
        bank_read[b] = bank_read[b] || (iss_pending[i] && iss_bank_select[i][b]);
        bank_read_word[b] = bank_read_word[b] | (lead[i] && iss_bank_select[i][b] ? iss_word[i] : 8'd0);
      end
      bank_ce[b] = xw_valid || bank_read[b];
      bank_addr[b] = xw_valid ? xw_word : bank_read_word[b];
    end
  end

  // x banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    spmv_sram_256x32 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(xw_valid),
      .addr(bank_addr[b]),
      .wdata(xw_data[32 * b +: 32]),
      .rdata(bank_rdata[b])
    );
  end

  // RD stage
  logic [7:0]       read_done;
  logic [7:0]       rd_valid;
  logic [7:0][2:0]  rd_bank;
  logic [7:0][15:0] rd_value;
  logic [1:0]       rd_chunk;
  logic [7:0]       rd_first;
  logic [7:0]       rd_last;
  logic [7:0][7:0]  rd_row;
  logic [7:0][31:0] bank_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 8'd0;
      rd_valid <= 8'd0;
    end else begin
      read_done <= xw_valid ? 8'd0 : bank_read;
      rd_valid <= served;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= iss_bank;
    rd_value <= iss_value;
    rd_chunk <= iss_chunk;
    rd_first <= iss_first;
    rd_last <= iss_last;
    rd_row <= iss_row;
  end

  // The SRAM output is unknown except in the cycle after a read, so the bank output register loads
  // only then.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_done[b]) begin
        bank_data[b] <= bank_rdata[b];
      end
    end
  end

  // XB stage
  logic [7:0]       xb_valid;
  logic [7:0][2:0]  xb_bank;
  logic [7:0][15:0] xb_value;
  logic [1:0]       xb_chunk;
  logic [7:0]       xb_first;
  logic [7:0]       xb_last;
  logic [7:0][7:0]  xb_row;
  logic [7:0][31:0] crossbar;

  always_ff @(posedge clk) begin
    if (rst) begin
      xb_valid <= 8'd0;
    end else begin
      xb_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    xb_bank <= rd_bank;
    xb_value <= rd_value;
    xb_chunk <= rd_chunk;
    xb_first <= rd_first;
    xb_last <= rd_last;
    xb_row <= rd_row;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      crossbar[i] = 32'd0;
      for (int b = 0; b < BANKS; b++) begin
        crossbar[i] = crossbar[i] | (xb_bank[i] == 3'(b) ? bank_data[b] : 32'd0);
      end
    end
  end

  // lane operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 8'd0;
    end else begin
      op_valid <= xb_valid;
    end
  end

  // The multiplier inputs hold while a lane is idle, to save its switching. The flags and the row only
  // feed flops behind the lane's clock gate, so they follow XB in every cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (xb_valid[i]) begin
        op_x[i] <= crossbar[i];
        op_value[i] <= xb_value[i];
      end
      op_chunk[i] <= xb_chunk;
    end
    op_first <= xb_first;
    op_last <= xb_last;
    op_row <= xb_row;
  end

  // checks
  function automatic logic pending_conflict(logic [7:0] pending, logic [7:0][2:0] bank, logic [7:0][7:0] word);
    pending_conflict = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (pending[i] && pending[j] && bank[i] == bank[j] && word[i] != word[j]) begin
          pending_conflict = 1'b1;
        end
      end
    end
  endfunction

  // Design review R1: a slot without bank conflicts is served whole in its first ISS cycle, and a
  // served lane loads its operand register two cycles later, so its x operand is at the multiplier
  // exactly three cycles after it entered ISS.
  r1_conflict_free_issue : assert property (@(posedge clk) disable iff (rst)
    pending_conflict(iss_pending, iss_bank, iss_word) || iss_accept);

  for (genvar i = 0; i < LANES; i++) begin : g_check
    r1_operand_latency : assert property (@(posedge clk) disable iff (rst)
      $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || op_valid[i] == $past(served[i], 3));
  end

  move_without_slot : assert property (@(posedge clk) disable iff (rst) !(dec_move && !dec_valid));

  write_during_issue : assert property (@(posedge clk) disable iff (rst) !(xw_valid && iss_valid));

endmodule
