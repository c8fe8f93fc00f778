// ---------------------------------------------------------------------------
// secded_32_26_encode.sv : extended Hamming (32,26) encoder
// ---------------------------------------------------------------------------

module secded_32_26_encode (
  input  logic [25:0] data,
  output logic [31:0] code
);

  // Positions whose index has bit j set
  localparam logic [4:0][31:0] POSITION_MASK = {
    32'hFFFF_0000,
    32'hFF00_FF00,
    32'hF0F0_F0F0,
    32'hCCCC_CCCC,
    32'hAAAA_AAAA
  };

  // The overall parity is taken straight from the data. A data bit enters
  // it once itself and once per check bit covering it, so only the
  // positions of even weight remain.
  localparam logic [31:0] EVEN_WEIGHT_MASK = 32'h6996_9669;

  // Data bits in the positions that are not powers of two
  logic [31:0] spread;

  assign spread = {data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};

  // Check bits and overall parity
  always_comb begin
    code = spread;
    for (int j = 0; j < 5; j++) begin
      code[1 << j] = ^(spread & POSITION_MASK[j]);
    end
    code[0] = ^(spread & EVEN_WEIGHT_MASK);
  end

endmodule
