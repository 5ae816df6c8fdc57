Changes of expectation in tb/tb_mealhada_spmv.sv for STATUS bit 6 (nonfinite, release 1.3)

Every other change in tb.patch adds lines: the NONFINITE constant, the case folder macro, the bit 6
prediction of each window from the result file, and the new tests in the special, registers,
reset_clk and reset_pclk runs. Nothing is removed.

1. localparam logic [31:0] EVENTS
   before: localparam logic [31:0] EVENTS = 32'h3E;
   after:  localparam logic [31:0] EVENTS = 32'h7E;
   reason: bit 6 is a W1C event bit like bits 1 to 5. Every comparison under EVENTS now includes it,
   and clear_events() (a STATUS write of EVENTS) must clear it too, or the full-word checks after
   a clear ("STATUS after the clear that follows reset") would see a bit 6 left over from an
   earlier case.

2. sample_streams, a result beat that waits on m_res
   before: if (res_pending) begin
   after:  if (res_pending && rst_n) begin
   reason: the clk reset test of bit 6 holds a non-finite result on m_res with m_res_tready low
   when rst_n falls, so that the clk side holds the event at the reset. m_res_tvalid then falls at
   a clk edge without a handshake, which the interface allows for a clk reset (a result packet can
   end without its TLAST). The locked bench never has a beat waiting when rst_n falls, so its check
   that a waiting beat stays until taken never met this case. Outside a clk reset the check is
   unchanged.

3. read_case, case folder
   before: base = {"tests/cases/", name};
   after:  base = {CASES_FOLDER, "/", name};
   reason: the cases whose meta word 6 carries bit 6 are written by the patched case writer into a
   copy (+define+CASES_DIR=build/flow/nonfinite/cases). Without the macro the folder is still
   tests/cases.

4. parse_case, the model's error bits against the streams
   before: if (case_errors != (meta[6] & ERRORS))
   after:  if (case_errors != (meta[6] & (ERRORS | NONFINITE)))
   reason: case_errors now carries bit 6 of every window that sends a non-finite result, taken from
   the result file, and meta word 6 carries the model's bit 6. Comparing under ERRORS alone would
   fail on every case with a non-finite result (fp_special, arith, fp_directed, nan_payloads).

5. run_back_to_back, STATUS after the case
   before: check_events(meta[6] & ERRORS, meta[7], "after the case");
   after:  check_events(meta[6] & (ERRORS | NONFINITE), meta[7], "after the case");
   reason: with EVENTS at 0x7E the read is compared with bit 6, which the cases above set. ERRORS
   (bits 2 to 5) would expect 0 there.

6. run_toggled, STATUS after the case
   before: check_events(meta[6] & ERRORS, meta[7], "after the case");
   after:  check_events(meta[6] & (ERRORS | NONFINITE), meta[7], "after the case");
   reason: as item 5. The cases run toggled (sizes, workload) have no non-finite result, so the
   expected value does not change for them, but the line is shared with any case the run takes.
