// ---------------------------------------------------------------------------
// backward_port.sv : BDI and BEI requests, five cycles from pin to pin
// ---------------------------------------------------------------------------

module backward_port
  import odu_cae_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               init_active,

  input  logic                               request_valid,
  input  logic [11:0]                        request_odu,

  output logic [5:0]                         port_read,
  output logic [7:0]                         port_address,
  input  logic [19:0]                        port_field [6],
  input  logic [5:0]                         port_uncorrectable,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state,
  output logic                               ho_consume,
  output logic [3:0]                         ho_consume_index,
  output logic                               conflict,

  output logic                               response_valid,
  output logic [11:0]                        response_odu,
  output logic [3:0]                         response_bdi,
  output logic [15:0]                        response_bei,
  output logic                               response_err
);

  // Ports 0 to 3 are the state banks and ports 4 and 5 the mid SRAMs.

  // -------------------------------------------------------------------------
  // North edge request register
  // -------------------------------------------------------------------------

  // A request sampled in a cycle of init is answered with an error and
  // reads no SRAM, even when init ends before its read.
  logic        edge_valid;
  logic        edge_init;
  logic [11:0] edge_odu;
  logic        edge_ok;
  logic [6:0]  edge_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_init <= init_active;
    edge_odu  <= request_odu;
  end

  // -------------------------------------------------------------------------
  // Delay line
  // -------------------------------------------------------------------------

  // The stages stand for the bank port's input register, the macro's capture
  // and the read data register, so HO requests keep the same timing.
  logic [2:0]  stage_valid;
  logic        stage_known;
  logic [2:0]  stage_err;
  logic [6:0]  stage_source [3];
  logic [11:0] stage_odu    [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], edge_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_known     <= reference_valid(edge_odu);
    stage_err[0]    <= !edge_ok;
    stage_source[0] <= edge_source;
    stage_odu[0]    <= edge_odu;
    stage_err[2:1]  <= stage_err[1:0];
    stage_source[1] <= stage_source[0];
    stage_source[2] <= stage_source[1];
    stage_odu[1]    <= stage_odu[0];
    stage_odu[2]    <= stage_odu[1];
  end

  // -------------------------------------------------------------------------
  // Request rules
  // -------------------------------------------------------------------------

  // A request breaks a rule when the ODU was requested in the 7 cycles
  // before, or when it and the request of the cycle before are MO or LO ODUs
  // of one SRAM. The delay line and the response register hold the requests
  // of 1 to 4 cycles before, and three more registers the rest.
  logic [2:0]  history_valid;
  logic [11:0] history_odu [3];
  logic [6:0]  earlier_valid;
  logic [11:0] earlier_odu [7];
  logic        repeated;
  logic        same_sram;
  logic        breaking;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[1:0], response_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_odu[0] <= response_odu;
    history_odu[1] <= history_odu[0];
    history_odu[2] <= history_odu[1];
  end

  assign earlier_valid = {history_valid, response_valid, stage_valid};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      earlier_odu[i]     = stage_odu[i];
      earlier_odu[i + 4] = history_odu[i];
    end
    earlier_odu[3] = response_odu;
  end

  always_comb begin
    repeated = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (earlier_valid[i] && earlier_odu[i] == edge_odu) begin
        repeated = 1'b1;
      end
    end
  end

  // The rules gate the read on its way to the bank port, so the SRAM of
  // the request before comes from its one-hot route, ready at the edge.
  assign same_sram = stage_valid[0] && stage_known && (edge_source[5:0] & stage_source[0][5:0]) != '0;

  assign breaking = reference_valid(edge_odu) && (repeated || same_sram);

  always_ff @(posedge clk) begin
    if (reset) begin
      conflict <= 1'b0;
    end else begin
      conflict <= edge_valid && breaking;
    end
  end

  // -------------------------------------------------------------------------
  // Route to the bank port
  // -------------------------------------------------------------------------

  // A request that breaks a rule is answered with an error and reaches no
  // bank port and no HO flops.
  assign edge_ok = reference_valid(edge_odu) && !edge_init && !breaking;

  always_comb begin
    edge_source  = '0;
    port_address = edge_odu[9:2];
    if (edge_odu[11:10] == 2'(LEVEL_LO)) begin
      edge_source[{1'b0, edge_odu[1:0]}] = 1'b1;
    end else if (edge_odu[11:10] == 2'(LEVEL_MO)) begin
      edge_source[{2'b10, edge_odu[0]}] = 1'b1;
      port_address                      = {1'b0, edge_odu[6:1], 1'b1};
    end else begin
      edge_source[6] = 1'b1;
    end
  end

  assign port_read = (edge_valid && edge_ok) ? edge_source[5:0] : '0;

  // -------------------------------------------------------------------------
  // HO consume
  // -------------------------------------------------------------------------

  // The HO flops give up the counts they return at the edge that loads the
  // response. Removing counts of zero changes nothing, so every HO response
  // without an error consumes.
  assign ho_consume       = stage_valid[2] && stage_source[2][6] && !stage_err[2];
  assign ho_consume_index = stage_odu[2][3:0];

  // -------------------------------------------------------------------------
  // Select and response register
  // -------------------------------------------------------------------------

  logic [19:0] select_field;
  logic        select_err;

  always_comb begin
    select_field = '0;
    select_err   = stage_err[2];
    for (int p = 0; p < 6; p++) begin
      if (stage_source[2][p]) begin
        select_field = select_field | port_field[p];
        select_err   = select_err | port_uncorrectable[p];
      end
    end
    if (stage_source[2][6]) begin
      select_field = ho_state[32'(stage_odu[2][3:0])*HO_STATE_WIDTH+BEI_LSB +: 20];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    response_odu <= stage_odu[2];
    response_err <= select_err;
    response_bdi <= select_err ? 4'd0 : select_field[19:16];
    response_bei <= select_err ? 16'd0 : returned_counts(select_field[15:0]);
  end

endmodule
