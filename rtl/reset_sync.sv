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

  // Scan bypass
  assign reset_out = scan_mode ? !reset_n_in : stage_second;

endmodule
