// ---------------------------------------------------------------------------
// cmd_port_tb.sv : self-checking unit testbench of the command FIFO
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module cmd_port_tb;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int        ENTRIES      = 8;
  localparam int        OUTPUT_STAGE = 2;
  localparam bit [31:0] STORED_BITS  = 32'h003F_7FFF;
  localparam int        MAX_FAILURES = 20;
  localparam int        SEGMENTS     = 120;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real clock_period;

  logic        clk;
  logic        reset;
  logic        push_valid;
  wire         push_ready;
  logic [31:0] push_data;
  wire         credit_return;
  wire         cmd_valid;
  logic        cmd_ready;
  wire  [31:0] cmd_data;

  cmd_port dut (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_data     (push_data),
    .credit_return (credit_return),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data)
  );

  initial begin : clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.14;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  class random_stream;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h2545_f491_4f6c_dd1d ^ seed;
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
  endclass

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  random_stream random;
  int           seed;

  longint       cycle;
  event         cycle_done;
  int           failures;

  // Stimulus profile, set by the sequence and applied by the driver
  int           push_chance;
  int           ready_chance;
  bit           reset_request;
  bit           push_forced;
  bit           ready_forced;
  bit [11:0]    serial;

  // Scoreboard, commands in the entries and in the output stage
  bit [31:0]    entries [$];
  bit [31:0]    offered [$];
  bit           reset_edges;
  bit           reset_seen;
  bit           push_now;
  bit           move_now;
  bit           take_now;
  bit [31:0]    push_word;

  // Tallies
  longint       pushes;
  longint       takes;
  longint       refusals;
  longint       full_cycles;
  longint       full_takes;
  longint       reset_count;
  longint       reset_drops;
  longint       first_pushes;
  longint       longest_stall;
  longint       stall;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  function automatic void drive();
    bit        push_draw  = random.chance(push_chance, 16);
    bit        ready_draw = random.chance(ready_chance, 16);
    bit [31:0] word       = random.next();

    reset      = reset_request;
    push_valid = push_forced || push_draw;
    cmd_ready  = ready_forced || ready_draw;
    serial++;
    push_data  = {word[31:12], serial};
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one cycle, on settled inputs
  // ---------------------------------------------------------------------------

  function automatic int held();
    return entries.size() + offered.size();
  endfunction

  function automatic void check_cycle();
    bit full = entries.size() == ENTRIES;

    push_now = 1'b0;
    move_now = 1'b0;
    take_now = 1'b0;

    // Outputs mean nothing before the first edge in reset
    if (!reset_seen) return;

    if (reset) begin
      if (reset_edges && cmd_valid !== 1'b0)
        fail($sformatf("cmd_valid is %b after an edge in reset", cmd_valid));
      return;
    end

    // Handshake outputs against the model
    if (push_ready !== !full)
      fail($sformatf("push_ready is %b with %0d of %0d entries in use", push_ready, entries.size(), ENTRIES));
    if (cmd_valid !== (offered.size() != 0))
      fail($sformatf("cmd_valid is %b with %0d commands in the output stage", cmd_valid, offered.size()));
    if (offered.size() != 0 && cmd_data !== offered[0])
      fail($sformatf("cmd_data is %08h, the oldest command held is %08h", cmd_data, offered[0]));

    move_now  = entries.size() != 0 && offered.size() < OUTPUT_STAGE;
    take_now  = offered.size() != 0 && cmd_ready;
    push_now  = push_valid && !full;
    push_word = push_data & STORED_BITS;

    if (credit_return !== move_now)
      fail($sformatf("credit_return is %b with %0d entries in use and %0d commands in the output stage",
                     credit_return, entries.size(), offered.size()));

    // Coverage of the full case
    if (full) begin
      full_cycles++;
      if (push_valid) refusals++;
      if (take_now) full_takes++;
    end
    if (held() != 0 && !cmd_ready) stall++;
    else stall = 0;
    if (stall > longest_stall) longest_stall = stall;
  endfunction

  // ---------------------------------------------------------------------------
  // Model update at the edge
  // ---------------------------------------------------------------------------

  function automatic void commit();
    if (reset) begin
      if (!reset_edges) begin
        reset_count++;
        reset_drops += longint'(held());
      end
      entries.delete();
      offered.delete();
      reset_edges = 1'b1;
      reset_seen  = 1'b1;
      return;
    end
    if (reset_edges && push_now) first_pushes++;
    reset_edges = 1'b0;
    if (take_now) begin
      void'(offered.pop_front());
      takes++;
    end
    if (move_now) offered.push_back(entries.pop_front());
    if (push_now) begin
      entries.push_back(push_word);
      pushes++;
    end
  endfunction

  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      drive();
      #(clock_period / 4.0);
      check_cycle();
      @(posedge clk);
      commit();
      cycle++;
      -> cycle_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence steps
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic profile(int push, int ready);
    push_chance  = push;
    ready_chance = ready;
  endtask

  // Reset with a push and a take offered in its first cycle, then a push
  // offered in the first cycle after it
  task automatic reset_pulse(int length);
    reset_request = 1'b1;
    push_forced   = 1'b1;
    ready_forced  = 1'b1;
    wait_cycles(1);
    push_forced   = 1'b0;
    ready_forced  = 1'b0;
    wait_cycles(length - 1);
    reset_request = 1'b0;
    push_forced   = 1'b1;
    wait_cycles(1);
    push_forced   = 1'b0;
  endtask

  task automatic fill();
    profile(16, 0);
    wait_cycles(ENTRIES + OUTPUT_STAGE + 8);
  endtask

  task automatic drain();
    longint limit = cycle + longint'(4 * (ENTRIES + OUTPUT_STAGE));
    profile(0, 16);
    while (held() != 0 && cycle < limit) wait_cycles(1);
    wait_cycles(3);
    if (held() != 0) fail($sformatf("%0d commands still held after the drain", held()));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic directed();
    // Full FIFO, pushes refused, then a take at the same edge as a refused push
    fill();
    profile(16, 0);
    ready_forced = 1'b1;
    wait_cycles(1);
    ready_forced = 1'b0;
    wait_cycles(4);

    // Back-to-back drain from full
    drain();

    // Streaming through an empty FIFO, push and take in every cycle
    profile(16, 16);
    wait_cycles(64);
    drain();

    // Reset while full, and while half full with a push pending
    fill();
    reset_pulse(2);
    profile(12, 4);
    wait_cycles(6);
    reset_pulse(3);
    profile(8, 8);
    wait_cycles(40);
  endtask

  // Each segment draws its length and chances in a fixed order, so that
  // every simulator gives the same stimulus for a seed.
  task automatic random_segments();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int kind = random.between(0, 9);
      int length_range [2];
      int push_range   [2];
      int ready_range  [2];
      int length;
      int push;
      int ready;

      case (kind)
        // Long stall that fills the FIFO
        0, 1: begin
          length_range = '{20, 120};
          push_range   = '{4, 16};
          ready_range  = '{0, 0};
        end
        // Slow consumer
        2: begin
          length_range = '{50, 300};
          push_range   = '{8, 16};
          ready_range  = '{1, 3};
        end
        // Fast consumer
        3, 4: begin
          length_range = '{50, 300};
          push_range   = '{1, 16};
          ready_range  = '{12, 16};
        end
        default: begin
          length_range = '{50, 300};
          push_range   = '{0, 16};
          ready_range  = '{0, 16};
        end
      endcase

      length = random.between(length_range[0], length_range[1]);
      push   = random.between(push_range[0], push_range[1]);
      ready  = random.between(ready_range[0], ready_range[1]);
      profile(push, ready);

      // Reset in mid-traffic
      if (kind == 5) begin
        int lead  = random.between(0, 30);
        int pulse = random.between(2, 5);
        wait_cycles(lead);
        reset_pulse(pulse);
      end
      wait_cycles(length);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 200000;
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog: still running at cycle %0d", cycle);
    $error("cmd_port_tb hangs");
    $finish;
  end

  initial begin : failure_stop
    wait (failures >= MAX_FAILURES);
    @(posedge clk);
    $display("BENCH FAIL %0d failures, run stopped", failures);
    $error("cmd_port_tb failed");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed));

    reset         = 1'b1;
    reset_request = 1'b1;
    push_valid    = 1'b0;
    push_data     = 32'h0;
    cmd_ready     = 1'b0;
    profile(8, 8);
    wait_cycles(3);
    reset_request = 1'b0;
    push_forced   = 1'b1;
    wait_cycles(1);
    push_forced   = 1'b0;

    directed();
    random_segments();
    drain();

    // Every case must have been reached
    if (reset_count < 5) fail($sformatf("only %0d resets", reset_count));
    if (refusals == 0) fail("no push offered to a full FIFO");
    if (full_takes == 0) fail("no take from a full FIFO");
    if (first_pushes < reset_count) fail($sformatf("%0d of %0d resets followed by a push", first_pushes, reset_count));
    if (longest_stall < 2 * ENTRIES) fail($sformatf("longest stall %0d cycles", longest_stall));

    $display("cmd_port_tb: seed %0d, %0d cycles, %0d pushes, %0d takes, %0d refused, %0d cycles full",
             seed, cycle, pushes, takes, refusals, full_cycles);
    $display("cmd_port_tb: %0d resets dropping %0d commands, longest stall %0d cycles",
             reset_count, reset_drops, longest_stall);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("cmd_port_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
