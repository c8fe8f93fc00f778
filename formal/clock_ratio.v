// ---------------------------------------------------------------------------
// clock_ratio.v : clock edges seen at each solver step
// ---------------------------------------------------------------------------

// Plain Verilog, because only the Yosys reader has a global clock, which
// steps with the solver and samples the design's clocks.
module clock_ratio (
  input            clk,
  input            apb_pclk,
  output           clk_rise,
  output           apb_rise,
  output reg       clk_past,
  output reg       first_step,
  output reg [1:0] apb_rises,
  output reg [3:0] clk_edges
);

  initial begin
    clk_past   = 1'b1;
    first_step = 1'b1;
    apb_rises  = 2'd0;
    clk_edges  = 4'd0;
  end

  reg apb_past;

  initial apb_past = 1'b0;

  assign clk_rise = clk && !clk_past;
  assign apb_rise = apb_pclk && !apb_past;

  // apb_pclk rises up to 3, and clk rises since the last one
  always @($global_clock) begin
    clk_past   <= clk;
    apb_past   <= apb_pclk;
    first_step <= 1'b0;
    if (apb_rise && apb_rises != 2'd3)
      apb_rises <= apb_rises + 2'd1;
    if (apb_rise)
      clk_edges <= 4'd0;
    else if (clk_rise && clk_edges != 4'd15)
      clk_edges <= clk_edges + 4'd1;
  end

endmodule
