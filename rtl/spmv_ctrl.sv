// Window control: steps each window through LOAD, WAIT and MATRIX and tracks the two result buffers
// through FREE, FILLING, FULL and DRAINING. RUN and WINDOW_ROWS are sampled only when a window starts,
// so a window whose load has begun always finishes with the size it started with. Window w fills
// buffer w mod 2, and the buffers are drained in window order with the row count kept for each.
module spmv_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic [8:0] window_rows,
  output logic       load_next,
  output logic       matrix_next,
  output logic       matrix_start,
  output logic [3:0] window_groups,
  input  logic       load_done,
  input  logic       window_accepted,
  input  logic       in_empty,
  input  logic       dec_empty,
  input  logic       iss_empty,
  input  logic       credits_full,
  output logic       fill_start,
  output logic       fill_buffer,
  output logic       drain_start,
  output logic       drain_buffer,
  output logic [8:0] drain_rows,
  input  logic       drain_idle,
  input  logic       results_pending,
  output logic       engine_active
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_WAIT,
    PHASE_MATRIX
  } phase_t;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_DRAINING
  } buffer_state_t;

  phase_t        phase;
  logic          armed;
  logic          next_buffer;
  logic          window_buffer;
  logic [8:0]    window_rows_held;
  logic          matrix_ended;
  buffer_state_t [1:0] buffer_state;
  logic [8:0]    buffer_rows [2];
  logic          drain_next;

  // A draining buffer is free from the cycle after its last read, which is when drain_idle rises.
  logic [1:0] buffer_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free[b] = buffer_state[b] == BUFFER_FREE || (buffer_state[b] == BUFFER_DRAINING && drain_idle);
    end
  end

  // phase steps
  logic matrix_end;
  logic window_start;
  logic wait_done;

  assign matrix_end = phase == PHASE_MATRIX && window_accepted && in_empty && dec_empty && iss_empty;
  assign window_start = (phase == PHASE_IDLE || matrix_end) && run && armed;
  assign wait_done = phase == PHASE_WAIT && buffer_free[window_buffer] && credits_full;

  assign load_next = window_start || (phase == PHASE_LOAD && !load_done);
  assign matrix_next = wait_done || (phase == PHASE_MATRIX && !matrix_end);
  assign matrix_start = wait_done;
  assign fill_start = wait_done;
  assign fill_buffer = window_buffer;
  assign window_groups = 4'((window_rows_held + 9'd31) >> 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (window_start) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_done) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (wait_done) begin
            phase <= PHASE_MATRIX;
          end
        end
        PHASE_MATRIX: begin
          if (window_start) begin
            phase <= PHASE_LOAD;
          end else if (matrix_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Only a cycle with RUN low arms the engine, so a reset of clk alone leaves it idle until RUN
  // has been written 0 and then 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!run) begin
      armed <= 1'b1;
    end
  end

  // window sampling
  always_ff @(posedge clk) begin
    if (rst) begin
      next_buffer <= 1'b0;
    end else if (window_start) begin
      next_buffer <= !next_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window_buffer <= next_buffer;
      window_rows_held <= window_rows;
    end
  end

  // end of the filling buffer's MATRIX
  always_ff @(posedge clk) begin
    if (fill_start) begin
      matrix_ended <= 1'b0;
    end else if (matrix_end) begin
      matrix_ended <= 1'b1;
    end
  end

  // buffer states
  // At most one buffer is FILLING, because the next window leaves WAIT only with every credit back,
  // which is also the condition for the previous buffer to become FULL in the same cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        buffer_state[b] <= BUFFER_FREE;
      end else begin
        case (buffer_state[b])
          BUFFER_FREE: begin
            if (fill_start && window_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_FILLING;
            end
          end
          BUFFER_FILLING: begin
            if (matrix_ended && credits_full) begin
              buffer_state[b] <= BUFFER_FULL;
            end
          end
          BUFFER_FULL: begin
            if (drain_start && drain_next == 1'(b)) begin
              buffer_state[b] <= BUFFER_DRAINING;
            end
          end
          BUFFER_DRAINING: begin
            if (fill_start && window_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_FILLING;
            end else if (drain_idle) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_start && window_buffer == 1'(b)) begin
        buffer_rows[b] <= window_rows_held;
      end
    end
  end

  // drain in window order
  assign drain_start = drain_idle && buffer_state[drain_next] == BUFFER_FULL;
  assign drain_buffer = drain_next;
  assign drain_rows = buffer_rows[drain_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_next <= 1'b0;
    end else if (drain_start) begin
      drain_next <= !drain_next;
    end
  end

  assign engine_active = phase != PHASE_IDLE || buffer_free != 2'b11 || results_pending;

  one_filling : assert property (@(posedge clk) disable iff (rst)
    !(buffer_state[0] == BUFFER_FILLING && buffer_state[1] == BUFFER_FILLING));

  fill_into_free : assert property (@(posedge clk) disable iff (rst) !(fill_start && !buffer_free[window_buffer]));

endmodule
