// x window load: beat b of the load is registered at the port and written into word b of all eight
// banks in the next cycle. The load ends at TLAST or after beat 255, whichever comes first. Beats after
// beat 255 are taken and dropped up to TLAST, and a TLAST on any beat but 255 raises the x format event.
module spmv_xload (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] s_x_tdata,
  input  logic         s_x_tvalid,
  input  logic         s_x_tlast,
  output logic         s_x_tready,
  input  logic         load_next,
  output logic         load_done,
  output logic         xw_valid,
  output logic [7:0]   xw_word,
  output logic [255:0] xw_data,
  output logic         ev_x_format
);

  // port handshake
  logic ready;
  logic accept;

  assign s_x_tready = ready && !rst;
  assign accept = s_x_tvalid && s_x_tready;
  assign load_done = accept && s_x_tlast;

  // beat counter
  logic [7:0] beat;
  logic       dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat <= 8'd0;
      dropping <= 1'b0;
    end else begin
      ready <= load_next;
      if (!ready) begin
        beat <= 8'd0;
        dropping <= 1'b0;
      end else if (accept && !dropping) begin
        beat <= beat + 8'd1;
        dropping <= beat == 8'd255;
      end
    end
  end

  // bank write request
  always_ff @(posedge clk) begin
    if (rst) begin
      xw_valid <= 1'b0;
      ev_x_format <= 1'b0;
    end else begin
      xw_valid <= accept && !dropping;
      ev_x_format <= load_done && (dropping || beat != 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    xw_word <= beat;
    xw_data <= s_x_tdata;
  end

endmodule
