// Matrix stream input: a two-entry buffer whose entries are the port registers, so s_mat_tready comes
// from a flop and may fall one cycle after the decoder holds without losing the beat in flight. The
// decoder pops the oldest entry. TLASTs are counted per window, and the port closes after the G-th
// one, so a beat of the next window is never accepted before its window starts.
module spmv_mat_in (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] s_mat_tdata,
  input  logic         s_mat_tvalid,
  input  logic         s_mat_tlast,
  output logic         s_mat_tready,
  input  logic         matrix_next,
  input  logic         matrix_start,
  input  logic [3:0]   window_groups,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic         in_last,
  input  logic         in_pop,
  output logic         in_empty,
  output logic         window_accepted
);

  // port handshake
  logic ready;
  logic accept;

  assign s_mat_tready = ready && !rst;
  assign accept = s_mat_tvalid && s_mat_tready;

  // buffer entries
  logic [255:0] entry_data [2];
  logic [1:0]   entry_last;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;

  // The entry under the write pointer is free whenever ready is high, so it is loaded without
  // waiting for tvalid, which keeps the late port input off the 256 enables.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (ready && write_pointer == 1'(e)) begin
        entry_data[e] <= s_mat_tdata;
        entry_last[e] <= s_mat_tlast;
      end
    end
  end

  assign count_next = count + 2'(accept) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (in_pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // oldest beat
  assign in_valid = count != 2'd0;
  assign in_empty = count == 2'd0;
  assign in_data = entry_data[read_pointer];
  assign in_last = entry_last[read_pointer];

  // group count
  logic [3:0] tlast_count;
  logic       final_tlast;
  logic       accepted_next;

  assign final_tlast = accept && s_mat_tlast && tlast_count + 4'd1 == window_groups;
  assign accepted_next = !matrix_start && (window_accepted || final_tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_count <= 4'd0;
      window_accepted <= 1'b0;
    end else begin
      if (matrix_start) begin
        tlast_count <= 4'd0;
      end else if (accept && s_mat_tlast) begin
        tlast_count <= tlast_count + 4'd1;
      end
      window_accepted <= accepted_next;
    end
  end

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= matrix_next && !accepted_next && count_next != 2'd2;
    end
  end

  // checks
  pop_when_empty : assert property (@(posedge clk) disable iff (rst) !(in_pop && !in_valid));

endmodule
