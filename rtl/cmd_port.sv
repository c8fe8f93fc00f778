// ---------------------------------------------------------------------------
// cmd_port.sv : command FIFO with registered outputs
// ---------------------------------------------------------------------------

module cmd_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [31:0] push_data,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [31:0] cmd_data
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic        load;
  logic [31:0] entry [8];

  assign push_ready = !count[3];
  assign push       = push_valid && push_ready;
  assign load       = (count != 4'd0) && (!cmd_valid || cmd_ready);

  // Entries behind the output register
  always_comb begin
    count_next = count;
    if (push && !load)
      count_next = count + 4'd1;
    if (load && !push)
      count_next = count - 4'd1;
  end

  // Pointers and valid
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cmd_valid     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      if (load)
        cmd_valid <= 1'b1;
      else if (cmd_ready)
        cmd_valid <= 1'b0;
    end
  end

  // Storage and output register
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (load)
      cmd_data <= entry[read_pointer];
  end

endmodule
