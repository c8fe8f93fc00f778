// ---------------------------------------------------------------------------
// sync_2ff.sv : two-flop synchronizer for level signals
// ---------------------------------------------------------------------------

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= data_in;
    stage_second <= stage_first;
  end

  assign data_out = stage_second;

endmodule
