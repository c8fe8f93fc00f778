// ---------------------------------------------------------------------------
// handshake_miter.sv : handshake pair against its mutated copy
// ---------------------------------------------------------------------------

module handshake_miter
  import odu_cae_pkg::*;
#(
  parameter string MUTANT        = "answer_always",
  parameter int    CLK_EDGES_MIN = 4,
  parameter int    CLK_EDGES_MAX = 5,
  parameter bit    LEMMAS        = 1'b1,
  parameter string START         = "reset",
  parameter bit    APB3          = 1'b0,
  parameter bit    DATA_FREE     = 1'b1
) (
  input  logic                               clk,
  input  logic                               apb_pclk,
  input  logic                               core_reset,
  input  logic                               apb_reset,
  input  logic                               scan_en,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [11:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  input  logic [PORT_COUNT-1:0]              port_grant,
  input  logic [PORT_COUNT*64-1:0]           port_read_code,
  input  logic [PORT_COUNT*STATE_WIDTH-1:0]  port_read_data,
  input  logic [PORT_COUNT-1:0]              port_corrected,
  input  logic [PORT_COUNT-1:0]              port_uncorrectable,
  input  logic [HO_COUNT*PROV_WIDTH-1:0]     ho_prov,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state,
  input  logic                               ho_busy,
  input  logic                               ho_event_write,
  input  logic [31:0]                        counter_value
);

  // =========================================================================
  // Clocks
  // =========================================================================

  logic       clk_rise;
  logic       apb_rise;
  logic       clk_past;
  logic       first_step;
  logic [1:0] apb_rises;
  logic       settled;
  logic [3:0] clk_edges;
  logic [4:0] period_edges;

  clock_ratio u_clock_ratio (
    .clk        (clk),
    .apb_pclk   (apb_pclk),
    .clk_rise   (clk_rise),
    .apb_rise   (apb_rise),
    .clk_past   (clk_past),
    .first_step (first_step),
    .apb_rises  (apb_rises),
    .clk_edges  (clk_edges)
  );

  // clk turns at every step, and apb_pclk rises after CLK_EDGES_MIN to
  // CLK_EDGES_MAX rises of clk. The first period of apb_pclk may be short.
  assign period_edges = 5'(clk_edges) + 5'(clk_rise);

  always_comb begin
    assume (clk != clk_past);
    assume (period_edges <= 5'(CLK_EDGES_MAX));
    if (apb_rise && apb_rises != 2'd0) begin
      assume (period_edges >= 5'(CLK_EDGES_MIN));
    end
  end

  // Both clocks start low. The APB reset is taken at the first three edges
  // of apb_pclk and the core reset until the second, so that both
  // synchronizers are flushed when the lemmas start to hold.
  assign settled = apb_rises == 2'd3;

  always_comb begin
    if (first_step) begin
      assume (!clk && !apb_pclk);
    end
    if (START == "reset" && apb_rises < 2'd2) begin
      assume (core_reset);
    end
    if (START == "reset" && !settled) begin
      assume (apb_reset);
    end
  end

  // Function mode
  always_comb begin
    assume (!scan_en);
  end

  // A fault run may hold the words read from the banks, HO flops and
  // counters at zero, which shortens its search and still gives a trace
  // that the design can take.
  always_comb begin
    if (!DATA_FREE) begin
      assume (port_read_code == '0 && port_read_data == '0 && port_corrected == '0);
      assume (port_uncorrectable == '0 && ho_prov == '0 && ho_state == '0 && counter_value == '0);
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================

  // With APB3 set, the pins follow APB3 as section 5.1 of the interface
  // document gives it: an access cycle follows each setup cycle with the
  // same address, direction and data, and is held while pready is low.
  // Without it the pins are free in every cycle.
  logic        transfer_open;
  logic [11:0] held_paddr;
  logic        held_pwrite;
  logic [31:0] held_pwdata;

  always_ff @(posedge apb_pclk) begin
    transfer_open <= apb_psel && (!apb_penable || apb_reset);
    held_paddr    <= apb_paddr;
    held_pwrite   <= apb_pwrite;
    held_pwdata   <= apb_pwdata;
  end

  always_comb begin
    if (APB3) begin
      if (transfer_open) begin
        assume (apb_psel && apb_penable && apb_paddr == held_paddr && apb_pwrite == held_pwrite &&
                apb_pwdata == held_pwdata);
      end else begin
        assume (!apb_penable);
      end
    end
  end

  // =========================================================================
  // Original and mutated pair
  // =========================================================================

  typedef struct packed {
    logic [31:0]            apb_prdata;
    logic                   apb_pslverr;
    logic                   init_active;
    logic [PORT_COUNT-1:0]  port_request;
    logic                   port_write;
    logic                   port_decoded;
    logic [7:0]             port_address;
    logic [63:0]            port_code;
    logic                   ho_write;
    logic                   ho_write_prov;
    logic [3:0]             ho_write_index;
    logic [STATE_WIDTH-1:0] ho_write_data;
    logic                   counter_clear;
    logic [3:0]             counter_index;
  } pair_outputs_t;

  pair_outputs_t original;
  pair_outputs_t mutant;

  handshake_pair u_original (
    .apb_pclk           (apb_pclk),
    .apb_reset          (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (original.apb_prdata),
    .apb_pslverr        (original.apb_pslverr),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .init_active        (original.init_active),
    .port_request       (original.port_request),
    .port_write         (original.port_write),
    .port_decoded       (original.port_decoded),
    .port_address       (original.port_address),
    .port_code          (original.port_code),
    .port_grant         (port_grant),
    .port_read_code     (port_read_code),
    .port_read_data     (port_read_data),
    .port_corrected     (port_corrected),
    .port_uncorrectable (port_uncorrectable),
    .ho_prov            (ho_prov),
    .ho_state           (ho_state),
    .ho_busy            (ho_busy),
    .ho_event_write     (ho_event_write),
    .ho_write           (original.ho_write),
    .ho_write_prov      (original.ho_write_prov),
    .ho_write_index     (original.ho_write_index),
    .ho_write_data      (original.ho_write_data),
    .counter_clear      (original.counter_clear),
    .counter_index      (original.counter_index),
    .counter_value      (counter_value)
  );

  handshake_pair_mutant u_mutant (
    .apb_pclk           (apb_pclk),
    .apb_reset          (apb_reset),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (mutant.apb_prdata),
    .apb_pslverr        (mutant.apb_pslverr),
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .init_active        (mutant.init_active),
    .port_request       (mutant.port_request),
    .port_write         (mutant.port_write),
    .port_decoded       (mutant.port_decoded),
    .port_address       (mutant.port_address),
    .port_code          (mutant.port_code),
    .port_grant         (port_grant),
    .port_read_code     (port_read_code),
    .port_read_data     (port_read_data),
    .port_corrected     (port_corrected),
    .port_uncorrectable (port_uncorrectable),
    .ho_prov            (ho_prov),
    .ho_state           (ho_state),
    .ho_busy            (ho_busy),
    .ho_event_write     (ho_event_write),
    .ho_write           (mutant.ho_write),
    .ho_write_prov      (mutant.ho_write_prov),
    .ho_write_index     (mutant.ho_write_index),
    .ho_write_data      (mutant.ho_write_data),
    .counter_clear      (mutant.counter_clear),
    .counter_index      (mutant.counter_index),
    .counter_value      (counter_value)
  );

  // =========================================================================
  // Registers of both copies
  // =========================================================================

  // Every register but answer_result, in one word, so that the copies can
  // be compared at power-up and as a lemma.
  `define PAIR_REGISTERS(copy) { \
    copy.u_apb_slave.u_bridge.u_core_sync.stage_first, copy.u_apb_slave.u_bridge.u_core_sync.stage_second, \
    copy.u_apb_slave.u_bridge.ind_request, copy.u_apb_slave.u_bridge.busy, copy.u_apb_slave.u_bridge.done, copy.u_apb_slave.u_bridge.result, \
    copy.u_apb_slave.u_bridge.ind_operation, copy.u_apb_slave.u_bridge.ind_space, copy.u_apb_slave.u_bridge.ind_target, \
    copy.u_apb_slave.u_bridge.ind_wdata, copy.u_apb_slave.u_bridge.read_data, \
    copy.u_apb_slave.command_operation, copy.u_apb_slave.command_space, copy.u_apb_slave.command_target, \
    copy.u_apb_slave.write_data, copy.u_apb_slave.apb_prdata, copy.u_apb_slave.apb_pslverr, \
    copy.u_indirect_access.u_request_sync.stage_first, copy.u_indirect_access.u_request_sync.stage_second, \
    copy.u_indirect_access.state, copy.u_indirect_access.armed, copy.u_indirect_access.ind_acknowledge, copy.u_indirect_access.ind_busy, \
    copy.u_indirect_access.core_ready, copy.u_indirect_access.operation, copy.u_indirect_access.space, \
    copy.u_indirect_access.target, copy.u_indirect_access.wdata, copy.u_indirect_access.ind_rdata, \
    copy.u_indirect_access.ind_result[1:0], copy.u_indirect_access.read_delay, \
    copy.u_indirect_access.u_capture_gate.u_icg.enable_latched, \
    copy.u_indirect_access.u_result_gate.u_icg.enable_latched, \
    copy.u_init_engine.init_active, copy.u_init_engine.init_address }

  logic registers_equal;
  logic answer_equal;

  assign registers_equal = `PAIR_REGISTERS(u_original) == `PAIR_REGISTERS(u_mutant);
  assign answer_equal    = u_original.u_apb_slave.u_bridge.answer_result == u_mutant.u_apb_slave.u_bridge.answer_result;

  // Both copies power up in the same state, whatever it is. A fault run may
  // instead start with init done and both sides idle, a state that reset
  // reaches, so that its counterexample needs no 256 cycles of init.
  always_comb begin
    if (first_step) begin
      assume (registers_equal && answer_equal);
      if (START == "idle") begin
        assume (!u_original.u_apb_slave.u_bridge.ind_request && !u_original.u_apb_slave.u_bridge.busy);
        assume (u_original.u_indirect_access.state == 2'd0 && u_original.u_indirect_access.armed);
        assume (!u_original.u_indirect_access.ind_acknowledge && !u_original.u_indirect_access.ind_busy);
        assume (u_original.u_indirect_access.core_ready && !u_original.u_init_engine.init_active);
        assume (u_original.u_init_engine.init_address == 8'd0);
        assume (!u_original.u_indirect_access.u_request_sync.stage_first);
        assume (!u_original.u_indirect_access.u_request_sync.stage_second);
        assume (u_original.u_apb_slave.u_bridge.u_core_sync.stage_first == 3'b001);
        assume (u_original.u_apb_slave.u_bridge.u_core_sync.stage_second == 3'b001);
        if (!DATA_FREE) begin
          assume (u_original.u_apb_slave.u_bridge.ind_wdata == '0 && u_original.u_apb_slave.u_bridge.read_data == '0);
          assume (u_original.u_apb_slave.write_data == '0 && u_original.u_indirect_access.wdata == '0);
          assume (u_original.u_indirect_access.ind_rdata == '0);
        end
      end
    end
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  always_comb begin
    same_prdata:         assert (original.apb_prdata == mutant.apb_prdata);
    same_pslverr:        assert (original.apb_pslverr == mutant.apb_pslverr);
    same_init_active:    assert (original.init_active == mutant.init_active);
    same_port_request:   assert (original.port_request == mutant.port_request);
    same_port_write:     assert (original.port_write == mutant.port_write);
    same_port_decoded:   assert (original.port_decoded == mutant.port_decoded);
    same_port_address:   assert (original.port_address == mutant.port_address);
    same_port_code:      assert (original.port_code == mutant.port_code);
    same_ho_write:       assert (original.ho_write == mutant.ho_write);
    same_ho_write_prov:  assert (original.ho_write_prov == mutant.ho_write_prov);
    same_ho_write_index: assert (original.ho_write_index == mutant.ho_write_index);
    same_ho_write_data:  assert (original.ho_write_data == mutant.ho_write_data);
    same_counter_clear:  assert (original.counter_clear == mutant.counter_clear);
    same_counter_index:  assert (original.counter_index == mutant.counter_index);
  end

  // =========================================================================
  // Lemmas
  // =========================================================================

  // Handshake state of the original copy. The mutant's equals it.
  logic       request;
  logic       apb_busy;
  logic       acknowledge_first;
  logic       acknowledge_seen;
  logic       busy_first;
  logic       busy_seen;
  logic       ready_first;
  logic       ready_seen;
  logic       request_first;
  logic       request_seen;
  logic [1:0] state;
  logic       armed;
  logic       acknowledge;
  logic       core_busy;
  logic       core_ready;
  logic       init_active;
  logic [7:0] init_address;
  logic [2:0] core_result;

  assign request           = u_original.u_apb_slave.u_bridge.ind_request;
  assign apb_busy          = u_original.u_apb_slave.u_bridge.busy;
  assign acknowledge_first = u_original.u_apb_slave.u_bridge.u_core_sync.stage_first[2];
  assign acknowledge_seen  = u_original.u_apb_slave.u_bridge.u_core_sync.stage_second[2];
  assign busy_first        = u_original.u_apb_slave.u_bridge.u_core_sync.stage_first[1];
  assign busy_seen         = u_original.u_apb_slave.u_bridge.u_core_sync.stage_second[1];
  assign ready_first       = u_original.u_apb_slave.u_bridge.u_core_sync.stage_first[0];
  assign ready_seen        = u_original.u_apb_slave.u_bridge.u_core_sync.stage_second[0];
  assign request_first     = u_original.u_indirect_access.u_request_sync.stage_first;
  assign request_seen      = u_original.u_indirect_access.u_request_sync.stage_second;
  assign state             = u_original.u_indirect_access.state;
  assign armed             = u_original.u_indirect_access.armed;
  assign acknowledge       = u_original.u_indirect_access.ind_acknowledge;
  assign core_busy         = u_original.u_indirect_access.ind_busy;
  assign core_ready        = u_original.u_indirect_access.core_ready;
  assign init_active       = u_original.u_init_engine.init_active;
  assign init_address      = u_original.u_init_engine.init_address;
  assign core_result       = u_original.u_indirect_access.ind_result;

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] EXECUTE   = 2'd1;
  localparam logic [1:0] READ_WAIT = 2'd2;
  localparam logic [1:0] RESPOND   = 2'd3;

  // clk rises since the last rise of apb_pclk, this step included
  logic [4:0] since_apb;

  assign since_apb = apb_rise ? 5'd0 : period_edges;

  localparam int EDGES = CLK_EDGES_MAX;

  logic executing;
  logic waiting;

  assign executing = state == EXECUTE || state == READ_WAIT;
  assign waiting   = apb_busy && !request;

  always_comb begin
    if (LEMMAS) begin
      registers_match: assert (registers_equal);
    end
  end

  // While the resets are held
  always_comb begin
    if (LEMMAS && apb_rises != 2'd0) begin
      reset_apb_side:  assert (settled || (!request && !apb_busy));
      reset_core_side: assert (settled || (state == IDLE && !core_busy && !acknowledge && init_active &&
                                           init_address <= 8'd12));
      reset_core_sync: assert (settled || apb_rises == 2'd1 || (!request_first && !request_seen));
      reset_apb_sync:  assert (settled || apb_rises == 2'd1 ||
                               (acknowledge_first && busy_first && !ready_first));
    end
  end

  // Handshake of the original copy
  always_comb begin
    if (LEMMAS && settled) begin
      acknowledge_in_respond: assert (acknowledge == (state == RESPOND));
      busy_outside_idle:      assert (core_busy == (state != IDLE));
      capture_unseen:         assert (!core_busy || busy_first || since_apb >= 5'd3);
      ready_no_pulse:         assert (!(core_ready && !ready_first && ready_seen));
      ready_while_busy:       assert (!core_busy || (core_ready && ready_first && ready_seen));
      request_while_busy:     assert (!request || apb_busy);
      request_fresh:          assert (request == request_first || since_apb == 5'd0);
      request_moving:         assert (request_first == request_seen || since_apb == 5'd1);
      capture_due:            assert (state != IDLE || !armed || !core_ready || !request_seen ||
                                      (since_apb == 5'd2 && request_first && request));
      waiting_falls:          assert (!waiting || !request_first || request_seen);
      waiting_unarmed:        assert (!waiting || state != IDLE || !armed || (!request_first && !request_seen));
    end
  end

  // Init, counted in clk rises against the APB side's view
  always_comb begin
    if (LEMMAS && settled) begin
      idle_in_init:      assert (!init_active || (state == IDLE && !core_ready));
      address_rests:     assert (init_active || init_address == 8'd0);
      ready_low_first:   assert (!init_active || 32'(init_address) <= 32'(since_apb) || !ready_first);
      ready_low_seen:    assert (!init_active || 32'(init_address) <= 32'(since_apb) + EDGES || !ready_seen);
      request_dropped:   assert (!init_active || 32'(init_address) <= 32'(since_apb) + 2*EDGES || !request);
      request_low_first: assert (!init_active || 32'(init_address) < 3*EDGES + 2 || !request_first);
      request_low_seen:  assert (!init_active || 32'(init_address) < 3*EDGES + 3 || !request_seen);
      armed_in_init:     assert (!init_active || 32'(init_address) < 3*EDGES + 4 || armed);
      armed_after_init:  assert (init_active || core_ready ||
                                 (state == IDLE && armed && !request && !request_first && !request_seen &&
                                  !ready_first && !ready_seen));
    end
  end

  // Survivor K: the answer is untouched, and the core never waits unarmed
  // on a request that it sees high
  if (MUTANT == "armed_always") begin : g_armed
    always_comb begin
      if (LEMMAS) begin
        answer_match: assert (answer_equal);
      end
    end

    always_comb begin
      if (LEMMAS && settled) begin
        unarmed_idle: assert (state != IDLE || armed || !core_ready || (!request_first && !request_seen));
      end
    end
  end

  // Survivor C: the copies' answers differ only while the acknowledge is
  // still seen, and then the core holds its result
  if (MUTANT == "answer_always") begin : g_answer
    always_comb begin
      if (LEMMAS && settled) begin
        answer_loaded: assert (!waiting || acknowledge_seen || answer_equal);
        answer_held:   assert (!waiting || !acknowledge_seen ||
                               (!executing && u_original.u_apb_slave.u_bridge.answer_result == core_result &&
                                u_mutant.u_apb_slave.u_bridge.answer_result == core_result));
      end
    end
  end

endmodule
