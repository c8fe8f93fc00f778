// ---------------------------------------------------------------------------
// event_queue.sv : 64-entry event queue in the register file
// ---------------------------------------------------------------------------

module event_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic [5:0]  write_address;
  logic [5:0]  read_address;
  logic [6:0]  stored;
  logic [6:0]  stored_next;
  logic        fetched;
  logic        write;
  logic        read;
  logic        load;
  logic [63:0] read_data;

  // The read data of the macro holds until the next read and serves as a
  // skid stage. A word is read only when that stage will be free, and the
  // queue then passes one event a cycle without an extra buffer.
  assign write = in_valid && in_ready;
  assign load  = fetched && (!out_valid || out_ready);
  assign read  = (stored != 7'd0) && (!fetched || load);

  // Words in the register file not yet read
  always_comb begin
    stored_next = stored;
    if (write && !read)
      stored_next = stored + 7'd1;
    if (read && !write)
      stored_next = stored - 7'd1;
  end

  sram_64x64_1r1w u_sram (
    .clk           (clk),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (in_data),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      in_ready      <= 1'b1;
      fetched       <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (write)
        write_address <= write_address + 1'b1;
      if (read)
        read_address <= read_address + 1'b1;
      stored   <= stored_next;
      in_ready <= stored_next != 7'd64;
      fetched  <= read || (fetched && !load);
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (load)
      out_data <= read_data;
  end

endmodule
