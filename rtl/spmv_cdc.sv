// Crossings between the register file on pclk and the engine on clk. RUN reaches clk through a
// synchronizer, and WINDOW_ROWS passes as a bus that the engine samples only while run is 1. Events go
// the other way in back-to-back four-phase rounds: the pclk side raises req, and the clk side answers
// by moving its event accumulators into the payload register, zeroing them and raising ack.
// The payload register loads only in the answering cycle, and the clk side answers only with ack low
// and a req that it has seen low since its last answer or reset, so the payload holds still for as
// long as the pclk side can see ack high. Each side holds its half of the handshake idle while it sees
// the other side's reset, and the pclk side takes the payload only in a cycle with req and the
// synchronized ack both high, so a round delivers either one whole answer, once, or nothing.
module spmv_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        presetn,
  output logic        run,
  output logic [8:0]  window_rows,
  input  logic        engine_active,
  input  logic        ev_format,
  input  logic        ev_offset_range,
  input  logic        ev_duplicate,
  input  logic        ev_x_format,
  input  logic        ev_stall,
  input  logic        pclk,
  input  logic        prst,
  input  logic        rst_n,
  input  logic        reg_run,
  input  logic [8:0]  reg_window_rows,
  output logic        round_done,
  output logic        round_active,
  output logic        round_reset_seen,
  output logic        round_format,
  output logic        round_offset_range,
  output logic        round_duplicate,
  output logic        round_x_format,
  output logic [31:0] round_stalls,
  output logic        round_started
);

  // pclk to clk
  spmv_sync u_run_sync (
    .clk(clk),
    .d(reg_run),
    .q(run)
  );

  assign window_rows = reg_window_rows;

  // clk side of the handshake
  logic req;
  logic req_seen;
  logic pclk_running;
  logic ack;
  logic armed;
  logic answer;

  spmv_sync u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_seen)
  );

  spmv_sync u_presetn_sync (
    .clk(clk),
    .d(presetn),
    .q(pclk_running)
  );

  assign answer = !rst && pclk_running && armed && !ack && req_seen;

  always_ff @(posedge clk) begin
    if (rst || !pclk_running) begin
      ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      ack <= req_seen && (ack || armed);
      armed <= !req_seen || (armed && !answer);
    end
  end

  // event accumulators
  logic        pending_reset_seen;
  logic        pending_format;
  logic        pending_offset_range;
  logic        pending_duplicate;
  logic        pending_x_format;
  logic [31:0] pending_stalls;

  // A reset of clk alone leaves reset_seen set, so the next round reports it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_reset_seen <= 1'b1;
      pending_format <= 1'b0;
      pending_offset_range <= 1'b0;
      pending_duplicate <= 1'b0;
      pending_x_format <= 1'b0;
    end else if (answer) begin
      pending_reset_seen <= 1'b0;
      pending_format <= ev_format;
      pending_offset_range <= ev_offset_range;
      pending_duplicate <= ev_duplicate;
      pending_x_format <= ev_x_format;
    end else begin
      pending_format <= pending_format || ev_format;
      pending_offset_range <= pending_offset_range || ev_offset_range;
      pending_duplicate <= pending_duplicate || ev_duplicate;
      pending_x_format <= pending_x_format || ev_x_format;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending_stalls <= '0;
    else if (answer)
      pending_stalls <= {31'd0, ev_stall};
    else if (ev_stall && pending_stalls != '1)
      pending_stalls <= pending_stalls + 32'd1;
  end

  // payload, loaded only when answering
  logic        payload_active;
  logic        payload_reset_seen;
  logic        payload_format;
  logic        payload_offset_range;
  logic        payload_duplicate;
  logic        payload_x_format;
  logic [31:0] payload_stalls;

  always_ff @(posedge clk) begin
    if (answer) begin
      payload_active <= engine_active;
      payload_reset_seen <= pending_reset_seen;
      payload_format <= pending_format;
      payload_offset_range <= pending_offset_range;
      payload_duplicate <= pending_duplicate;
      payload_x_format <= pending_x_format;
      payload_stalls <= pending_stalls;
    end
  end

  // pclk side of the handshake
  logic ack_seen;
  logic clk_running;

  spmv_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_seen)
  );

  spmv_sync u_rst_n_sync (
    .clk(pclk),
    .d(rst_n),
    .q(clk_running)
  );

  always_ff @(posedge pclk) begin
    if (prst || !clk_running)
      req <= 1'b0;
    else
      req <= !ack_seen;
  end

  assign round_started = !prst && clk_running && !req && !ack_seen;
  assign round_done = !prst && clk_running && req && ack_seen;

  // The payload is read straight from the clk-side register, which holds still while ack is high.
  assign round_active = payload_active;
  assign round_reset_seen = payload_reset_seen;
  assign round_format = payload_format;
  assign round_offset_range = payload_offset_range;
  assign round_duplicate = payload_duplicate;
  assign round_x_format = payload_x_format;
  assign round_stalls = payload_stalls;

endmodule
