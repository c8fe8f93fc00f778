// ---------------------------------------------------------------------------
// intake_fifo.sv : skid FIFO of one intake port
// ---------------------------------------------------------------------------

module intake_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY  = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0]   READY_LIMIT = COUNT_WIDTH'(DEPTH - 1);

  logic                     pin_valid;
  logic                     pin_clk;
  logic [63:0]              pin_data;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     push;
  logic                     pop;
  logic [DEPTH-1:0]         entry_clk;
  logic [63:0]              entry [DEPTH];

  // Pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= in_data;
  end

  assign push = pin_valid;
  assign pop  = out_valid && out_ready;

  // Occupancy after this cycle
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    if (pop && !push)
      count_next = count - 1'b1;
  end

  // Pointers and registered flags. The word in the pin register enters the
  // FIFO in the next cycle whatever ready says, so ready keeps one entry free
  // for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      count     <= count_next;
      in_ready  <= count_next < READY_LIMIT;
      out_valid <= count_next != '0;
    end
  end

  // Storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [63:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      word <= pin_data;
    end

    assign entry[index] = word;
  end

  // Read mux over the existing entries only. A depth that is not a power of
  // two leaves pointer codes with no entry, which read as zero, so that
  // simulation and the netlist agree there.
  always_comb begin
    out_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index))
        out_data = entry[index];
    end
  end

endmodule
