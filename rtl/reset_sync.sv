// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with scan bypass
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // Assertion and release both pass two flops
  always_ff @(posedge clk) begin
    stage_first  <= !reset_n_in;
    stage_second <= stage_first;
  end

  // Scan bypass, built from cells. A mux left to synthesis came out as an
  // OA222 with a consensus term on the reset pin, which no case analysis on
  // scan_mode can close, so the timer and the crossing check then saw the
  // reset pin reach the whole domain in func mode.
  logic reset_pin;
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_reset_invert (
    .A (reset_n_in),
    .Y (reset_pin)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_pin),
    .B1 (scan_mode_n),
    .B2 (stage_second),
    .Y  (reset_out)
  );

endmodule
