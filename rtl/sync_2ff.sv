// ---------------------------------------------------------------------------
// sync_2ff.sv : two-flop synchronizer for level signals
// ---------------------------------------------------------------------------

// The bits set in RESET_MASK take RESET_VALUE in both flops at a reset of
// the receiving domain and read it until they have sampled the input again.
// The other bits have no reset.
module sync_2ff #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_MASK  = '0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (RESET_MASK[i] && reset) begin
        stage_first[i]  <= RESET_VALUE[i];
        stage_second[i] <= RESET_VALUE[i];
      end else begin
        stage_first[i]  <= data_in[i];
        stage_second[i] <= stage_first[i];
      end
    end
  end

  assign data_out = stage_second;

endmodule
