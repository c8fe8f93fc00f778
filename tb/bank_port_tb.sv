// ---------------------------------------------------------------------------
// bank_port_tb.sv : unit testbench of the state bank port's grants
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module bank_port_tb
  import odu_cae_pkg::*;
;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int ENTRIES      = 4;
  localparam int WINDOW       = 4;
  localparam int RESULT_DELAY = 5;
  localparam int SLOT_DELAY   = 3;
  localparam int MAX_FAILURES = 20;
  localparam int SEGMENTS     = 80;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real clock_period;

  logic        clk;
  logic        reset;
  logic [7:0]  sweep_address;
  wire         sweep_allowed;
  logic        sweep_read;
  logic        sweep_result_valid;
  logic        sweep_result_write;
  logic [1:0]  sweep_result_slot;
  logic [63:0] sweep_result_code;
  logic        window_active;
  logic [7:0]  window_start;
  wire         event_open;
  logic        event_request;
  logic [7:0]  event_address;
  wire         event_grant;
  logic        event_result_valid;
  logic        event_result_write;
  logic [1:0]  event_result_slot;
  logic [63:0] event_result_code;
  wire  [1:0]  read_slot;
  wire         sram_chip_enable;
  wire         sram_write_enable;
  wire  [7:0]  sram_address;
  wire  [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  bank_port #(
    .CODE_WIDTH     (64),
    .DATA_WIDTH     (STATE_WIDTH),
    .ADDRESS_WIDTH  (8),
    .WINDOW_SIZE    (WINDOW),
    .WORD_REPAIR    (1'b0),
    .CONSUME        (1'b1),
    .INIT_CODE_EVEN (STATE_INIT_CODE),
    .INIT_CODE_ODD  (STATE_INIT_CODE)
  ) dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .init_active           (1'b0),
    .init_address          (8'd0),
    .backward_read         (1'b0),
    .backward_address      (8'd0),
    .sweep_address         (sweep_address),
    .sweep_correction_only (1'b0),
    .sweep_allowed         (sweep_allowed),
    .sweep_read            (sweep_read),
    .sweep_result_valid    (sweep_result_valid),
    .sweep_result_write    (sweep_result_write),
    .sweep_result_slot     (sweep_result_slot),
    .sweep_result_code     (sweep_result_code),
    .window_active         (window_active),
    .window_start          (window_start),
    .event_open            (event_open),
    .event_request         (event_request),
    .event_address         (event_address),
    .event_grant           (event_grant),
    .event_result_valid    (event_result_valid),
    .event_result_write    (event_result_write),
    .event_result_slot     (event_result_slot),
    .event_result_code     (event_result_code),
    .indirect_request      (1'b0),
    .indirect_write        (1'b0),
    .indirect_decoded      (1'b0),
    .indirect_address      (8'd0),
    .indirect_code         (64'd0),
    .indirect_grant        (),
    .read_code             (),
    .read_data             (),
    .read_corrected        (),
    .read_uncorrectable    (),
    .read_slot             (read_slot),
    .read_consumed         (),
    .ecc_corrected         (),
    .ecc_uncorrectable     (),
    .ecc_address           (),
    .sram_chip_enable      (sram_chip_enable),
    .sram_write_enable     (sram_write_enable),
    .sram_address          (sram_address),
    .sram_write_data       (sram_write_data),
    .sram_read_data        (sram_read_data)
  );

  // State SRAM, every word a clean code word
  logic [63:0] memory [256];

  initial
    for (int i = 0; i < 256; i++) memory[i] = STATE_INIT_CODE;

  always @(posedge clk)
    if (sram_chip_enable) begin
      if (sram_write_enable) memory[sram_address] <= sram_write_data;
      else sram_read_data <= memory[sram_address];
    end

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
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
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

  // One buffer entry, taken by a lane or event read at its grant
  typedef struct {
    bit [7:0]  address;
    longint    read_cycle;
    bit        from_event;
    int        slot;
    bit        waiting;
    bit [63:0] code;
    int        free_at_grant;
  } entry_t;

  typedef enum {ACCESS_NONE, ACCESS_SWEEP, ACCESS_DRAIN, ACCESS_EVENT} access_t;

  random_stream random;
  int           seed;

  longint       cycle;
  event         cycle_done;
  int           failures;

  // Stimulus profile, set by the sequence and applied by the driver
  int           read_chance;
  int           event_chance;
  int           write_chance;
  int           near_chance;
  bit           read_forced;
  bit           event_forced;
  bit [7:0]     event_forced_address;
  bit           write_forced;
  bit           directed_mode;
  bit           read_wanted;
  bit           reset_request;
  bit           event_taken;
  bit           lane_advance;
  bit           lane_jump;
  bit [7:0]     lane_start;
  bit           window_next;
  bit [7:0]     window_start_next;

  // Model of the buffer and of the access at the last edge
  entry_t       entries [$];
  access_t      last_access;
  bit [7:0]     last_address;
  bit           expected_open;
  bit           reset_seen;

  // Settled view of the current cycle
  int           result_index;
  bit           result_now;
  int           free_now;
  int           free_room;
  bit           waiting_now;
  bit           granted_now;

  // Tallies
  longint       reads;
  longint       grants;
  longint       drains;
  longint       slot0_pair_grants;
  longint       room_refusals;
  longint       release_grants;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Model queries
  // ---------------------------------------------------------------------------

  function automatic bit word_held(bit [7:0] address);
    foreach (entries[i])
      if (entries[i].address == address) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_window(bit [7:0] address);
    return window_active && address >= window_start && int'(address) < int'(window_start) + WINDOW;
  endfunction

  function automatic int find_result();
    foreach (entries[i])
      if (!entries[i].waiting && entries[i].read_cycle + RESULT_DELAY == cycle) return i;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM access of the last edge and slot reports
  // ---------------------------------------------------------------------------

  // The port registers its SRAM inputs, so the access granted in a cycle
  // shows at the pins in the next one. A drain is matched to its entry
  // here, before the checks of the cycle.
  function automatic void check_access();
    int drained = -1;

    case (last_access)
      ACCESS_NONE:
        if (sram_chip_enable !== 1'b0)
          fail($sformatf("SRAM enabled (write %b, word %02h) after a cycle with nothing to grant",
                         sram_write_enable, sram_address));
      ACCESS_SWEEP, ACCESS_EVENT:
        if (sram_chip_enable !== 1'b1 || sram_write_enable !== 1'b0 || sram_address !== last_address)
          fail($sformatf("%s read of word %02h shows as enable %b, write %b, word %02h at the SRAM",
                         last_access == ACCESS_SWEEP ? "lane" : "event", last_address,
                         sram_chip_enable, sram_write_enable, sram_address));
      ACCESS_DRAIN: begin
        foreach (entries[i])
          if (drained < 0 && entries[i].waiting && entries[i].address == sram_address
              && entries[i].code == sram_write_data)
            drained = i;
        if (sram_chip_enable !== 1'b1 || sram_write_enable !== 1'b1 || drained < 0)
          fail($sformatf("no waiting write-back at the SRAM (enable %b, write %b, word %02h, data %016h)",
                         sram_chip_enable, sram_write_enable, sram_address, sram_write_data));
        if (drained >= 0) begin
          entries.delete(drained);
          drains++;
        end else begin
          foreach (entries[i])
            if (drained < 0 && entries[i].waiting) drained = i;
          if (drained >= 0) entries.delete(drained);
        end
      end
    endcase
  endfunction

  // Each read reports its entry three cycles after its grant, and the
  // entry must not be one that the model holds for another read.
  function automatic void take_slots();
    foreach (entries[i])
      if (entries[i].read_cycle + SLOT_DELAY == cycle) begin
        if ($isunknown(read_slot)) begin
          fail($sformatf("read_slot is %b for the read of word %02h", read_slot, entries[i].address));
          entries[i].slot = 0;
        end else begin
          entries[i].slot = int'(read_slot);
        end
        foreach (entries[j])
          if (j != i && entries[j].slot == entries[i].slot)
            fail($sformatf("read of word %02h given entry %0d, which holds word %02h",
                           entries[i].address, entries[i].slot, entries[j].address));
        if (entries[i].from_event && entries[i].free_at_grant == 2 && entries[i].slot == 0)
          slot0_pair_grants++;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  function automatic void drive();
    bit       read_draw  = random.chance(read_chance, 16);
    bit       event_draw = random.chance(event_chance, 16);
    bit       write_draw = random.chance(write_chance, 16);
    bit       near_draw  = random.chance(near_chance, 16);
    bit [7:0] offset     = 8'(random.between(0, 2 * WINDOW + 2));
    bit [7:0] far        = 8'(random.next());
    bit [63:0] code;

    code[63:32] = random.next();
    code[31:0]  = random.next();
    reset       = reset_request;
    if (lane_advance) sweep_address++;
    if (lane_jump) sweep_address = lane_start;
    lane_advance  = 1'b0;
    lane_jump     = 1'b0;
    window_active = window_next;
    window_start  = window_start_next;
    read_wanted = read_forced || (!directed_mode && read_draw);

    // Result of a read five cycles back, on the port of its owner
    sweep_result_valid = 1'b0;
    sweep_result_write = 1'b0;
    sweep_result_slot  = 2'd0;
    sweep_result_code  = '0;
    event_result_valid = 1'b0;
    event_result_write = 1'b0;
    event_result_slot  = 2'd0;
    event_result_code  = '0;
    result_index       = find_result();
    result_now         = result_index >= 0;
    if (result_now) begin
      bit write = directed_mode ? write_forced : write_draw;
      if (entries[result_index].from_event) begin
        event_result_valid = 1'b1;
        event_result_write = write;
        event_result_slot  = 2'(entries[result_index].slot);
        event_result_code  = code;
      end else begin
        sweep_result_valid = 1'b1;
        sweep_result_write = write;
        sweep_result_slot  = 2'(entries[result_index].slot);
        sweep_result_code  = code;
      end
    end

    // Events go near the lane's word or anywhere
    if (directed_mode) begin
      event_request = event_forced;
      event_address = event_forced_address;
    end else if (!event_request || event_taken) begin
      event_request = event_draw;
      event_address = near_draw ? sweep_address + offset - 8'(WINDOW) : far;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one cycle, on settled inputs
  // ---------------------------------------------------------------------------

  // An event read is granted exactly when no higher access takes the SRAM,
  // no write-back waits, two entries are free and its word is neither held
  // nor in the window. An entry whose result brings no change is free in
  // its result cycle, and a result with a change waits from that cycle on.
  function automatic void check_cycle();
    bit result_write = sweep_result_valid ? sweep_result_write : event_result_write;
    bit expect_allowed;
    bit expect_grant;
    bit room;

    if (!reset_seen || reset) return;

    free_now    = ENTRIES - entries.size();
    free_room   = free_now + int'(result_now && !result_write);
    waiting_now = result_now && result_write;
    foreach (entries[i])
      if (entries[i].waiting) waiting_now = 1'b1;
    room = !waiting_now && free_room >= 2;

    if (event_open !== expected_open)
      fail($sformatf("event_open is %b, expected %b from the entries of the cycle before", event_open, expected_open));

    expect_allowed = free_now >= 1 && !word_held(sweep_address);
    if (sweep_allowed !== expect_allowed)
      fail($sformatf("sweep_allowed is %b for word %02h with %0d of %0d entries free%s", sweep_allowed,
                     sweep_address, free_now, ENTRIES, word_held(sweep_address) ? " and the word held" : ""));

    expect_grant = event_request && !sweep_read && room
                && !word_held(event_address) && !in_window(event_address);
    if (event_grant !== expect_grant) begin
      if (expect_grant)
        fail($sformatf("event read of word %02h refused with %0d of %0d entries free and no write-back waiting",
                       event_address, free_room, ENTRIES));
      else
        fail($sformatf("event read of word %02h granted with %0d of %0d entries free, write-back waiting %b, lane read %b, held %b, in window %b",
                       event_address, free_room, ENTRIES, waiting_now, sweep_read,
                       word_held(event_address), in_window(event_address)));
    end

    if (event_request && !sweep_read && !waiting_now && free_room < 2) room_refusals++;
    granted_now = event_grant === 1'b1;
    if (granted_now && free_now < 2) release_grants++;
  endfunction

  // ---------------------------------------------------------------------------
  // Model update at the edge
  // ---------------------------------------------------------------------------

  function automatic void commit();
    bit result_write = sweep_result_valid ? sweep_result_write : event_result_write;

    if (reset) begin
      entries.delete();
      last_access   = ACCESS_NONE;
      expected_open = 1'b0;
      event_taken   = 1'b0;
      reset_seen    = 1'b1;
      return;
    end

    expected_open = !waiting_now && free_room >= 2;
    event_taken   = granted_now;

    if (result_now) begin
      if (result_write) begin
        entries[result_index].waiting = 1'b1;
        entries[result_index].code    = sweep_result_valid ? sweep_result_code : event_result_code;
      end else begin
        entries.delete(result_index);
      end
    end

    // The pins show the grant that the port made, so the model follows it
    // even after a failed check.
    last_access = ACCESS_NONE;
    if (sweep_read) begin
      last_access  = ACCESS_SWEEP;
      last_address = sweep_address;
      entries.push_back('{sweep_address, cycle, 1'b0, -1, 1'b0, 64'd0, free_now});
      reads++;
      lane_advance = 1'b1;
    end else if (waiting_now) begin
      last_access = ACCESS_DRAIN;
    end else if (granted_now) begin
      last_access  = ACCESS_EVENT;
      last_address = event_address;
      entries.push_back('{event_address, cycle, 1'b1, -1, 1'b0, 64'd0, free_now});
      grants++;
    end
  endfunction

  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      if (reset_seen && !reset_request) begin
        check_access();
        take_slots();
      end
      drive();
      #(clock_period / 8.0);
      sweep_read = read_wanted && sweep_allowed === 1'b1;
      #(clock_period / 8.0);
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

  task automatic profile(int read, int events, int write, int near);
    read_chance  = read;
    event_chance = events;
    write_chance = write;
    near_chance  = near;
  endtask

  task automatic settle();
    directed_mode = 1'b1;
    read_forced   = 1'b0;
    event_forced  = 1'b0;
    write_forced  = 1'b0;
    while (entries.size() != 0) wait_cycles(1);
    wait_cycles(2);
  endtask

  // The lane's next word, taken at the next falling edge
  task automatic lane_from(bit [7:0] address);
    lane_start = address;
    lane_jump  = 1'b1;
  endtask

  // Lane reads at the given offsets from now, each result without change,
  // and one event request at offset at
  task automatic lane_pattern(int offsets [$], int at, bit [7:0] address);
    int last = at;
    foreach (offsets[i]) if (offsets[i] > last) last = offsets[i];
    for (int step = 0; step <= last; step++) begin
      read_forced          = step inside {offsets};
      event_forced         = step == at;
      event_forced_address = address;
      wait_cycles(1);
    end
    read_forced  = 1'b0;
    event_forced = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic directed();
    // Entries 0 and 3 free: lane reads at 0, 3 and 4, the first result
    // frees its entry at 5, and the event comes at 6 with no result due
    settle();
    lane_from(8'h10);
    lane_pattern('{0, 3, 4}, 6, 8'h40);
    settle();

    // Entries 0 and 1 free: reads at 0, 1, 4 and 5
    lane_from(8'h20);
    lane_pattern('{0, 1, 4, 5}, 7, 8'h48);
    settle();

    // One entry free and one freed in the event's cycle
    lane_from(8'h30);
    lane_pattern('{0, 1, 2}, 5, 8'h50);
    settle();

    // One entry free and none freed: refused
    lane_from(8'h60);
    lane_pattern('{0, 1, 2}, 4, 8'h70);
    settle();

    // The lane's rhythm of a walk without changes, an event asked in
    // every cycle between its reads
    lane_from(8'h80);
    for (int step = 0; step < 60; step++) begin
      read_forced          = step % 2 == 0;
      event_forced         = 1'b1;
      event_forced_address = 8'(8'hc0 + step);
      wait_cycles(1);
    end
    read_forced  = 1'b0;
    event_forced = 1'b0;
    settle();
    directed_mode = 1'b0;
  endtask

  // Each segment draws its figures in a fixed order, so that every
  // simulator gives the same stimulus for a seed.
  task automatic random_segments();
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      int kind   = random.between(0, 5);
      int length = random.between(40, 300);
      int read   = random.between(0, 16);
      int events = random.between(0, 16);
      int write  = random.between(0, 16);
      int near   = random.between(0, 16);

      case (kind)
        // Walk without changes, events between the reads
        0: profile(8, 16, 0, 4);
        // Every word written back
        1: profile(8, 12, 16, 4);
        // Events near the lane's word
        2: profile(4 + read / 2, 12, write, 14);
        default: profile(read, events, write, near);
      endcase

      window_next       = random.chance(1, 2);
      window_start_next = 8'(random.between(0, 252));
      wait_cycles(length);
    end
    profile(0, 0, 0, 0);
    window_next = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 200000;
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog: still running at cycle %0d", cycle);
    $error("bank_port_tb hangs");
    $finish;
  end

  initial begin : failure_stop
    wait (failures >= MAX_FAILURES);
    @(posedge clk);
    $display("BENCH FAIL %0d failures, run stopped", failures);
    $error("bank_port_tb failed");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed));

    reset              = 1'b1;
    reset_request      = 1'b1;
    sweep_address      = 8'd0;
    sweep_read         = 1'b0;
    sweep_result_valid = 1'b0;
    event_request      = 1'b0;
    event_address      = 8'd0;
    event_result_valid = 1'b0;
    window_active      = 1'b0;
    window_start       = 8'd0;
    directed_mode      = 1'b1;
    profile(0, 0, 0, 0);
    wait_cycles(3);
    reset_request = 1'b0;

    directed();
    random_segments();
    settle();

    // Every case must have been reached
    if (slot0_pair_grants < 2) fail($sformatf("only %0d event grants with entry 0 and one other free", slot0_pair_grants));
    if (release_grants == 0) fail("no event granted on an entry freed in its own cycle");
    if (room_refusals == 0) fail("no event refused for want of two free entries");

    $display("bank_port_tb: seed %0d, %0d cycles, %0d lane reads, %0d event reads, %0d write-backs",
             seed, cycle, reads, grants, drains);
    $display("bank_port_tb: %0d events granted with entry 0 and one other free, %0d on an entry freed in the cycle, %0d refused for room",
             slot0_pair_grants, release_grants, room_refusals);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("bank_port_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
