// Permutation unit: pops one lane result per cycle in round-robin order and writes it one cycle later
// into the result buffer of the window being computed, at the row's original index, setting the row's
// written flag. The drain reads a full buffer in row order and sends each row on m_res two cycles after
// its read, +0.0 where the flag is clear. A one-entry skid register behind the output register lets the
// reads pause under backpressure without losing the result that is already out of the SRAM.
module spmv_permute #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][31:0] res_sum,
  input  logic [LANES-1:0][7:0]  res_row,
  output logic [LANES-1:0]       res_pop,
  input  logic                   fill_start,
  input  logic                   fill_buffer,
  input  logic                   drain_start,
  input  logic                   drain_buffer,
  input  logic [8:0]             drain_rows,
  output logic                   drain_idle,
  output logic                   results_pending,
  output logic [31:0]            m_res_tdata,
  output logic                   m_res_tvalid,
  output logic                   m_res_tlast,
  input  logic                   m_res_tready,
  output logic                   ev_duplicate
);

  localparam int POINTER_BITS = $clog2(LANES);

  // round-robin pointer
  logic [POINTER_BITS-1:0] pointer;
  logic [LANES-1:0]        upper_mask;
  logic [LANES-1:0]        request;
  logic [LANES-1:0]        grant;
  logic [POINTER_BITS-1:0] grant_index;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      upper_mask[i] = POINTER_BITS'(i) >= pointer;
    end
  end

  // Lanes at or above the pointer come first, then the lanes below it.
  assign request = (res_valid & upper_mask) != '0 ? (res_valid & upper_mask) : res_valid;
  assign grant = request & (~request + LANES'(1));
  assign res_pop = grant;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | POINTER_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (res_valid != '0) begin
      pointer <= grant_index == POINTER_BITS'(LANES - 1) ? '0 : grant_index + POINTER_BITS'(1);
    end
  end

  // popped result
  logic [31:0] grant_sum;
  logic [7:0]  grant_row;

  always_comb begin
    grant_sum = '0;
    grant_row = '0;
    for (int i = 0; i < LANES; i++) begin
      grant_sum = grant_sum | ({32{grant[i]}} & res_sum[i]);
      grant_row = grant_row | ({8{grant[i]}} & res_row[i]);
    end
  end

  // buffer taking the window's results
  logic fill_target;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_target <= fill_buffer;
    end
  end

  // write register
  logic        write_valid;
  logic        write_buffer;
  logic [7:0]  write_row;
  logic [31:0] write_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= res_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= fill_target;
    write_row <= grant_row;
    write_sum <= grant_sum;
  end

  // written flags
  // The flags have no reset because fill_start clears a buffer's flags before any write or read of it.
  logic [255:0] written [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_start && fill_buffer == 1'(b)) begin
        written[b] <= '0;
      end else if (write_valid && write_buffer == 1'(b)) begin
        written[b][write_row] <= 1'b1;
      end
    end
  end

  // duplicate check
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_duplicate <= 1'b0;
    end else begin
      ev_duplicate <= write_valid && written[write_buffer][write_row];
    end
  end

  // drain read counter
  logic       read;
  logic       read_ok;
  logic       read_buffer;
  logic [7:0] read_row;
  logic [7:0] last_row;
  logic       read_last;

  assign read = !drain_idle && read_ok;
  assign read_last = read_row == last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_idle <= 1'b1;
    end else if (drain_start) begin
      drain_idle <= 1'b0;
    end else if (read && read_last) begin
      drain_idle <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      read_buffer <= drain_buffer;
      read_row <= '0;
      last_row <= 8'(drain_rows - 9'd1);
    end else if (read) begin
      read_row <= read_row + 8'd1;
    end
  end

  // result buffers
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [1:0][31:0] buffer_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = write_valid && write_buffer == 1'(b);
    assign buffer_read[b] = read && read_buffer == 1'(b);

    spmv_sram_256x32 u_buffer (
      .clk(clk),
      .ce(buffer_write[b] || buffer_read[b]),
      .we(buffer_write[b]),
      .addr(buffer_write[b] ? write_row : read_row),
      .wdata(write_sum),
      .rdata(buffer_data[b])
    );
  end

  // SRAM output stage
  logic        data_valid;
  logic        data_buffer;
  logic        data_written;
  logic        data_last;
  logic [31:0] data_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    data_buffer <= read_buffer;
    data_written <= written[read_buffer][read_row];
    data_last <= read_last;
  end

  assign data_value = data_written ? buffer_data[data_buffer] : 32'd0;

  // output and skid registers
  logic        output_valid;
  logic        output_free;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign output_free = !output_valid || m_res_tready;

  // A read is issued only when its result will find a register, counting the one still in the SRAM
  // output stage, so the reads stop the cycle that m_res_tready falls with two results outstanding.
  assign read_ok = output_free || !(skid_valid || data_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid || data_valid;
      skid_valid <= 1'b0;
    end else if (data_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_res_tlast <= 1'b0;
    end else if (output_free && (skid_valid || data_valid)) begin
      m_res_tlast <= skid_valid ? skid_last : data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_valid || data_valid)) begin
      m_res_tdata <= skid_valid ? skid_data : data_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && data_valid) begin
      skid_data <= data_value;
      skid_last <= data_last;
    end
  end

  assign m_res_tvalid = output_valid && !rst;

  // Results read from a buffer but not yet taken by the consumer keep the engine active
  assign results_pending = data_valid || skid_valid || output_valid;

  // A buffer is never written and read in one cycle: writes go to the filling buffer, reads to a full one.
  port_conflict : assert property (@(posedge clk) disable iff (rst) (buffer_write & buffer_read) == '0);

  // The skid register is empty whenever a result leaves the SRAM output stage into it.
  skid_overrun : assert property (@(posedge clk) disable iff (rst) !(skid_valid && data_valid));

  drain_overlap : assert property (@(posedge clk) disable iff (rst) !(drain_start && !drain_idle));

endmodule
