// ---------------------------------------------------------------------------
// odu_cae_tb.sv : self-checking top-level testbench of odu_cae
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module odu_cae_tb;

  import odu_cae_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and limits
  // ---------------------------------------------------------------------------

  localparam bit [11:0] ADDRESS_ID         = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS     = 12'h004;
  localparam bit [11:0] ADDRESS_IND_CMD    = 12'h010;
  localparam bit [11:0] ADDRESS_IND_WDATA0 = 12'h014;
  localparam bit [11:0] ADDRESS_IND_WDATA1 = 12'h018;
  localparam bit [11:0] ADDRESS_IND_RDATA0 = 12'h01C;
  localparam bit [11:0] ADDRESS_IND_RDATA1 = 12'h020;
  localparam bit [11:0] ADDRESS_IND_STATUS = 12'h024;
  localparam bit [31:0] ID_VALUE           = 32'h0CAE_0100;

  localparam int BACKWARD_RATE    = 128;
  localparam int SRAM_RATE        = 64;
  localparam int SRAM_COUNT       = 6;
  localparam int HOLD_ALLOWANCE   = 8;
  localparam int INTAKE_BURST     = 4;
  localparam int INTAKE_SPACING   = 12;
  localparam int QUEUE_DEPTH      = 64;
  localparam int INTAKE_DEPTH     = 8;
  localparam int INTAKE_RATE      = 12;
  localparam int INIT_CYCLES      = 256;
  localparam int INIT_SURE        = 250;
  localparam int INIT_DONE        = 270;
  localparam int MAX_FAILURES     = 40;
  localparam int TOGGLE_OFFSET    = 600;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real clock_period;
  real apb_period;

  logic        clk;
  logic        rst_n;
  logic        apb_pclk;
  logic        apb_presetn;

  logic        intake_valid [4];
  logic [63:0] intake_data  [4];
  wire         intake_ready [4];
  wire         cmd_valid    [2];
  logic        cmd_ready    [2];
  wire  [31:0] cmd_data     [2];

  logic        bwd_req_valid;
  logic [11:0] bwd_req_odu;
  wire         bwd_rsp_valid;
  wire  [11:0] bwd_rsp_odu;
  wire  [3:0]  bwd_rsp_bdi;
  wire  [15:0] bwd_rsp_bei;
  wire         bwd_rsp_err;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  odu_cae dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .intake0_valid (intake_valid[0]),
    .intake0_ready (intake_ready[0]),
    .intake0_data  (intake_data[0]),
    .intake1_valid (intake_valid[1]),
    .intake1_ready (intake_ready[1]),
    .intake1_data  (intake_data[1]),
    .intake2_valid (intake_valid[2]),
    .intake2_ready (intake_ready[2]),
    .intake2_data  (intake_data[2]),
    .intake3_valid (intake_valid[3]),
    .intake3_ready (intake_ready[3]),
    .intake3_data  (intake_data[3]),
    .cmd0_valid    (cmd_valid[0]),
    .cmd0_ready    (cmd_ready[0]),
    .cmd0_data     (cmd_data[0]),
    .cmd1_valid    (cmd_valid[1]),
    .cmd1_ready    (cmd_ready[1]),
    .cmd1_data     (cmd_data[1]),
    .bwd_req_valid (bwd_req_valid),
    .bwd_req_odu   (bwd_req_odu),
    .bwd_rsp_valid (bwd_rsp_valid),
    .bwd_rsp_odu   (bwd_rsp_odu),
    .bwd_rsp_bdi   (bwd_rsp_bdi),
    .bwd_rsp_bei   (bwd_rsp_bei),
    .bwd_rsp_err   (bwd_rsp_err),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin : core_clock
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.14;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin : apb_clock
    apb_pclk = 1'b0;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 5.0;
    #0.7;
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    longint    due;
    bit [63:0] word;
  } timed_event_t;

  typedef struct {
    bit        valid;
    bit [11:0] odu;
    int        kind;
    longint    sampled;
  } request_record_t;

  typedef struct {
    int        result;
    bit [63:0] data;
    longint    started;
    longint    finished;
  } access_t;

  typedef struct {
    int        operation;
    int        space;
    bit [11:0] target;
    bit [25:0] data;
  } probe_t;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] value;
    bit        error;
    bit [31:0] expected;
  } rule_t;

  localparam int REQUEST_ABSENT = 0;
  localparam int REQUEST_INIT   = 1;
  localparam int REQUEST_EITHER = 2;
  localparam int REQUEST_NORMAL = 3;

  odu_cae_model model;
  random_source random;
  random_source cycle_random;
  random_source apb_random;
  string        test_name;
  longint       seed;

  int           failures;
  int           model_reported;
  bit           finished_run;

  // Core domain
  longint       cycle;
  int           reset_low;
  int           reset_high;
  int           reset_last_low;
  bit           gated;
  bit           alive;
  bit           reset_acted;
  longint       reset_fall_edge;
  int           commands_held_at_reset;
  int           responses_at_reset;

  // APB domain
  int           apb_low;
  int           apb_high;
  int           apb_last_low;
  bit           apb_gated;
  bit           apb_alive;
  bit           apb_alive_before;
  bit           apb_scan_reset;
  bit [31:0]    wdata_shadow [2];
  bit           wdata_known;

  // Intake
  bit [63:0]    intake_queue [4][$];
  bit [63:0]    intake_pending [4][$];
  int           intake_favoured;
  int           intake_turn;
  int           intake_streak [4];
  int           intake_streak_peak [4];
  timed_event_t scheduled [$];
  int           intake_credit;
  bit           intake_limited;
  bit           intake_ready_checked;
  int           intake_ready_drops;
  longint       events_offered;
  int           intake_load;
  int           intake_load_peak;
  bit           intake_load_checked;
  bit           intake_overloaded;
  int           intake_overloads;

  // Commands
  bit           cmd_hold [2];
  bit           cmd_waiting [2];
  bit [31:0]    cmd_held [2];
  longint       cmd_count [2];
  longint       arrival_offset [ODU_COUNT];

  // Backward port
  bit [11:0]       bwd_queue [$];
  longint          bwd_timed_at [$];
  bit [11:0]       bwd_timed_odu [$];
  bit [11:0]       bwd_issued_odu [$];
  longint          bwd_issued_edge [$];
  bit              backward_rules_kept;
  request_record_t request_ring [8];
  longint          bwd_window [$];
  longint          bwd_outstanding_edge [$];
  bit [11:0]       bwd_outstanding_odu [$];
  bit              backward_hold_on;
  bit [11:0]       backward_hold_odu;
  int              backward_latency_max;
  longint          backward_responses;
  longint          backward_errors_seen;
  bit              backward_load_checked;
  int              backward_overloads;
  longint          sram_window [8][$];
  request_record_t own_requests [$];
  int              expected_ids [$];
  int              expected_bei [$];
  int              expected_at [longint];

  // Background stimulus
  bit           workload_on;
  bit           backward_on;
  int           backward_numerator;
  int           backward_denominator;
  bit           backward_valid_only;
  bit           backpressure_on;
  int           hold_left [2];
  longint       hold_window [2][$];
  bit           toggle_on;
  bit           toggle_value;
  bit           apb_background_on;
  bit           apb_background_busy;
  bit           apb_background_writes;
  int           lo_provisioned;

  // Bursts of the worst run
  int           burst_list [8][$];
  bit           burst_taken [ODU_COUNT];
  longint       burst_responses;
  longint       burst_consumes;
  bit           burst_counting;

  // BEI tally of the directed runs
  bit           tally_on [ODU_COUNT];
  int           tally_applied [ODU_COUNT][4];
  int           tally_returned [ODU_COUNT][4];
  int           bei_expected [ODU_COUNT];
  bit           first_read_due [ODU_COUNT];
  bit [15:0]    bei_seen [ODU_COUNT];
  bit           bei_used [ODU_COUNT];
  int           delayed_reads;

  // Hold run
  bit           hold_feed_on;
  bit           hold_reads_on;
  bit           hold_lo_reads_on;
  int           hold_port;
  int           hold_first_frame;
  int           hold_lo_start;
  int           hold_mo_pool [$];
  int           hold_lo_pool [$];
  int           hold_mo_turn;
  int           hold_mo_share;
  int           hold_lo_turn;
  int           hold_mo_read_turn;
  int           hold_lo_read_turn;
  bit           hold_tracking;
  bit           hold_watching;
  bit           hold_watch_busy;
  longint       hold_accepted [$];
  longint       hold_base;
  int           hold_reads;
  longint       event_wait_max;
  int           queue_free_min;
  bit           capacity_counting;
  int           capacity_accepted [4];
  longint       capacity_fell [4];
  longint       capacity_rose [4];
  int           capacity_early [4];
  longint       capacity_init_end;

  // Figures
  longint       sweep_max_seen;
  bit           in_rate;
  bit           not_ready_tolerated;
  bit           verbose;
  longint       workload_start_ns;
  longint       workload_end_ns;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void report_model();
    while (model_reported < model.failure_text.size()) begin
      failures++;
      if (failures <= MAX_FAILURES)
        $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, model.failure_text[model_reported]);
      model_reported++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  // Intake port of each ODU
  function automatic int port_of(int id);
    return (id ^ (id >> 2) ^ (id >> 5)) & 3;
  endfunction

  // Each process draws from its own source, so that a run repeats in any
  // simulator whatever order it gives processes woken by one edge.
  function automatic random_source source_of(random_source source);
    return (source == null) ? random : source;
  endfunction

  function automatic bit [63:0] defect_event(int id, bit [20:0] mask, bit [20:0] values,
                                             random_source source = null);
    bit [5:0] ignored = 6'(source_of(source).next());
    return {4'd0, id_reference(id), ignored, mask, values};
  endfunction

  function automatic bit [63:0] bip_event(int id, bit [3:0] levels, bit [15:0] counts,
                                          random_source source = null);
    bit [27:0] ignored = 28'(source_of(source).next());
    return {4'd1, id_reference(id), ignored, levels, counts};
  endfunction

  function automatic bit [63:0] random_event(int id, random_source source = null);
    random_source draw = source_of(source);
    if (draw.chance(1, 4)) return bip_event(id, 4'(draw.next() | 1), 16'(draw.next()), draw);
    begin
      bit [20:0] mask = '0;
      bit [20:0] values = '0;
      int        count = 1 + draw.below(2);
      for (int pick = 0; pick < count; pick++) begin
        int position = draw.chance(1, 16) ? 20 : draw.below(20);
        mask[position] = 1'b1;
        values[position] = draw.chance(1, 3);
      end
      return defect_event(id, mask, values, draw);
    end
  endfunction

  function automatic int random_id(random_source source = null);
    random_source draw = source_of(source);
    int pick = draw.below(100);
    if (pick < 2)  return draw.below(HO_COUNT);
    if (pick < 12) return MO_BASE + draw.below(MO_COUNT);
    return LO_BASE + draw.below(LO_COUNT);
  endfunction

  function automatic int random_id_on_port(int port, random_source source = null);
    int id;
    do id = random_id(source); while (port_of(id) != port);
    return id;
  endfunction

  function automatic int event_port(bit [63:0] word);
    int id = reference_id(word[59:48]);
    return (id >= 0) ? port_of(id) : int'(word[49:48]);
  endfunction

  function automatic void send_now(bit [63:0] word, int port = -1);
    if (port < 0) port = event_port(word);
    intake_queue[port].push_back(word);
  endfunction

  function automatic void schedule(longint due, bit [63:0] word);
    timed_event_t entry;
    int position = scheduled.size();
    entry.due  = due;
    entry.word = word;
    while (position > 0 && scheduled[position - 1].due > due) position--;
    scheduled.insert(position, entry);
  endfunction

  function automatic longint frame_mark(int number);
    return model.sweep_mark(number);
  endfunction

  function automatic int frame_now();
    if (cycle < model.phase) return -1;
    return int'((cycle - model.phase) / FRAME_CYCLES);
  endfunction

  function automatic int frame_offset();
    longint offset = (cycle - model.phase) % FRAME_CYCLES;
    if (offset < 0) offset += FRAME_CYCLES;
    return int'(offset);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint moment);
    while (cycle < moment) @(posedge clk);
  endtask

  task automatic wait_offset(int offset);
    @(posedge clk);
    while (frame_offset() != offset) @(posedge clk);
  endtask

  task automatic wait_frames(int count);
    wait_cycles(count * FRAME_CYCLES);
  endtask

  // Requests queued or on the pins and not yet sampled
  function automatic int requests_ahead(int sram = -2);
    int ahead = 0;
    foreach (bwd_queue[index]) if (sram == -2 || sram_of(reference_id(bwd_queue[index])) == sram) ahead++;
    foreach (bwd_issued_edge[index])
      if (bwd_issued_edge[index] > cycle && (sram == -2 || sram_of(reference_id(bwd_issued_odu[index])) == sram))
        ahead++;
    return ahead;
  endfunction

  function automatic int backward_room();
    while (bwd_window.size() > 0 && bwd_window[0] <= cycle - FRAME_CYCLES) void'(bwd_window.pop_front());
    return BACKWARD_RATE - bwd_window.size() - requests_ahead();
  endfunction

  // State word SRAM of an MO or LO ODU, -1 for HO ODUs and invalid ones
  function automatic int sram_of(int id);
    if (id < 0 || id_level(id) == LEVEL_HO) return -1;
    if (id_level(id) == LEVEL_LO) return id_index(id) % 4;
    return 4 + id_index(id) % 2;
  endfunction

  function automatic int sram_room(int id);
    int sram = sram_of(id);
    if (sram < 0) return SRAM_RATE;
    while (sram_window[sram].size() > 0 && sram_window[sram][0] <= cycle - FRAME_CYCLES)
      void'(sram_window[sram].pop_front());
    return SRAM_RATE - sram_window[sram].size() - requests_ahead(sram);
  endfunction

  // The request that would go out just before a new one, and whether a new
  // request for ODU id would break a spacing rule against the queue or the
  // requests of the last 8 cycles
  function automatic bit request_breaks_rule(int id);
    bit [11:0] neighbour;
    bit        has_neighbour = 1'b0;
    foreach (bwd_queue[index]) if (reference_id(bwd_queue[index]) == id) return 1'b1;
    foreach (bwd_issued_odu[index]) if (reference_id(bwd_issued_odu[index]) == id) return 1'b1;
    if (bwd_queue.size() > 0) begin
      neighbour = bwd_queue[bwd_queue.size() - 1];
      has_neighbour = 1'b1;
    end else if (bwd_issued_odu.size() > 0 && bwd_issued_edge[bwd_issued_edge.size() - 1] >= cycle) begin
      neighbour = bwd_issued_odu[bwd_issued_odu.size() - 1];
      has_neighbour = 1'b1;
    end
    return has_neighbour && reference_id(neighbour) >= 0 && same_sram(reference_id(neighbour), id);
  endfunction

  // A request as soon as the rate, the share of its SRAM and both spacing
  // rules leave room for it
  task automatic request_backward(bit [11:0] odu);
    int id = reference_id(odu);
    while (backward_room() <= 0 || (id >= 0 && (sram_room(id) <= 0 || request_breaks_rule(id)))) @(posedge clk);
    bwd_queue.push_back(odu);
  endtask

  function automatic bit [11:0] random_backward_odu(output bit found);
    found = 1'b1;
    if (!backward_valid_only && cycle_random.chance(1, 32)) begin
      bit [11:0] odu = 12'(cycle_random.next());
      int        id  = reference_id(odu);
      if (id < 0 || !backward_rules_kept || (!request_breaks_rule(id) && sram_room(id) > 0)) return odu;
    end
    for (int attempt = 0; attempt < 16; attempt++) begin
      int id = random_id(cycle_random);
      if (!backward_rules_kept || (!request_breaks_rule(id) && sram_room(id) > 0)) return id_reference(id);
    end
    found = 1'b0;
    return 12'h0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core domain: monitors, drivers and background stimulus
  // ---------------------------------------------------------------------------

  function automatic void track_core_reset();
    cycle++;
    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
      if (reset_low == 1) reset_fall_edge = cycle;
    end else begin
      if (reset_high == 0) reset_last_low = reset_low;
      reset_high++;
      reset_low = 0;
    end

    // The two-flop reset synchronizer gates the outputs from the third edge
    // of rst_n low to the second edge after its release.
    gated = (!rst_n && reset_low >= 3) || (rst_n && reset_high <= 2 && reset_last_low >= 3);
    alive = rst_n && reset_high >= 3 && reset_last_low >= 3;

    if (!rst_n && reset_low == 3) begin
      reset_acted = 1'b1;
      model.core_reset_begin(cycle);
      bwd_outstanding_edge.delete();
      bwd_outstanding_odu.delete();
      for (int port = 0; port < 2; port++) cmd_waiting[port] = 1'b0;
    end
  endfunction

  function automatic void check_gating();
    if (!gated) return;
    for (int port = 0; port < 4; port++)
      if (intake_ready[port] !== 1'b0) fail($sformatf("intake%0d_ready is %b while the core is in reset", port, intake_ready[port]));
    for (int port = 0; port < 2; port++)
      if (cmd_valid[port] !== 1'b0) fail($sformatf("cmd%0d_valid is %b while the core is in reset", port, cmd_valid[port]));
    if (bwd_rsp_valid !== 1'b0) fail($sformatf("bwd_rsp_valid is %b while the core is in reset", bwd_rsp_valid));
  endfunction

  function automatic void check_unknown();
    if (!alive) return;
    for (int port = 0; port < 4; port++)
      if ($isunknown(intake_ready[port])) fail($sformatf("intake%0d_ready is unknown", port));
    for (int port = 0; port < 2; port++) begin
      if ($isunknown(cmd_valid[port])) fail($sformatf("cmd%0d_valid is unknown", port));
      if (cmd_valid[port] === 1'b1 && $isunknown(cmd_data[port])) fail($sformatf("cmd%0d_data is unknown", port));
    end
    if ($isunknown(bwd_rsp_valid)) fail("bwd_rsp_valid is unknown");
    if (bwd_rsp_valid === 1'b1 && $isunknown({bwd_rsp_odu, bwd_rsp_bdi, bwd_rsp_bei, bwd_rsp_err}))
      fail("backward response data is unknown");
  endfunction

  // Load of the intake rule, in twelfths of an event: the most that any
  // window ending now carried beyond one event every 12 cycles over the
  // four ports. A window of W cycles with N events keeps the rule
  // N <= W / 12 + INTAKE_DEPTH exactly when this stays at or below
  // 12 * INTAKE_DEPTH. The windows count from the end of the last core reset.
  localparam int INTAKE_ALLOWANCE = INTAKE_RATE * INTAKE_DEPTH;

  function automatic int load_after(int load, int events);
    return (load > 0 ? load : 0) + INTAKE_RATE * events - 1;
  endfunction

  function automatic void track_intake_load(bit taken [4]);
    int count = 0;
    bit over;
    for (int port = 0; port < 4; port++) begin
      count += taken[port];
      intake_streak[port] = taken[port] ? intake_streak[port] + 1 : 0;
      if (intake_streak[port] > intake_streak_peak[port]) intake_streak_peak[port] = intake_streak[port];
    end
    intake_load = gated ? 0 : load_after(intake_load, count);
    if (intake_load > intake_load_peak) intake_load_peak = intake_load;
    over = intake_load > INTAKE_ALLOWANCE;

    if (over && (intake_ready_checked || intake_load_checked) && !intake_overloaded) begin
      intake_overloads++;
      if (intake_overloads <= 4)
        fail($sformatf("bench: intake load above the stated rate, %0d of %0d twelfths over the four ports",
                       intake_load, INTAKE_ALLOWANCE));
    end
    intake_overloaded = over;
  endfunction

  function automatic void monitor_intake();
    bit taken [4];
    for (int port = 0; port < 4; port++) begin
      taken[port] = intake_valid[port] && intake_ready[port] === 1'b1;
      if (taken[port]) begin
        int id = reference_id(intake_data[port][59:48]);
        bit valid = model.event_accepted(intake_data[port], cycle);
        if (valid && tally_on[id] && intake_data[port][63:60] == 4'd1)
          for (int level = 0; level < 4; level++)
            if (intake_data[port][16 + level]) tally_applied[id][level] += int'(intake_data[port][4 * level +: 4]);
        if (valid && hold_tracking) hold_accepted.push_back(cycle);
        void'(intake_queue[port].pop_front());
        events_offered++;
      end
      if (capacity_counting) begin
        if (capacity_fell[port] < 0) begin
          if (taken[port]) capacity_accepted[port]++;
          else if (intake_valid[port] && intake_ready[port] !== 1'b1 && capacity_accepted[port] > 0)
            capacity_fell[port] = cycle;
        end else if (capacity_rose[port] < 0 && intake_ready[port] === 1'b1) begin
          capacity_rose[port] = cycle;
          if (cycle <= capacity_init_end) capacity_early[port]++;
        end
      end
      if (intake_ready_checked && alive && reset_high > INIT_DONE && intake_ready[port] !== 1'b1) begin
        intake_ready_drops++;
        if (intake_ready_drops <= 4)
          fail($sformatf("intake%0d_ready low at a load inside the stated intake rate", port));
      end
    end
    track_intake_load(taken);
  endfunction

  // Room for one more event behind all those on the pins, as if they went
  // back to back. Sending any of them later only lowers the load.
  function automatic bit intake_has_room();
    int waiting = 0;
    for (int port = 0; port < 4; port++) waiting += intake_queue[port].size();
    return load_after(intake_load, waiting + 1) <= INTAKE_ALLOWANCE;
  endfunction

  // Pending events go to the pins as soon as the allowance of the four
  // ports takes them, the favoured port first
  function automatic void shape_intake();
    int order[$];
    if (intake_favoured >= 0) order.push_back(intake_favoured);
    for (int step = 0; step < 4; step++)
      if ((intake_turn + step) % 4 != intake_favoured) order.push_back((intake_turn + step) % 4);
    intake_turn = (intake_turn + 1) % 4;
    foreach (order[index]) begin
      int port = order[index];
      if (intake_pending[port].size() == 0 || intake_queue[port].size() > 0) continue;
      if (!intake_has_room()) continue;
      intake_queue[port].push_back(intake_pending[port].pop_front());
    end
  endfunction

  // The limiter sends each event once it is due and the allowance has room
  // for it.
  function automatic void drive_intake();
    while (scheduled.size() > 0 && scheduled[0].due <= cycle && (!intake_limited || intake_has_room()))
      send_now(scheduled.pop_front().word);
    hold_feed();
    shape_intake();
    for (int port = 0; port < 4; port++) begin
      intake_valid[port] <= intake_queue[port].size() > 0;
      intake_data[port]  <= (intake_queue[port].size() > 0) ? intake_queue[port][0] : 64'h0;
    end
  endfunction

  function automatic void monitor_commands();
    for (int port = 0; port < 2; port++) begin
      if (cmd_waiting[port] && !gated) begin
        if (!rst_n) commands_held_at_reset++;
        if (cmd_valid[port] !== 1'b1)
          fail($sformatf("cmd%0d_valid fell before the command was taken", port));
        else if (cmd_data[port] !== cmd_held[port])
          fail($sformatf("cmd%0d_data changed from %08h to %08h before it was taken", port, cmd_held[port], cmd_data[port]));
      end

      if (cmd_valid[port] === 1'b1 && cmd_ready[port] && !gated) begin
        int id = reference_id(cmd_data[port][11:0]);
        model.command_arrived(port, cycle, cmd_data[port]);
        cmd_count[port]++;
        if (id >= 0 && model.phase_known) arrival_offset[id] = cycle - model.phase;
      end

      cmd_waiting[port] = cmd_valid[port] === 1'b1 && !cmd_ready[port] && !gated;
      cmd_held[port]    = cmd_data[port];
    end
  endfunction

  function automatic void drive_commands();
    for (int port = 0; port < 2; port++) cmd_ready[port] <= !cmd_hold[port];
  endfunction

  function automatic int request_kind();
    if (!rst_n || reset_high <= 2) return REQUEST_ABSENT;
    if (reset_high < INIT_SURE) return REQUEST_INIT;
    if (reset_high <= INIT_DONE) return REQUEST_EITHER;
    return REQUEST_NORMAL;
  endfunction

  function automatic void monitor_backward();
    request_record_t request;
    bit optional;
    bit expected;

    // Request at this edge
    request.valid = bwd_req_valid;
    request.odu   = bwd_req_odu;
    request.kind  = request_kind();
    request.sampled  = cycle;

    while (bwd_window.size() > 0 && bwd_window[0] <= cycle - FRAME_CYCLES) void'(bwd_window.pop_front());
    if (bwd_req_valid) begin
      bwd_window.push_back(cycle);
      if (request.kind != REQUEST_ABSENT) begin
        bwd_outstanding_edge.push_back(cycle);
        bwd_outstanding_odu.push_back(bwd_req_odu);
        void'(model.backward_request(cycle, bwd_req_odu));
        check_own_request(request);
      end
    end
    while (bwd_outstanding_edge.size() > 0 && bwd_outstanding_edge[0] < cycle - 16) begin
      void'(bwd_outstanding_edge.pop_front());
      void'(bwd_outstanding_odu.pop_front());
    end

    // Response owed now. Requests sampled at edges a - 3 to a - 1 of a core
    // reset are answered in gated cycles, so they get none.
    begin
      request_record_t owed = request_ring[(cycle + 3) % 8];
      bit cut = owed.sampled < reset_fall_edge && owed.sampled + 3 >= reset_fall_edge;
      optional = owed.sampled != cycle - 5 || cut;
      expected = owed.sampled == cycle - 5 && owed.valid && owed.kind != REQUEST_ABSENT && !cut;
      if (expected && !rst_n) responses_at_reset++;

      if (bwd_rsp_valid === 1'b1 && !gated) begin
        for (int position = 0; position < bwd_outstanding_edge.size(); position++) begin
          if (bwd_outstanding_odu[position] == bwd_rsp_odu) begin
            int latency = int'(cycle - bwd_outstanding_edge[position]);
            if (latency > backward_latency_max) backward_latency_max = latency;
            bwd_outstanding_edge.delete(position);
            bwd_outstanding_odu.delete(position);
            break;
          end
        end
        backward_responses++;
        if (bwd_rsp_err) backward_errors_seen++;

        if (!expected && !optional) begin
          fail($sformatf("backward response for %03h with no request five cycles earlier", bwd_rsp_odu));
        end else if (!expected) begin
          if (bwd_rsp_err) model.contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, cycle - 1, cycle + 1);
        end else if (bwd_rsp_odu != owed.odu) begin
          fail($sformatf("backward response carries %03h, the request five cycles earlier was %03h",
                         bwd_rsp_odu, owed.odu));
        end else if (owed.kind == REQUEST_INIT) begin
          if (!bwd_rsp_err || bwd_rsp_bdi != 0 || bwd_rsp_bei != 0)
            fail($sformatf("backward request %03h during init answered without bwd_rsp_err and zero data", owed.odu));
          model.contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, cycle - 1, cycle + 1);
        end else if (owed.kind == REQUEST_EITHER && bwd_rsp_err) begin
          if (bwd_rsp_bdi != 0 || bwd_rsp_bei != 0)
            fail($sformatf("backward error response for %03h carries data", owed.odu));
          model.contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, cycle - 1, cycle + 1);
        end else begin
          model.backward_response(owed.sampled, bwd_rsp_odu, bwd_rsp_err, bwd_rsp_bdi, bwd_rsp_bei);
          if (!bwd_rsp_err) bei_observed(bwd_rsp_odu, bwd_rsp_bei);
          if (expected_at.exists(owed.sampled)) begin
            if (bwd_rsp_err || bwd_rsp_bei != 16'(expected_at[owed.sampled]))
              fail($sformatf("backward: ref %03h returns BEI %04h (error %b), expected exactly %04h", bwd_rsp_odu,
                             bwd_rsp_bei, bwd_rsp_err, 16'(expected_at[owed.sampled])));
            expected_at.delete(owed.sampled);
          end
        end
      end else if (bwd_rsp_valid !== 1'b1 && expected) begin
        fail($sformatf("no backward response five cycles after the request for %03h", owed.odu));
      end
    end

    request_ring[cycle % 8] = request;
  endfunction

  // The bench's own backward load: 128 requests in any 1,024 cycles, 64 of
  // them on one SRAM, and both spacing rules
  function automatic void check_own_request(request_record_t request);
    int    id    = reference_id(request.odu);
    int    sram  = sram_of(id);
    bit    breaks = 1'b0;
    string text  = "";

    while (own_requests.size() > 0 && own_requests[0].sampled <= cycle - REQUEST_SPACING)
      void'(own_requests.pop_front());
    foreach (own_requests[index]) begin
      int earlier = reference_id(own_requests[index].odu);
      if (earlier == id || (own_requests[index].sampled == cycle - 1 && sram >= 0 && sram_of(earlier) == sram))
        breaks = 1'b1;
    end
    if (id >= 0) own_requests.push_back(request);
    if (sram >= 0) begin
      while (sram_window[sram].size() > 0 && sram_window[sram][0] <= cycle - FRAME_CYCLES)
        void'(sram_window[sram].pop_front());
      sram_window[sram].push_back(cycle);
    end

    // Expected response of the first directed request that breaks no rule
    foreach (expected_ids[index])
      if (expected_ids[index] == id && id >= 0 && !breaks) begin
        expected_at[cycle] = expected_bei[index];
        expected_ids.delete(index);
        expected_bei.delete(index);
        break;
      end

    if (!backward_load_checked) return;
    if (bwd_window.size() > BACKWARD_RATE)
      text = $sformatf("%0d backward requests in 1,024 cycles", bwd_window.size());
    else if (sram >= 0 && sram_window[sram].size() > SRAM_RATE)
      text = $sformatf("%0d backward requests to SRAM %0d in 1,024 cycles", sram_window[sram].size(), sram);
    else if (breaks)
      text = $sformatf("backward request for %03h breaks a spacing rule", request.odu);
    if (text != "") begin
      backward_overloads++;
      if (backward_overloads <= 4) fail({"bench: backward load above the stated rules, ", text});
    end
  endfunction

  // Counts of a response without an error, for the directed checks
  function automatic void bei_observed(bit [11:0] odu, bit [15:0] bei);
    int id = reference_id(odu);
    if (verbose) $display("cycle %0d: backward response %03h BEI %04h", cycle, odu, bei);
    if (id < 0) return;
    if (burst_counting) begin
      burst_responses++;
      if (bei != 0) burst_consumes++;
    end
    bei_seen[id] = bei;
    if (tally_on[id])
      for (int level = 0; level < 4; level++) tally_returned[id][level] += int'(bei[4 * level +: 4]);
    if (first_read_due[id]) begin
      if (bei == 0) delayed_reads++;
      first_read_due[id] = 1'b0;
    end
    if (bei_expected[id] >= 0) begin
      if (bei != 16'(bei_expected[id]))
        fail($sformatf("backward: ref %03h returns BEI %04h, expected exactly %04h", odu, bei, 16'(bei_expected[id])));
      bei_expected[id] = -1;
    end
  endfunction

  function automatic void drive_backward();
    while (bwd_issued_edge.size() > 0 && bwd_issued_edge[0] <= cycle + 1 - REQUEST_SPACING) begin
      void'(bwd_issued_edge.pop_front());
      void'(bwd_issued_odu.pop_front());
    end
    while (bwd_timed_at.size() > 0 && bwd_timed_at[0] <= cycle) begin
      void'(bwd_timed_at.pop_front());
      bwd_queue.push_back(bwd_timed_odu.pop_front());
    end
    if (bwd_queue.size() > 0) begin
      bit [11:0] odu = bwd_queue.pop_front();
      bwd_req_valid <= 1'b1;
      bwd_req_odu   <= odu;
      bwd_issued_odu.push_back(odu);
      bwd_issued_edge.push_back(cycle + 1);
    end else begin
      bit [11:0] idle_odu = 12'(cycle_random.next());
      bwd_req_valid <= 1'b0;
      bwd_req_odu   <= backward_hold_on ? backward_hold_odu : idle_odu;
    end
  endfunction

  // Workload intake, one event every 12 cycles in bursts of up to 4
  function automatic void workload_cycle();
    if (!workload_on) return;
    if (intake_credit < INTAKE_SPACING * INTAKE_BURST) intake_credit++;
    if (intake_credit >= INTAKE_SPACING * INTAKE_BURST && scheduled.size() == 0) begin
      int port  = cycle_random.below(4);
      int burst = 1 + cycle_random.below(INTAKE_BURST);
      if (intake_queue[port].size() == 0) begin
        for (int count = 0; count < burst; count++)
          schedule(cycle, random_event(random_id_on_port(port, cycle_random), cycle_random));
        intake_credit -= INTAKE_SPACING * burst;
      end
    end else if (intake_credit >= INTAKE_SPACING && scheduled.size() == 0 && cycle_random.chance(1, 4)) begin
      schedule(cycle, random_event(random_id(cycle_random), cycle_random));
      intake_credit -= INTAKE_SPACING;
    end
  endfunction

  function automatic void backward_cycle();
    bit        found;
    bit [11:0] odu;
    if (!backward_on) return;
    if (backward_room() > 0 && cycle_random.chance(backward_numerator, backward_denominator)) begin
      odu = random_backward_odu(found);
      if (found) bwd_queue.push_back(odu);
    end
  endfunction

  // Ready is held low at most 8 cycles in any 1,024, counted whether or not
  // a command waits, and random holds start only away from a frame mark, so
  // every sweep's commands leave before the next sweep starts.
  function automatic int hold_room(int port);
    while (hold_window[port].size() > 0 && hold_window[port][0] <= cycle - FRAME_CYCLES)
      void'(hold_window[port].pop_front());
    return HOLD_ALLOWANCE - hold_window[port].size();
  endfunction

  function automatic void backpressure_cycle();
    for (int port = 0; port < 2; port++) begin
      int room = hold_room(port);
      if (hold_left[port] == 0 && backpressure_on && model.phase_known && room > 0) begin
        int offset = frame_offset();
        if (offset > 60 && offset < 880 && cycle_random.chance(1, 128))
          hold_left[port] = 1 + cycle_random.below(room);
      end
      cmd_hold[port] = hold_left[port] > 0;
      if (cmd_hold[port]) begin
        hold_left[port]--;
        hold_window[port].push_back(cycle);
        if (room <= 0) fail($sformatf("bench: cmd%0d_ready held low more than %0d cycles in 1,024", port, HOLD_ALLOWANCE));
      end
    end
  endfunction

  // HO server fail toggle
  function automatic void toggle_cycle();
    if (!toggle_on || !model.phase_known || frame_offset() != TOGGLE_OFFSET) return;
    toggle_value = !toggle_value;
    for (int id = 0; id < HO_COUNT; id++)
      schedule(cycle, defect_event(id, 21'h100000, {toggle_value, 20'b0}, cycle_random));
  endfunction

  always @(posedge clk) begin : core_cycle
    track_core_reset();

    // Outputs are judged only once the reset has acted
    if (reset_acted) begin
      check_gating();
      check_unknown();
      monitor_intake();
      monitor_commands();
      monitor_backward();
    end

    workload_cycle();
    toggle_cycle();
    backward_cycle();
    hold_read_cycle();
    backpressure_cycle();

    drive_intake();
    drive_commands();
    drive_backward();

    model.clock(cycle);
    report_model();
    if (failures > MAX_FAILURES && !finished_run) begin
      $display("BENCH FAIL %0d failures, run %s stopped", failures, test_name);
      $error("run %s failed", test_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  always @(posedge apb_pclk) begin : apb_cycle
    if (!apb_presetn) begin
      apb_low++;
      apb_high = 0;
      if (apb_low == 1) apb_alive_before = apb_alive;
    end else begin
      if (apb_high == 0) apb_last_low = apb_low;
      apb_high++;
      apb_low = 0;
    end
    apb_gated = (!apb_presetn && apb_low >= 3) || (apb_presetn && apb_high <= 2 && apb_last_low >= 3);
    apb_alive = apb_presetn && apb_high >= 3 && apb_last_low >= 3;

    if (apb_scan_reset) begin
      if (apb_pready !== apb_presetn)
        fail($sformatf("apb_pready is %b with apb_presetn %b in scan mode", apb_pready, apb_presetn));
    end else begin
      if (apb_gated && apb_pready !== 1'b0) fail("apb_pready is high while the APB domain is in reset");
      if (!apb_presetn && apb_low <= 2 && apb_alive_before && apb_pready !== 1'b1)
        fail($sformatf("apb_pready is %b at edge p + %0d of an APB reset, before the reset reaches the domain",
                       apb_pready, apb_low - 1));
      if (apb_alive && apb_pready !== 1'b1) fail($sformatf("apb_pready is %b outside the APB reset", apb_pready));
    end
    if (apb_alive && $isunknown(apb_pslverr)) fail("apb_pslverr is unknown");
  end

  // One process makes every APB transfer. Verilator copies a task into each
  // caller, and the bench would otherwise take many minutes to compile.
  localparam int JOB_TRANSFER = 0;
  localparam int JOB_PREPARE  = 1;
  localparam int JOB_ISSUE    = 2;
  localparam int JOB_INDIRECT = 3;

  typedef struct {
    int        kind;
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    int        operation;
    int        space;
    bit [11:0] target;
    bit [63:0] data;
    bit        idle_needed;
  } apb_job_t;

  apb_job_t  job;
  bit        job_locked;
  bit        job_pending;
  bit        job_done;
  access_t   job_access;
  bit [31:0] job_rdata;
  bit        job_error;

  task automatic apb_call(apb_job_t request, output access_t access, output bit [31:0] rdata,
                          output bit error);
    while (job_locked) @(posedge apb_pclk);
    job_locked  = 1'b1;
    if (verbose)
      $display("cycle %0d: APB job %0d op %0d space %0d target %03h address %03h", cycle, request.kind,
               request.operation, request.space, request.target, request.address);
    job         = request;
    job_done    = 1'b0;
    job_pending = 1'b1;
    while (!job_done) @(posedge apb_pclk);
    access = job_access;
    rdata  = job_rdata;
    error  = job_error;
    job_locked = 1'b0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error);
    apb_job_t  request;
    access_t   access;
    bit [31:0] unused;
    request = '{kind: JOB_TRANSFER, write: 1'b1, address: address, wdata: data, default: 0};
    apb_call(request, access, unused, error);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    apb_job_t request;
    access_t  access;
    request = '{kind: JOB_TRANSFER, write: 1'b0, address: address, default: 0};
    apb_call(request, access, data, error);
  endtask

  task automatic apb_expect(bit write, bit [11:0] address, bit [31:0] value, bit error_expected,
                            bit [31:0] read_expected);
    bit [31:0] data;
    bit        error;
    if (write) apb_write(address, value, error);
    else apb_read(address, data, error);
    if (error !== error_expected)
      fail($sformatf("APB %0s of %03h: pslverr %b, expected %b", write ? "write" : "read", address, error, error_expected));
    if (!write && data !== read_expected)
      fail($sformatf("APB read of %03h: %08h, expected %08h", address, data, read_expected));
  endtask

  task automatic wait_core_ready(int limit = 20000);
    bit [31:0] status;
    bit        error;
    int        polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status, error);
      polls++;
      if (!status[0]) repeat (8) @(posedge apb_pclk);
    end while (!status[0] && polls < limit);
    if (!status[0]) fail("STATUS.core_ready never rose");
  endtask

  // Checked indirect access
  task automatic indirect(int operation, int space, bit [11:0] target, bit [63:0] data,
                          output access_t access, input bit idle_needed = 1'b0);
    apb_job_t  request;
    bit [31:0] unused;
    bit        error;
    request = '{kind: JOB_INDIRECT, operation: operation, space: space, target: target, data: data,
                idle_needed: idle_needed, default: 0};
    apb_call(request, access, unused, error);
  endtask

  // Unchecked parts
  task automatic indirect_prepare_only(bit [63:0] data);
    apb_job_t  request;
    access_t   access;
    bit [31:0] unused;
    bit        error;
    request = '{kind: JOB_PREPARE, data: data, default: 0};
    apb_call(request, access, unused, error);
  endtask

  task automatic indirect_unchecked(int operation, int space, bit [11:0] target, output access_t access);
    apb_job_t  request;
    bit [31:0] unused;
    bit        error;
    request = '{kind: JOB_ISSUE, operation: operation, space: space, target: target, default: 0};
    apb_call(request, access, unused, error);
  endtask

  // ---------------------------------------------------------------------------
  // APB process
  // ---------------------------------------------------------------------------

  task automatic bus_transfer(bit write, bit [11:0] address, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    int waits = 0;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waits < 1000) begin
      waits++;
      @(posedge apb_pclk);
    end
    if (waits >= 1000) fail($sformatf("APB transfer to %03h never completes", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!write && $isunknown(rdata)) fail($sformatf("apb_prdata of %03h is unknown", address));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic bit [31:0] indirect_command(int operation, int space, bit [11:0] target);
    return {4'b0, target, 9'b0, 3'(space), 2'b0, 2'(operation)};
  endfunction

  task automatic bus_prepare(bit [63:0] data);
    bit        error;
    bit [31:0] unused;
    for (int half = 0; half < 2; half++) begin
      if (!wdata_known || wdata_shadow[half] != data[32 * half +: 32]) begin
        bus_transfer(1'b1, half ? ADDRESS_IND_WDATA1 : ADDRESS_IND_WDATA0, data[32 * half +: 32], unused, error);
        wdata_shadow[half] = data[32 * half +: 32];
      end
    end
    wdata_known = 1'b1;
  endtask

  task automatic bus_issue(int operation, int space, bit [11:0] target, output access_t access);
    bit [31:0] status;
    bit [31:0] word;
    bit        error;
    int        polls = 0;

    access.started = cycle;
    bus_transfer(1'b1, ADDRESS_IND_CMD, indirect_command(operation, space, target), word, error);
    if (error) fail($sformatf("IND_CMD write refused with pslverr while no access was busy"));

    do begin
      bus_transfer(1'b0, ADDRESS_IND_STATUS, 32'h0, status, error);
      polls++;
      if (error) fail("IND_STATUS read gave pslverr");
      if (status[0] && status[1]) fail($sformatf("IND_STATUS reads done while busy (status %08h)", status));
    end while (status[0] && polls < 4000);
    access.finished = cycle;
    if (status[0]) fail($sformatf("indirect access op %0d space %0d target %03h never finishes", operation, space, target));
    if (!status[1]) fail($sformatf("IND_STATUS done is clear after an access (status %08h)", status));
    access.result = int'(status[6:4]);
    access.data = '0;

    if (operation == OP_READ || operation == OP_RAW_READ) begin
      for (int half = 0; half < 2; half++) begin
        bus_transfer(1'b0, half ? ADDRESS_IND_RDATA1 : ADDRESS_IND_RDATA0, 32'h0, word, error);
        if (error) fail($sformatf("IND_RDATA%0d read gave pslverr", half));
        access.data[32 * half +: 32] = word;
      end
    end
  endtask

  function automatic int space_of(int id, bit provisioning);
    case (id_level(id))
      LEVEL_HO: return provisioning ? SPACE_HO_PROV : SPACE_HO_STATE;
      LEVEL_MO: return provisioning ? SPACE_MO_MAP : SPACE_MO_STATE;
      default:  return provisioning ? SPACE_LO_PROV : SPACE_LO_STATE;
    endcase
  endfunction

  function automatic bit core_not_ready_sure();
    return (!rst_n && cycle - reset_fall_edge > 40) || (rst_n && reset_high > 20 && reset_high < INIT_SURE - 20);
  endfunction

  task automatic bus_indirect(int operation, int space, bit [11:0] target, bit [63:0] data,
                              bit idle_needed, output access_t access);
    int     id;
    int     expected;
    bit     prov_write;
    bit     state_write;
    int     snapshot_events;
    int     snapshot_prov;
    bit     not_ready_sure;
    bit     not_ready_possible;
    bit     reset_during;
    longint fall_previous;

    id = (space >= SPACE_COUNTERS) ? -1 : reference_id(target);
    expected = model.indirect_expected(operation, space, target, data);
    prov_write = operation == OP_WRITE && space <= SPACE_HO_STATE && model.space_is_prov(space) &&
                 expected == RESULT_OK && id >= 0;
    state_write = (operation == OP_WRITE || operation == OP_RAW_WRITE) && space <= SPACE_HO_STATE &&
                  !model.space_is_prov(space) && expected == RESULT_OK && id >= 0;
    snapshot_events = (id >= 0) ? model.event_known[id] : 0;
    snapshot_prov   = (id >= 0) ? model.prov_known[id] : 0;
    fall_previous = reset_fall_edge;

    if (operation == OP_WRITE || operation == OP_RAW_WRITE) bus_prepare(data);
    if (idle_needed && model.sweep_bound >= FRAME_CYCLES) begin
      fail("bench: an idle window was asked for before the sweep length was measured");
      idle_needed = 1'b0;
    end
    if (idle_needed) begin
      while (!model.quiet(cycle) || (frame_offset() > FRAME_CYCLES - SWEEP_LEAD - 60)) @(posedge clk);
    end
    not_ready_sure = core_not_ready_sure();
    not_ready_possible = !rst_n || reset_high < INIT_DONE + 20;
    if (prov_write) model.prov_write_started(id, data[25:0], cycle);
    if (state_write) model.state_write_started(id, cycle);
    bus_issue(operation, space, target, access);
    if (state_write) model.state_write_finished(id, access.finished);
    reset_during = reset_fall_edge != fall_previous || !rst_n;

    if (idle_needed && !model.quiet(cycle) && access.result == RESULT_OK)
      fail($sformatf("bench timing: access to %03h space %0d ran into a sweep", target, space));

    if (access.result == RESULT_NOT_READY) begin
      if (!reset_during && !not_ready_possible && !not_ready_tolerated)
        fail($sformatf("indirect op %0d space %0d target %03h ended NOT_READY with the core ready", operation, space, target));
      if (prov_write) model.prov_write_finished(id, access.finished, 1'b0);
      return;
    end
    if (not_ready_sure)
      fail($sformatf("indirect op %0d space %0d target %03h gave result %0d, expected NOT_READY", operation, space,
                     target, access.result));

    if (expected == RESULT_REFUSED) begin
      if (access.result != RESULT_REFUSED)
        fail($sformatf("indirect op %0d space %0d target %03h gave result %0d, expected REFUSED", operation, space,
                       target, access.result));
      return;
    end

    if (reset_during) begin
      // Wiped by a core reset
      if (prov_write) model.prov_write_finished(id, access.finished, 1'b0);
      return;
    end

    case (operation)
      OP_WRITE: begin
        if (access.result != RESULT_OK)
          fail($sformatf("indirect write space %0d target %03h gave result %0d", space, target, access.result));
        if (space == SPACE_COUNTERS) model.counter_cleared(int'(target), access.started, access.finished);
        else if (prov_write) model.prov_write_finished(id, access.finished, access.result == RESULT_OK);
        else model.state_written(id, data[56:0], access.finished);
      end
      OP_RAW_WRITE: begin
        if (access.result != RESULT_OK)
          fail($sformatf("indirect raw write space %0d target %03h gave result %0d", space, target, access.result));
        model.raw_written(space, id, data, access.started, access.finished);
      end
      default: begin
        if (space == SPACE_COUNTERS) begin
          if (access.result != RESULT_OK)
            fail($sformatf("counter %0d read gave result %0d", target, access.result));
          if (access.data[63:32] != 0)
            fail($sformatf("counter %0d read returns %08h in IND_RDATA1", target, access.data[63:32]));
          if (target >= COUNTER_EVENTS_INVALID)
            model.counter_read(int'(target), access.started, access.finished, access.data[31:0]);
        end else begin
          model.indirect_read_check(operation, space, id, access.started, access.finished, access.result,
                                    access.data, snapshot_events, snapshot_prov);
        end
      end
    endcase
  endtask

  task automatic apb_server();
    forever begin
      while (!job_pending) @(posedge apb_pclk);
      job_pending = 1'b0;
      job_error   = 1'b0;
      job_rdata   = '0;
      case (job.kind)
        JOB_TRANSFER: bus_transfer(job.write, job.address, job.wdata, job_rdata, job_error);
        JOB_PREPARE:  bus_prepare(job.data);
        JOB_ISSUE:    bus_issue(job.operation, job.space, job.target, job_access);
        default:      bus_indirect(job.operation, job.space, job.target, job.data, job.idle_needed, job_access);
      endcase
      job_done = 1'b1;
    end
  endtask

  task automatic provision(int id, bit [25:0] value);
    access_t access;
    indirect(OP_WRITE, space_of(id, 1'b1), id_reference(id), {38'b0, value}, access);
  endtask

  task automatic read_counter(int index, output bit [31:0] value);
    access_t access;
    indirect(OP_READ, SPACE_COUNTERS, 12'(index), 64'h0, access);
    value = access.data[31:0];
  endtask

  task automatic clear_counters();
    access_t access;
    read_sweep_counters();
    for (int index = 0; index < COUNTER_COUNT; index++)
      indirect(OP_WRITE, SPACE_COUNTERS, 12'(index), 64'(random.next()), access);
  endtask

  task automatic read_sweep_counters(bit final_read = 1'b0);
    bit [31:0] values [3];
    bit [31:0] last;
    bit [31:0] maximum;
    bit [31:0] overruns;
    for (int index = 0; index < 3; index++) read_counter(COUNTER_SWEEP_LAST + index, values[index]);
    last     = values[0];
    maximum  = values[1];
    overruns = values[2];
    if (final_read && maximum == 0) fail("SWEEP_MAX reads 0 at the end of the run");
    if (last > maximum) fail($sformatf("SWEEP_LAST %0d exceeds SWEEP_MAX %0d", last, maximum));
    if (in_rate && maximum > FRAME_CYCLES) fail($sformatf("SWEEP_MAX is %0d cycles, above 1,024", maximum));
    if (in_rate && overruns != 0) fail($sformatf("SWEEP_OVERRUNS is %0d inside the stated rates", overruns));
    if (maximum > sweep_max_seen) sweep_max_seen = maximum;
  endtask

  task automatic read_event_counters();
    bit [31:0] value;
    for (int index = COUNTER_EVENTS_INVALID; index < COUNTER_COUNT; index++) read_counter(index, value);
  endtask

  // ---------------------------------------------------------------------------
  // Provisioning
  // ---------------------------------------------------------------------------

  function automatic bit [25:0] tree_prov(int id);
    bit [25:0] value = '0;
    int        index = id_index(id);
    value[0] = 1'b1;
    case (id_level(id))
      LEVEL_MO: value[12:1] = {2'd0, 10'(index % HO_COUNT)};
      LEVEL_LO: value[12:1] = (index % 8 == 7) ? {2'd0, 10'(index % HO_COUNT)} : {2'd1, 10'(index % MO_COUNT)};
      default:  value[12:1] = 12'(random.next());
    endcase
    value[16:13] = 4'(random.next()) | (random.chance(3, 4) ? 4'b0001 : 4'b0000);
    value[20:17] = 4'(random.next());
    if (id_level(id) != LEVEL_HO) begin
      value[21] = random.chance(1, 64);
      value[22] = random.chance(1, 64);
    end
    value[25:23] = 3'(random.next());
    return value;
  endfunction

  task automatic establish_phase(bit [25:0] prov);
    longint limit = cycle + 6 * FRAME_CYCLES;
    provision(0, prov);
    while (!model.phase_known && cycle < limit) @(posedge clk);
    if (!model.phase_known) fail("HO 0 was put in service but no command followed");
  endtask

  task automatic provision_tree(int ho_count, int mo_count, int lo_count);
    for (int index = 1; index < ho_count; index++) provision(index, tree_prov(index));
    for (int index = 0; index < mo_count; index++) provision(MO_BASE + index, tree_prov(MO_BASE + index));
    for (int index = 0; index < lo_count; index++) provision(LO_BASE + index, tree_prov(LO_BASE + index));
  endtask

  // Initial defects
  task automatic seed_defects(int share, int first, int last);
    intake_limited = 1'b1;
    for (int id = first; id < last; id++)
      if (random.below(100) < share) schedule(cycle, random_event(id));
    while (scheduled.size() > 0) @(posedge clk);
  endtask

  task automatic drain_intake();
    int limit = 0;
    while ((scheduled.size() > 0 || intake_queue[0].size() > 0 || intake_queue[1].size() > 0 ||
            intake_queue[2].size() > 0 || intake_queue[3].size() > 0) && limit < 100000) begin
      @(posedge clk);
      limit++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of a run
  // ---------------------------------------------------------------------------

  task automatic power_on();
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (6) @(posedge apb_pclk);
    repeat (4) @(posedge clk);
    #0.3 rst_n = 1'b1;
    @(posedge apb_pclk);
    #0.4 apb_presetn = 1'b1;
    wdata_known = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_expect(1'b0, ADDRESS_ID, 32'h0, 1'b0, ID_VALUE);
    wait_core_ready();
  endtask

  task automatic stop_stimulus();
    workload_on       = 1'b0;
    backward_on       = 1'b0;
    backpressure_on   = 1'b0;
    toggle_on         = 1'b0;
    apb_background_on = 1'b0;
    intake_ready_checked = 1'b0;
    hold_left[0] = 0;
    hold_left[1] = 0;
    while (apb_background_busy) @(posedge clk);
    drain_intake();
    while (bwd_queue.size() > 0 || bwd_timed_at.size() > 0) @(posedge clk);
  endtask

  task automatic finish_run();
    stop_stimulus();
    wait_frames(3);
    read_sweep_counters(1'b1);
    read_event_counters();
    wait_frames(2);
    wait_cycles(200);
    report_model();
    if (model.fields_checks.size() != 0 || model.counter_checks.size() != 0)
      fail($sformatf("%0d checks were never resolved", model.fields_checks.size() + model.counter_checks.size()));
    finished_run = 1'b1;

    $display("run %s: %0d cycles, %0d sweeps, %0d commands, %0d events, %0d backward responses",
             test_name, cycle, model.sweeps_closed, model.commands_checked, events_offered, backward_responses);
    $display("run %s: checked %0d responses (%0d with bwd_rsp_err), %0d sweep-field reads, %0d indirect reads, %0d counter reads",
             test_name, model.responses_checked, backward_errors_seen, model.fields_checked, model.reads_checked,
             model.counters_checked);
    $display("run %s: %0d BEI responses checked, %0d left unchecked around indirect writes, %0d spacing conflicts",
             test_name, model.bei_checked, model.bei_skipped, model.conflicts_seen);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE workload_start_ns %0d", workload_start_ns);
      $display("FIGURE workload_end_ns %0d", workload_end_ns);
    end
    if (in_rate) $display("FIGURE sweep_cycles %0d", sweep_max_seen);
    if (test_name == "hold") begin
      $display("FIGURE event_wait_cycles %0d", event_wait_max);
      $display("FIGURE queue_free_min %0d", queue_free_min);
    end
    $display("FIGURE backward_latency_cycles %0d", backward_latency_max);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Background APB reader
  // ---------------------------------------------------------------------------

  task automatic apb_background();
    access_t access;
    forever begin
      @(posedge apb_pclk);
      if (!apb_background_on) continue;
      apb_background_busy = 1'b1;
      case (apb_random.below(apb_background_writes ? 6 : 4))
        0: indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_EVENTS_APPLIED), 64'h0, access);
        4: indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_EVENTS_INVALID + apb_random.below(6)), 64'h0, access);
        5: begin
          int        id   = LO_BASE + apb_random.below(lo_provisioned);
          bit [25:0] prov = model.prov_latest(id);
          prov[25:13] = prov[25:13] ^ 13'(apb_random.next());
          if (apb_random.chance(1, 8)) prov[0] = !prov[0];
          indirect(OP_WRITE, SPACE_LO_PROV, id_reference(id), {38'b0, prov}, access);
        end
        1: begin
          int id = random_id(apb_random);
          indirect(OP_READ, space_of(id, 1'b1), id_reference(id), 64'h0, access);
        end
        default: begin
          int id = random_id(apb_random);
          indirect(OP_READ, space_of(id, 1'b0), id_reference(id), 64'h0, access);
        end
      endcase
      apb_background_busy = 1'b0;
      repeat (4 + apb_random.below(16)) @(posedge apb_pclk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    establish_phase(tree_prov(0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 64;
    provision_tree(HO_COUNT, MO_COUNT, LO_COUNT);
    seed_defects(10, 0, ODU_COUNT);
    wait_frames(2);

    workload_start_ns = longint'($time);
    intake_limited = 1'b1;
    workload_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 6;
    backpressure_on = 1'b1;
    apb_background_on = 1'b1;
    intake_ready_checked = 1'b1;
    wait_frames(8);
    workload_end_ns = longint'($time);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_core
  // ---------------------------------------------------------------------------

  task automatic indirect_during_reset(longint delay_cycles, input int target_index);
    access_t access;
    wait_cycles(int'(delay_cycles));
    indirect(OP_READ, SPACE_LO_STATE, id_reference(LO_BASE + target_index), 64'h0, access);
  endtask

  localparam int LANE_RESET_OFFSET = 175;

  task automatic run_reset_core();
    bit [20:0] remembered [ODU_COUNT];
    bit [25:0] served     [ODU_COUNT];
    bit [31:0] value;
    longint    release_edge;
    int        resent;
    access_t   access;

    establish_phase(tree_prov(0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 16;
    provision_tree(HO_COUNT, 64, 384);
    seed_defects(25, 0, LO_BASE + 384);
    toggle_on = 1'b1;
    wait_frames(3);
    read_sweep_counters();

    // All ports busy, with the reset in the LO commands of the sweep
    wait_offset(290);
    backward_on = 1'b0;
    fork
      indirect_during_reset(40, 3);
    join_none
    wait_offset(320);
    for (int port = 0; port < 4; port++)
      for (int count = 0; count < 12; count++) send_now(random_event(random_id_on_port(port)), port);
    repeat (40) begin
      bwd_queue.push_back(id_reference(random_id()));
      @(posedge clk);
    end
    toggle_on = 1'b0;
    for (int id = 0; id < ODU_COUNT; id++) begin
      remembered[id] = model.event_latest(id)[20:0];
      served[id]     = model.prov_latest(id);
    end

    // cmdN_ready low in cycles a - 1 to a + 1, so that commands wait across
    // the two edges at which rst_n is low and the core is not yet in reset
    #0.3;
    hold_left[0] = 3;
    hold_left[1] = 3;
    wait_cycles(2);
    #0.3 rst_n = 1'b0;

    // Requests through init
    fork
      begin
        repeat (16 + INIT_CYCLES + 40) begin
          bwd_queue.push_back(id_reference(random_id()));
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(8);
    fork
      begin
        access_t during_reset;
        indirect(OP_READ, SPACE_LO_PROV, id_reference(LO_BASE + 7), 64'h0, during_reset);
        if (during_reset.result != RESULT_NOT_READY)
          fail($sformatf("indirect access in core reset gave result %0d", during_reset.result));
      end
    join
    wait_cycles(4);
    for (int port = 0; port < 4; port++) intake_queue[port].delete();

    // First cycle after reset
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    release_edge = cycle + 1;
    for (int port = 0; port < 4; port++) send_now(random_event(random_id_on_port(port)), port);
    fork
      apb_expect(1'b0, ADDRESS_ID, 32'h0, 1'b0, ID_VALUE);
    join_none
    wait_cycles(100);
    begin
      access_t during_init;
      indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_EVENTS_APPLIED), 64'h0, during_init);
      if (during_init.result != RESULT_NOT_READY)
        fail($sformatf("indirect access during init gave result %0d", during_init.result));
    end

    $display("run reset_core: %0d commands waited and %0d backward responses came due at edges a and a + 1",
             commands_held_at_reset, responses_at_reset);
    if (commands_held_at_reset == 0 || responses_at_reset == 0)
      fail("bench: no command waited or no backward response came due at edges a and a + 1 of the core reset");

    // Init end
    wait_until(release_edge + INIT_CYCLES + 2);
    for (int port = 0; port < 4; port++) send_now(random_event(random_id_on_port(port)), port);
    wait_core_ready();
    indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_BACKWARD_ERRORS), 64'h0, access);
    if (access.result != RESULT_OK) fail($sformatf("first indirect access after init gave result %0d", access.result));
    wait_cycles(400);

    // Resend, then reprovision. BIP-8 counts are per frame and are not
    // resent.
    clear_counters();
    resent = 0;
    intake_limited = 1'b1;
    for (int id = 0; id < ODU_COUNT; id++) begin
      if (remembered[id] != 0) begin
        schedule(cycle, defect_event(id, 21'h1fffff, remembered[id]));
        resent++;
      end
    end
    drain_intake();
    begin
      int polls = 0;
      longint moment;
      do begin
        moment = cycle;
        read_counter(COUNTER_EVENTS_APPLIED, value);
        polls++;
      end while (value < resent && polls < 200);
      if (value != resent) fail($sformatf("EVENTS_APPLIED reads %0d after %0d resent events", value, resent));
      model.events_applied_by(moment);
    end

    establish_phase(served[0]);
    for (int id = 1; id < ODU_COUNT; id++) if (served[id][0]) provision(id, served[id]);
    backward_on = 1'b1;
    wait_frames(3);

    // First commands
    for (int id = 0; id < ODU_COUNT; id++) begin
      if (!model.prov_latest(id)[0]) continue;
      if (model.first_action[id] < 0)
        fail($sformatf("ref %03h is in service after the reset but never got a command", id_reference(id)));
      else if (model.fields[id].size() == 1 && model.first_action[id] != int'(model.fields[id][0][6:4]))
        fail($sformatf("ref %03h: first command after the reset is action %0d, settled action %0d",
                       id_reference(id), model.first_action[id], model.fields[id][0][6:4]));
    end

    // A second reset as the lanes read the second LO word of each bank,
    // which leaves that word's address in a free slot of the provisioning
    // bank. The walk after init must still pass that word.
    backward_on = 1'b0;
    wait_offset(LANE_RESET_OFFSET);
    #0.3 rst_n = 1'b0;
    wait_cycles(8);
    #0.3 rst_n = 1'b1;
    wait_core_ready();
    establish_phase(served[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reset_apb
  // ---------------------------------------------------------------------------

  task automatic apb_reset_pulse(int length);
    @(posedge apb_pclk);
    #0.4 apb_presetn = 1'b0;
    repeat (length) @(posedge apb_pclk);
    #0.4 apb_presetn = 1'b1;
    wdata_known = 1'b0;
  endtask

  task automatic fresh_access(int operation, int space, bit [11:0] target, bit [63:0] data,
                              output access_t access);
    int tries = 0;
    not_ready_tolerated = 1'b1;
    do begin
      indirect(operation, space, target, data, access);
      tries++;
      if (access.result == RESULT_NOT_READY) repeat (8) @(posedge apb_pclk);
    end while (access.result == RESULT_NOT_READY && tries < 50);
    not_ready_tolerated = 1'b0;
    if (access.result == RESULT_NOT_READY) fail("indirect access after an APB reset never gets through");
  endtask

  // Backward burst on the state bank of one word, which holds an indirect
  // access to that bank off for about 128 cycles. A request every other
  // cycle to 64 words of the bank keeps the spacing rules, and the reads
  // and their consumes take every cycle of the bank.
  task automatic hold_bank(int id);
    int words[$];
    backward_on = 1'b0;
    wait_cycles(2);
    while (backward_room() < BACKWARD_RATE) @(posedge clk);
    while (words.size() < SRAM_RATE) begin
      int word = LO_BASE + 4 * random.below(LO_COUNT / 4) + (id - LO_BASE) % 4;
      if (!(word inside {words})) words.push_back(word);
    end
    foreach (words[index]) begin
      bwd_timed_at.push_back(cycle + 4 + 2 * index);
      bwd_timed_odu.push_back(id_reference(words[index]));
    end
  endtask

  task automatic run_reset_apb();
    access_t access;
    bit [31:0] data;
    bit        error;

    establish_phase(tree_prov(0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 16;
    provision_tree(HO_COUNT, 16, 96);
    intake_limited = 1'b1;
    toggle_on = 1'b1;
    wait_frames(2);

    for (int trial = 0; trial < 12; trial++) begin
      int        id     = LO_BASE + 600 + trial;
      int        other  = LO_BASE + random.below(96);
      bit [56:0] previous = model.state_word(id);
      bit [56:0] value  = {11'b0, 9'h0, 16'h0, 21'(random.next() | 1)};
      bit        write  = trial % 2 == 0;
      bit        held   = trial % 4 == 3;
      bit [56:0] seen;

      // APB reset mid-access
      if (held) hold_bank(id);
      if (write) indirect_prepare_only({7'b0, value});
      apb_write(ADDRESS_IND_CMD, indirect_command(write ? OP_WRITE : OP_READ, SPACE_LO_STATE, id_reference(id)), error);
      repeat (trial / 2) @(posedge apb_pclk);
      model.state_unknown[id] = write;
      apb_reset_pulse(3 + trial % 3);

      // First cycle after reset
      if (trial % 3 == 0) begin
        apb_write(ADDRESS_IND_WDATA0, 32'h5a5a_0000 | trial, error);
        if (error) fail("APB write in the first cycle after the APB reset gave pslverr");
        apb_read(ADDRESS_IND_WDATA0, data, error);
        if (data != (32'h5a5a_0000 | trial)) fail($sformatf("IND_WDATA0 reads %08h after the first-cycle write", data));
        wdata_known = 1'b0;
      end else begin
        apb_read(ADDRESS_IND_STATUS, data, error);
        if (data[1:0] != 2'b00) fail($sformatf("IND_STATUS is %08h after the APB reset", data));
      end

      // Held read completed unreported
      if (held) begin
        wait_cycles(2 * BACKWARD_RATE + 40);
        for (int address = ADDRESS_IND_RDATA0; address <= ADDRESS_IND_STATUS; address += 4) begin
          apb_read(12'(address), data, error);
          if (data != 0)
            fail($sformatf("APB register %03h reads %08h after an APB reset, before any new access", address, data));
        end
        backward_on = 1'b1;
      end

      // Fresh accesses
      fresh_access(OP_READ, SPACE_LO_STATE, id_reference(other), 64'h0, access);
      fresh_access(OP_READ, SPACE_LO_PROV, id_reference(other), 64'h0, access);

      // Interrupted write
      if (write) begin
        indirect_unchecked(OP_READ, SPACE_LO_STATE, id_reference(id), access);
        seen = access.data[56:0];
        if (access.result != RESULT_OK || (seen != previous && seen != value))
          fail($sformatf("word of ref %03h reads %015h (result %0d) after an APB reset during its write; old %015h, new %015h",
                         id_reference(id), seen, access.result, previous, value));
        value = {11'b0, 9'h0, 16'(random.next()), 21'(random.next())};
        indirect(OP_WRITE, SPACE_LO_STATE, id_reference(id), {7'b0, value}, access);
        wait_frames(1);
        indirect(OP_READ, SPACE_LO_STATE, id_reference(id), 64'h0, access);
      end
    end

    // Reads that complete at edge p and at edge p + 1 of an APB reset, with
    // apb_presetn falling in the access cycle or in the setup cycle. Each
    // returns the register as it stood, and the reset clears it afterwards.
    for (int late = 0; late < 2; late++) begin
      bit [31:0] pattern = random.next() | 32'h1;
      apb_write(ADDRESS_IND_WDATA0, pattern, error);
      fork
        apb_read(ADDRESS_IND_WDATA0, data, error);
        begin
          @(posedge apb_psel);
          if (late == 0) @(posedge apb_pclk);
          #0.4 apb_presetn = 1'b0;
          repeat (4) @(posedge apb_pclk);
          #0.4 apb_presetn = 1'b1;
          wdata_known = 1'b0;
        end
      join
      if (error || data != pattern)
        fail($sformatf("IND_WDATA0 read completing at edge p + %0d of an APB reset returns %08h (pslverr %b), expected %08h",
                       late, data, error, pattern));
      apb_read(ADDRESS_IND_WDATA0, data, error);
      if (data != 0) fail($sformatf("IND_WDATA0 reads %08h after the APB reset, expected zero", data));
    end

    // In scan mode the reset pin takes and leaves the APB domain at once,
    // so apb_pready follows apb_presetn at every edge.
    apb_write(ADDRESS_IND_WDATA0, 32'h0000_5ca9, error);
    @(posedge apb_pclk);
    #0.4 scan_mode = 1'b1;
    apb_scan_reset = 1'b1;
    @(posedge apb_pclk);
    apb_reset_pulse(3);
    apb_read(ADDRESS_IND_WDATA0, data, error);
    if (data != 0) fail($sformatf("IND_WDATA0 reads %08h after an APB reset in scan mode, expected zero", data));
    repeat (4) @(posedge apb_pclk);
    #0.4 scan_mode = 1'b0;
    apb_scan_reset = 1'b0;
    wait_frames(1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: ecc
  // ---------------------------------------------------------------------------

  task automatic ecc_inject(int id, bit provisioning, int flips);
    access_t   access;
    int        space = space_of(id, provisioning);
    int        bits  = model.code_bits(space);
    bit [63:0] code;
    int        first;
    int        second;

    indirect(OP_RAW_READ, space, id_reference(id), 64'h0, access);
    code  = access.data;
    first = random.below(bits);
    do second = random.below(bits); while (second == first);
    code[first] = ~code[first];
    if (flips > 1) code[second] = ~code[second];
    indirect(OP_RAW_WRITE, space, id_reference(id), code, access, 1'b1);
  endtask

  task automatic ecc_restore(int id, bit provisioning);
    access_t access;
    bit [63:0] value = provisioning ? {7'b0, model.prov_word(id)} : {7'b0, model.state_word(id)};
    indirect(OP_WRITE, space_of(id, provisioning), id_reference(id), value, access, 1'b1);
  endtask

  task automatic backward_once(int id);
    request_backward(id_reference(id));
    wait_cycles(8);
  endtask

  task automatic ecc_case(int id, bit provisioning, int flips);
    access_t   access;
    bit [31:0] value;
    int        space = space_of(id, provisioning);
    int        parent = parent_id(id, model.prov_latest(id));

    // BEI counts in the word, so that a backward read of it has counts to return
    if (!provisioning) begin
      schedule(cycle, bip_event(id, 4'b0010, 16'h0050));
      wait_frames(2);
    end

    clear_counters();
    ecc_inject(id, provisioning, flips);

    // Non-writing readers
    if (!provisioning) backward_once(id);
    indirect(OP_READ, space, id_reference(id), 64'h0, access);
    indirect(OP_RAW_READ, space, id_reference(id), 64'h0, access);

    // Event read-modify-write
    if (!provisioning) schedule(cycle, bip_event(id, 4'b0010, 16'(random.next())));

    // Sweep with parent failing
    if (parent >= 0) schedule(cycle, defect_event(parent, 21'h100000, 21'h100000));
    wait_frames(3);
    if (!provisioning) backward_once(id);
    indirect(OP_RAW_READ, space, id_reference(id), 64'h0, access);
    for (int index = COUNTER_EVENTS_APPLIED; index <= COUNTER_ECC_FIRST; index++) read_counter(index, value);
    if (flips > 1) ecc_restore(id, provisioning);
    if (parent >= 0) schedule(cycle, defect_event(parent, 21'h100000, 21'h0));
    wait_frames(3);
  endtask

  // Single errors at every code position of every bank port, in words of
  // ODUs out of service, which the sweep reads but never writes back.
  task automatic ecc_positions();
    access_t access;
    for (int kind = 0; kind < 3; kind++) begin
      for (int bank = 0; bank < (kind == 2 ? 2 : 4); bank++) begin
        int        id           = (kind == 2) ? MO_BASE + 8 + bank : LO_BASE + 64 + bank;
        bit        provisioning = kind == 1;
        int        space        = space_of(id, provisioning);
        int        bits         = model.code_bits(space);
        bit [56:0] data         = {11'b0, 14'(random.next()), random.next()};
        bit [63:0] code;

        if (provisioning) data = {31'b0, data[25:1], 1'b0};
        code = ecc_encode(data, bits);
        for (int position = 0; position < bits; position++) begin
          indirect(OP_RAW_WRITE, space, id_reference(id), code ^ (64'b1 << position), access);
          if (!provisioning) request_backward(id_reference(id));
          indirect(OP_READ, space, id_reference(id), 64'h0, access);
        end

        // Double error, read with no backward read in flight
        backward_on = 1'b0;
        wait_cycles(16);
        indirect(OP_RAW_WRITE, space, id_reference(id), code ^ (64'b11 << random.below(bits - 1)), access);
        indirect(OP_READ, space, id_reference(id), 64'h0, access);
        backward_on = 1'b1;
        indirect(OP_RAW_WRITE, space, id_reference(id), code, access);
      end
    end
  endtask

  // Sweep repair on every provisioning bank. A pattern and its complement
  // give the repair encoder every data bit at both values, and they are
  // raw-written because a plain write refuses the invalid parents among them.
  task automatic ecc_repairs();
    access_t   access;
    bit [25:0] served [4];
    bit [25:0] pattern = 26'(random.next());

    for (int bank = 0; bank < 4; bank++) served[bank] = model.prov_latest(LO_BASE + 16 + bank);
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bit [25:0] prov = (round == 0 ? pattern : ~pattern) | 26'b1;
        indirect(OP_RAW_WRITE, SPACE_LO_PROV, id_reference(LO_BASE + 16 + bank),
                 ecc_encode({31'b0, prov}, 32) ^ (64'b1 << random.below(32)), access, 1'b1);
      end
      wait_frames(2);
      for (int bank = 0; bank < 4; bank++)
        indirect(OP_RAW_READ, SPACE_LO_PROV, id_reference(LO_BASE + 16 + bank), 64'h0, access);
    end
    for (int bank = 0; bank < 4; bank++) provision(LO_BASE + 16 + bank, served[bank]);
    wait_frames(1);
  endtask

  // A state word whose stored TSF bit alone disagrees with its defects must
  // be written back by the next sweep. Raw writes make such words on both
  // lanes, once with the ODU's own defect failing and once with its parent.
  localparam int STATE_TSF_BIT = 45;

  task automatic ecc_tsf_rewrites();
    access_t   access;
    bit [56:0] data;

    for (int cause = 0; cause < 2; cause++) begin
      for (int tile = 0; tile < 4; tile++) begin
        int id = LO_BASE + 12 + tile;
        if (cause == 0) schedule(cycle, defect_event(id, 21'h00001, 21'h00001));
        else schedule(cycle, defect_event(parent_id(id, model.prov_latest(id)), 21'h100000, 21'h100000));
      end
      wait_frames(3);
      for (int tile = 0; tile < 4; tile++) begin
        int id = LO_BASE + 12 + tile;
        indirect(OP_READ, SPACE_LO_STATE, id_reference(id), 64'h0, access);
        data = access.data[56:0];
        if (!data[STATE_TSF_BIT]) fail($sformatf("ref %03h: TSF clear with %s failing", id_reference(id),
                                           cause == 0 ? "its defect" : "its parent"));
        data[STATE_TSF_BIT] = 1'b0;
        indirect(OP_RAW_WRITE, SPACE_LO_STATE, id_reference(id), ecc_encode(data, 64), access, 1'b1);
      end
      wait_frames(1);
      for (int tile = 0; tile < 4; tile++) begin
        int id = LO_BASE + 12 + tile;
        indirect(OP_READ, SPACE_LO_STATE, id_reference(id), 64'h0, access);
        if (!access.data[STATE_TSF_BIT]) fail($sformatf("ref %03h: TSF still clear a sweep after its raw write",
                                                  id_reference(id)));
        if (cause == 0) schedule(cycle, defect_event(id, 21'h00001, 21'h00000));
        else schedule(cycle, defect_event(parent_id(id, model.prov_latest(id)), 21'h100000, 21'h000000));
      end
      wait_frames(3);
    end
  endtask

  // A repair that reaches its slot in the cycle of a lane read of its bank
  // must wait there for a free cycle. The lane reads a bank every other
  // cycle, so a backward read on the state bank of the same tile is sent
  // to stall it for one cycle, on each cycle from before to after its read
  // of the repaired word.
  localparam int COLLISION_OFFSET = 175;
  localparam int COLLISION_SHIFTS = 6;

  task automatic ecc_repair_collisions();
    access_t access;

    backward_on = 1'b0;
    for (int shift = 0; shift < COLLISION_SHIFTS; shift++)
      for (int tile = 0; tile < 4; tile++) begin
        int id = LO_BASE + 16 + tile;
        indirect(OP_RAW_WRITE, SPACE_LO_PROV, id_reference(id),
                 ecc_encode({31'b0, model.prov_latest(id)}, 32) ^ (64'b1 << random.below(32)), access, 1'b1);
        wait_offset(COLLISION_OFFSET + tile % 2 + shift);
        bwd_queue.push_back(id_reference(LO_BASE + 24 + tile));
        indirect(OP_RAW_READ, SPACE_LO_PROV, id_reference(id), 64'h0, access, 1'b1);
      end

    // Three backward reads two cycles apart and their consumes stall the
    // lane for three cycles after its read of a repaired word. That repair
    // then waits in its slot while the repair of the next word is still in
    // flight in another, which a drain must leave held.
    for (int shift = 0; shift < COLLISION_SHIFTS; shift++)
      for (int tile = 0; tile < 4; tile++) begin
        int id = LO_BASE + 16 + tile;
        wait_offset(0);
        for (int word = 0; word < 2; word++)
          indirect(OP_RAW_WRITE, SPACE_LO_PROV, id_reference(id + 4 * word),
                   ecc_encode({31'b0, model.prov_latest(id + 4 * word)}, 32) ^ (64'b1 << random.below(32)), access, 1'b1);
        wait_offset(COLLISION_OFFSET - 6 + tile % 2 + shift);
        for (int index = 0; index < 3; index++) begin
          bwd_timed_at.push_back(cycle + 7 + 2 * index);
          bwd_timed_odu.push_back(id_reference(LO_BASE + 128 + tile + 4 * index));
        end
        for (int word = 0; word < 2; word++)
          indirect(OP_RAW_READ, SPACE_LO_PROV, id_reference(id + 4 * word), 64'h0, access, 1'b1);
      end
    backward_on = 1'b1;
  endtask

  task automatic run_ecc();
    bit [31:0] maximum;
    establish_phase(26'h0000_2001);
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 32;
    backward_valid_only = 1'b1;
    for (int index = 1; index < 4; index++) provision(index, {3'b0, 2'b00, 4'b0, 4'b0001, 12'h0, 1'b1});
    for (int index = 0; index < 8; index++)
      provision(MO_BASE + index, {3'b0, 2'b00, 4'b0, 4'b0001, 2'd0, 10'(index % 4), 1'b1});
    for (int index = 0; index < 32; index++)
      provision(LO_BASE + index, {3'b0, 2'b00, 4'b0, 4'b0011, 2'd1, 10'(index % 8), 1'b1});
    wait_frames(2);

    // Idle part of frames
    read_sweep_counters();
    read_counter(COUNTER_SWEEP_MAX, maximum);
    model.sweep_bound = int'(maximum) + 64;
    wait_frames(2);

    for (int flips = 1; flips <= 2; flips++)
      for (int kind = 0; kind < 4; kind++)
        ecc_case(kind < 2 ? LO_BASE + 4 + 5 * kind : MO_BASE + kind, kind % 2 == 1, flips);
    ecc_positions();
    ecc_repairs();
    ecc_repair_collisions();
    ecc_tsf_rewrites();

    read_counter(COUNTER_SWEEP_MAX, maximum);
    if (maximum + 32 > model.sweep_bound)
      fail($sformatf("SWEEP_MAX rose to %0d during the run, past the idle windows used", maximum));
  endtask

  // ---------------------------------------------------------------------------
  // Run: invalid
  // ---------------------------------------------------------------------------

  task automatic run_invalid();
    access_t   access;
    bit [11:0] bad_odus [$] = '{12'h010, 12'h014, 12'h3ff, 12'h480, 12'h4c8, 12'h7ff, 12'hc00, 12'hfff, 12'hc05};
    bit [31:0] data;

    establish_phase(26'h0000_2001);
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 16;
    backward_valid_only = 1'b0;
    provision(1, 26'h0000_2001);
    for (int index = 0; index < 16; index++)
      provision(MO_BASE + index, {3'b0, 2'b00, 4'b0, 4'b0001, 2'd0, 10'(index % 2), 1'b1});
    for (int index = 0; index < 64; index++)
      provision(LO_BASE + index, {3'b0, 2'b00, 4'b0, 4'b0001, 2'd1, 10'(index % 16), 1'b1});
    provision(MO_BASE + 72, {3'b0, 2'b00, 4'b0, 4'b0001, 2'd0, 10'd0, 1'b1});
    wait_frames(1);
    clear_counters();

    // Invalid events, a burst outside the intake rule
    intake_load_checked = 1'b0;
    foreach (bad_odus[index])
      for (int port = 0; port < 4; port++) begin
        send_now({4'd0, bad_odus[index], 48'h0000_0020_0001}, port);
        send_now({4'd1, bad_odus[index], 48'h0000_000f_ffff}, port);
      end
    for (int kind = 2; kind < 16; kind++)
      send_now({4'(kind), id_reference(LO_BASE + kind), 48'h0000_0020_0001}, kind % 4);
    drain_intake();
    while (intake_load > 0) @(posedge clk);
    intake_load_checked = 1'b1;

    // MO 72 fails
    schedule(cycle, defect_event(MO_BASE + 72, 21'h100000, 21'h100000));

    // Invalid backward requests
    foreach (bad_odus[index]) begin
      request_backward(bad_odus[index]);
      @(posedge clk);
    end

    // Indirect targets and parents
    begin
      probe_t probes [$] = '{
        '{OP_WRITE,     SPACE_LO_PROV,  12'h401, 26'h1},
        '{OP_WRITE,     SPACE_MO_MAP,   12'h4c8, 26'h1},
        '{OP_WRITE,     SPACE_HO_PROV,  12'h014, 26'h1},
        '{OP_WRITE,     SPACE_LO_STATE, 12'hc00, 26'h0},
        '{OP_WRITE,     7,              12'h800, 26'h0},
        '{OP_READ,      7,              12'h800, 26'h0},
        '{OP_READ,      SPACE_COUNTERS, 12'd10,  26'h0},
        '{OP_READ,      SPACE_COUNTERS, 12'hfff, 26'h0},
        '{OP_RAW_READ,  SPACE_HO_STATE, 12'h001, 26'h0},
        '{OP_RAW_WRITE, SPACE_HO_PROV,  12'h001, 26'h1},
        '{OP_RAW_READ,  SPACE_COUNTERS, 12'h004, 26'h0},
        '{OP_RAW_WRITE, SPACE_COUNTERS, 12'h004, 26'h0},
        '{OP_WRITE,     SPACE_LO_PROV,  12'h805, {13'h0001, 12'h4c8, 1'b1}},
        '{OP_WRITE,     SPACE_LO_PROV,  12'h805, {13'h0001, 12'h806, 1'b1}},
        '{OP_WRITE,     SPACE_LO_PROV,  12'h805, {13'h0001, 12'hc01, 1'b1}},
        '{OP_WRITE,     SPACE_LO_PROV,  12'h805, {13'h0001, 12'h020, 1'b1}},
        '{OP_WRITE,     SPACE_MO_MAP,   12'h403, {13'h0001, 12'h404, 1'b1}},
        '{OP_WRITE,     SPACE_MO_MAP,   12'h403, {13'h0001, 12'h800, 1'b1}},
        '{OP_WRITE,     SPACE_MO_MAP,   12'h403, {13'h0001, 12'h010, 1'b1}},
        '{OP_WRITE,     SPACE_LO_PROV,  12'h9f0, {13'h0001, 12'h4c8, 1'b0}},
        '{OP_READ,      SPACE_LO_PROV,  12'h805, 26'h0},
        '{OP_READ,      SPACE_MO_MAP,   12'h403, 26'h0},
        '{OP_READ,      SPACE_LO_PROV,  12'h9f0, 26'h0}
      };
      foreach (probes[index])
        indirect(probes[index].operation, probes[index].space, probes[index].target,
                 {38'b0, probes[index].data}, access);
    end

    // Only a raw write stores an in-service word with an invalid parent, and
    // such a parent passes no fail even though MO 72 fails.
    for (int index = 0; index < 2; index++) begin
      bit [25:0] prov = {13'h0001, index ? 12'h9f2 : 12'h4c8, 1'b1};
      indirect(OP_RAW_WRITE, SPACE_LO_PROV, index ? 12'h9f3 : 12'h9f1,
               {32'b0, 32'(ecc_encode({31'b0, prov}, 32))}, access);
    end

    // APB register rules
    begin
      rule_t rules [$] = '{
        '{1'b0, 12'h008,             32'h0,         1'b1, 32'h0},
        '{1'b0, 12'h100,             32'h0,         1'b1, 32'h0},
        '{1'b1, ADDRESS_ID,          32'h1234_5678, 1'b1, 32'h0},
        '{1'b0, ADDRESS_ID,          32'h0,         1'b0, ID_VALUE},
        '{1'b1, ADDRESS_IND_STATUS,  32'hffff_ffff, 1'b1, 32'h0},
        '{1'b1, ADDRESS_IND_WDATA0,  32'hcafe_f00d, 1'b0, 32'h0},
        '{1'b0, ADDRESS_IND_WDATA0,  32'h0,         1'b0, 32'hcafe_f00d}
      };
      foreach (rules[index])
        apb_expect(rules[index].write, rules[index].address, rules[index].value, rules[index].error,
                   rules[index].expected);
    end

    // Address decode
    begin
      bit [11:0] registers [8] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_IND_CMD, ADDRESS_IND_WDATA0,
                                   ADDRESS_IND_WDATA1, ADDRESS_IND_RDATA0, ADDRESS_IND_RDATA1,
                                   ADDRESS_IND_STATUS};
      bit        error;

      apb_expect(1'b1, ADDRESS_IND_WDATA0, 32'h3c5a_a5c3, 1'b0, 32'h0);
      apb_expect(1'b1, ADDRESS_IND_WDATA1, 32'hc3a5_5a3c, 1'b0, 32'h0);
      apb_expect(1'b0, ADDRESS_IND_WDATA1, 32'h0, 1'b0, 32'hc3a5_5a3c);
      apb_expect(1'b0, ADDRESS_IND_WDATA0, 32'h0, 1'b0, 32'h3c5a_a5c3);
      foreach (registers[index]) begin
        apb_read(registers[index], data, error);
        if (error) fail($sformatf("APB read of register %03h gave pslverr", registers[index]));
      end

      // Each address one bit away from a register, where unmapped
      foreach (registers[index])
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          bit [11:0] address = registers[index] ^ (12'd1 << bit_index);
          if (!(address inside {registers})) apb_expect(1'b0, address, 32'h0, 1'b1, 32'h0);
        end
    end
    wdata_known = 1'b0;

    // IND_CMD while busy
    begin
      bit error;
      bit [31:0] status;
      apb_write(ADDRESS_IND_CMD, indirect_command(OP_READ, SPACE_LO_STATE, 12'h805), error);
      apb_write(ADDRESS_IND_CMD, indirect_command(OP_WRITE, SPACE_LO_STATE, 12'h806), error);
      if (!error) fail("IND_CMD write during a busy access was not refused");
      do apb_read(ADDRESS_IND_STATUS, status, error); while (status[0]);
      if (status[6:4] != RESULT_OK) fail($sformatf("indirect read behind a refused IND_CMD gave result %0d", status[6:4]));
      apb_read(ADDRESS_IND_RDATA0, data, error);
    end

    wait_frames(3);
    read_event_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run: hierarchy
  // ---------------------------------------------------------------------------

  function automatic bit [25:0] prov_field(bit [11:0] parent, bit [3:0] terminate, bit [3:0] tim,
                                           bit lck, bit oci, bit in_service = 1'b1);
    return {3'b101, oci, lck, tim, terminate, parent, in_service};
  endfunction

  // HO state words, written and read back, then every defect and BEI bit
  // set and cleared by events. A write of a word in service waits for the
  // lanes to be idle.
  task automatic ho_words();
    access_t   access;
    bit [31:0] maximum;
    bit [36:0] pattern [HO_COUNT];

    read_counter(COUNTER_SWEEP_MAX, maximum);
    model.sweep_bound = int'(maximum) + 64;
    for (int id = 0; id < HO_COUNT; id++)
      indirect(OP_WRITE, SPACE_HO_STATE, id_reference(id), {18'b0, 14'(random.next()), random.next()}, access,
               model.prov_latest(id)[0]);
    for (int id = 0; id < HO_COUNT; id++) indirect(OP_READ, SPACE_HO_STATE, id_reference(id), 64'h0, access);

    for (int id = 0; id < HO_COUNT; id++) pattern[id] = {5'(random.next()), random.next()};
    for (int round = 0; round < 2; round++) begin
      for (int id = 0; id < HO_COUNT; id++) begin
        schedule(cycle, defect_event(id, 21'h1f_ffff, pattern[id][20:0]));
        schedule(cycle, bip_event(id, 4'hf, pattern[id][36:21]));
        pattern[id] = ~pattern[id];
      end
      drain_intake();
      wait_cycles(EVENT_BOUND + 16);
      for (int id = 0; id < HO_COUNT; id++) indirect(OP_READ, SPACE_HO_STATE, id_reference(id), 64'h0, access);
    end
  endtask

  task automatic run_hierarchy();
    bit [31:0] value;
    longint    previous;

    establish_phase(prov_field(12'h0, 4'b0001, 4'b0000, 1'b0, 1'b0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 12;
    backward_valid_only = 1'b1;
    intake_limited = 1'b1;

    // Partial tree
    provision(1, prov_field(12'h0, 4'b1111, 4'b0000, 1'b0, 1'b0));
    for (int index = 0; index < 8; index++)
      provision(MO_BASE + index, prov_field({2'd0, 10'(index % 2)}, 4'(index), 4'(index * 3), 1'b0, 1'b0,
                                            index != 5));
    for (int index = 0; index < 64; index++) begin
      bit [11:0] parent = (index % 4 == 3) ? {2'd0, 10'(index % 2)} : {2'd1, 10'(index % 8)};
      provision(LO_BASE + index, prov_field(parent, 4'(random.next()) | 4'b0001, 4'(random.next()),
                                            index % 13 == 0, index % 11 == 0, index % 9 != 4));
    end
    wait_frames(2);

    // HO 0 failure
    previous = cmd_count[0] + cmd_count[1];
    schedule(cycle, defect_event(0, 21'h100000, 21'h100000));
    wait_frames(3);
    if (cmd_count[0] + cmd_count[1] == previous) fail("HO 0 failure gave no commands");

    // Per-level rules, each kind of round twice
    for (int round = 0; round < 12; round++) begin
      for (int index = 0; index < 64; index++) begin
        int id = LO_BASE + index;
        case (round % 6)
          0: schedule(cycle, defect_event(id, 21'h0f_ffff, 21'(random.next()) & 21'h0_8421));
          1: schedule(cycle, defect_event(id, 21'h0f_ffff, 21'(random.next()) & 21'h0_8c63));
          2: schedule(cycle, defect_event(id, 21'h0f_ffff, 21'(1 << random.below(20))));
          3: schedule(cycle, bip_event(id, 4'(random.next()), 16'(random.next())));
          4: schedule(cycle, defect_event(id, 21'h0f_ffff, 21'h0_0008));
          default: schedule(cycle, bip_event(id, 4'(1 << (index % 4)), 16'(random.next())));
        endcase
      end
      drain_intake();
      wait_frames(2);
      for (int index = 0; index < 64; index += 3) backward_once(LO_BASE + index);
    end

    // Forced actions
    provision(MO_BASE + 2, prov_field(12'h000, 4'b0001, 4'b0000, 1'b1, 1'b1));
    wait_frames(2);
    provision(MO_BASE + 2, prov_field(12'h000, 4'b0001, 4'b0000, 1'b0, 1'b1));
    schedule(cycle, defect_event(MO_BASE + 2, 21'h000001, 21'h000001));
    wait_frames(2);
    provision(MO_BASE + 2, prov_field(12'h000, 4'b0001, 4'b0000, 1'b0, 1'b0));
    wait_frames(2);
    read_counter(COUNTER_EVENTS_APPLIED, value);

    // MO 1 goes out of service while its result is a fail. Its children see
    // no fail from it until it returns to service two frames later.
    schedule(cycle, defect_event(1, 21'h100000, 21'h100000));
    wait_frames(2);
    provision(MO_BASE + 1, prov_field(12'h001, 4'b0001, 4'b0000, 1'b0, 1'b0, 1'b0));
    schedule(cycle, defect_event(1, 21'h100000, 21'h000000));
    schedule(cycle, defect_event(0, 21'h100000, 21'h000000));
    wait_frames(2);
    provision(MO_BASE + 1, prov_field(12'h001, 4'b0001, 4'b0000, 1'b0, 1'b0));
    wait_frames(2);

    ho_words();
  endtask

  // ---------------------------------------------------------------------------
  // Runs: worst, backpressure and races
  // ---------------------------------------------------------------------------

  task automatic full_tree_toggling();
    establish_phase(tree_prov(0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 64;
    backward_valid_only = 1'b1;
    provision_tree(HO_COUNT, MO_COUNT, LO_COUNT);
    intake_limited = 1'b1;
    toggle_on = 1'b1;
    wait_frames(3);
  endtask

  // Words of one lane for a burst of 128 requests inside the spacing rules.
  // A burst alternates the lane's two state banks every cycle and takes
  // each word once, so no SRAM is read in two consecutive cycles and no ODU
  // twice within 8 cycles.
  function automatic void burst_words(int burst, int lane);
    for (int count = 0; count < BACKWARD_RATE; count++) begin
      int bank = 2 * lane + count % 2;
      int id;
      do id = LO_BASE + 4 * random.below(LO_COUNT / 4) + bank; while (burst_taken[id]);
      burst_taken[id] = 1'b1;
      burst_list[burst].push_back(id);
    end
  endfunction

  task automatic backward_burst(int offset, int words[$]);
    wait_offset(offset);
    foreach (words[index]) begin
      bwd_queue.push_back(id_reference(words[index]));
      @(posedge clk);
    end
    wait_frames(1);
  endtask

  // Every burst word holds counts before its burst, so that every read makes
  // a consume. Each burst falls in the LO level of its lane, whose command
  // port holds ready low for 8 cycles during the burst while the other port
  // holds it for 8 cycles in the MO level of the same sweep.
  task automatic run_worst();
    int lanes [5]   = '{0, 1, 0, 1, 0};
    int offsets [5] = '{220, 300, 400, 250, 480};

    full_tree_toggling();
    backward_on = 1'b0;
    intake_ready_checked = 1'b1;
    for (int burst = 0; burst < 5; burst++) burst_words(burst, lanes[burst]);
    for (int burst = 0; burst < 5; burst++)
      foreach (burst_list[burst][index])
        schedule(cycle, bip_event(burst_list[burst][index], 4'(random.next()) | 4'b0001,
                                  16'(random.next()) | 16'h1111));
    while (scheduled.size() > 0) @(posedge clk);
    wait_cycles(EVENT_BOUND);
    while (bwd_window.size() > 0) @(posedge clk);

    burst_counting = 1'b1;
    for (int burst = 0; burst < 5; burst++) begin
      wait_offset(0);
      fork
        hold_ready(1 - lanes[burst], 60);
        hold_ready(lanes[burst], offsets[burst] + 40);
        backward_burst(offsets[burst], burst_list[burst]);
      join
    end
    burst_counting = 1'b0;
    $display("run worst: %0d of %0d burst responses returned counts", burst_consumes, burst_responses);
    if (burst_responses != 5 * BACKWARD_RATE || burst_consumes != burst_responses)
      fail($sformatf("%0d of %0d burst responses returned counts, expected all %0d", burst_consumes,
                     burst_responses, 5 * BACKWARD_RATE));
    if (model.conflicts_seen != 0)
      fail($sformatf("%0d burst requests broke a spacing rule", model.conflicts_seen));
    read_sweep_counters();
    wait_frames(1);
    backpressure_frames();
  endtask

  task automatic hold_ready(int port, int offset);
    wait_offset(offset);
    if (hold_room(port) < HOLD_ALLOWANCE)
      fail($sformatf("bench: cmd%0d has no room for a hold of %0d cycles at offset %0d", port, HOLD_ALLOWANCE, offset));
    hold_left[port] = HOLD_ALLOWANCE;
    while (hold_left[port] > 0) @(posedge clk);
  endtask

  // A port may hold back its lane for 8 cycles in any 1,024, so a port that
  // moves from the LO level to the MO level skips a frame.
  task automatic backpressure_frames();
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 9;
    intake_ready_checked = 1'b1;
    for (int frame = 0; frame < 8; frame++) begin
      int mid_port = (frame < 4) ? 0 : 1;
      fork
        if (frame != 4) hold_ready(mid_port, 40 + 16 * (frame % 4));
        hold_ready(1 - mid_port, 300 + 60 * (frame % 4));
      join
      wait_offset(1000);
    end
    read_sweep_counters();
  endtask

  // Visit offsets
  task automatic calibrate_offsets();
    for (int id = 0; id < ODU_COUNT; id++) arrival_offset[id] = -1;
    wait_frames(2);
  endtask

  function automatic longint visit_time(int id, int frame);
    if (arrival_offset[id] < 0) return -1;
    return frame_mark(frame) + (arrival_offset[id] % FRAME_CYCLES);
  endfunction

  task automatic run_races();
    int frame;
    full_tree_toggling();
    calibrate_offsets();

    // Events at the lane's word, two every 24 ranks, which the LO level
    // passes at the rate of the intake rule
    for (int round = 0; round < 4; round++) begin
      frame = frame_now() + 1;
      for (int rank = round; rank < LANE_LENGTH; rank += 24) begin
        for (int lane = 0; lane < 2; lane++) begin
          int position = (rank + 8 * lane < LANE_LENGTH) ? rank + 8 * lane : rank;
          int id = lane_id(lane, position);
          longint moment = visit_time(id, frame);
          if (moment < 0) continue;
          schedule(moment - 12 + random.below(16), random_event(id));
        end
      end
      wait_frames(2);
    end

    // One ODU's events in order
    for (int round = 0; round < 24; round++) begin
      int id = LO_BASE + random.below(LO_COUNT);
      bit [20:0] mask = 21'(1 << (5 * random.below(4)));
      int other = (port_of(id) + 1) % 4;
      intake_pending[port_of(id)].push_back(defect_event(id, mask, mask));
      intake_pending[port_of(id)].push_back(defect_event(id, mask, 21'h0));
      intake_pending[other].push_back(random_event(random_id_on_port(other)));
      wait_cycles(40);
    end
    wait_frames(2);

    // Resend ahead of the lane. References 26 apart alternate between the
    // lanes, so a round comes one event every 13 cycles in the LO level.
    intake_ready_checked = 1'b1;
    for (int round = 0; round < 26; round++) begin
      frame = frame_now() + 1;
      for (int id = round; id < ODU_COUNT; id += 26) begin
        longint moment = visit_time(id, frame);
        bit [36:0] current = model.event_latest(id);
        if (moment < 0) moment = frame_mark(frame) + 500;
        schedule(moment - 6, defect_event(id, 21'h1f_ffff, current[20:0]));
      end
      wait_frames(1);
    end
    intake_ready_checked = 1'b0;
    drain_intake();
    read_sweep_counters();

    // Reads at the lane's word, of words that hold counts, so that each
    // consume meets the lane's read-modify-write of a word it writes back
    begin
      int readers[$];
      backward_on = 1'b0;
      for (int round = 0; round < 4; round++) begin
        int     targets[$];
        longint moments[$];
        frame = frame_now() + 2;
        for (int rank = 3 * round; rank < LANE_LENGTH; rank += 12) begin
          for (int lane = 0; lane < 2; lane++) begin
            int     id = lane_id(lane, rank);
            longint moment = visit_time(id, frame);
            int     position = 0;
            if (moment < 0) continue;
            schedule(cycle, small_bip(id, 7));
            moment += random.below(32) - 24;
            while (position < moments.size() && moments[position] <= moment) position++;
            moments.insert(position, moment);
            targets.insert(position, id);
            readers.push_back(id);
          end
        end
        foreach (targets[index]) begin
          wait_until(moments[index]);
          if (!request_breaks_rule(targets[index]) && backward_room() > 0 && sram_room(targets[index]) > 0)
            bwd_queue.push_back(id_reference(targets[index]));
        end
        wait_frames(1);
      end
      drain_intake();
      wait_cycles(EVENT_BOUND + 16);
      read_all(readers);
      backward_on = 1'b1;
    end

    // Writes at the lane's word
    for (int round = 0; round < 8; round++) begin
      int id = LO_BASE + 64 * round + random.below(64);
      bit [25:0] prov = model.prov_latest(id);
      prov[16:13] = ~prov[16:13];
      wait_offset(int'((arrival_offset[id] < 0 ? 400 : arrival_offset[id] % FRAME_CYCLES) - 40 + FRAME_CYCLES) % FRAME_CYCLES);
      provision(id, prov);
    end
    wait_frames(2);
  endtask

  // ---------------------------------------------------------------------------
  // Run: hold
  // ---------------------------------------------------------------------------

  localparam int HOLD_FRAMES    = 6;
  localparam int HOLD_PAUSE     = 110;
  localparam int HOLD_FEED_START = 16;
  localparam int HOLD_FEED_END  = 940;
  localparam int HOLD_MO_READS  = 16;
  localparam int HOLD_LISTS     = 3;
  localparam int HOLD_CAPACITY  = QUEUE_DEPTH + HOLD_LISTS + 1 + 4 * INTAKE_DEPTH;

  // BIP-8 counts of 1 or 2 on some levels, so that no read returns more
  // than 8 of a level
  function automatic bit [63:0] hold_event(int id);
    bit [3:0]  levels = 4'(cycle_random.next()) | 4'(1 << cycle_random.below(4));
    bit [15:0] counts = '0;
    for (int level = 0; level < 4; level++) counts[4 * level +: 4] = 4'(1 + cycle_random.below(2));
    return bip_event(id, levels, counts, cycle_random);
  endfunction

  // Events at the full allowance of the intake rule on one port, one at a
  // time waiting for the shaper. In the MO level every fourth goes to mid
  // SRAM 0, starting with the first, and the others to state bank 0, which
  // an in-order queue holds behind the MO event. From the LO level of lane
  // 0 on, all go to state bank 0. Even frames start with the burst term at
  // the MO level, odd frames pause before the LO level so that the burst
  // term lands on bank 0 as its hold starts. Every frame pauses from
  // offset 940 so that the next one starts with the whole burst term.
  function automatic void hold_feed();
    int offset;
    int frame;
    if (!hold_feed_on || !model.phase_known) return;
    offset = frame_offset();
    frame  = frame_now() - hold_first_frame;

    if (offset == TOGGLE_OFFSET) begin
      toggle_value = !toggle_value;
      intake_pending[port_of(0)].push_back(defect_event(0, 21'h100000, {toggle_value, 20'b0}, cycle_random));
    end

    if (frame < 0 || frame >= HOLD_FRAMES || intake_pending[hold_port].size() > 0) return;
    if (offset >= HOLD_FEED_START && offset < hold_lo_start - (frame % 2 ? HOLD_PAUSE : 0)) begin
      if (hold_mo_share % 4 == 0) begin
        intake_pending[hold_port].push_back(hold_event(hold_mo_pool[hold_mo_turn % hold_mo_pool.size()]));
        hold_mo_turn++;
      end else begin
        intake_pending[hold_port].push_back(hold_event(hold_lo_pool[hold_lo_turn % hold_lo_pool.size()]));
        hold_lo_turn++;
      end
      hold_mo_share++;
    end else if (offset >= hold_lo_start && offset < HOLD_FEED_END) begin
      hold_mo_share = 0;
      intake_pending[hold_port].push_back(hold_event(hold_lo_pool[hold_lo_turn % hold_lo_pool.size()]));
      hold_lo_turn++;
    end
  endfunction

  // 64 requests to mid SRAM 0 in the MO level and 64 to state bank 0 in the
  // LO level, one every other cycle, at the same offsets in every frame
  function automatic void hold_read_cycle();
    int offset;
    int lo_reads;
    if (!hold_reads_on || !model.phase_known) return;
    offset   = frame_offset();
    lo_reads = hold_lo_start + 32;
    if (offset >= HOLD_MO_READS && offset < HOLD_MO_READS + 2 * SRAM_RATE && (offset - HOLD_MO_READS) % 2 == 0) begin
      bwd_queue.push_back(id_reference(hold_mo_pool[hold_mo_read_turn % hold_mo_pool.size()]));
      hold_mo_read_turn++;
    end
    if (hold_lo_reads_on && offset >= lo_reads && offset < lo_reads + 2 * SRAM_RATE && (offset - lo_reads) % 2 == 0) begin
      bwd_queue.push_back(id_reference(hold_lo_pool[hold_lo_read_turn % hold_lo_pool.size()]));
      hold_lo_read_turn++;
    end
  endfunction

  // EVENTS_APPLIED read over and over. Events accepted up to the start of a
  // read and not counted by it were still waiting, so the oldest of the
  // most recent of them gives a wait that some event at least reached,
  // whatever the order of the lists.
  task automatic hold_watch();
    access_t access;
    hold_watch_busy = 1'b1;
    while (hold_watching) begin
      int     applied;
      int     accepted_by_start  = 0;
      int     accepted_by_finish = 0;
      indirect(OP_READ, SPACE_COUNTERS, 12'(COUNTER_EVENTS_APPLIED), 64'h0, access);
      if (access.result != RESULT_OK) continue;
      hold_reads++;
      applied = int'(longint'(access.data[31:0]) - hold_base);
      foreach (hold_accepted[index]) begin
        if (hold_accepted[index] <= access.started) accepted_by_start++;
        if (hold_accepted[index] <= access.finished) accepted_by_finish++;
      end
      if (applied >= 0 && applied < accepted_by_start) begin
        longint waited = access.started - hold_accepted[applied];
        if (waited > event_wait_max) event_wait_max = waited;
        if (waited > EVENT_BOUND)
          fail($sformatf("an accepted event waits more than 1,536 cycles: EVENTS_APPLIED counts %0d of the %0d events accepted by cycle %0d, the first of them at cycle %0d",
                         applied, accepted_by_start, access.started, hold_accepted[applied]));
      end
      if (HOLD_CAPACITY - (accepted_by_finish - applied) < queue_free_min)
        queue_free_min = HOLD_CAPACITY - (accepted_by_finish - applied);
    end
    hold_watch_busy = 1'b0;
  endtask

  // Pools on the port that carries the load: MO ODUs of mid SRAM 0 and LO
  // ODUs of state bank 0
  function automatic void hold_pools();
    int best = 0;
    int count [4] = '{0, 0, 0, 0};
    for (int index = 0; index < MO_COUNT; index += 2) count[port_of(MO_BASE + index)]++;
    for (int port = 1; port < 4; port++) if (count[port] > count[best]) best = port;
    hold_port = best;
    for (int index = 0; index < MO_COUNT; index += 2)
      if (port_of(MO_BASE + index) == best) hold_mo_pool.push_back(MO_BASE + index);
    for (int index = 0; index < LO_COUNT; index += 4)
      if (port_of(LO_BASE + index) == best) hold_lo_pool.push_back(LO_BASE + index);
  endfunction

  // While init runs no event can be applied. Port 0 fills the queue, the
  // head register of the list of state bank 1 and the merge register, and
  // then its own pin register and FIFO. Each other port then fills its own.
  task automatic hold_capacity();
    int        expected [4];
    int        total = 0;
    longint    release_edge;
    bit [31:0] value;

    intake_ready_checked  = 1'b0;
    intake_load_checked   = 1'b0;
    wait_cycles(64);
    #0.3 rst_n = 1'b0;
    wait_cycles(8);
    #0.3 rst_n = 1'b1;
    release_edge = cycle + 1;
    capacity_init_end = release_edge + 1 + INIT_CYCLES;
    for (int port = 0; port < 4; port++) begin
      expected[port] = (port == 0) ? QUEUE_DEPTH + 2 + INTAKE_DEPTH : INTAKE_DEPTH;
      capacity_accepted[port] = 0;
      capacity_fell[port] = -1;
      capacity_rose[port] = -1;
      capacity_early[port] = 0;
    end
    wait_until(release_edge + 8);
    capacity_counting = 1'b1;

    for (int port = 0; port < 4; port++) begin
      for (int count = 0; count < expected[port] + 2; count++) begin
        int id;
        do id = LO_BASE + 4 * random.below(LO_COUNT / 4) + 1; while (port_of(id) != port);
        send_now(defect_event(id, 21'(random.next()), 21'(random.next())), port);
        total++;
      end
      while (capacity_fell[port] < 0 && cycle < release_edge + INIT_CYCLES) @(posedge clk);
    end
    wait_until(capacity_init_end + 1);

    for (int port = 0; port < 4; port++) begin
      if (capacity_fell[port] < 0)
        fail($sformatf("capacity: intake%0d_ready never fell during init after %0d events, the stated capacity is %0d",
                       port, capacity_accepted[port], expected[port]));
      else if (capacity_accepted[port] != expected[port])
        fail($sformatf("capacity: intake%0d accepted %0d events during init before ready fell, the stated capacity is %0d",
                       port, capacity_accepted[port], expected[port]));
      if (capacity_early[port] != 0)
        fail($sformatf("capacity: intake%0d_ready rose at cycle %0d during init, with no event applied", port,
                       capacity_rose[port]));
    end
    $display("run hold: capacity: ports accepted %0d %0d %0d %0d events during init, %0d %0d %0d %0d stated",
             capacity_accepted[0], capacity_accepted[1], capacity_accepted[2], capacity_accepted[3],
             expected[0], expected[1], expected[2], expected[3]);

    drain_intake();
    for (int port = 0; port < 4; port++)
      if (capacity_rose[port] < 0) fail($sformatf("capacity: intake%0d_ready never rose after init", port));
    $display("run hold: capacity: ready rose %0d %0d %0d %0d cycles after init", capacity_rose[0] - capacity_init_end,
             capacity_rose[1] - capacity_init_end, capacity_rose[2] - capacity_init_end,
             capacity_rose[3] - capacity_init_end);
    capacity_counting = 1'b0;
    settle();
    wait_core_ready();
    read_counter(COUNTER_EVENTS_APPLIED, value);
    if (value != total) fail($sformatf("capacity: EVENTS_APPLIED reads %0d after %0d events taken in init", value, total));
    establish_phase(prov_field(12'h0, 4'b0001, 4'b0000, 1'b0, 1'b0));
  endtask

  // Every MO and LO ODU under HO 0, whose server fail toggles once a frame,
  // so every word of the tree is written back in every sweep
  task automatic run_hold();
    int        targets[$];
    bit [31:0] value;
    access_t   access;

    establish_phase(prov_field(12'h0, 4'b0001, 4'b0000, 1'b0, 1'b0));
    for (int index = 0; index < MO_COUNT; index++)
      provision(MO_BASE + index, prov_field(12'h000, 4'(random.next()) | 4'b0001, 4'(random.next()), 1'b0, 1'b0));
    for (int index = 0; index < LO_COUNT; index++)
      provision(LO_BASE + index, prov_field({2'd1, 10'(index % MO_COUNT)}, 4'(random.next()) | 4'b0001,
                                            4'(random.next()), 1'b0, 1'b0));
    hold_pools();
    targets = {hold_mo_pool, hold_lo_pool};

    // LO level start of lane 0 with the MO reads in place
    intake_limited = 1'b1;
    toggle_on = 1'b1;
    hold_reads_on = 1'b1;
    wait_frames(1);
    arrival_offset[LO_BASE] = -1;
    wait_frames(2);
    if (arrival_offset[LO_BASE] < 0) fail("bench: the first LO ODU of lane 0 got no command");
    else hold_lo_start = int'(arrival_offset[LO_BASE] % FRAME_CYCLES);
    hold_lo_reads_on = 1'b1;

    // Base of EVENTS_APPLIED, with nothing in flight
    wait_offset(TOGGLE_OFFSET + 16);
    toggle_on = 1'b0;
    drain_intake();
    wait_cycles(32);
    read_counter(COUNTER_EVENTS_APPLIED, value);
    hold_base = value;
    hold_accepted.delete();
    hold_tracking = 1'b1;
    tally_start(targets);
    intake_ready_checked = 1'b1;
    hold_first_frame = frame_now() + 1;
    hold_feed_on = 1'b1;
    hold_watching = 1'b1;
    fork
      hold_watch();
    join_none

    // Frames at the full load, with command holds in the MO and LO levels
    wait_offset(0);
    $display("run hold: held frames from cycle %0d", cycle);
    burst_counting = 1'b1;
    for (int frame = 0; frame < HOLD_FRAMES; frame++) begin
      fork
        hold_ready(1, 40 + 8 * frame);
        hold_ready(0, hold_lo_start + 60 + 8 * frame);
      join
      wait_offset(0);
    end
    hold_feed_on = 1'b0;
    hold_reads_on = 1'b0;
    burst_counting = 1'b0;
    intake_ready_checked = 1'b0;
    settle();
    hold_watching = 1'b0;
    while (hold_watch_busy) @(posedge clk);

    read_counter(COUNTER_EVENTS_APPLIED, value);
    if (value != hold_base + hold_accepted.size())
      fail($sformatf("EVENTS_APPLIED rose by %0d for %0d events accepted in the held frames", value - hold_base,
                     hold_accepted.size()));
    $display("run hold: %0d events in %0d frames on port %0d, %0d EVENTS_APPLIED reads, LO level of lane 0 from offset %0d",
             hold_accepted.size(), HOLD_FRAMES, hold_port, hold_reads, hold_lo_start);
    $display("run hold: %0d of %0d backward responses in the held frames returned counts", burst_consumes,
             burst_responses);
    if (event_wait_max < 320) fail($sformatf("bench: no event was seen waiting for a held SRAM (%0d cycles at most)",
                                             event_wait_max));
    hold_tracking = 1'b0;
    read_sweep_counters();
    tally_close("held banks", targets);

    hold_capacity();
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  // Mixed traffic
  task automatic run_random();
    establish_phase(tree_prov(0));
    backward_on = 1'b1;
    backward_numerator = 1;
    backward_denominator = 32;
    backward_valid_only = 1'b0;
    backward_rules_kept = 1'b0;
    provision_tree(HO_COUNT, 64, 256);
    lo_provisioned = 256;
    seed_defects(20, 0, LO_BASE + 256);
    wait_frames(1);

    workload_on = 1'b1;
    backward_denominator = 10;
    backpressure_on = 1'b1;
    apb_background_writes = 1'b1;
    apb_background_on = 1'b1;
    for (int frame = 0; frame < 10; frame++) begin
      toggle_on = random.chance(1, 2);
      for (int count = random.below(4); count > 0; count--) begin
        bit [63:0] word = random_event(random_id());
        if (random.chance(1, 2)) word[63:60] = 4'(2 + random.below(14));
        else word[59:48] = {2'd3, 10'(random.next())};
        send_now(word, random.below(4));
      end
      wait_frames(1);
    end
    toggle_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: bei
  // ---------------------------------------------------------------------------

  // Unused ODU of a level on an intake port (-1 any) and in a bank (-1 any).
  // HO 0 keeps the frame phase and is left out.
  function automatic int fresh_id(int level, int port = -1, int bank = -1);
    int count = (level == LEVEL_HO) ? HO_COUNT : (level == LEVEL_MO) ? MO_COUNT : LO_COUNT;
    int base  = (level == LEVEL_HO) ? 0 : (level == LEVEL_MO) ? MO_BASE : LO_BASE;
    int start = random.below(count);
    for (int step = 0; step < count; step++) begin
      int id    = base + (start + step) % count;
      int index = id_index(id);
      if (id == 0 || bei_used[id]) continue;
      if (port >= 0 && port_of(id) != port) continue;
      if (bank >= 0 && level == LEVEL_LO && index % 4 != bank) continue;
      if (bank >= 0 && level == LEVEL_MO && index % 2 != bank) continue;
      bei_used[id] = 1'b1;
      return id;
    end
    fail($sformatf("bench: no unused ODU of level %0d on port %0d in bank %0d", level, port, bank));
    return 0;
  endfunction

  // A phase starts from ODUs whose counts the last phase read out
  function automatic void bei_phase_begin();
    for (int id = 0; id < ODU_COUNT; id++) bei_used[id] = 1'b0;
  endfunction

  // Two LO, one MO and one HO on each of the four ports
  function automatic void mixed_ids(ref int ids[$], input int lo_per_port = 2);
    for (int port = 0; port < 4; port++) begin
      for (int count = 0; count < lo_per_port; count++) ids.push_back(fresh_id(LEVEL_LO, port, (port + count) % 4));
      ids.push_back(fresh_id(LEVEL_MO, port, port % 2));
      ids.push_back(fresh_id(LEVEL_HO));
    end
  endfunction

  // Nonzero counts of 1 to limit on a random set of levels
  function automatic bit [63:0] small_bip(int id, int limit);
    bit [3:0]  levels = 4'(random.next()) | 4'(1 << random.below(4));
    bit [15:0] counts = '0;
    for (int level = 0; level < 4; level++) counts[4 * level +: 4] = 4'(1 + random.below(limit));
    return bip_event(id, levels, counts);
  endfunction

  function automatic bit [15:0] bip_counts(bit [63:0] word);
    bit [15:0] counts = '0;
    for (int level = 0; level < 4; level++) if (word[16 + level]) counts[4 * level +: 4] = word[4 * level +: 4];
    return counts;
  endfunction

  // One request every spacing cycles, which keeps both spacing rules for
  // distinct ODUs when spacing is 2 or more, and waits for room in the
  // backward rate
  task automatic read_all(int ids[$], int spacing = 2);
    foreach (ids[index]) begin
      request_backward(id_reference(ids[index]));
      wait_cycles(spacing);
    end
  endtask

  task automatic settle();
    drain_intake();
    wait_cycles(EVENT_BOUND + 16);
  endtask

  task automatic tally_start(int ids[$]);
    foreach (ids[index]) begin
      tally_on[ids[index]] = 1'b1;
      for (int level = 0; level < 4; level++) begin
        tally_applied[ids[index]][level]  = 0;
        tally_returned[ids[index]][level] = 0;
      end
    end
  endtask

  // Every count applied since the start must have come out exactly once
  // when reads after the last event have returned the rest. A response
  // returns at most 8 of a level, so a second read takes what the first
  // left.
  task automatic tally_close(string phase, int ids[$]);
    int total = 0;
    settle();
    read_all(ids);
    wait_cycles(REQUEST_SPACING);
    read_all(ids);
    wait_cycles(16);
    foreach (ids[index]) begin
      int id = ids[index];
      for (int level = 0; level < 4; level++) begin
        total += tally_applied[id][level];
        if (tally_applied[id][level] != tally_returned[id][level])
          fail($sformatf("bei %s: ref %03h level %0d: %0d counts applied, %0d returned", phase, id_reference(id),
                         level, tally_applied[id][level], tally_returned[id][level]));
      end
      tally_on[id] = 1'b0;
    end
    $display("run %s: %s: %0d counts on %0d ODUs, each returned once", test_name, phase, total, ids.size());
  endtask

  // Fillers ahead of the event in its port's FIFO and, for an LO event, in
  // the list of its state bank hold it back, so that the reads right after
  // it come first. The fillers and the event are 8 events back to back on
  // one port, the whole burst term of the intake rule, and the next burst
  // comes 160 cycles later, so ready must stay high.
  task automatic bei_delayed();
    int targets[$];
    int delayed_before = delayed_reads;
    bei_phase_begin();
    intake_ready_checked = 1'b1;
    for (int port = 0; port < 4; port++) targets.push_back(fresh_id(LEVEL_LO, port, port));
    for (int port = 0; port < 4; port++) targets.push_back(fresh_id(port < 2 ? LEVEL_MO : LEVEL_HO, port, port % 2));
    tally_start(targets);
    foreach (targets[index]) begin
      int     id    = targets[index];
      int     port  = port_of(id);
      int     bank  = (id_level(id) == LEVEL_LO) ? id_index(id) % 4 : index % 4;
      longint start = cycle;
      for (int count = 0; count < INTAKE_DEPTH - 1; count++) begin
        int filler;
        do filler = LO_BASE + 4 * random.below(LO_COUNT / 4) + bank; while (port_of(filler) != port || bei_used[filler]);
        send_now(defect_event(filler, 21'h0, 21'h0), port);
      end
      send_now(small_bip(id, 15), port);
      while (intake_queue[port].size() > 0) @(posedge clk);
      first_read_due[id] = 1'b1;
      for (int count = 0; count < 6; count++) begin
        bwd_queue.push_back(id_reference(id));
        wait_cycles(REQUEST_SPACING);
      end
      wait_until(start + 160);
    end
    intake_ready_checked = 1'b0;
    $display("run bei: delayed events: %0d of %0d first reads came before the event", delayed_reads - delayed_before,
             targets.size());
    if (delayed_reads == delayed_before) fail("bench: no event was delayed across a read");
    tally_close("delayed events", targets);
  endtask

  // Monitors that report only errored frames, and one read per ODU a frame
  task automatic bei_errored_frames();
    int targets[$];
    bei_phase_begin();
    mixed_ids(targets);
    tally_start(targets);
    intake_limited = 1'b1;
    for (int frame = 0; frame < 6; frame++) begin
      wait_offset(0);
      foreach (targets[index])
        if (random.chance(1, 2)) schedule(frame_mark(frame_now()) + 20 + random.below(980), small_bip(targets[index], 5));
      wait_offset(500);
      read_all(targets, 4);
    end
    tally_close("errored frames", targets);
  endtask

  // Counts that pass 8 and 15 between reads. A response returns at most 8 a
  // level and the rest is carried to the reads of later frames, while
  // events keep adding.
  task automatic bei_saturation();
    int        targets[$];
    bit [19:0] steps [2]    = '{{4'b1110, 16'h3190}, {4'b1100, 16'haf00}};
    bit [15:0] returns [5]  = '{16'h5888, 16'h3887, 16'h8870, 16'h2700, 16'h0000};
    bei_phase_begin();
    for (int bank = 0; bank < 4; bank++) targets.push_back(fresh_id(LEVEL_LO, -1, bank));
    for (int bank = 0; bank < 2; bank++) targets.push_back(fresh_id(LEVEL_MO, -1, bank));
    for (int count = 0; count < 2; count++) targets.push_back(fresh_id(LEVEL_HO));
    intake_limited = 1'b1;

    // 9 + 9, 15 + 15, 8 + 7 and 5 on the four levels, then reads more than
    // a frame apart, with 9, 1 and 3 added after the first and 15 and 10
    // after the second
    foreach (targets[index]) begin
      schedule(cycle, bip_event(targets[index], 4'b1111, 16'h58f9));
      schedule(cycle, bip_event(targets[index], 4'b0111, 16'h07f9));
    end
    for (int read = 0; read < 5; read++) begin
      settle();
      foreach (targets[index]) bei_expected[targets[index]] = returns[read];
      read_all(targets);
      if (read < 2)
        foreach (targets[index]) schedule(cycle, bip_event(targets[index], steps[read][19:16], steps[read][15:0]));
    end

    // 10 stored and 8 more sent at the read, which returns 8 and leaves 7
    // or 10
    foreach (targets[index]) schedule(cycle, bip_event(targets[index], 4'b0100, 16'h0a00));
    settle();
    intake_limited = 1'b0;
    foreach (targets[index]) begin
      send_now(bip_event(targets[index], 4'b0100, 16'h0800));
      bwd_queue.push_back(id_reference(targets[index]));
      wait_cycles(40);
    end
    settle();
    read_all(targets);
    wait_cycles(REQUEST_SPACING);
    read_all(targets);
    wait_cycles(16);
    $display("run bei: saturation: 15 carried as 8, 7 and 0 over frames on %0d ODUs", targets.size());
  endtask

  // A read in each cycle around an event on the same word, from 2 cycles
  // before the event to 21 after it on the banks and 12 after it on the
  // HO flops. Each word holds counts already, so the read makes a consume.
  task automatic bei_same_cycle();
    int        targets[$];
    int        offsets[$];
    bit [63:0] preload[$];
    bit [63:0] timed[$];
    int        earlier [2];
    int        later [2];
    bei_phase_begin();
    for (int count = 0; count < 24; count++) begin
      targets.push_back(fresh_id(LEVEL_LO, -1, count % 4));
      offsets.push_back(count - 2);
    end
    for (int count = 0; count < 8; count++) begin
      targets.push_back(fresh_id(LEVEL_MO, -1, count % 2));
      offsets.push_back(3 * count);
    end
    for (int count = 0; count < HO_COUNT - 1; count++) begin
      targets.push_back(fresh_id(LEVEL_HO));
      offsets.push_back(count - 2);
    end
    tally_start(targets);
    intake_limited = 1'b1;
    foreach (targets[index]) begin
      preload.push_back(small_bip(targets[index], 7));
      timed.push_back(small_bip(targets[index], 7));
      schedule(cycle, preload[index]);
    end
    settle();

    intake_limited = 1'b0;
    begin
      longint start = cycle + 16;
      foreach (targets[index]) begin
        longint event_at = start + 40 * index;
        longint read_at  = event_at + offsets[index];
        wait_until(read_at < event_at ? read_at : event_at);
        if (read_at < event_at) bwd_queue.push_back(id_reference(targets[index]));
        else send_now(timed[index]);
        wait_until(read_at < event_at ? event_at : read_at);
        if (read_at < event_at) send_now(timed[index]);
        else bwd_queue.push_back(id_reference(targets[index]));
      end
    end
    wait_cycles(16);

    earlier = '{0, 0};
    later   = '{0, 0};
    foreach (targets[index]) begin
      int        id   = targets[index];
      int        kind = id_level(id) == LEVEL_HO ? 1 : 0;
      bit [15:0] first = bip_counts(preload[index]);
      bit [15:0] both  = first + bip_counts(timed[index]);
      if (bei_seen[id] == first) earlier[kind]++;
      else if (bei_seen[id] == both) later[kind]++;
    end
    $display("run bei: same cycle: banks %0d reads before and %0d after the event, HO %0d before and %0d after",
             earlier[0], later[0], earlier[1], later[1]);
    tally_close("read at an event", targets);
  endtask

  // Reads of one SRAM every other cycle, so that each read takes the cycle
  // of the consume before it and that consume is written in the next one.
  // Counts of up to 15 leave a rest that only a correct consume keeps.
  task automatic bei_deferred_consumes();
    int        targets[$];
    bit [63:0] loads[$];
    bei_phase_begin();
    for (int sram = 0; sram < SRAM_COUNT; sram++)
      for (int count = 0; count < 8; count++)
        targets.push_back(sram < 4 ? fresh_id(LEVEL_LO, -1, sram) : fresh_id(LEVEL_MO, -1, sram - 4));
    tally_start(targets);
    intake_limited = 1'b1;
    for (int round = 0; round < 2; round++) begin
      loads.delete();
      foreach (targets[index]) begin
        loads.push_back(small_bip(targets[index], 15));
        schedule(cycle, loads[index]);
      end
      settle();
      foreach (targets[index]) bei_expected[targets[index]] = bei_returned(bip_counts(loads[index]));
      read_all(targets, 2);
      wait_cycles(16);
      foreach (targets[index])
        bei_expected[targets[index]] = bip_counts(loads[index]) - bei_returned(bip_counts(loads[index]));
      read_all(targets, 2);
      wait_cycles(16);
    end
    tally_close("deferred consumes", targets);
  endtask

  // Events on one HO ODU around the consume of another, 8 indices apart,
  // from 4 cycles before the read to 16 after it. An HO event waits while
  // another HO ODU gives up its counts.
  task automatic bei_ho_neighbours();
    int targets[$];
    bei_phase_begin();
    for (int index = 1; index < 8; index++) begin
      targets.push_back(index);
      targets.push_back(index + 8);
    end
    tally_start(targets);
    intake_limited = 1'b1;
    for (int round = 0; round < 3; round++) begin
      foreach (targets[index]) schedule(cycle, small_bip(targets[index], 4));
      settle();
      intake_limited = 1'b0;
      for (int pair = 0; pair < 7; pair++) begin
        int     offset   = 7 * round + pair - 4;
        longint event_at = cycle + 8;
        longint read_at  = event_at + offset;
        wait_until(read_at < event_at ? read_at : event_at);
        if (read_at < event_at) bwd_queue.push_back(id_reference(pair + 9));
        else send_now(small_bip(pair + 1, 4));
        wait_until(read_at < event_at ? event_at : read_at);
        if (read_at < event_at) send_now(small_bip(pair + 1, 4));
        else bwd_queue.push_back(id_reference(pair + 9));
        wait_cycles(40);
      end
      intake_limited = 1'b1;
      settle();
      read_all(targets, 2);
    end
    tally_close("HO neighbours", targets);
  endtask

  // Reads and events while the APB side is reset, and a read of an HO ODU
  // in the first cycle after the APB reset ends
  task automatic bei_apb_reset();
    int targets[$];
    int readers[$];
    int first;
    bei_phase_begin();
    mixed_ids(readers, 1);
    first = fresh_id(LEVEL_HO);
    targets = readers;
    targets.push_back(first);
    tally_start(targets);
    intake_limited = 1'b1;
    fork
      begin
        wait_cycles(200);
        apb_reset_pulse(6);
        bwd_queue.push_back(id_reference(first));
      end
      for (int round = 0; round < 6; round++) begin
        foreach (targets[index]) if (random.chance(1, 2)) schedule(cycle, small_bip(targets[index], 3));
        read_all(readers, 3);
        wait_cycles(80);
      end
    join
    tally_close("APB reset", targets);
  endtask

  // Requests that break the spacing rules, each counted once in
  // BACKWARD_CONFLICTS and answered with bwd_rsp_err, and the responses of
  // every other request exact, also those of the same SRAM a few cycles
  // before a break
  task automatic bei_conflicts();
    int        targets[$];
    int        sequence_ids[$];
    int        sequence_at[$];
    bit [63:0] preload[$];
    bit [63:0] refill[$];
    bit [31:0] value;
    access_t   access;
    int        expected;
    bei_phase_begin();

    // Offsets of one pattern, its ODUs and the conflicts it must count
    begin
      int mo_a   = fresh_id(LEVEL_MO, -1, 0);
      int mo_b   = fresh_id(LEVEL_MO, -1, 1);
      int mo_b2  = fresh_id(LEVEL_MO, -1, 1);
      int lo_x   = fresh_id(LEVEL_LO, -1, 0);
      int lo_x2  = fresh_id(LEVEL_LO, -1, 0);
      int lo_y   = fresh_id(LEVEL_LO, -1, 1);
      int lo_z   = fresh_id(LEVEL_LO, -1, 2);
      int ho_h   = fresh_id(LEVEL_HO);
      int ho_g   = fresh_id(LEVEL_HO);
      int mo_e   = fresh_id(LEVEL_MO, -1, 0);
      int mo_o   = fresh_id(LEVEL_MO, -1, 1);
      int lo_u   = fresh_id(LEVEL_LO, -1, 0);
      int lo_v   = fresh_id(LEVEL_LO, -1, 1);
      int lo_w   = fresh_id(LEVEL_LO, -1, 2);
      int mo_w   = fresh_id(LEVEL_MO, -1, 0);
      int lo_t1  = fresh_id(LEVEL_LO, -1, 3);
      int lo_t2  = fresh_id(LEVEL_LO, -1, 3);
      int lo_t3  = fresh_id(LEVEL_LO, -1, 3);
      int lo_a   = fresh_id(LEVEL_LO, -1, 0);
      int lo_c   = fresh_id(LEVEL_LO, -1, 0);
      int lo_b   = fresh_id(LEVEL_LO, -1, 0);
      int mo_y   = fresh_id(LEVEL_MO, -1, 1);
      int mo_c   = fresh_id(LEVEL_MO, -1, 1);
      int lo_k1  = fresh_id(LEVEL_LO, -1, 2);
      int lo_k2  = fresh_id(LEVEL_LO, -1, 2);
      int lo_k3  = fresh_id(LEVEL_LO, -1, 2);
      int lo_k4  = fresh_id(LEVEL_LO, -1, 2);
      int lo_r   = fresh_id(LEVEL_LO, -1, 1);
      int ho_p   = fresh_id(LEVEL_HO);
      int ids[$]     = '{mo_a, mo_a,  mo_b, mo_b2,  lo_x, lo_x2,  lo_y, lo_y,  lo_z, lo_z,  ho_h, ho_h, ho_h,
                         ho_g, ho_g,  mo_e, mo_o,  lo_u, lo_v,  lo_w, mo_w,  lo_t1, lo_t2, lo_t3,
                         lo_a, lo_c, lo_b,  mo_y, mo_c, mo_y,  lo_k1, lo_k2, lo_k3, lo_k4, lo_k2,
                         lo_r, lo_r, lo_r, lo_r,  ho_p, ho_p, ho_p, ho_p};
      int offsets[$] = '{0, 1,        0, 1,         0, 1,         0, 5,        0, 8,        0, 1, 7,
                         0, 8,        0, 1,         0, 1,         0, 1,        0, 1, 2,
                         0, 2, 3,            0, 4, 7,             0, 1, 2, 3, 9,
                         0, 7, 8, 16,             0, 1, 7, 15};
      int starts[$]  = '{0, 0,        1, 1,         2, 2,         3, 3,        4, 4,        5, 5, 5,
                         6, 6,        7, 7,         8, 8,         9, 9,        10, 10, 10,
                         11, 11, 11,         12, 12, 12,          13, 13, 13, 13, 13,
                         14, 14, 14, 14,          15, 15, 15, 15};
      expected = 17;
      targets = '{mo_a, mo_b, mo_b2, lo_x, lo_x2, lo_y, lo_z, ho_h, ho_g, mo_e, mo_o, lo_u, lo_v, lo_w, mo_w,
                  lo_t1, lo_t2, lo_t3, lo_a, lo_c, lo_b, mo_y, mo_c, lo_k1, lo_k2, lo_k3, lo_k4, lo_r, ho_p};
      foreach (ids[index]) begin
        sequence_ids.push_back(ids[index]);
        sequence_at.push_back(32 * starts[index] + offsets[index]);
      end
    end

    // Counts of at most 8 a level, so the first response that reads a word
    // returns them all and every later one nothing
    tally_start(targets);
    intake_limited = 1'b1;
    foreach (targets[index]) begin
      preload.push_back(small_bip(targets[index], 8));
      schedule(cycle, preload[index]);
    end
    settle();
    indirect(OP_WRITE, SPACE_COUNTERS, 12'(COUNTER_BACKWARD_CONFLICTS), 64'h0, access);
    foreach (targets[index]) begin
      expected_ids.push_back(targets[index]);
      expected_bei.push_back(int'(bip_counts(preload[index])));
    end

    backward_load_checked = 1'b0;
    begin
      longint start = cycle + 8;
      foreach (sequence_ids[index]) begin
        wait_until(start + sequence_at[index]);
        bwd_queue.push_back(id_reference(sequence_ids[index]));
      end
    end
    wait_cycles(32);
    backward_load_checked = 1'b1;
    read_counter(COUNTER_BACKWARD_CONFLICTS, value);
    if (value != expected)
      fail($sformatf("BACKWARD_CONFLICTS reads %0d after %0d requests that broke a spacing rule", value, expected));
    $display("run bei: conflicts: BACKWARD_CONFLICTS reads %0d, %0d expected", value, expected);

    // Only ODUs whose every request broke a rule still hold their counts,
    // and the counts of the next events are exact
    foreach (targets[index]) bei_expected[targets[index]] = 0;
    foreach (expected_ids[index]) bei_expected[expected_ids[index]] = expected_bei[index];
    $display("run bei: conflicts: %0d of %0d ODUs kept their counts through requests that broke a rule",
             expected_ids.size(), targets.size());
    if (expected_ids.size() != 7) fail($sformatf("bench: %0d ODUs were requested only in breaks, expected 7", expected_ids.size()));
    expected_ids.delete();
    expected_bei.delete();
    read_all(targets);
    foreach (targets[index]) begin
      refill.push_back(small_bip(targets[index], 8));
      schedule(cycle, refill[index]);
    end
    settle();
    foreach (targets[index]) bei_expected[targets[index]] = bip_counts(refill[index]);
    read_all(targets);
    wait_cycles(16);
    tally_close("conflicts", targets);
  endtask

  // Reads before, during and after a core reset. Counts stored before it
  // are cleared by init, and the counts of events taken during init come
  // out after it.
  task automatic bei_core_reset();
    int     targets[$];
    longint release_edge;
    bei_phase_begin();
    intake_load_checked = 1'b0;
    mixed_ids(targets, 1);
    intake_limited = 1'b1;
    foreach (targets[index]) schedule(cycle, small_bip(targets[index], 15));
    settle();

    // Reads running into the reset, the last ones sampled in it
    fork
      read_all(targets, 2);
    join_none
    wait_cycles(9);
    #0.3 rst_n = 1'b0;
    wait_cycles(4);
    tally_start(targets);
    wait_cycles(20);
    #0.3 rst_n = 1'b1;
    release_edge = cycle + 1;

    // Init: errors, and events that wait in the queue
    for (int round = 0; round < 4; round++) begin
      wait_until(release_edge + 20 + 60 * round);
      read_all(targets, 2);
    end
    foreach (targets[index]) send_now(small_bip(targets[index], 15));

    // First requests after init
    wait_until(release_edge + INIT_CYCLES + 1);
    read_all(targets, 2);
    wait_core_ready();
    establish_phase(26'h0000_2001);
    tally_close("core reset", targets);
    while (intake_load > 0) @(posedge clk);
    intake_load_checked = 1'b1;
  endtask

  // bwd_req_odu holds one reference through a core reset, and that
  // reference is requested once, at edge r + offset. No request before it
  // was sampled outside reset, so BACKWARD_CONFLICTS, which the reset
  // cleared, must read zero. Requests at edges r and r + 1 are sampled in
  // reset and get no response, later ones get bwd_rsp_err from init.
  task automatic bei_reset_history();
    backward_load_checked = 1'b0;
    for (int offset = 0; offset < 5; offset++) begin
      int        id    = fresh_id(offset % 2 ? LEVEL_MO : LEVEL_LO);
      int        other = fresh_id(LEVEL_LO);
      bit [11:0] odu   = id_reference(id);
      longint    errors_before;
      bit [31:0] value;

      // A conflict for the reset to clear
      bwd_queue.push_back(id_reference(other));
      bwd_queue.push_back(id_reference(other));
      wait_cycles(12);
      read_counter(COUNTER_BACKWARD_CONFLICTS, value);
      if (value == 0) fail($sformatf("BACKWARD_CONFLICTS reads 0 after two requests for %03h one cycle apart",
                                     id_reference(other)));

      backward_hold_odu = odu;
      backward_hold_on  = 1'b1;
      wait_cycles(4);
      #0.3 rst_n = 1'b0;
      wait_cycles(8);
      #0.3;
      errors_before = backward_errors_seen;
      fork
        begin
          @(posedge clk);
          #0.3 rst_n = 1'b1;
        end
        begin
          repeat (offset) @(posedge clk);
          #0.1 bwd_queue.push_back(odu);
        end
      join
      wait_cycles(12);
      backward_hold_on = 1'b0;
      if (backward_errors_seen - errors_before != ((offset >= 2) ? 1 : 0))
        fail($sformatf("request for %03h at edge r + %0d of a core reset got %0d error responses, expected %0d", odu,
                       offset, backward_errors_seen - errors_before, (offset >= 2) ? 1 : 0));

      wait_core_ready();
      read_counter(COUNTER_BACKWARD_CONFLICTS, value);
      if (value != 0)
        fail($sformatf("BACKWARD_CONFLICTS reads %0d after a core reset and one request for %03h at edge r + %0d", value,
                       odu, offset));
    end
    $display("run bei: reset history: no conflict counted for a request at edges r to r + 4");
    establish_phase(26'h0000_2001);
  endtask

  task automatic run_bei();
    establish_phase(26'h0000_2001);
    backward_on = 1'b0;
    wait_frames(1);
    bei_delayed();
    bei_errored_frames();
    bei_saturation();
    bei_same_cycle();
    bei_deferred_consumes();
    bei_ho_neighbours();
    bei_apb_reset();
    bei_conflicts();
    bei_core_reset();
    bei_reset_history();
  endtask

  // ---------------------------------------------------------------------------
  // Run: overrun
  // ---------------------------------------------------------------------------

  task automatic run_overrun();
    bit [31:0] overruns;
    establish_phase(tree_prov(0));
    provision_tree(4, 8, 64);
    seed_defects(30, 0, LO_BASE + 64);
    wait_frames(3);

    // Requests every cycle
    in_rate = 1'b0;
    for (int count = 0; count < 3 * FRAME_CYCLES; count++) begin
      bwd_queue.push_back(id_reference(LO_BASE + 4 * random.below(256) + random.below(2)));
      @(posedge clk);
    end
    wait_frames(2);
    read_counter(COUNTER_SWEEP_OVERRUNS, overruns);
    if (overruns == 0) fail("SWEEP_OVERRUNS stayed 0 with backward requests above the stated rate");

    // Events to one state bank, which fill the event queue
    for (int count = 0; count < 4 * QUEUE_DEPTH; count++)
      send_now(random_event(LO_BASE + 4 * random.below(LO_COUNT / 4)));
    drain_intake();
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and run selection
  // ---------------------------------------------------------------------------

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 600000;
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
    $error("run %s hangs", test_name);
    $finish;
  end

  // Command handshake
  for (genvar port = 0; port < 2; port++) begin : command_rules
    assert property (@(posedge clk) disable iff (!rst_n || !alive)
                     cmd_valid[port] && !cmd_ready[port] |=> cmd_valid[port] && $stable(cmd_data[port]))
      else fail($sformatf("cmd%0d: valid or data changed while waiting for ready", port));
    assert property (@(posedge clk) disable iff (!rst_n || !alive)
                     cmd_valid[port] |-> cmd_data[port][31:22] == 10'b0 && !cmd_data[port][15])
      else fail($sformatf("cmd%0d: zero bits of the command are set", port));
  end

  initial begin : main
    intake_valid = '{4{1'b0}};
    intake_data  = '{4{64'h0}};
    cmd_ready    = '{2{1'b1}};
    bwd_req_valid = 1'b0;
    bwd_req_odu   = 12'h0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = 12'h0;
    apb_pwdata    = 32'h0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 9'h0;
    rst_n         = 1'b0;
    apb_presetn   = 1'b0;

    failures = 0;
    model_reported = 0;
    finished_run = 1'b0;
    cycle = 0;
    reset_low = 0;
    reset_high = 0;
    reset_last_low = 0;
    gated = 1'b0;
    alive = 1'b0;
    reset_acted = 1'b0;
    reset_fall_edge = 0;
    commands_held_at_reset = 0;
    responses_at_reset = 0;
    apb_low = 0;
    apb_high = 0;
    apb_last_low = 0;
    apb_gated = 1'b0;
    apb_alive = 1'b0;
    apb_alive_before = 1'b0;
    job_locked = 1'b0;
    job_pending = 1'b0;
    job_done = 1'b0;
    wdata_known = 1'b0;
    intake_credit = 0;
    intake_limited = 1'b0;
    intake_ready_checked = 1'b0;
    intake_ready_drops = 0;
    events_offered = 0;
    backward_hold_on = 1'b0;
    backward_hold_odu = 12'h0;
    intake_load = 0;
    intake_load_peak = 0;
    intake_overloaded = 1'b0;
    intake_overloads = 0;
    backward_overloads = 0;
    hold_feed_on = 1'b0;
    hold_reads_on = 1'b0;
    hold_lo_reads_on = 1'b0;
    hold_lo_start = 400;
    hold_tracking = 1'b0;
    hold_watching = 1'b0;
    hold_watch_busy = 1'b0;
    hold_mo_turn = 0;
    hold_mo_share = 0;
    hold_lo_turn = 0;
    hold_mo_read_turn = 0;
    hold_lo_read_turn = 0;
    hold_reads = 0;
    event_wait_max = 0;
    queue_free_min = HOLD_CAPACITY;
    capacity_counting = 1'b0;
    intake_favoured = -1;
    intake_turn = 0;
    for (int port = 0; port < 4; port++) begin
      intake_streak[port] = 0;
      intake_streak_peak[port] = 0;
    end
    backward_latency_max = 0;
    backward_responses = 0;
    backward_errors_seen = 0;
    workload_on = 1'b0;
    backward_on = 1'b0;
    backward_numerator = 1;
    backward_denominator = 16;
    backward_valid_only = 1'b1;
    backpressure_on = 1'b0;
    toggle_on = 1'b0;
    toggle_value = 1'b0;
    apb_background_on = 1'b0;
    apb_background_busy = 1'b0;
    apb_background_writes = 1'b0;
    lo_provisioned = 1;
    backward_rules_kept = 1'b1;
    burst_responses = 0;
    burst_consumes = 0;
    burst_counting = 1'b0;
    delayed_reads = 0;
    sweep_max_seen = 0;
    in_rate = 1'b1;
    not_ready_tolerated = 1'b0;
    workload_start_ns = 0;
    workload_end_ns = 0;
    for (int port = 0; port < 2; port++) begin
      cmd_hold[port] = 1'b0;
      cmd_waiting[port] = 1'b0;
      cmd_held[port] = 32'h0;
      cmd_count[port] = 0;
      hold_left[port] = 0;
      wdata_shadow[port] = 32'h0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      request_ring[slot] = '{valid: 1'b0, odu: 12'h0, kind: REQUEST_ABSENT, sampled: -100};
    end
    for (int id = 0; id < ODU_COUNT; id++) begin
      arrival_offset[id] = -1;
      burst_taken[id] = 1'b0;
      tally_on[id] = 1'b0;
      bei_expected[id] = -1;
      first_read_due[id] = 1'b0;
      bei_seen[id] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    model  = new();
    random = new(seed);
    cycle_random = new(seed + 1000);
    apb_random = new(seed + 2000);
    model.verbose = verbose;
    backward_load_checked = !(test_name inside {"overrun", "reset_core", "random"});
    intake_load_checked   = backward_load_checked;

    fork
      apb_server();
      apb_background();
    join_none

    power_on();
    case (test_name)
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "ecc":          run_ecc();
      "invalid":      run_invalid();
      "races":        run_races();
      "worst":        run_worst();
      "hold":         run_hold();
      "hierarchy":    run_hierarchy();
      "overrun":      run_overrun();
      "random":       run_random();
      "bei":          run_bei();
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
