// ---------------------------------------------------------------------------
// apb_bridge.sv : APB side of the indirect access handshake
// ---------------------------------------------------------------------------

module apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_reset,

  input  logic        start,
  input  logic [1:0]  start_operation,
  input  logic [2:0]  start_space,
  input  logic [11:0] start_target,
  input  logic [63:0] start_wdata,
  output logic        busy,
  output logic        done,
  output logic [2:0]  result,
  output logic [63:0] read_data,
  output logic        core_ready_status,

  output logic        ind_request,
  output logic [1:0]  ind_operation,
  output logic [2:0]  ind_space,
  output logic [11:0] ind_target,
  output logic [63:0] ind_wdata,
  input  logic        ind_acknowledge,
  input  logic        ind_busy,
  input  logic        core_ready,
  input  logic [63:0] ind_rdata,
  input  logic [2:0]  ind_result
);

  localparam logic [2:0] RESULT_NOT_READY = 3'd4;

  logic       acknowledge_sync;
  logic       core_busy_sync;
  logic       core_ready_sync;
  logic       can_request;
  logic       answer;
  logic [2:0] answer_result;

  // -------------------------------------------------------------------------
  // Core status synchronizers
  // -------------------------------------------------------------------------

  // The copies of the acknowledge and core-busy reset to one, so that the
  // first access after an APB reset waits until the core is seen idle. The
  // copy of core-ready has no reset.
  sync_2ff #(
    .WIDTH       (3),
    .RESET_MASK  (3'b110),
    .RESET_VALUE (3'b110)
  ) u_core_sync (
    .clk      (apb_pclk),
    .reset    (apb_reset),
    .data_in  ({ind_acknowledge, ind_busy, core_ready}),
    .data_out ({acknowledge_sync, core_busy_sync, core_ready_sync})
  );

  assign can_request       = !acknowledge_sync && !core_busy_sync && core_ready_sync;
  assign answer            = ind_request && acknowledge_sync;
  assign core_ready_status = core_ready_sync;

  // -------------------------------------------------------------------------
  // Handshake
  // -------------------------------------------------------------------------

  // Busy stays high from the request until the acknowledge has fallen, and
  // a new request is raised only after that. A fall of core-ready while the
  // request is high ends the access with NOT_READY.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      ind_request <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      result      <= 3'd0;
    end else begin
      if (start) begin
        ind_request <= can_request;
        busy        <= can_request;
        done        <= !can_request;
        if (!can_request)
          result <= RESULT_NOT_READY;
      end else if (ind_request && !core_ready_sync) begin
        ind_request <= 1'b0;
        busy        <= 1'b0;
        done        <= 1'b1;
        result      <= RESULT_NOT_READY;
      end else if (answer) begin
        ind_request <= 1'b0;
      end else if (busy && !ind_request && !acknowledge_sync) begin
        busy   <= 1'b0;
        done   <= 1'b1;
        result <= answer_result;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Words held for the core
  // -------------------------------------------------------------------------

  // Loaded only when the request rises, and never reset. An APB reset then
  // cannot change a word that the core may still be capturing.
  always_ff @(posedge apb_pclk) begin
    if (start && can_request) begin
      ind_operation <= start_operation;
      ind_space     <= start_space;
      ind_target    <= start_target;
      ind_wdata     <= start_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Answer of the core
  // -------------------------------------------------------------------------

  always_ff @(posedge apb_pclk) begin
    if (apb_reset)
      read_data <= '0;
    else if (answer)
      read_data <= ind_rdata;
  end

  always_ff @(posedge apb_pclk) begin
    if (answer)
      answer_result <= ind_result;
  end

endmodule
