// ---------------------------------------------------------------------------
// indirect_access.sv : core side of the indirect access handshake
// ---------------------------------------------------------------------------

module indirect_access
  import odu_cae_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               init_active,

  input  logic                               ind_request,
  input  logic [1:0]                         ind_operation,
  input  logic [2:0]                         ind_space,
  input  logic [11:0]                        ind_target,
  input  logic [63:0]                        ind_wdata,
  output logic                               ind_acknowledge,
  output logic                               ind_busy,
  output logic                               core_ready,
  output logic [63:0]                        ind_rdata,
  output logic [2:0]                         ind_result,

  output logic [PORT_COUNT-1:0]              port_request,
  output logic                               port_write,
  output logic                               port_decoded,
  output logic [7:0]                         port_address,
  output logic [63:0]                        port_code,
  input  logic [PORT_COUNT-1:0]              port_grant,
  input  logic [63:0]                        port_read_code [PORT_COUNT],
  input  logic [STATE_WIDTH-1:0]             port_read_data [PORT_COUNT],
  input  logic [PORT_COUNT-1:0]              port_corrected,
  input  logic [PORT_COUNT-1:0]              port_uncorrectable,

  input  logic [HO_COUNT*PROV_WIDTH-1:0]     ho_prov,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state,
  input  logic                               ho_busy,
  input  logic                               ho_event_write,
  output logic                               ho_write,
  output logic                               ho_write_prov,
  output logic [3:0]                         ho_write_index,
  output logic [STATE_WIDTH-1:0]             ho_write_data,

  output logic                               counter_clear,
  output logic [3:0]                         counter_index,
  input  logic [31:0]                        counter_value
);

  // Ports 0 to 3 are the state banks, 4 to 7 the provisioning banks and 8 and
  // 9 the mid SRAMs.

  // -------------------------------------------------------------------------
  // Request synchronizer and handshake state
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READ_WAIT,
    RESPOND
  } access_state_t;

  logic          request_sync;
  logic          armed;
  logic          capture;
  logic          complete;
  access_state_t state;

  // The copy of the request has no reset: after its own reset the core
  // ignores the request until it has seen it low.
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ind_request),
    .data_out (request_sync)
  );

  assign capture = state == IDLE && armed && request_sync && core_ready;

  // -------------------------------------------------------------------------
  // Captured access
  // -------------------------------------------------------------------------

  // The APB side holds these words while its request is high, so they are
  // taken straight after the synchronized rise.
  logic        capture_clock;
  logic [1:0]  operation;
  logic [2:0]  space;
  logic [11:0] target;
  logic [63:0] wdata;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    operation <= ind_operation;
    space     <= ind_space;
    target    <= ind_target;
    wdata     <= ind_wdata;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  logic       raw;
  logic       write;
  logic       target_ok;
  logic       parent_ok;
  logic       refused;
  logic       space_ho;
  logic       space_counters;
  logic       space_prov;
  logic [1:0] target_level;

  assign raw            = operation[1];
  assign write          = operation[0];
  assign target_level   = target[11:10];
  assign space_ho       = space == SPACE_HO_PROV || space == SPACE_HO_STATE;
  assign space_counters = space == SPACE_COUNTERS;
  assign space_prov     = space == SPACE_LO_PROV || space == SPACE_MO_MAP;

  always_comb begin
    case (space)
      SPACE_LO_PROV, SPACE_LO_STATE: target_ok = target_level == 2'(LEVEL_LO);
      SPACE_MO_MAP, SPACE_MO_STATE:  target_ok = target_level == 2'(LEVEL_MO) && target[9:7] == '0;
      SPACE_HO_PROV, SPACE_HO_STATE: target_ok = target_level == 2'(LEVEL_HO) && target[9:4] == '0;
      SPACE_COUNTERS:                target_ok = target < 12'(COUNTER_COUNT);
      default:                       target_ok = 1'b0;
    endcase
  end

  // Only a plain write of a word in service checks the parent, so a raw
  // write can still store any reference.
  assign parent_ok = !(space_prov && operation == OPERATION_WRITE && wdata[IN_SERVICE_BIT])
                  || parent_valid(wdata[PARENT_LSB +: REFERENCE_WIDTH], target_level);
  assign refused   = !target_ok || !parent_ok || (raw && (space_ho || space_counters));

  // -------------------------------------------------------------------------
  // Bank port request
  // -------------------------------------------------------------------------

  logic [3:0]  port_index;
  logic [63:0] encoded_state;
  logic [31:0] encoded_prov;
  logic        sram_access;
  logic        port_granted;

  // Port and word of the target
  always_comb begin
    case (space)
      SPACE_LO_PROV:  port_index = {2'b01, target[1:0]};
      SPACE_LO_STATE: port_index = {2'b00, target[1:0]};
      default:        port_index = {3'b100, target[0]};
    endcase
  end

  always_comb begin
    case (space)
      SPACE_MO_MAP:   port_address = {1'b0, target[6:1], 1'b0};
      SPACE_MO_STATE: port_address = {1'b0, target[6:1], 1'b1};
      default:        port_address = target[9:2];
    endcase
  end

  // A map word keeps only its provisioning bits
  logic [STATE_WIDTH-1:0] state_data;

  assign state_data = (space == SPACE_MO_MAP) ? STATE_WIDTH'(wdata[PROV_WIDTH-1:0]) : wdata[STATE_WIDTH-1:0];

  secded_64_57_encode u_encode_state (
    .data (state_data),
    .code (encoded_state)
  );

  secded_32_26_encode u_encode_prov (
    .data (wdata[PROV_WIDTH-1:0]),
    .code (encoded_prov)
  );

  always_comb begin
    if (raw) begin
      port_code = wdata;
    end else if (space == SPACE_LO_PROV) begin
      port_code = {32'd0, encoded_prov};
    end else begin
      port_code = encoded_state;
    end
  end

  assign sram_access  = !space_ho && !space_counters;
  assign port_write   = write;
  assign port_decoded = !raw;
  assign port_granted = port_grant[port_index];

  always_comb begin
    port_request = '0;
    if (state == EXECUTE && !refused && sram_access) begin
      port_request[port_index] = 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // HO flops and counters
  // -------------------------------------------------------------------------

  // HO writes wait while the lanes walk the HO level and while an event
  // writes the flops, so that no field is lost.
  logic ho_access;

  assign ho_access      = state == EXECUTE && !refused && space_ho;
  assign ho_write       = ho_access && write && !ho_busy && !ho_event_write;
  assign ho_write_prov  = space == SPACE_HO_PROV;
  assign ho_write_index = target[3:0];
  assign ho_write_data  = wdata[STATE_WIDTH-1:0];
  assign counter_index  = target[3:0];
  assign counter_clear  = state == EXECUTE && !refused && space_counters && write;

  // -------------------------------------------------------------------------
  // Completion
  // -------------------------------------------------------------------------

  logic [1:0]  read_delay;
  logic [63:0] next_rdata;
  logic [1:0]  next_result;
  logic [63:0] read_code;
  logic [56:0] read_data;

  assign read_code = port_read_code[port_index];
  assign read_data = port_read_data[port_index];

  // Result and read data
  always_comb begin
    complete    = 1'b0;
    next_rdata  = '0;
    next_result = 2'(RESULT_OK);
    if (state == EXECUTE) begin
      if (refused) begin
        complete    = 1'b1;
        next_result = 2'(RESULT_REFUSED);
      end else if (space_counters) begin
        complete   = 1'b1;
        next_rdata = write ? '0 : {32'd0, counter_value};
      end else if (space_ho) begin
        complete = !write || ho_write;
        if (!write && space == SPACE_HO_PROV) begin
          next_rdata = 64'(ho_prov[32'(target[3:0])*PROV_WIDTH +: PROV_WIDTH]);
        end else if (!write) begin
          next_rdata = 64'(ho_state[32'(target[3:0])*HO_STATE_WIDTH +: HO_STATE_WIDTH]);
        end
      end else begin
        complete = write && port_granted;
      end
    end else if (state == READ_WAIT && read_delay == 2'd0) begin
      complete = 1'b1;
      if (raw) begin
        next_rdata = read_code;
      end else if (port_uncorrectable[port_index]) begin
        next_rdata  = read_code;
        next_result = 2'(RESULT_UNCORRECTABLE);
      end else begin
        next_rdata  = 64'(read_data);
        next_result = port_corrected[port_index] ? 2'(RESULT_CORRECTED) : 2'(RESULT_OK);
      end
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // The core side ends no access with NOT_READY, so result bit 2 is zero
  always_ff @(posedge result_clock) begin
    ind_rdata       <= next_rdata;
    ind_result[1:0] <= next_result;
  end

  assign ind_result[2] = 1'b0;

  // The read data leaves the bank port three cycles after the grant
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      read_delay <= 2'd2;
    end else begin
      read_delay <= read_delay - 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // After its reset the core waits to see the request low, so that a request
  // raised before the reset is not taken twice. A request seen high during
  // init is likewise ignored until it falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      state           <= IDLE;
      armed           <= 1'b0;
      ind_acknowledge <= 1'b0;
      ind_busy        <= 1'b0;
      core_ready      <= 1'b0;
    end else begin
      core_ready <= !init_active;
      case (state)
        IDLE: begin
          if (!request_sync) begin
            armed <= 1'b1;
          end else if (!core_ready) begin
            armed <= 1'b0;
          end
          if (capture) begin
            state    <= EXECUTE;
            armed    <= 1'b0;
            ind_busy <= 1'b1;
          end
        end
        EXECUTE: begin
          if (port_granted && !write && !refused && sram_access) begin
            state <= READ_WAIT;
          end
        end
        RESPOND: begin
          if (!request_sync) begin
            state           <= IDLE;
            ind_acknowledge <= 1'b0;
            ind_busy        <= 1'b0;
          end
        end
        default: begin
        end
      endcase
      if (complete) begin
        if (request_sync) begin
          state           <= RESPOND;
          ind_acknowledge <= 1'b1;
        end else begin
          state    <= IDLE;
          ind_busy <= 1'b0;
        end
      end
    end
  end

endmodule
