// ---------------------------------------------------------------------------
// counter_gate_tb.sv : unit testbench of the counter clock gates
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module counter_gate_tb;

  import odu_cae_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int COUNTERS = COUNTER_LIST_PEAK;
  localparam int INDICES  = 16;
  localparam int PORTS    = PORT_COUNT;
  localparam int SEGMENTS = 80;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real clock_period;

  logic             clk;
  logic             reset;
  logic             scan_en;

  logic             sweep_end;
  logic [31:0]      sweep_cycles;
  logic             overrun;
  logic             events_invalid;
  logic [1:0]       events_applied;
  logic [PORTS-1:0] ecc_corrected;
  logic [PORTS-1:0] ecc_uncorrectable;
  logic [7:0]       ecc_address [PORTS];
  logic             backward_error;
  logic             backward_conflict;

  logic [6:0]       list_peak;
  wire              list_peak_clear;

  logic             clear;
  logic [3:0]       clear_index;
  logic [3:0]       read_index;
  wire  [31:0]      read_value;

  counter_bank dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .sweep_end         (sweep_end),
    .sweep_cycles      (sweep_cycles),
    .overrun           (overrun),
    .events_invalid    (events_invalid),
    .events_applied    (events_applied),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_address       (ecc_address),
    .backward_error    (backward_error),
    .backward_conflict (backward_conflict),
    .list_peak         (list_peak),
    .list_peak_clear   (list_peak_clear),
    .clear             (clear),
    .clear_index       (clear_index),
    .read_index        (read_index),
    .read_value        (read_value)
  );

  initial begin : clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.14;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Counter clocks
  // ---------------------------------------------------------------------------

  string counter_name [INDICES] = '{"SWEEP_LAST", "SWEEP_MAX", "SWEEP_OVERRUNS", "EVENTS_INVALID",
                                    "EVENTS_APPLIED", "ECC_CORRECTED", "ECC_UNCORRECTABLE", "ECC_FIRST",
                                    "BACKWARD_ERRORS", "BACKWARD_CONFLICTS", "LIST_PEAK",
                                    "unused", "unused", "unused", "unused", "unused"};

  // Every edge counts, glitches included, from one check to the next
  int edges [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_edges
    if (i != COUNTER_ECC_FIRST) begin : g_gated
      always @(posedge dut.g_counter[i].g_adding.u_counter_gate.gated_clk) edges[i]++;
    end
  end

  function automatic bit gated(int i);
    return i != COUNTER_ECC_FIRST;
  endfunction

  function automatic bit sweep_length(int i);
    return i == COUNTER_SWEEP_LAST || i == COUNTER_SWEEP_MAX;
  endfunction

  // ---------------------------------------------------------------------------
  // Presets
  // ---------------------------------------------------------------------------

  // Increments of at most ten a cycle never bring a 32-bit count near its
  // limit in a run, so a segment may force a count just below it and
  // release it at once. The register keeps the value until its next load.
  bit [31:0] preset_value;
  event      preset_request [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_presets
    if (i != COUNTER_ECC_FIRST) begin : g_gated
      always @(preset_request[i]) begin
        force dut.g_counter[i].g_adding.count = preset_value;
        release dut.g_counter[i].g_adding.count;
      end
    end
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

    // Quiet in a third of the segments, so that every gate sees long
    // stretches with nothing to count
    function int rate(int high);
      return chance(1, 3) ? 0 : between(1, high);
    endfunction
  endclass

  random_stream random;
  int           seed;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // ECC_FIRST may take any bank that reports an uncorrectable word in the
  // same cycle, so the model keeps every such bank and its word.
  bit [31:0]      count [COUNTERS];
  bit [3:0]       report_corrected;
  bit [3:0]       report_uncorrectable;
  bit [PORTS-1:0] report_banks;
  bit [7:0]       report_words [PORTS];
  bit             first_valid;
  bit [PORTS-1:0] first_banks;
  bit [7:0]       first_words [PORTS];
  bit             known;

  longint cycle;
  longint scan_cycles;
  longint reset_cycles;
  longint traffic_resets;
  longint change_cycles [COUNTERS];
  longint idle_cycles   [COUNTERS];
  longint open_cycles   [COUNTERS];
  longint gate_cycles   [COUNTERS];
  longint clears        [INDICES];
  longint clears_counted;
  longint saturations;
  longint presets;
  longint max_raised;
  longint max_kept;
  longint first_taken;
  longint first_retaken;

  function automatic void fail(string text);
    $display("BENCH FAIL %.3f ns cycle %0d: %s", $realtime, cycle, text);
    $error("counter_gate_tb failed");
    $finish;
  endfunction

  function automatic bit cleared(int i);
    return clear && clear_index == 4'(i);
  endfunction

  function automatic bit [3:0] ones(bit [PORTS-1:0] bits);
    bit [3:0] total = '0;
    for (int p = 0; p < PORTS; p++) total += 4'(bits[p]);
    return total;
  endfunction

  // The ECC counts add the reports registered in the cycle before
  function automatic bit [3:0] increment(int i);
    case (i)
      COUNTER_SWEEP_OVERRUNS:     return 4'(overrun);
      COUNTER_EVENTS_INVALID:     return 4'(events_invalid);
      COUNTER_EVENTS_APPLIED:     return 4'(events_applied[0]) + 4'(events_applied[1]);
      COUNTER_ECC_CORRECTED:      return report_corrected;
      COUNTER_ECC_UNCORRECTABLE:  return report_uncorrectable;
      COUNTER_BACKWARD_ERRORS:    return 4'(backward_error);
      COUNTER_BACKWARD_CONFLICTS: return 4'(backward_conflict);
      default:                    return 4'd0;
    endcase
  endfunction

  function automatic bit can_change(int i);
    if (sweep_length(i)) return reset || cleared(i) || sweep_end;
    return reset || cleared(i) || increment(i) != '0;
  endfunction

  // Model update at the edge that ends the cycle
  function automatic void update();
    bit [32:0] sum;

    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) count[i] = '0;
      report_corrected     = '0;
      report_uncorrectable = '0;
      first_valid          = 1'b0;
      known                = 1'b1;
    end else begin
      // Adding counters, where a clear keeps its own cycle's increment
      for (int i = 0; i < COUNTERS; i++) begin
        if (!gated(i) || sweep_length(i)) continue;
        sum = {1'b0, count[i]} + 33'(increment(i));
        if (cleared(i)) begin
          count[i] = 32'(increment(i));
          if (increment(i) != '0) clears_counted++;
        end else if (sum[32]) begin
          count[i] = '1;
          saturations++;
        end else begin
          count[i] = sum[31:0];
        end
      end

      // Sweep lengths
      if (sweep_end) count[COUNTER_SWEEP_LAST] = sweep_cycles;
      else if (cleared(COUNTER_SWEEP_LAST)) count[COUNTER_SWEEP_LAST] = '0;

      if (sweep_end && (cleared(COUNTER_SWEEP_MAX) || sweep_cycles > count[COUNTER_SWEEP_MAX])) begin
        count[COUNTER_SWEEP_MAX] = sweep_cycles;
        max_raised++;
      end else if (cleared(COUNTER_SWEEP_MAX)) begin
        count[COUNTER_SWEEP_MAX] = '0;
      end else if (sweep_end) begin
        max_kept++;
      end

      // First uncorrectable word since a clear
      if (cleared(COUNTER_ECC_FIRST) || !first_valid) begin
        if (report_uncorrectable != '0) begin
          if (first_valid) first_retaken++;
          first_taken++;
          first_banks = report_banks;
          first_words = report_words;
        end
        first_valid = report_uncorrectable != '0;
      end

      report_corrected     = ones(ecc_corrected);
      report_uncorrectable = ones(ecc_uncorrectable);
    end

    report_banks = ecc_uncorrectable;
    for (int p = 0; p < PORTS; p++) report_words[p] = ecc_address[p];
  endfunction

  function automatic bit [31:0] expected_read(int index, logic [31:0] value);
    int bank;

    if (index == COUNTER_LIST_PEAK) return 32'(list_peak);
    if (index > COUNTER_LIST_PEAK) return '0;
    if (index != COUNTER_ECC_FIRST) return count[index];
    if (!first_valid) return '0;

    // The bank read if it is one of the candidates, else the lowest
    bank = $isunknown(value[19:16]) ? PORTS : int'(value[19:16]);
    if (bank >= PORTS || !first_banks[bank]) begin
      bank = 0;
      while (bank < PORTS - 1 && !first_banks[bank]) bank++;
    end
    return {1'b1, 11'd0, 4'(bank), 8'd0, first_words[bank]};
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of one cycle
  // ---------------------------------------------------------------------------

  // Runs an eighth of a period after the edge that ended the cycle, with
  // that cycle's inputs still on the pins
  task automatic check_cycle();
    logic [31:0] value;

    // Counter clocks
    for (int i = 0; i < COUNTERS; i++) begin
      if (!gated(i)) continue;
      if (edges[i] > 1)
        fail($sformatf("counter %0d clock rose %0d times in one cycle", i, edges[i]));
      else if (edges[i] == 1 && !scan_en && !can_change(i))
        fail($sformatf("counter %0d clock rose in a cycle that cannot change it", i));
      else if (edges[i] == 0 && scan_en)
        fail($sformatf("counter %0d clock stopped with scan_en high", i));
      gate_cycles[i] += edges[i];
      edges[i] = 0;

      if (can_change(i)) change_cycles[i]++;
      else if (scan_en) open_cycles[i]++;
      else idle_cycles[i]++;
    end
    if (scan_en) scan_cycles++;
    if (reset) reset_cycles++;
    if (clear) clears[clear_index]++;

    if (list_peak_clear !== cleared(COUNTER_LIST_PEAK))
      fail($sformatf("list_peak_clear %b, expected %b with clear %b for counter %0d",
                     list_peak_clear, cleared(COUNTER_LIST_PEAK), clear, clear_index));

    update();

    // Every index is read back after each edge, so that a counter that
    // missed its load fails in the cycle in which it missed it.
    if (known)
      for (int index = 0; index < INDICES; index++) begin
        read_index = 4'(index);
        #0.001;
        value = read_value;
        if (value !== expected_read(index, value))
          fail($sformatf("counter %0d (%s) read %h, expected %h", index, counter_name[index], value,
                         expected_read(index, value)));
      end
  endtask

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
    sweep_end         = 1'b0;
    sweep_cycles      = '0;
    overrun           = 1'b0;
    events_invalid    = 1'b0;
    events_applied    = '0;
    ecc_corrected     = '0;
    ecc_uncorrectable = '0;
    for (int p = 0; p < PORTS; p++) ecc_address[p] = '0;
    backward_error    = 1'b0;
    backward_conflict = 1'b0;
    list_peak         = '0;
    clear             = 1'b0;
    clear_index       = '0;
    read_index        = '0;
  endtask

  // A count forced a few below the limit, from the model's side as well
  task automatic preset(int i);
    preset_value = '1 - 32'(random.between(0, 24));
    count[i]     = preset_value;
    -> preset_request[i];
    #0.001;
    presets++;
  endtask

  // Each segment draws its figures in a fixed order, so that every
  // simulator gives the same stimulus for a seed.
  task automatic random_segments();
    bit shift;
    int length;
    int reset_start;
    int reset_length;
    int sweep_rate;
    int overrun_rate;
    int invalid_rate;
    int applied_rate;
    int corrected_rate;
    int uncorrectable_rate;
    int error_rate;
    int conflict_rate;
    int clear_rate;
    int target;
    bit wide_sweeps;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      shift              = segment == 1 || random.chance(1, 8);
      length             = shift ? random.between(4, 40) : random.between(20, 200);
      reset_start        = random.chance(1, 5) ? random.between(0, length - 1) : -1;
      reset_length       = random.between(1, 3);
      sweep_rate         = random.rate(4);
      overrun_rate       = random.rate(8);
      invalid_rate       = random.rate(8);
      applied_rate       = random.rate(8);
      corrected_rate     = random.rate(3);
      uncorrectable_rate = random.rate(3);
      error_rate         = random.rate(8);
      conflict_rate      = random.rate(8);
      clear_rate         = random.between(0, 2);
      wide_sweeps        = random.chance(1, 8);
      target             = random.between(2, COUNTERS - 1);

      if (target != COUNTER_ECC_FIRST && random.chance(1, 3)) preset(target);

      for (int position = 0; position < length; position++) begin
        scan_en = shift;
        if (reset_start >= 0 && position >= reset_start && position < reset_start + reset_length) begin
          if (position == reset_start) traffic_resets++;
          reset = 1'b1;
        end else begin
          reset = 1'b0;
        end

        // Sweep lengths near a frame, now and then any 32-bit figure
        sweep_end    = random.chance(sweep_rate, 64);
        sweep_cycles = wide_sweeps ? random.next() : 32'(random.between(960, 1100));

        overrun           = random.chance(overrun_rate, 16);
        events_invalid    = random.chance(invalid_rate, 16);
        events_applied    = {random.chance(applied_rate, 16), random.chance(applied_rate, 16)};
        for (int p = 0; p < PORTS; p++) begin
          ecc_corrected[p]     = random.chance(corrected_rate, 64);
          ecc_uncorrectable[p] = random.chance(uncorrectable_rate, 64);
          ecc_address[p]       = 8'(random.next());
        end
        backward_error    = random.chance(error_rate, 16);
        backward_conflict = random.chance(conflict_rate, 16);
        list_peak         = 7'(random.next());

        clear       = random.chance(clear_rate, 16);
        clear_index = 4'(random.between(0, INDICES - 1));
        read_index  = 4'(random.between(0, INDICES - 1));

        step();
      end
    end

    scan_en = 1'b0;
    reset   = 1'b0;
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
    $error("counter_gate_tb hangs");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed));

    scan_en = 1'b0;
    reset   = 1'b1;
    idle_all();
    for (int i = 0; i < COUNTERS; i++) edges[i] = 0;

    repeat (2) step();
    reset = 1'b0;
    random_segments();
    repeat (4) step();

    // Every case on every gate must have been reached
    for (int i = 0; i < COUNTERS; i++) begin
      if (!gated(i)) continue;
      if (change_cycles[i] == 0) fail($sformatf("no cycle that can change counter %0d", i));
      if (idle_cycles[i] == 0) fail($sformatf("no idle cycle with scan_en low on counter %0d", i));
      if (open_cycles[i] == 0) fail($sformatf("no idle cycle with scan_en high on counter %0d", i));
    end
    for (int i = 0; i <= COUNTER_LIST_PEAK; i++)
      if (clears[i] == 0) fail($sformatf("no clear of counter %0d", i));
    if (traffic_resets == 0) fail("no reset in traffic");
    if (clears_counted == 0) fail("no clear with an increment in its cycle");
    if (saturations == 0) fail("no increment at the limit");
    if (max_raised == 0 || max_kept == 0) fail("SWEEP_MAX not both raised and kept at a sweep end");
    if (first_retaken == 0) fail("no ECC_FIRST record taken after a clear");

    $display("counter_gate_tb: seed %0d, %0d cycles, %0d with scan_en high, %0d with reset, %0d resets in traffic",
             seed, cycle, scan_cycles, reset_cycles, traffic_resets);
    for (int i = 0; i < COUNTERS; i++)
      if (gated(i))
        $display("counter_gate_tb: counter %0d %s, gate open in %0d cycles, %0d that can change it, %0d idle, %0d idle with scan_en high",
                 i, counter_name[i], gate_cycles[i], change_cycles[i], idle_cycles[i], open_cycles[i]);
    $display("counter_gate_tb: %0d clears, %0d with an increment, %0d presets, %0d increments at the limit",
             clears.sum(), clears_counted, presets, saturations);
    $display("counter_gate_tb: SWEEP_MAX raised %0d and kept %0d times, ECC_FIRST taken %0d times, %0d after a clear",
             max_raised, max_kept, first_taken, first_retaken);
    $display("BENCH PASS");
    $finish;
  end

endmodule
