// ---------------------------------------------------------------------------
// cmd_port.sv : command FIFO with registered outputs
// ---------------------------------------------------------------------------

module cmd_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [31:0] push_data,
  output logic        credit_return,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [31:0] cmd_data
);

  // Bits 31:22 and 15 of a command are zero and are not stored
  localparam int WORD_WIDTH = 21;

  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [3:0]            count_next;
  logic                  push;
  logic                  pop;
  logic [WORD_WIDTH-1:0] push_word;
  logic [WORD_WIDTH-1:0] entry [8];
  logic [WORD_WIDTH-1:0] head_word;
  logic                  spare_valid;
  logic [WORD_WIDTH-1:0] spare_word;
  logic                  next_valid;
  logic [WORD_WIDTH-1:0] next_word;
  logic                  output_load;
  logic [WORD_WIDTH-1:0] output_word;

  assign push_word  = {push_data[21:16], push_data[14:0]};
  assign push_ready = !count[3];
  assign push       = push_valid && push_ready;

  // cmd_ready reaches only the load enables of the output register and of
  // spare_valid. The FIFO pops whenever these two registers are not both
  // full, so its pointers follow registered state alone, and the spare
  // register keeps a popped word that the output register cannot take.
  assign pop           = (count != 4'd0) && !(cmd_valid && spare_valid);
  assign credit_return = pop;

  // Entries in the FIFO
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 4'd1;
    if (pop && !push)
      count_next = count - 4'd1;
  end

  // Next output word
  assign head_word   = entry[read_pointer];
  assign next_valid  = spare_valid || (count != 4'd0);
  assign next_word   = spare_valid ? spare_word : head_word;
  assign output_load = !cmd_valid || cmd_ready;

  // Pointers and valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      cmd_valid     <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count_next;
      if (output_load)
        cmd_valid <= next_valid;
      if (output_load)
        spare_valid <= 1'b0;
      else if (pop)
        spare_valid <= 1'b1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_word;
  end

  // Spare and output registers. The spare word copies every popped word and
  // counts only while spare_valid is set, which keeps cmd_ready off its load
  // enables. The output word loads whenever the register is free or taken,
  // with or without a new word, so that cmd_ready passes a single gate to
  // its enables.
  always_ff @(posedge clk) begin
    if (pop)
      spare_word <= head_word;
  end

  always_ff @(posedge clk) begin
    if (output_load)
      output_word <= next_word;
  end

  assign cmd_data = {10'd0, output_word[20:15], 1'b0, output_word[14:0]};

endmodule
