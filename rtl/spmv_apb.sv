// APB register file on pclk: CTRL, WINDOW_ROWS, STATUS and STALLS, answered with no wait state. Each
// completed event round ORs its error bits into STATUS, adds its stall count into STALLS and sets the
// active level that busy shows. The registers sit behind one clock gate that opens for writes, rounds
// and the reset, and PREADY stays low until the reset has reached every register.
module spmv_apb (
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,
  input  logic [7:0]  s_apb_paddr,
  input  logic        s_apb_psel,
  input  logic        s_apb_penable,
  input  logic        s_apb_pwrite,
  input  logic [31:0] s_apb_pwdata,
  output logic [31:0] s_apb_prdata,
  output logic        s_apb_pready,
  output logic        s_apb_pslverr,
  output logic        reg_run,
  output logic [8:0]  reg_window_rows,
  input  logic        round_done,
  input  logic        round_active,
  input  logic        round_reset_seen,
  input  logic        round_format,
  input  logic        round_offset_range,
  input  logic        round_duplicate,
  input  logic        round_x_format,
  input  logic [31:0] round_stalls,
  input  logic        round_started
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_STALLS = 8'h0C;

  // WINDOW_ROWS leaves reset one cycle after RUN, so it never changes while the clk side samples it.
  logic prst_delayed;

  always_ff @(posedge pclk) begin
    prst_delayed <= prst;
  end

  // access decode
  logic access;
  logic write;
  logic address_valid;
  logic rows_invalid;
  logic write_error;
  logic write_ctrl;
  logic write_window_rows;
  logic write_status;
  logic write_stalls;

  assign s_apb_pready = !prst && !prst_delayed;
  assign access = s_apb_psel && s_apb_penable && s_apb_pready;

  assign address_valid = s_apb_paddr == ADDR_CTRL
                      || s_apb_paddr == ADDR_WINDOW_ROWS
                      || s_apb_paddr == ADDR_STATUS
                      || s_apb_paddr == ADDR_STALLS;
  assign rows_invalid = s_apb_pwdata == 32'd0 || s_apb_pwdata > 32'd256;
  assign write_error = s_apb_paddr == ADDR_WINDOW_ROWS && (reg_run || rows_invalid);

  assign s_apb_pslverr = access && (!address_valid || (s_apb_pwrite && write_error));

  assign write = access && s_apb_pwrite && !s_apb_pslverr;
  assign write_ctrl = write && s_apb_paddr == ADDR_CTRL;
  assign write_window_rows = write && s_apb_paddr == ADDR_WINDOW_ROWS;
  assign write_status = write && s_apb_paddr == ADDR_STATUS;
  assign write_stalls = write && s_apb_paddr == ADDR_STALLS;

  // register clock gate
  logic gclk;
  logic gate_enable;
  logic ctrl_pending;

  assign gate_enable = prst || prst_delayed || write || round_done || (round_started && ctrl_pending);

  spmv_clock_gate u_clock_gate (
    .clk(pclk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // CTRL and WINDOW_ROWS
  always_ff @(posedge gclk) begin
    if (prst)
      reg_run <= 1'b0;
    else if (write_ctrl)
      reg_run <= s_apb_pwdata[0];
  end

  always_ff @(posedge gclk) begin
    if (prst_delayed)
      reg_window_rows <= 9'd256;
    else if (write_window_rows)
      reg_window_rows <= s_apb_pwdata[8:0];
  end

  // STATUS error bits, write 1 to clear; an event arriving with the clear stays set
  logic [5:1] status_errors;
  logic [5:1] round_errors;
  logic [5:1] status_clear;

  assign round_errors = {round_x_format, round_duplicate, round_offset_range, round_format, round_reset_seen} & {5{round_done}};
  assign status_clear = s_apb_pwdata[5:1] & {5{write_status}};

  always_ff @(posedge gclk) begin
    if (prst)
      status_errors <= '0;
    else
      status_errors <= (status_errors & ~status_clear) | round_errors;
  end

  // STALLS, cleared by any write, then saturating addition of each round's count
  logic [31:0] stalls;
  logic [31:0] stalls_base;
  logic [31:0] stalls_added;
  logic [32:0] stalls_sum;

  assign stalls_base = write_stalls ? 32'd0 : stalls;
  assign stalls_added = round_done ? round_stalls : 32'd0;
  assign stalls_sum = {1'b0, stalls_base} + {1'b0, stalls_added};

  always_ff @(posedge gclk) begin
    if (prst)
      stalls <= '0;
    else if (stalls_sum[32])
      stalls <= '1;
    else
      stalls <= stalls_sum[31:0];
  end

  // busy: active level of the last round, or a CTRL write that no later round has answered yet
  logic active;
  logic round_after_write;
  logic busy;

  always_ff @(posedge gclk) begin
    if (prst)
      active <= 1'b0;
    else if (round_done)
      active <= round_active;
  end

  always_ff @(posedge gclk) begin
    if (prst) begin
      ctrl_pending <= 1'b0;
      round_after_write <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_pending <= 1'b1;
      round_after_write <= 1'b0;
    end else if (round_done && round_after_write) begin
      ctrl_pending <= 1'b0;
      round_after_write <= 1'b0;
    end else if (round_started && ctrl_pending) begin
      round_after_write <= 1'b1;
    end
  end

  assign busy = active || ctrl_pending;

  // read data
  always_comb begin
    case (s_apb_paddr)
      ADDR_CTRL:        s_apb_prdata = {31'd0, reg_run};
      ADDR_WINDOW_ROWS: s_apb_prdata = {23'd0, reg_window_rows};
      ADDR_STATUS:      s_apb_prdata = {26'd0, status_errors, busy};
      ADDR_STALLS:      s_apb_prdata = stalls;
      default:          s_apb_prdata = 32'd0;
    endcase
  end

endmodule
