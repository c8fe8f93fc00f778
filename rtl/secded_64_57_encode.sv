// ---------------------------------------------------------------------------
// secded_64_57_encode.sv : extended Hamming (64,57) encoder
// ---------------------------------------------------------------------------

module secded_64_57_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Positions whose index has bit j set
  localparam logic [5:0][63:0] POSITION_MASK = {
    64'hFFFF_FFFF_0000_0000,
    64'hFFFF_0000_FFFF_0000,
    64'hFF00_FF00_FF00_FF00,
    64'hF0F0_F0F0_F0F0_F0F0,
    64'hCCCC_CCCC_CCCC_CCCC,
    64'hAAAA_AAAA_AAAA_AAAA
  };

  // The overall parity is taken straight from the data. A data bit enters
  // it once itself and once per check bit covering it, so only the
  // positions of even weight remain.
  localparam logic [63:0] EVEN_WEIGHT_MASK = 64'h9669_6996_6996_9669;

  // Data bits in the positions that are not powers of two
  logic [63:0] spread;

  assign spread = {data[56:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};

  // Check bits and overall parity
  always_comb begin
    code = spread;
    for (int j = 0; j < 6; j++) begin
      code[1 << j] = ^(spread & POSITION_MASK[j]);
    end
    code[0] = ^(spread & EVEN_WEIGHT_MASK);
  end

endmodule
