// ---------------------------------------------------------------------------
// event_merge.sv : round-robin merge of the four intake FIFOs
// ---------------------------------------------------------------------------

module event_merge (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  head_valid,
  output logic [3:0]  head_ready,
  input  logic [63:0] head_data [4],
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic [1:0] last_port;
  logic [1:0] grant_port;
  logic       accept;
  logic       take;

  // Output register free this cycle
  assign accept = !out_valid || out_ready;

  // Highest priority goes to the port after the last grant. The loop runs
  // from the lowest priority up, and the last match wins.
  always_comb begin
    grant_port = last_port;
    for (int offset = 4; offset >= 1; offset--) begin
      if (head_valid[2'(last_port + offset)])
        grant_port = 2'(last_port + offset);
    end
  end

  assign take       = (|head_valid) && accept;
  assign head_ready = take ? (4'b0001 << grant_port) : 4'b0000;

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      last_port <= 2'd3;
    end else begin
      if (take) begin
        out_valid <= 1'b1;
        last_port <= grant_port;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      out_data <= head_data[grant_port];
  end

endmodule
