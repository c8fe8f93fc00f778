// ---------------------------------------------------------------------------
// handshake_tb.sv : unit testbench of both indirect handshake sides
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module handshake_tb
  import odu_cae_pkg::*;
;

  localparam int MAX_FAILURES = 20;

  real clock_period;
  real apb_period;
  int  failures;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  logic        apb_pclk;
  logic        apb_reset;
  logic        start;
  logic        acknowledge;
  logic        core_busy;
  logic        ready;
  logic [63:0] answer_data;
  logic [2:0]  answer_result;
  wire         busy;
  wire         done;
  wire  [2:0]  result;
  wire  [63:0] read_data;
  wire         core_ready_status;
  wire         request;
  wire  [1:0]  request_operation;
  wire  [2:0]  request_space;
  wire  [11:0] request_target;
  wire  [63:0] request_wdata;

  apb_bridge bridge (
    .apb_pclk          (apb_pclk),
    .apb_reset         (apb_reset),
    .start             (start),
    .start_operation   (2'd0),
    .start_space       (SPACE_COUNTERS),
    .start_target      (12'd0),
    .start_wdata       (64'd0),
    .busy              (busy),
    .done              (done),
    .result            (result),
    .read_data         (read_data),
    .core_ready_status (core_ready_status),
    .ind_request       (request),
    .ind_operation     (request_operation),
    .ind_space         (request_space),
    .ind_target        (request_target),
    .ind_wdata         (request_wdata),
    .ind_acknowledge   (acknowledge),
    .ind_busy          (core_busy),
    .core_ready        (ready),
    .ind_rdata         (answer_data),
    .ind_result        (answer_result)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic                           clk;
  logic                           reset;
  logic                           init_active;
  logic                           core_request;
  wire                            core_acknowledge;
  wire                            core_side_busy;
  wire                            core_side_ready;
  wire  [63:0]                    core_rdata;
  wire  [2:0]                     core_result;
  wire  [PORT_COUNT-1:0]          port_request;
  logic [63:0]                    port_read_code [PORT_COUNT];
  logic [STATE_WIDTH-1:0]         port_read_data [PORT_COUNT];

  always_comb
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_read_code[p] = '0;
      port_read_data[p] = '0;
    end

  indirect_access core (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .init_active        (init_active),
    .ind_request        (core_request),
    .ind_operation      (2'd0),
    .ind_space          (SPACE_COUNTERS),
    .ind_target         (12'd3),
    .ind_wdata          (64'd0),
    .ind_acknowledge    (core_acknowledge),
    .ind_busy           (core_side_busy),
    .core_ready         (core_side_ready),
    .ind_rdata          (core_rdata),
    .ind_result         (core_result),
    .port_request       (port_request),
    .port_write         (),
    .port_decoded       (),
    .port_address       (),
    .port_code          (),
    .port_grant         ('0),
    .port_read_code     (port_read_code),
    .port_read_data     (port_read_data),
    .port_corrected     ('0),
    .port_uncorrectable ('0),
    .ho_prov            ('0),
    .ho_state           ('0),
    .ho_busy            (1'b0),
    .ho_event_write     (1'b0),
    .ho_write           (),
    .ho_write_prov      (),
    .ho_write_index     (),
    .ho_write_data      (),
    .counter_clear      (),
    .counter_index      (),
    .counter_value      (32'h00c0_ffee)
  );

  // ---------------------------------------------------------------------------
  // Both sides joined
  // ---------------------------------------------------------------------------

  logic                   pair_apb_reset;
  logic                   pair_start;
  logic [2:0]             pair_start_space;
  logic [11:0]            pair_start_target;
  logic                   pair_core_reset;
  logic                   pair_init_active;
  logic                   pair_grant_open;
  int                     pair_grants;
  wire                    pair_busy;
  wire                    pair_done;
  wire  [2:0]             pair_result;
  wire  [63:0]            pair_read_data;
  wire                    pair_ready_status;
  wire                    pair_request;
  wire  [1:0]             pair_operation;
  wire  [2:0]             pair_space;
  wire  [11:0]            pair_target;
  wire  [63:0]            pair_wdata;
  wire                    pair_acknowledge;
  wire                    pair_core_busy;
  wire                    pair_core_ready;
  wire  [63:0]            pair_core_rdata;
  wire  [2:0]             pair_core_result;
  wire  [PORT_COUNT-1:0]  pair_port_request;
  wire  [PORT_COUNT-1:0]  pair_port_grant;
  wire  [3:0]             pair_counter_index;
  wire  [31:0]            pair_counter_value;
  logic [63:0]            pair_read_code [PORT_COUNT];
  logic [STATE_WIDTH-1:0] pair_read_word [PORT_COUNT];

  localparam logic [11:0]            WORD_TARGET    = 12'h805;
  localparam logic [11:0]            COUNTER_TARGET = 12'd7;
  localparam logic [STATE_WIDTH-1:0] STORED_WORD    = 57'h0a5_1234_5678_9abc;
  localparam logic [63:0]            COUNTER_DATA   = 64'h0000_0000_0c0d_e007;

  // Each counter reads as its own index, so a counter read shows which
  // access the core performed
  assign pair_counter_value = {28'h0c0d_e00, pair_counter_index};
  assign pair_port_grant    = pair_grant_open ? pair_port_request : '0;

  always_comb
    for (int p = 0; p < PORT_COUNT; p++) begin
      pair_read_code[p] = '0;
      pair_read_word[p] = STORED_WORD;
    end

  always @(posedge clk)
    if (|(pair_port_request & pair_port_grant)) pair_grants++;

  apb_bridge pair_bridge (
    .apb_pclk          (apb_pclk),
    .apb_reset         (pair_apb_reset),
    .start             (pair_start),
    .start_operation   (2'd0),
    .start_space       (pair_start_space),
    .start_target      (pair_start_target),
    .start_wdata       (64'd0),
    .busy              (pair_busy),
    .done              (pair_done),
    .result            (pair_result),
    .read_data         (pair_read_data),
    .core_ready_status (pair_ready_status),
    .ind_request       (pair_request),
    .ind_operation     (pair_operation),
    .ind_space         (pair_space),
    .ind_target        (pair_target),
    .ind_wdata         (pair_wdata),
    .ind_acknowledge   (pair_acknowledge),
    .ind_busy          (pair_core_busy),
    .core_ready        (pair_core_ready),
    .ind_rdata         (pair_core_rdata),
    .ind_result        (pair_core_result)
  );

  indirect_access pair_core (
    .clk                (clk),
    .reset              (pair_core_reset),
    .scan_en            (1'b0),
    .init_active        (pair_init_active),
    .ind_request        (pair_request),
    .ind_operation      (pair_operation),
    .ind_space          (pair_space),
    .ind_target         (pair_target),
    .ind_wdata          (pair_wdata),
    .ind_acknowledge    (pair_acknowledge),
    .ind_busy           (pair_core_busy),
    .core_ready         (pair_core_ready),
    .ind_rdata          (pair_core_rdata),
    .ind_result         (pair_core_result),
    .port_request       (pair_port_request),
    .port_write         (),
    .port_decoded       (),
    .port_address       (),
    .port_code          (),
    .port_grant         (pair_port_grant),
    .port_read_code     (pair_read_code),
    .port_read_data     (pair_read_word),
    .port_corrected     ('1),
    .port_uncorrectable ('0),
    .ho_prov            ('0),
    .ho_state           ('0),
    .ho_busy            (1'b0),
    .ho_event_write     (1'b0),
    .ho_write           (),
    .ho_write_prov      (),
    .ho_write_index     (),
    .ho_write_data      (),
    .counter_clear      (),
    .counter_index      (pair_counter_index),
    .counter_value      (pair_counter_value)
  );

  // ---------------------------------------------------------------------------
  // Clocks and checks
  // ---------------------------------------------------------------------------

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 1.14;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 5.0;
    clk      = 1'b0;
    apb_pclk = 1'b0;
    fork
      forever #(clock_period / 2.0) clk = ~clk;
      forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
    join
  end

  function automatic void fail(string text);
    $display("BENCH FAIL %.3f ns: %s", $realtime, text);
    failures++;
  endfunction

  // Done is set when busy falls and never while busy
  always @(posedge apb_pclk)
    if (!apb_reset && busy && done) fail("done is set while busy");

  initial begin : failure_stop
    wait (failures >= MAX_FAILURES);
    $display("BENCH FAIL %0d failures, run stopped", failures);
    $error("handshake_tb failed");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // APB side: the answer is the core's words at the acknowledge
  // ---------------------------------------------------------------------------

  // The bench answers as the core. It changes its words after the request
  // falls, which the core never does, so that only the words held at the
  // acknowledge can reach the result.
  task automatic bridge_access(bit [2:0] held_result, bit [63:0] held_data);
    int waits;

    @(posedge apb_pclk);
    #0.4 start = 1'b1;
    @(posedge apb_pclk);
    #0.4 start = 1'b0;
    if (!request) fail("request not raised with the core idle and ready");

    repeat (3) @(posedge apb_pclk);
    #0.4 answer_result = held_result;
    answer_data = held_data;
    core_busy = 1'b1;
    @(posedge apb_pclk);
    #0.4 acknowledge = 1'b1;

    waits = 0;
    while (request && waits < 20) begin
      @(posedge apb_pclk);
      waits++;
    end
    if (request) fail("request still high after the acknowledge");
    #0.4 answer_result = ~held_result;
    answer_data = ~held_data;
    @(posedge apb_pclk);
    #0.4 acknowledge = 1'b0;
    core_busy = 1'b0;

    waits = 0;
    while (busy && waits < 20) begin
      @(posedge apb_pclk);
      waits++;
    end
    #0.4;
    if (busy || !done) fail($sformatf("busy %b done %b after the acknowledge fell", busy, done));
    if (result !== held_result)
      fail($sformatf("result %0d, expected %0d as held at the acknowledge", result, held_result));
    if (read_data !== held_data)
      fail($sformatf("read data %016h, expected %016h as held at the acknowledge", read_data, held_data));
  endtask

  // ---------------------------------------------------------------------------
  // APB side: an APB reset clears the status and drops the request
  // ---------------------------------------------------------------------------

  function automatic void check_reset_status(string taken, logic reset_busy, logic reset_done,
                                             logic [2:0] reset_result, logic reset_request);
    if (reset_busy !== 1'b0 || reset_done !== 1'b0 || reset_result !== 3'd0 || reset_request !== 1'b0)
      fail($sformatf({"IND_STATUS busy, done and result must read zero and the request must be low ",
                      "after an APB reset taken %s (busy %b done %b result %0d request %b)"},
                     taken, reset_busy, reset_done, reset_result, reset_request));
  endfunction

  task automatic bridge_reset_cases();
    // Done set with NOT_READY
    @(posedge apb_pclk);
    #0.4 ready = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #0.4 start = 1'b1;
    @(posedge apb_pclk);
    #0.4 start = 1'b0;
    ready     = 1'b1;
    apb_reset = 1'b1;
    @(posedge apb_pclk);
    #0.4 apb_reset = 1'b0;
    check_reset_status("while done is set", busy, done, result, request);

    // Busy with the request high
    repeat (3) @(posedge apb_pclk);
    #0.4 start = 1'b1;
    @(posedge apb_pclk);
    #0.4 start = 1'b0;
    apb_reset = 1'b1;
    @(posedge apb_pclk);
    #0.4 apb_reset = 1'b0;
    check_reset_status("while busy", busy, done, result, request);
  endtask

  task automatic bridge_cases();
    apb_reset     = 1'b1;
    start         = 1'b0;
    acknowledge   = 1'b0;
    core_busy     = 1'b0;
    ready         = 1'b1;
    answer_result = 3'd0;
    answer_data   = '0;
    repeat (4) @(posedge apb_pclk);
    #0.4 apb_reset = 1'b0;
    repeat (3) @(posedge apb_pclk);

    bridge_access(3'd2, 64'h0123_4567_89ab_cdef);
    bridge_access(3'd1, 64'h0000_0000_00c0_ffee);
    bridge_access(3'd0, 64'hfedc_ba98_7654_3210);
    bridge_reset_cases();
  endtask

  // ---------------------------------------------------------------------------
  // Core side: a request high across reset and init is ignored until low
  // ---------------------------------------------------------------------------

  task automatic core_cases();
    int waits;

    reset        = 1'b1;
    init_active  = 1'b1;
    core_request = 1'b1;
    repeat (4) @(posedge clk);
    #0.3 reset = 1'b0;
    repeat (8) @(posedge clk);
    #0.3 init_active = 1'b0;

    // Still high after init
    repeat (40) begin
      @(posedge clk);
      if (core_side_busy || core_acknowledge)
        fail("access captured from a request that was high through reset and init");
    end
    if (!core_side_ready) fail("core-ready low after init");

    // A new request after a low is served
    #0.3 core_request = 1'b0;
    repeat (4) @(posedge clk);
    #0.3 core_request = 1'b1;
    waits = 0;
    while (!core_acknowledge && waits < 20) begin
      @(posedge clk);
      waits++;
    end
    if (!core_acknowledge) fail("request after a low not acknowledged");
    else if (core_rdata !== 64'h0000_0000_00c0_ffee || core_result !== 3'd0)
      fail($sformatf("counter read returns %016h result %0d", core_rdata, core_result));
    #0.3 core_request = 1'b0;
    repeat (8) @(posedge clk);
    if (core_acknowledge || core_side_busy) fail("acknowledge or busy still high after the request fell");
  endtask

  // ---------------------------------------------------------------------------
  // Both sides: an access started in the first APB cycle after an APB reset
  // ---------------------------------------------------------------------------

  // Access A reads an LO state word, whose grant the bench holds back so
  // that the core still executes A when access B, a read of counter 7,
  // starts just after a one-cycle APB reset. B must end NOT_READY, and once
  // repeated it must be performed and answered with its own words.
  task automatic pair_wait_idle();
    int waits;

    waits = 0;
    while (pair_busy && waits < 40) begin
      @(posedge apb_pclk);
      waits++;
    end
    #0.4;
  endtask

  function automatic void pair_check_own(bit [2:0] own_result, bit [63:0] own_data);
    if (pair_result !== own_result || pair_read_data !== own_data)
      fail($sformatf({"a result reported for an access must be that access's own result ",
                      "(result %0d data %016h, expected %0d %016h)"},
                     pair_result, pair_read_data, own_result, own_data));
  endfunction

  task automatic reset_cases();
    int tries;

    pair_apb_reset    = 1'b1;
    pair_start        = 1'b0;
    pair_start_space  = SPACE_LO_STATE;
    pair_start_target = WORD_TARGET;
    pair_core_reset   = 1'b1;
    pair_init_active  = 1'b1;
    pair_grant_open   = 1'b0;
    pair_grants       = 0;
    repeat (4) @(posedge clk);
    #0.3 pair_core_reset = 1'b0;
    repeat (8) @(posedge clk);
    #0.3 pair_init_active = 1'b0;
    @(posedge apb_pclk);
    #0.4 pair_apb_reset = 1'b0;
    repeat (4) @(posedge apb_pclk);
    if (!pair_ready_status) fail("core-ready not seen on the APB side before the APB reset case");

    // Access A, then the reset
    #0.4 pair_start = 1'b1;
    @(posedge apb_pclk);
    #0.4 pair_start = 1'b0;
    pair_apb_reset = 1'b1;
    if (!pair_request) fail("request of the access before the APB reset not raised");

    // Access B in the first cycle after the reset
    @(posedge apb_pclk);
    #0.4 check_reset_status("while busy", pair_busy, pair_done, pair_result, pair_request);
    pair_apb_reset    = 1'b0;
    pair_start        = 1'b1;
    pair_start_space  = SPACE_COUNTERS;
    pair_start_target = COUNTER_TARGET;
    @(posedge apb_pclk);
    #0.4 pair_start = 1'b0;
    if (!pair_core_busy) fail("the core is idle when the access after the APB reset starts");
    if (pair_busy || !pair_done || pair_result !== 3'd4)
      fail($sformatf({"an access started in the first APB cycle after an APB reset must end NOT_READY ",
                      "while the core still executes the access before the reset (busy %b done %b result %0d)"},
                     pair_busy, pair_done, pair_result));

    // A completes unreported
    repeat (2) @(posedge apb_pclk);
    #0.4 pair_grant_open = 1'b1;
    pair_wait_idle();
    if (pair_busy) fail("access after the APB reset still busy");
    else if (pair_result !== 3'd4) pair_check_own(3'd0, COUNTER_DATA);

    // B repeated until the core is seen idle
    tries = 0;
    do begin
      @(posedge apb_pclk);
      #0.4 pair_start = 1'b1;
      @(posedge apb_pclk);
      #0.4 pair_start = 1'b0;
      pair_wait_idle();
      tries++;
    end while (!pair_busy && pair_result === 3'd4 && tries < 8);
    if (pair_busy || pair_result === 3'd4)
      fail($sformatf("access repeated after NOT_READY not performed in %0d tries (busy %b)", tries, pair_busy));
    else
      pair_check_own(3'd0, COUNTER_DATA);
    if (pair_grants != 1)
      fail($sformatf("access captured before the APB reset granted %0d times, expected once", pair_grants));
  endtask

  initial begin : main
    fork
      bridge_cases();
      core_cases();
    join
    reset_cases();
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("handshake_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
