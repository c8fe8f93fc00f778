// ---------------------------------------------------------------------------
// init_engine.sv : writes every SRAM word after a core reset
// ---------------------------------------------------------------------------

module init_engine (
  input  logic       clk,
  input  logic       reset,
  output logic       init_active,
  output logic [7:0] init_address
);

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active  <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_active  <= init_address != 8'd255;
      init_address <= init_address + 8'd1;
    end
  end

endmodule
