// Mealhada-SPMV: eight-lane Sliced-ELLPACK sparse matrix-vector engine with an APB register port.
// The matrix stream passes the input buffer, the decoder and the gather into the lanes, whose results
// the permutation unit writes into the ping-pong result buffers and drains in row order on m_res.
// LANES is the sizing parameter of the lane array. The streams always carry eight lane fields, and the
// design is built and verified at the default of 8.
module mealhada_spmv #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [255:0] s_mat_tdata,
  input  logic         s_mat_tvalid,
  input  logic         s_mat_tlast,
  output logic         s_mat_tready,
  input  logic [255:0] s_x_tdata,
  input  logic         s_x_tvalid,
  input  logic         s_x_tlast,
  output logic         s_x_tready,
  output logic [31:0]  m_res_tdata,
  output logic         m_res_tvalid,
  output logic         m_res_tlast,
  input  logic         m_res_tready,
  input  logic [7:0]   s_apb_paddr,
  input  logic         s_apb_psel,
  input  logic         s_apb_penable,
  input  logic         s_apb_pwrite,
  input  logic [31:0]  s_apb_pwdata,
  output logic [31:0]  s_apb_prdata,
  output logic         s_apb_pready,
  output logic         s_apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DEPTH = 6;

  // Chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  spmv_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  spmv_reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .scan_mode(scan_mode),
    .rst(prst)
  );

  // window control
  logic       run;
  logic [8:0] window_rows;
  logic       load_next;
  logic       load_done;
  logic       matrix_next;
  logic       matrix_start;
  logic [3:0] window_groups;
  logic       window_accepted;
  logic       fill_start;
  logic       fill_buffer;
  logic       drain_start;
  logic       drain_buffer;
  logic [8:0] drain_rows;
  logic       drain_idle;
  logic       results_pending;
  logic       engine_active;

  // matrix input
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_pop;
  logic         in_empty;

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

  // decoder
  logic                   dec_valid;
  logic [LANES-1:0]       dec_active;
  logic [LANES-1:0]       dec_first;
  logic [LANES-1:0]       dec_last;
  logic [1:0]             dec_chunk;
  logic [LANES-1:0][15:0] dec_value;
  logic [LANES-1:0][2:0]  dec_bank;
  logic [LANES-1:0][7:0]  dec_word;
  logic [LANES-1:0][7:0]  dec_row;
  logic [LANES-1:0][7:0]  dec_same_bank;
  logic [LANES-1:0][7:0]  dec_same_word;
  logic                   dec_move;
  logic                   dec_empty;
  logic                   iss_accept;
  logic                   iss_empty;
  logic                   credits_full;
  logic [LANES-1:0]       res_pop;
  logic                   ev_format;
  logic                   ev_offset_range;

  spmv_decoder #(
    .DEPTH(DEPTH)
  ) u_decoder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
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

  // x load
  logic         xw_valid;
  logic [7:0]   xw_word;
  logic [255:0] xw_data;
  logic         ev_x_format;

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

  // gather and x banks
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0][15:0] op_value;
  logic [LANES-1:0][31:0] op_x;
  logic [LANES-1:0][1:0]  op_chunk;
  logic [LANES-1:0]       op_first;
  logic [LANES-1:0]       op_last;
  logic [LANES-1:0][7:0]  op_row;
  logic                   ev_stall;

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

  // lanes
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][31:0] res_sum;
  logic [LANES-1:0][7:0]  res_row;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    spmv_lane #(
      .DEPTH(DEPTH)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .op_valid(op_valid[i]),
      .op_value(op_value[i]),
      .op_x(op_x[i]),
      .op_chunk(op_chunk[i]),
      .op_first(op_first[i]),
      .op_last(op_last[i]),
      .op_row(op_row[i]),
      .res_valid(res_valid[i]),
      .res_sum(res_sum[i]),
      .res_row(res_row[i]),
      .res_pop(res_pop[i])
    );
  end

  // permutation and drain
  logic ev_duplicate;

  spmv_permute #(
    .LANES(LANES)
  ) u_permute (
    .clk(clk),
    .rst(rst),
    .res_valid(res_valid),
    .res_sum(res_sum),
    .res_row(res_row),
    .res_pop(res_pop),
    .fill_start(fill_start),
    .fill_buffer(fill_buffer),
    .drain_start(drain_start),
    .drain_buffer(drain_buffer),
    .drain_rows(drain_rows),
    .drain_idle(drain_idle),
    .results_pending(results_pending),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tlast(m_res_tlast),
    .m_res_tready(m_res_tready),
    .ev_duplicate(ev_duplicate)
  );

  spmv_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .run(run),
    .window_rows(window_rows),
    .load_next(load_next),
    .matrix_next(matrix_next),
    .matrix_start(matrix_start),
    .window_groups(window_groups),
    .load_done(load_done),
    .window_accepted(window_accepted),
    .in_empty(in_empty),
    .dec_empty(dec_empty),
    .iss_empty(iss_empty),
    .credits_full(credits_full),
    .fill_start(fill_start),
    .fill_buffer(fill_buffer),
    .drain_start(drain_start),
    .drain_buffer(drain_buffer),
    .drain_rows(drain_rows),
    .drain_idle(drain_idle),
    .results_pending(results_pending),
    .engine_active(engine_active)
  );

  // register port and crossings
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

  spmv_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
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

endmodule
