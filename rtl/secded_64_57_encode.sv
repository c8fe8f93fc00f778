// ---------------------------------------------------------------------------
// secded_64_57_encode.sv : extended Hamming (64,57) encoder
// ---------------------------------------------------------------------------

module secded_64_57_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Data bits in the positions that are not powers of two
  logic [63:0] spread;

  assign spread = {data[56:26], 1'b0, data[25:11], 1'b0, data[10:4], 1'b0, data[3:1], 1'b0, data[0], 3'b000};

  // Each check bit is the parity of eight kept block parities, which the
  // RTL proof pairs one by one. Left to itself, synthesis regroups every
  // 31-input parity, and the proof gives up on the check bits.
  localparam logic [2:0][7:0] LOW_MASK  = {8'hF0, 8'hCC, 8'hAA};
  localparam logic [7:0]      EVEN_MASK = 8'h69;

  (* keep *) logic [7:0][2:0] block_low;
  (* keep *) logic [7:0]      block_even;
  (* keep *) logic [7:0]      block_odd;

  // Check bits and overall parity
  always_comb begin
    code = spread;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 3; j++) begin
        block_low[b][j] = ^(spread[8*b +: 8] & LOW_MASK[j]);
        code[1 << j] ^= block_low[b][j];
      end
      block_even[b] = ^(spread[8*b +: 8] & EVEN_MASK);
      block_odd[b]  = ^(spread[8*b +: 8] & ~EVEN_MASK);
      for (int j = 3; j < 6; j++) begin
        code[1 << j] ^= b[j-3] & (block_even[b] ^ block_odd[b]);
      end
      code[0] ^= $countones(b) % 2 ? block_odd[b] : block_even[b];
    end
  end

endmodule
