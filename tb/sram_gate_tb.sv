// ---------------------------------------------------------------------------
// sram_gate_tb.sv : unit testbench of the SRAM wrapper clock gates
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gate_tb;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int SINGLE   = 3;
  localparam int CLOCKS   = 5;
  localparam int SEGMENTS = 60;
  localparam int QUEUE    = 3;

  // Single-port SRAMs: 0 state bank, 1 provisioning bank, 2 mid SRAM
  localparam int DEPTH [SINGLE] = '{256, 256, 128};
  localparam int WIDTH [SINGLE] = '{64, 32, 64};

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real clock_period;

  logic clk;
  logic scan_en;

  logic        chip_enable  [SINGLE];
  logic        write_enable [SINGLE];
  logic [7:0]  address      [SINGLE];
  logic [63:0] write_data   [SINGLE];
  wire  [63:0] state_read;
  wire  [31:0] prov_read;
  wire  [63:0] mid_read;

  logic        queue_write_enable;
  logic [5:0]  queue_write_address;
  logic [63:0] queue_write_data;
  logic        queue_read_enable;
  logic [5:0]  queue_read_address;
  wire  [63:0] queue_read;

  sram_256x64 state_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (write_data[0]),
    .read_data    (state_read)
  );

  sram_256x32 prov_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (write_data[1][31:0]),
    .read_data    (prov_read)
  );

  sram_128x64 mid_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2][6:0]),
    .write_data   (write_data[2]),
    .read_data    (mid_read)
  );

  sram_64x64_1r1w queue_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (queue_write_enable),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read_enable),
    .read_address  (queue_read_address),
    .read_data     (queue_read)
  );

  initial begin : clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.14;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Macro clock pins
  // ---------------------------------------------------------------------------

  // Clocks: 0 to 2 the single-port macros, 3 the register file's read
  // port and 4 its write port
  string clock_name [CLOCKS] = '{"sram_256x64", "sram_256x32", "sram_128x64",
                                 "sram_64x64_1r1w read", "sram_64x64_1r1w write"};

  wire [CLOCKS-1:0] macro_clock = {queue_sram.u_macro.wclk, queue_sram.u_macro.rclk, mid_sram.u_macro.clk,
                                   prov_sram.u_macro.clk, state_sram.u_macro.clk};
  wire [CLOCKS-1:0] macro_enable = {queue_sram.u_macro.wen_in, queue_sram.u_macro.ren_in, mid_sram.u_macro.ce_in,
                                    prov_sram.u_macro.ce_in, state_sram.u_macro.ce_in};

  // Every edge counts, glitches included, from one check to the next
  int edges [CLOCKS];

  for (genvar p = 0; p < CLOCKS; p++) begin : g_edges
    always @(posedge macro_clock[p]) edges[p]++;
  end

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  class random_stream;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h5851_f42d_4c95_7f2d ^ seed;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int between(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int numerator, int denominator);
      return int'(next() % denominator) < numerator;
    endfunction

    function bit [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  random_stream random;
  int           seed;

  // ---------------------------------------------------------------------------
  // Reference memories
  // ---------------------------------------------------------------------------

  // Plain write, and read data that change only at a read. Index 3 of the
  // read registers is the register file's read port.
  bit [63:0] contents       [SINGLE][256];
  bit [63:0] queue_contents [64];
  bit [63:0] expected_read  [4];
  bit        read_known     [4];
  bit [7:0]  read_address   [4];
  longint    read_cycle     [4];

  longint cycle;
  longint scan_cycles;
  longint access_cycles [CLOCKS];
  longint idle_cycles   [CLOCKS];
  longint open_cycles   [CLOCKS];
  longint reads         [4];
  longint writes        [4];

  function automatic void fail(string text);
    $display("BENCH FAIL %.3f ns cycle %0d: %s", $realtime, cycle, text);
    $error("sram_gate_tb failed");
    $finish;
  endfunction

  function automatic bit [CLOCKS-1:0] accesses();
    return {queue_write_enable, queue_read_enable, chip_enable[2], chip_enable[1], chip_enable[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one cycle
  // ---------------------------------------------------------------------------

  // Runs an eighth of a period after the edge that ended the cycle, with
  // that cycle's inputs still on the pins
  function automatic void check_cycle();
    bit [CLOCKS-1:0] access = accesses();

    // Clock pins
    for (int p = 0; p < CLOCKS; p++) begin
      if (edges[p] > 1)
        fail($sformatf("%s clock pin rose %0d times in one cycle", clock_name[p], edges[p]));
      else if (edges[p] == 0 && access[p])
        fail($sformatf("%s clock pin did not rise in a cycle with an access", clock_name[p]));
      else if (edges[p] == 0 && scan_en)
        fail($sformatf("%s clock pin did not rise in a cycle with scan_en high", clock_name[p]));
      else if (edges[p] == 1 && !access[p] && !scan_en)
        fail($sformatf("%s clock pin rose in an idle cycle with scan_en low", clock_name[p]));
      edges[p] = 0;

      if (access[p]) access_cycles[p]++;
      else if (scan_en) open_cycles[p]++;
      else idle_cycles[p]++;
    end
    if (scan_en) scan_cycles++;

    // Enable pins
    for (int p = 0; p < CLOCKS; p++)
      if (macro_enable[p] !== access[p])
        fail($sformatf("%s macro enable pin %b, expected %b as driven", clock_name[p], macro_enable[p], access[p]));

    // Single-port reference
    for (int i = 0; i < SINGLE; i++)
      if (chip_enable[i] && write_enable[i]) begin
        contents[i][address[i]] = write_data[i];
        writes[i]++;
      end else if (chip_enable[i]) begin
        expected_read[i] = contents[i][address[i]];
        read_known[i]    = 1'b1;
        read_address[i]  = address[i];
        read_cycle[i]    = cycle;
        reads[i]++;
      end

    // Register file reference
    if (queue_read_enable) begin
      expected_read[QUEUE] = queue_contents[queue_read_address];
      read_known[QUEUE]    = 1'b1;
      read_address[QUEUE]  = 8'(queue_read_address);
      read_cycle[QUEUE]    = cycle;
      reads[QUEUE]++;
    end
    if (queue_write_enable) begin
      queue_contents[queue_write_address] = queue_write_data;
      writes[QUEUE]++;
    end

    // Read data
    check_read(0, 64, state_read);
    check_read(1, 32, {32'd0, prov_read});
    check_read(2, 64, mid_read);
    check_read(QUEUE, 64, queue_read);
  endfunction

  function automatic void check_read(int index, int width, logic [63:0] value);
    bit [63:0] mask = width == 64 ? '1 : (64'd1 << width) - 1;

    if (read_known[index] && (value & mask) !== (expected_read[index] & mask))
      fail($sformatf("%s read data %h, expected %h held from the read of word %h at cycle %0d",
                     clock_name[index], value & mask, expected_read[index] & mask,
                     read_address[index], read_cycle[index]));
  endfunction

  // The inputs of a cycle are set before the call, and change again only
  // after the check
  task automatic step();
    @(posedge clk);
    #(clock_period / 8.0);
    cycle++;
    check_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic idle_all();
    for (int i = 0; i < SINGLE; i++) begin
      chip_enable[i]  = 1'b0;
      write_enable[i] = 1'b0;
      address[i]      = 8'd0;
      write_data[i]   = '0;
    end
    queue_write_enable  = 1'b0;
    queue_write_address = 6'd0;
    queue_write_data    = '0;
    queue_read_enable   = 1'b0;
    queue_read_address  = 6'd0;
  endtask

  // Every word written, each write followed by an idle cycle, with the
  // read ports idle
  task automatic fill();
    for (int word = 0; word < 256; word++) begin
      for (int i = 0; i < SINGLE; i++) begin
        chip_enable[i]  = word < DEPTH[i];
        write_enable[i] = 1'b1;
        address[i]      = 8'(word);
        write_data[i]   = random.word();
      end
      queue_write_enable  = word < 64;
      queue_write_address = 6'(word);
      queue_write_data    = random.word();
      step();

      idle_all();
      step();
    end
  endtask

  // Each segment draws its figures in a fixed order, so that every
  // simulator gives the same stimulus for a seed.
  task automatic random_segments();
    int        rate  [CLOCKS];
    int        share [SINGLE];
    bit        narrow;
    int        base;
    bit        shift;
    int        length;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      shift  = segment == 1 || random.chance(1, 6);
      length = shift ? random.between(4, 40) : random.between(20, 200);
      narrow = random.chance(1, 2);
      base   = random.between(0, 255);
      for (int p = 0; p < CLOCKS; p++) rate[p] = random.between(0, 16);
      for (int i = 0; i < SINGLE; i++) share[i] = random.between(0, 16);

      for (int count = 0; count < length; count++) begin
        scan_en = shift;

        for (int i = 0; i < SINGLE; i++) begin
          chip_enable[i]  = random.chance(rate[i], 16);
          write_enable[i] = random.chance(share[i], 16);
          address[i]      = 8'((narrow ? base + random.between(0, 7) : random.between(0, 255)) % DEPTH[i]);
          write_data[i]   = random.word();
        end

        queue_read_enable   = random.chance(rate[3], 16);
        queue_read_address  = 6'(narrow ? base + random.between(0, 7) : random.between(0, 63));
        queue_write_enable  = random.chance(rate[4], 16);
        queue_write_address = 6'(narrow ? base + random.between(0, 7) : random.between(0, 63));
        queue_write_data    = random.word();

        // The specification does not define a read of the word that is
        // written in the same cycle, so the bench never makes one.
        if (queue_read_enable && queue_write_enable && queue_read_address == queue_write_address)
          queue_read_address++;

        step();
      end
    end

    scan_en = 1'b0;
    idle_all();
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 50000;
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog: still running at cycle %0d", cycle);
    $error("sram_gate_tb hangs");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed));

    scan_en = 1'b0;
    idle_all();
    for (int p = 0; p < CLOCKS; p++) edges[p] = 0;

    step();
    fill();
    random_segments();
    repeat (4) step();

    // Every case on every clock pin must have been reached
    for (int p = 0; p < CLOCKS; p++) begin
      if (access_cycles[p] == 0) fail($sformatf("no cycle with an access on %s", clock_name[p]));
      if (idle_cycles[p] == 0) fail($sformatf("no idle cycle with scan_en low on %s", clock_name[p]));
      if (open_cycles[p] == 0) fail($sformatf("no idle cycle with scan_en high on %s", clock_name[p]));
    end
    for (int i = 0; i < 4; i++)
      if (reads[i] == 0 || writes[i] == 0) fail($sformatf("no read or no write on %s", clock_name[i]));

    $display("sram_gate_tb: seed %0d, %0d cycles, %0d with scan_en high", seed, cycle, scan_cycles);
    for (int p = 0; p < CLOCKS; p++)
      $display("sram_gate_tb: %s, %0d cycles with an access, %0d idle, %0d idle with scan_en high",
               clock_name[p], access_cycles[p], idle_cycles[p], open_cycles[p]);
    for (int i = 0; i < 4; i++)
      $display("sram_gate_tb: %s, %0d reads, %0d writes", i == QUEUE ? "sram_64x64_1r1w" : clock_name[i],
               reads[i], writes[i]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
