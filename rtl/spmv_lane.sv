// One arithmetic lane: multiplies each served BF16 value by its FP32 x entry and adds the product to
// the accumulator of its chunk, in a pipeline of two multiplier and four adder stages. A slot seen in
// the operand register in cycle k reads its accumulator in k+2 and writes the sum back at the end of
// k+5, so a chunk that returns no sooner than k+4 needs no forwarding. A slot that starts a row reads
// no accumulator and may follow its chunk sooner, as after a group cut short by an early TLAST. The
// last slot of a row also pushes {row, sum} into a result FIFO, whose free entries the decoder
// tracks with credits.
module spmv_lane #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [15:0] op_value,
  input  logic [31:0] op_x,
  input  logic [1:0]  op_chunk,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [7:0]  op_row,
  output logic        res_valid,
  output logic [31:0] res_sum,
  output logic [7:0]  res_row,
  input  logic        res_pop
);

  // lane clock gate
  logic gclk;
  logic mul1_valid;
  logic mul2_valid;
  logic add1_valid;
  logic add2_valid;
  logic add3_valid;
  logic gate_enable;

  assign gate_enable = op_valid || mul1_valid || mul2_valid || add1_valid || add2_valid || add3_valid || res_pop || rst;

  spmv_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // slot control through MUL1 and MUL2
  logic [1:0] mul1_chunk;
  logic       mul1_first;
  logic       mul1_last;
  logic [7:0] mul1_row;
  logic [1:0] mul2_chunk;
  logic [3:0] mul2_read;
  logic       mul2_last;
  logic [7:0] mul2_row;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
    end else begin
      mul1_valid <= op_valid;
      mul2_valid <= mul1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    mul1_chunk <= op_chunk;
    mul1_first <= op_first;
    mul1_last <= op_last;
    mul1_row <= op_row;
    mul2_chunk <= mul1_chunk;
    mul2_read <= mul1_first ? 4'd0 : 4'd1 << mul1_chunk;
    mul2_last <= mul1_last;
    mul2_row <= mul1_row;
  end

  // multiplier
  logic [31:0] product;

  spmv_fmul u_fmul (
    .clk(gclk),
    .value(op_value),
    .x(op_x),
    .product(product)
  );

  // accumulator read in ADD1
  // The one-hot select is all zero for the first slot of a row, whose sum starts from +0.0.
  logic [31:0] accumulator [4];
  logic [31:0] addend;

  always_comb begin
    addend = '0;
    for (int c = 0; c < 4; c++) begin
      addend = addend | ({32{mul2_read[c]}} & accumulator[c]);
    end
  end

  // adder
  logic [31:0] sum;

  spmv_fadd u_fadd (
    .clk(gclk),
    .a(product),
    .b(addend),
    .sum(sum)
  );

  // slot control through ADD1 to ADD3
  logic [1:0] add1_chunk;
  logic       add1_last;
  logic [7:0] add1_row;
  logic [1:0] add2_chunk;
  logic       add2_last;
  logic [7:0] add2_row;
  logic [1:0] add3_chunk;
  logic       add3_last;
  logic [7:0] add3_row;

  always_ff @(posedge gclk) begin
    if (rst) begin
      add1_valid <= 1'b0;
      add2_valid <= 1'b0;
      add3_valid <= 1'b0;
    end else begin
      add1_valid <= mul2_valid;
      add2_valid <= add1_valid;
      add3_valid <= add2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    add1_chunk <= mul2_chunk;
    add1_last <= mul2_last;
    add1_row <= mul2_row;
    add2_chunk <= add1_chunk;
    add2_last <= add1_last;
    add2_row <= add1_row;
    add3_chunk <= add2_chunk;
    add3_last <= add2_last;
    add3_row <= add2_row;
  end

  // accumulator write at the end of ADD4
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (add3_valid && add3_chunk == 2'(c)) begin
        accumulator[c] <= sum;
      end
    end
  end

  // result FIFO with one-hot pointers
  logic             push;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;
  logic [31:0]      fifo_sum [DEPTH];
  logic [7:0]       fifo_row [DEPTH];

  assign push = add3_valid && add3_last;
  assign occupied_next = (occupied | (push ? write_select : '0)) & ~(res_pop ? read_select : '0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (res_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= occupied_next;
      res_valid <= occupied_next != '0;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        fifo_sum[i] <= sum;
        fifo_row[i] <= add3_row;
      end
    end
  end

  // head of the FIFO
  always_comb begin
    res_sum = '0;
    res_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      res_sum = res_sum | ({32{read_select[i]}} & fifo_sum[i]);
      res_row = res_row | ({8{read_select[i]}} & fifo_row[i]);
    end
  end

  // The accumulator is read two cycles after the operand and written five cycles after it, so a chunk
  // that returned within three cycles would read a stale sum. A slot that starts a row reads none.
  chunk_spacing : assert property (@(posedge clk) disable iff (rst)
    !(op_valid && !op_first && ((mul1_valid && mul1_chunk == op_chunk) || (mul2_valid && mul2_chunk == op_chunk) || (add1_valid && add1_chunk == op_chunk))));

  // The credits taken in the decoder keep a free entry for every row in flight.
  fifo_overflow : assert property (@(posedge clk) disable iff (rst) !(push && (occupied & write_select) != '0));

  fifo_underflow : assert property (@(posedge clk) disable iff (rst) !(res_pop && !res_valid));

endmodule
