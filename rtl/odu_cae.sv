// ---------------------------------------------------------------------------
// odu_cae.sv : ODU consequential-action engine top level
// ---------------------------------------------------------------------------

module odu_cae
  import odu_cae_pkg::*;
#(
  parameter int INTAKE_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        intake0_valid,
  output logic        intake0_ready,
  input  logic [63:0] intake0_data,
  input  logic        intake1_valid,
  output logic        intake1_ready,
  input  logic [63:0] intake1_data,
  input  logic        intake2_valid,
  output logic        intake2_ready,
  input  logic [63:0] intake2_data,
  input  logic        intake3_valid,
  output logic        intake3_ready,
  input  logic [63:0] intake3_data,

  output logic        cmd0_valid,
  input  logic        cmd0_ready,
  output logic [31:0] cmd0_data,
  output logic        cmd1_valid,
  input  logic        cmd1_ready,
  output logic [31:0] cmd1_data,

  input  logic        bwd_req_valid,
  input  logic [11:0] bwd_req_odu,
  output logic        bwd_rsp_valid,
  output logic [11:0] bwd_rsp_odu,
  output logic [3:0]  bwd_rsp_bdi,
  output logic [15:0] bwd_rsp_bei,
  output logic        bwd_rsp_err,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // =========================================================================
  // Resets and scan
  // =========================================================================

  logic core_reset;
  logic apb_reset;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .reset_n_in (apb_presetn),
    .scan_mode  (scan_mode),
    .reset_out  (apb_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // =========================================================================
  // Intake and event queue
  // =========================================================================

  logic [3:0]                   intake_valid;
  logic [3:0]                   intake_ready;
  logic [63:0]                  intake_data   [4];
  logic [3:0]                   head_valid;
  logic [3:0]                   head_ready;
  logic [63:0]                  head_data     [4];
  logic                         merge_valid;
  logic                         merge_ready;
  logic [63:0]                  merge_data;
  logic                         events_invalid;
  logic [EVENT_LISTS-1:0]       queue_valid;
  logic [EVENT_LISTS-1:0]       queue_loading;
  logic [HO_LIST-1:0]           queue_long;
  logic [EVENT_LISTS-1:0]       queue_take;
  logic [EVENT_LISTS-1:0]       queue_bip;
  logic [EVENT_FIELD_WIDTH-1:0] queue_field   [EVENT_LISTS];
  logic [7:0]                   queue_address [HO_LIST];
  logic [3:0]                   queue_index;

  assign intake_valid   = {intake3_valid, intake2_valid, intake1_valid, intake0_valid};
  assign intake_data[0] = intake0_data;
  assign intake_data[1] = intake1_data;
  assign intake_data[2] = intake2_data;
  assign intake_data[3] = intake3_data;

  // No port offers a transfer while its logic is in reset
  assign intake0_ready = intake_ready[0] & ~core_reset;
  assign intake1_ready = intake_ready[1] & ~core_reset;
  assign intake2_ready = intake_ready[2] & ~core_reset;
  assign intake3_ready = intake_ready[3] & ~core_reset;

  for (genvar n = 0; n < 4; n++) begin : g_intake
    intake_fifo #(
      .DEPTH (INTAKE_FIFO_DEPTH)
    ) u_intake_fifo (
      .clk       (clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (intake_valid[n]),
      .in_ready  (intake_ready[n]),
      .in_data   (intake_data[n]),
      .out_valid (head_valid[n]),
      .out_ready (head_ready[n]),
      .out_data  (head_data[n])
    );
  end

  event_merge u_event_merge (
    .clk        (clk),
    .reset      (core_reset),
    .head_valid (head_valid),
    .head_ready (head_ready),
    .head_data  (head_data),
    .out_valid  (merge_valid),
    .out_ready  (merge_ready),
    .out_data   (merge_data)
  );

  event_queue u_event_queue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .in_valid       (merge_valid),
    .in_ready       (merge_ready),
    .in_data        (merge_data),
    .events_invalid (events_invalid),
    .head_valid     (queue_valid),
    .head_loading   (queue_loading),
    .list_long      (queue_long),
    .head_take      (queue_take),
    .head_bip       (queue_bip),
    .head_field     (queue_field),
    .head_address   (queue_address),
    .head_index     (queue_index)
  );

  // =========================================================================
  // Init
  // =========================================================================

  logic       init_active;
  logic [7:0] init_address;

  init_engine u_init_engine (
    .clk          (clk),
    .reset        (core_reset),
    .init_active  (init_active),
    .init_address (init_address)
  );

  // =========================================================================
  // Bank port signals
  // =========================================================================

  // Ports are numbered as banks in ECC_FIRST: state banks 0 to 3,
  // provisioning banks 4 to 7 and mid SRAMs 8 and 9. The scheduler and the
  // backward port number their six ports 0 to 3 for the state banks and 4
  // and 5 for the mid SRAMs.
  logic [63:0]            port_read_code     [PORT_COUNT];
  logic [STATE_WIDTH-1:0] port_read_data     [PORT_COUNT];
  logic [PORT_COUNT-1:0]  port_corrected;
  logic [PORT_COUNT-1:0]  port_uncorrectable;
  logic [1:0]             port_slot          [PORT_COUNT];
  logic [PORT_COUNT-1:0]  port_consumed;
  logic [PORT_COUNT-1:0]  ecc_corrected;
  logic [PORT_COUNT-1:0]  ecc_uncorrectable;
  logic [7:0]             ecc_address        [PORT_COUNT];
  logic [PORT_COUNT-1:0]  indirect_request;
  logic [PORT_COUNT-1:0]  indirect_grant;
  logic                   indirect_write;
  logic                   indirect_decoded;
  logic [7:0]             indirect_address;
  logic [63:0]            indirect_code;

  logic [5:0]             event_open;
  logic [5:0]             event_waiting;
  logic [5:0]             event_busy;
  logic [5:0]             event_request;
  logic [5:0]             event_grant;
  logic [STATE_WIDTH-1:0] event_port_data    [6];
  logic [5:0]             event_port_uncorrectable;
  logic [1:0]             event_port_slot    [6];
  logic [5:0]             event_port_consumed;
  logic [5:0]             event_result_valid;
  logic                   event_result_write;
  logic [1:0]             event_result_slot;
  logic [63:0]            event_result_code;

  logic [5:0]             backward_read;
  logic [7:0]             backward_address;
  logic [19:0]            backward_field     [6];
  logic [5:0]             backward_uncorrectable;

  // =========================================================================
  // Sweep lanes
  // =========================================================================

  logic                         level_start;
  logic [1:0]                   level;
  logic                         ho_busy;
  logic [1:0]                   lane_done;
  logic [HO_COUNT-1:0]          ho_result;
  logic [MO_COUNT-1:0]          mid_result;
  logic [1:0]                   lane_result_valid;
  logic [1:0]                   lane_result_mid;
  logic [6:0]                   lane_result_index [2];
  logic [1:0]                   lane_result_tsf;
  logic [1:0]                   lane_ho_write;
  logic [3:0]                   lane_ho_index     [2];
  logic [SWEEP_FIELD_WIDTH-1:0] lane_ho_field     [2];

  logic [7:0]             lane_lo_address          [2];
  logic [6:0]             lane_mid_address         [2];
  logic [1:0]             lane_mid_correction_only;
  logic [3:0]             tile_allowed_state;
  logic [3:0]             tile_allowed_prov;
  logic [1:0]             mid_allowed;
  logic [3:0]             tile_read;
  logic [1:0]             mid_read;
  logic [3:0]             tile_window_active;
  logic [7:0]             tile_window_start        [4];
  logic [1:0]             mid_window_active;
  logic [6:0]             mid_window_start         [2];
  logic [3:0]             tile_writeback;
  logic [1:0]             mid_writeback;
  logic [1:0]             lane_writeback_write;
  logic [1:0]             lane_writeback_slot      [2];
  logic [63:0]            lane_writeback_code      [2];
  logic [1:0]             push_valid;
  logic [31:0]            push_data                [2];
  logic [1:0]             cmd_valid;
  logic [1:0]             cmd_ready;
  logic [31:0]            cmd_data                 [2];
  logic [1:0]             credit_return;

  logic [HO_COUNT*PROV_WIDTH-1:0]     ho_prov;
  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state_words;

  assign cmd_ready = {cmd1_ready, cmd0_ready};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sweep_lane #(
      .LANE (1'(lane))
    ) u_sweep_lane (
      .clk                   (clk),
      .reset                 (core_reset),
      .level_start           (level_start),
      .level                 (level),
      .level_done            (lane_done[lane]),
      .ho_prov               (ho_prov),
      .ho_state              (ho_state_words),
      .ho_write              (lane_ho_write[lane]),
      .ho_write_index        (lane_ho_index[lane]),
      .ho_write_field        (lane_ho_field[lane]),
      .ho_result             (ho_result),
      .mid_result            (mid_result),
      .result_valid          (lane_result_valid[lane]),
      .result_mid            (lane_result_mid[lane]),
      .result_index          (lane_result_index[lane]),
      .result_tsf            (lane_result_tsf[lane]),
      .lo_address            (lane_lo_address[lane]),
      .mid_address           (lane_mid_address[lane]),
      .mid_correction_only   (lane_mid_correction_only[lane]),
      .allowed_state_a       (tile_allowed_state[2*lane]),
      .allowed_state_b       (tile_allowed_state[2*lane+1]),
      .allowed_prov_a        (tile_allowed_prov[2*lane]),
      .allowed_prov_b        (tile_allowed_prov[2*lane+1]),
      .allowed_mid           (mid_allowed[lane]),
      .read_tile_a           (tile_read[2*lane]),
      .read_tile_b           (tile_read[2*lane+1]),
      .read_mid              (mid_read[lane]),
      .window_active_a       (tile_window_active[2*lane]),
      .window_active_b       (tile_window_active[2*lane+1]),
      .window_active_mid     (mid_window_active[lane]),
      .window_start_a        (tile_window_start[2*lane]),
      .window_start_b        (tile_window_start[2*lane+1]),
      .window_start_mid      (mid_window_start[lane]),
      .state_a_data          (port_read_data[2*lane]),
      .state_a_corrected     (port_corrected[2*lane]),
      .state_a_uncorrectable (port_uncorrectable[2*lane]),
      .state_a_slot          (port_slot[2*lane]),
      .state_a_consumed      (port_consumed[2*lane]),
      .state_b_data          (port_read_data[2*lane+1]),
      .state_b_corrected     (port_corrected[2*lane+1]),
      .state_b_uncorrectable (port_uncorrectable[2*lane+1]),
      .state_b_slot          (port_slot[2*lane+1]),
      .state_b_consumed      (port_consumed[2*lane+1]),
      .prov_a_data           (port_read_data[4+2*lane][PROV_WIDTH-1:0]),
      .prov_a_uncorrectable  (port_uncorrectable[4+2*lane]),
      .prov_b_data           (port_read_data[4+2*lane+1][PROV_WIDTH-1:0]),
      .prov_b_uncorrectable  (port_uncorrectable[4+2*lane+1]),
      .mid_data              (port_read_data[8+lane]),
      .mid_corrected         (port_corrected[8+lane]),
      .mid_uncorrectable     (port_uncorrectable[8+lane]),
      .mid_slot              (port_slot[8+lane]),
      .mid_consumed          (port_consumed[8+lane]),
      .writeback_a           (tile_writeback[2*lane]),
      .writeback_b           (tile_writeback[2*lane+1]),
      .writeback_mid         (mid_writeback[lane]),
      .writeback_write       (lane_writeback_write[lane]),
      .writeback_slot        (lane_writeback_slot[lane]),
      .writeback_code        (lane_writeback_code[lane]),
      .push_valid            (push_valid[lane]),
      .push_data             (push_data[lane]),
      .credit_return         (credit_return[lane])
    );

    cmd_port u_cmd_port (
      .clk           (clk),
      .reset         (core_reset),
      .push_valid    (push_valid[lane]),
      .push_ready    (),
      .push_data     (push_data[lane]),
      .credit_return (credit_return[lane]),
      .cmd_valid     (cmd_valid[lane]),
      .cmd_ready     (cmd_ready[lane]),
      .cmd_data      (cmd_data[lane])
    );
  end

  assign cmd0_valid = cmd_valid[0] & ~core_reset;
  assign cmd1_valid = cmd_valid[1] & ~core_reset;
  assign cmd0_data  = cmd_data[0];
  assign cmd1_data  = cmd_data[1];

  // =========================================================================
  // Sequencer and HO state
  // =========================================================================

  logic                         sweep_end;
  logic [31:0]                  sweep_cycles;
  logic                         overrun;
  logic                         ho_event_write;
  logic [3:0]                   ho_event_index;
  logic                         ho_event_bip;
  logic [EVENT_FIELD_WIDTH-1:0] ho_event_field;
  logic                         ho_consume;
  logic [3:0]                   ho_consume_index;
  logic                         ho_indirect_write;
  logic                         ho_indirect_prov;
  logic [3:0]                   ho_indirect_index;
  logic [STATE_WIDTH-1:0]       ho_indirect_data;

  sweep_sequencer u_sweep_sequencer (
    .clk          (clk),
    .reset        (core_reset),
    .init_active  (init_active),
    .lane_done    (lane_done),
    .level_start  (level_start),
    .level        (level),
    .ho_busy      (ho_busy),
    .result_valid (lane_result_valid),
    .result_mid   (lane_result_mid),
    .result_index (lane_result_index),
    .result_tsf   (lane_result_tsf),
    .ho_result    (ho_result),
    .mid_result   (mid_result),
    .sweep_end    (sweep_end),
    .sweep_cycles (sweep_cycles),
    .overrun      (overrun)
  );

  ho_state u_ho_state (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .event_write    (ho_event_write),
    .event_index    (ho_event_index),
    .event_bip      (ho_event_bip),
    .event_field    (ho_event_field),
    .consume        (ho_consume),
    .consume_index  (ho_consume_index),
    .lane_write     (lane_ho_write),
    .lane_index     (lane_ho_index),
    .lane_field     (lane_ho_field),
    .indirect_write (ho_indirect_write),
    .indirect_prov  (ho_indirect_prov),
    .indirect_index (ho_indirect_index),
    .indirect_data  (ho_indirect_data),
    .prov           (ho_prov),
    .state          (ho_state_words)
  );

  // =========================================================================
  // Event scheduler
  // =========================================================================

  logic [1:0] events_applied;

  bank_scheduler u_bank_scheduler (
    .clk                (clk),
    .reset              (core_reset),
    .init_active        (init_active),
    .head_valid         (queue_valid),
    .head_loading       (queue_loading),
    .list_long          (queue_long),
    .head_take          (queue_take),
    .head_bip           (queue_bip),
    .head_field         (queue_field),
    .head_index         (queue_index),
    .port_open          (event_open),
    .port_waiting       (event_waiting),
    .port_busy          (event_busy),
    .port_request       (event_request),
    .port_grant         (event_grant),
    .port_data          (event_port_data),
    .port_uncorrectable (event_port_uncorrectable),
    .port_slot          (event_port_slot),
    .port_consumed      (event_port_consumed),
    .result_valid       (event_result_valid),
    .result_write       (event_result_write),
    .result_slot        (event_result_slot),
    .result_code        (event_result_code),
    .ho_consume         (ho_consume),
    .ho_consume_index   (ho_consume_index),
    .ho_write           (ho_event_write),
    .ho_index           (ho_event_index),
    .ho_bip             (ho_event_bip),
    .ho_field           (ho_event_field),
    .events_applied     (events_applied)
  );

  // =========================================================================
  // Backward port
  // =========================================================================

  logic backward_valid;
  logic backward_conflict;

  backward_port u_backward_port (
    .clk                (clk),
    .reset              (core_reset),
    .init_active        (init_active),
    .request_valid      (bwd_req_valid),
    .request_odu        (bwd_req_odu),
    .port_read          (backward_read),
    .port_address       (backward_address),
    .port_field         (backward_field),
    .port_uncorrectable (backward_uncorrectable),
    .ho_state           (ho_state_words),
    .ho_consume         (ho_consume),
    .ho_consume_index   (ho_consume_index),
    .conflict           (backward_conflict),
    .response_valid     (backward_valid),
    .response_odu       (bwd_rsp_odu),
    .response_bdi       (bwd_rsp_bdi),
    .response_bei       (bwd_rsp_bei),
    .response_err       (bwd_rsp_err)
  );

  assign bwd_rsp_valid = backward_valid & ~core_reset;

  // =========================================================================
  // Tiles: state and provisioning bank of LO ODUs i with i mod 4 = b
  // =========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_tile
    localparam int LANE = b / 2;

    logic        state_enable;
    logic        state_write;
    logic [7:0]  state_address;
    logic [63:0] state_write_data;
    logic [63:0] state_read_data;
    logic        prov_enable;
    logic        prov_write;
    logic [7:0]  prov_address;
    logic [31:0] prov_write_data;
    logic [31:0] prov_read_data;
    logic [31:0] prov_read_code;
    logic [25:0] prov_data;

    bank_port #(
      .CODE_WIDTH     (64),
      .DATA_WIDTH     (STATE_WIDTH),
      .ADDRESS_WIDTH  (8),
      .WINDOW_SIZE    (4),
      .WORD_REPAIR    (1'b0),
      .CONSUME        (1'b1),
      .INIT_CODE_EVEN (STATE_INIT_CODE),
      .INIT_CODE_ODD  (STATE_INIT_CODE)
    ) u_state_port (
      .clk                   (clk),
      .reset                 (core_reset),
      .scan_en               (scan_en),
      .init_active           (init_active),
      .init_address          (init_address),
      .backward_read         (backward_read[b]),
      .backward_address      (backward_address),
      .sweep_address         (lane_lo_address[LANE]),
      .sweep_correction_only (1'b0),
      .sweep_allowed         (tile_allowed_state[b]),
      .sweep_read            (tile_read[b]),
      .sweep_result_valid    (tile_writeback[b]),
      .sweep_result_write    (lane_writeback_write[LANE]),
      .sweep_result_slot     (lane_writeback_slot[LANE]),
      .sweep_result_code     (lane_writeback_code[LANE]),
      .window_active         (tile_window_active[b]),
      .window_start          (tile_window_start[b]),
      .event_open            (event_open[b]),
      .event_waiting         (event_waiting[b]),
      .event_busy            (event_busy[b]),
      .event_request         (event_request[b]),
      .event_address         (queue_address[b]),
      .event_grant           (event_grant[b]),
      .event_result_valid    (event_result_valid[b]),
      .event_result_write    (event_result_write),
      .event_result_slot     (event_result_slot),
      .event_result_code     (event_result_code),
      .indirect_request      (indirect_request[b]),
      .indirect_write        (indirect_write),
      .indirect_decoded      (indirect_decoded),
      .indirect_address      (indirect_address),
      .indirect_code         (indirect_code),
      .indirect_grant        (indirect_grant[b]),
      .read_code             (port_read_code[b]),
      .read_data             (port_read_data[b]),
      .read_corrected        (port_corrected[b]),
      .read_uncorrectable    (port_uncorrectable[b]),
      .read_slot             (port_slot[b]),
      .read_consumed         (port_consumed[b]),
      .ecc_corrected         (ecc_corrected[b]),
      .ecc_uncorrectable     (ecc_uncorrectable[b]),
      .ecc_address           (ecc_address[b]),
      .sram_chip_enable      (state_enable),
      .sram_write_enable     (state_write),
      .sram_address          (state_address),
      .sram_write_data       (state_write_data),
      .sram_read_data        (state_read_data)
    );

    sram_256x64 u_state_bank (
      .clk          (clk),
      .chip_enable  (state_enable),
      .write_enable (state_write),
      .address      (state_address),
      .write_data   (state_write_data),
      .read_data    (state_read_data)
    );

    bank_port #(
      .CODE_WIDTH     (32),
      .DATA_WIDTH     (PROV_WIDTH),
      .ADDRESS_WIDTH  (8),
      .WINDOW_SIZE    (4),
      .WORD_REPAIR    (1'b1),
      .INIT_CODE_EVEN (PROV_INIT_CODE),
      .INIT_CODE_ODD  (PROV_INIT_CODE)
    ) u_prov_port (
      .clk                   (clk),
      .reset                 (core_reset),
      .scan_en               (scan_en),
      .init_active           (init_active),
      .init_address          (init_address),
      .backward_read         (1'b0),
      .backward_address      (8'd0),
      .sweep_address         (lane_lo_address[LANE]),
      .sweep_correction_only (1'b1),
      .sweep_allowed         (tile_allowed_prov[b]),
      .sweep_read            (tile_read[b]),
      .sweep_result_valid    (1'b0),
      .sweep_result_write    (1'b0),
      .sweep_result_slot     (2'd0),
      .sweep_result_code     (32'd0),
      .window_active         (tile_window_active[b]),
      .window_start          (tile_window_start[b]),
      .event_open            (),
      .event_waiting         (),
      .event_busy            (),
      .event_request         (1'b0),
      .event_address         (8'd0),
      .event_grant           (),
      .event_result_valid    (1'b0),
      .event_result_write    (1'b0),
      .event_result_slot     (2'd0),
      .event_result_code     (32'd0),
      .indirect_request      (indirect_request[4+b]),
      .indirect_write        (indirect_write),
      .indirect_decoded      (indirect_decoded),
      .indirect_address      (indirect_address),
      .indirect_code         (indirect_code[31:0]),
      .indirect_grant        (indirect_grant[4+b]),
      .read_code             (prov_read_code),
      .read_data             (prov_data),
      .read_corrected        (port_corrected[4+b]),
      .read_uncorrectable    (port_uncorrectable[4+b]),
      .read_slot             (port_slot[4+b]),
      .read_consumed         (port_consumed[4+b]),
      .ecc_corrected         (ecc_corrected[4+b]),
      .ecc_uncorrectable     (ecc_uncorrectable[4+b]),
      .ecc_address           (ecc_address[4+b]),
      .sram_chip_enable      (prov_enable),
      .sram_write_enable     (prov_write),
      .sram_address          (prov_address),
      .sram_write_data       (prov_write_data),
      .sram_read_data        (prov_read_data)
    );

    sram_256x32 u_prov_bank (
      .clk          (clk),
      .chip_enable  (prov_enable),
      .write_enable (prov_write),
      .address      (prov_address),
      .write_data   (prov_write_data),
      .read_data    (prov_read_data)
    );

    assign port_read_code[4+b] = 64'(prov_read_code);
    assign port_read_data[4+b] = STATE_WIDTH'(prov_data);
  end

  // =========================================================================
  // Mid SRAMs: map and state words of MO ODUs j with j mod 2 = m
  // =========================================================================

  for (genvar m = 0; m < 2; m++) begin : g_mid
    logic        enable;
    logic        write;
    logic [6:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    bank_port #(
      .CODE_WIDTH     (64),
      .DATA_WIDTH     (STATE_WIDTH),
      .ADDRESS_WIDTH  (7),
      .WINDOW_SIZE    (8),
      .WORD_REPAIR    (1'b1),
      .CONSUME        (1'b1),
      .INIT_CODE_EVEN (MAP_INIT_CODE),
      .INIT_CODE_ODD  (STATE_INIT_CODE)
    ) u_mid_port (
      .clk                   (clk),
      .reset                 (core_reset),
      .scan_en               (scan_en),
      .init_active           (init_active),
      .init_address          (init_address),
      .backward_read         (backward_read[4+m]),
      .backward_address      (backward_address[6:0]),
      .sweep_address         (lane_mid_address[m]),
      .sweep_correction_only (lane_mid_correction_only[m]),
      .sweep_allowed         (mid_allowed[m]),
      .sweep_read            (mid_read[m]),
      .sweep_result_valid    (mid_writeback[m]),
      .sweep_result_write    (lane_writeback_write[m]),
      .sweep_result_slot     (lane_writeback_slot[m]),
      .sweep_result_code     (lane_writeback_code[m]),
      .window_active         (mid_window_active[m]),
      .window_start          (mid_window_start[m]),
      .event_open            (event_open[4+m]),
      .event_waiting         (event_waiting[4+m]),
      .event_busy            (event_busy[4+m]),
      .event_request         (event_request[4+m]),
      .event_address         (queue_address[4+m][6:0]),
      .event_grant           (event_grant[4+m]),
      .event_result_valid    (event_result_valid[4+m]),
      .event_result_write    (event_result_write),
      .event_result_slot     (event_result_slot),
      .event_result_code     (event_result_code),
      .indirect_request      (indirect_request[8+m]),
      .indirect_write        (indirect_write),
      .indirect_decoded      (indirect_decoded),
      .indirect_address      (indirect_address[6:0]),
      .indirect_code         (indirect_code),
      .indirect_grant        (indirect_grant[8+m]),
      .read_code             (port_read_code[8+m]),
      .read_data             (port_read_data[8+m]),
      .read_corrected        (port_corrected[8+m]),
      .read_uncorrectable    (port_uncorrectable[8+m]),
      .read_slot             (port_slot[8+m]),
      .read_consumed         (port_consumed[8+m]),
      .ecc_corrected         (ecc_corrected[8+m]),
      .ecc_uncorrectable     (ecc_uncorrectable[8+m]),
      .ecc_address           (ecc_address[8+m]),
      .sram_chip_enable      (enable),
      .sram_write_enable     (write),
      .sram_address          (address),
      .sram_write_data       (write_data),
      .sram_read_data        (read_data)
    );

    sram_128x64 u_mid_sram (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );
  end

  // =========================================================================
  // Port views of the scheduler and the backward port
  // =========================================================================

  for (genvar p = 0; p < 6; p++) begin : g_event_view
    localparam int PORT = (p < 4) ? p : p + 4;

    assign event_port_data[p]          = port_read_data[PORT];
    assign event_port_uncorrectable[p] = port_uncorrectable[PORT];
    assign event_port_slot[p]          = port_slot[PORT];
    assign event_port_consumed[p]      = port_consumed[PORT];
    assign backward_field[p]           = port_read_data[PORT][BDI_LSB+3:BEI_LSB];
    assign backward_uncorrectable[p]   = port_uncorrectable[PORT];
  end

  // =========================================================================
  // Indirect access and counters
  // =========================================================================

  logic        counter_clear;
  logic [3:0]  counter_index;
  logic [31:0] counter_value;
  logic        ind_request;
  logic [1:0]  ind_operation;
  logic [2:0]  ind_space;
  logic [11:0] ind_target;
  logic [63:0] ind_wdata;
  logic        ind_acknowledge;
  logic        ind_busy;
  logic        core_ready;
  logic [63:0] ind_rdata;
  logic [2:0]  ind_result;

  indirect_access u_indirect_access (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .ind_request        (ind_request),
    .ind_operation      (ind_operation),
    .ind_space          (ind_space),
    .ind_target         (ind_target),
    .ind_wdata          (ind_wdata),
    .ind_acknowledge    (ind_acknowledge),
    .ind_busy           (ind_busy),
    .core_ready         (core_ready),
    .ind_rdata          (ind_rdata),
    .ind_result         (ind_result),
    .port_request       (indirect_request),
    .port_write         (indirect_write),
    .port_decoded       (indirect_decoded),
    .port_address       (indirect_address),
    .port_code          (indirect_code),
    .port_grant         (indirect_grant),
    .port_read_code     (port_read_code),
    .port_read_data     (port_read_data),
    .port_corrected     (port_corrected),
    .port_uncorrectable (port_uncorrectable),
    .ho_prov            (ho_prov),
    .ho_state           (ho_state_words),
    .ho_busy            (ho_busy),
    .ho_event_write     (ho_event_write || ho_consume),
    .ho_write           (ho_indirect_write),
    .ho_write_prov      (ho_indirect_prov),
    .ho_write_index     (ho_indirect_index),
    .ho_write_data      (ho_indirect_data),
    .counter_clear      (counter_clear),
    .counter_index      (counter_index),
    .counter_value      (counter_value)
  );

  counter_bank u_counter_bank (
    .clk               (clk),
    .reset             (core_reset),
    .sweep_end         (sweep_end),
    .sweep_cycles      (sweep_cycles),
    .overrun           (overrun),
    .events_invalid    (events_invalid),
    .events_applied    (events_applied),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_address       (ecc_address),
    .backward_error    (backward_valid && bwd_rsp_err),
    .backward_conflict (backward_conflict),
    .clear             (counter_clear),
    .clear_index       (counter_index),
    .read_index        (counter_index),
    .read_value        (counter_value)
  );

  // =========================================================================
  // APB
  // =========================================================================

  apb_slave u_apb_slave (
    .apb_pclk        (apb_pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .ind_request     (ind_request),
    .ind_operation   (ind_operation),
    .ind_space       (ind_space),
    .ind_target      (ind_target),
    .ind_wdata       (ind_wdata),
    .ind_acknowledge (ind_acknowledge),
    .ind_busy        (ind_busy),
    .core_ready      (core_ready),
    .ind_rdata       (ind_rdata),
    .ind_result      (ind_result)
  );

  assign apb_pready = ~apb_reset;

endmodule
