// ---------------------------------------------------------------------------
// secded_64_57_decode.sv : extended Hamming (64,57) checker and corrector
// ---------------------------------------------------------------------------

module secded_64_57_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic [63:0] repaired,
  output logic        corrected,
  output logic        uncorrectable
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

  logic [5:0]  syndrome;
  logic        parity;

  // Syndrome and overall parity
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = ^(code & POSITION_MASK[j]);
    end
  end

  assign parity = ^code;

  // Flip the bit that the syndrome names
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      repaired[p] = code[p] ^ (parity && syndrome == 6'(p));
    end
  end

  assign data          = {repaired[63:33], repaired[31:17], repaired[15:9], repaired[7:5], repaired[3]};
  assign corrected     = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

endmodule
