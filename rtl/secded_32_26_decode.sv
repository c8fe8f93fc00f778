// ---------------------------------------------------------------------------
// secded_32_26_decode.sv : extended Hamming (32,26) checker and corrector
// ---------------------------------------------------------------------------

module secded_32_26_decode (
  input  logic [31:0] code,
  output logic [25:0] data,
  output logic [31:0] repaired,
  output logic        corrected,
  output logic        uncorrectable
);

  // Positions whose index has bit j set
  localparam logic [4:0][31:0] POSITION_MASK = {
    32'hFFFF_0000,
    32'hFF00_FF00,
    32'hF0F0_F0F0,
    32'hCCCC_CCCC,
    32'hAAAA_AAAA
  };

  logic [4:0]  syndrome;
  logic        parity;

  // Syndrome and overall parity
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      syndrome[j] = ^(code & POSITION_MASK[j]);
    end
  end

  assign parity = ^code;

  // Flip the bit that the syndrome names
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      repaired[p] = code[p] ^ (parity && syndrome == 5'(p));
    end
  end

  assign data          = {repaired[31:17], repaired[15:9], repaired[7:5], repaired[3]};
  assign corrected     = parity;
  assign uncorrectable = !parity && syndrome != 5'd0;

endmodule
