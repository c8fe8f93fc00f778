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

  initial begin : main
    fork
      bridge_cases();
      core_cases();
    join
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("handshake_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
