// ---------------------------------------------------------------------------
// ho_state.sv : provisioning and state flops of the HO ODUs
// ---------------------------------------------------------------------------

module ho_state
  import odu_cae_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               event_write,
  input  logic [3:0]                         event_index,
  input  logic                               event_bip,
  input  logic [EVENT_FIELD_WIDTH-1:0]       event_field,

  input  logic                               consume,
  input  logic [3:0]                         consume_index,

  input  logic [1:0]                         lane_write,
  input  logic [3:0]                         lane_index [2],
  input  logic [SWEEP_FIELD_WIDTH-1:0]       lane_field [2],

  input  logic                               indirect_write,
  input  logic                               indirect_prov,
  input  logic [3:0]                         indirect_index,
  input  logic [STATE_WIDTH-1:0]             indirect_data,

  output logic [HO_COUNT*PROV_WIDTH-1:0]     prov,
  output logic [HO_COUNT*HO_STATE_WIDTH-1:0] state
);

  localparam logic [HO_STATE_WIDTH-1:0] STATE_INIT = HO_STATE_WIDTH'({ACTION_UNKNOWN, 41'd0});

  // -------------------------------------------------------------------------
  // BEI counts
  // -------------------------------------------------------------------------

  // The counts are added once for the event's ODU and written to whichever
  // ODU is hit. A backward read removes the counts it returns, at most 8 a
  // level, from the ODU whose flops it samples, at the edge that ends the
  // sample. An event on that ODU in the same cycle is not in the response,
  // saturates against the counts before the consume and keeps what it
  // stored beyond the returned counts. An event on another ODU waits for
  // the next cycle.
  logic [3:0]  count_index;
  logic        count_write;
  logic [15:0] stored_counts;
  logic [15:0] count_value;

  assign count_index   = consume ? consume_index : event_index;
  assign count_write   = consume || (event_write && event_bip);
  assign stored_counts = state[32'(count_index)*HO_STATE_WIDTH+BEI_LSB +: 16];
  assign count_value   = add_counts(stored_counts,
                                    (event_write && event_bip) ? event_field[EVENT_LEVEL_LSB +: 4] : 4'h0,
                                    event_field[EVENT_COUNT_LSB +: 16],
                                    consume);

  // -------------------------------------------------------------------------
  // Flops of each ODU
  // -------------------------------------------------------------------------

  // Each ODU's words sit behind clock gates, because they load only on
  // events, sweep changes and indirect writes.
  for (genvar k = 0; k < HO_COUNT; k++) begin : g_odu
    logic                      event_hit;
    logic                      count_hit;
    logic [1:0]                lane_hit;
    logic                      indirect_state_hit;
    logic                      indirect_prov_hit;
    logic                      state_enable;
    logic                      prov_enable;
    logic                      state_clock;
    logic                      prov_clock;
    logic [HO_STATE_WIDTH-1:0] state_word;
    logic [HO_STATE_WIDTH-1:0] state_next;
    logic [PROV_WIDTH-1:0]     prov_word;

    // Writers of this ODU
    assign event_hit          = event_write && event_index == 4'(k);
    assign count_hit          = count_write && count_index == 4'(k);
    assign lane_hit[0]        = lane_write[0] && lane_index[0] == 4'(k);
    assign lane_hit[1]        = lane_write[1] && lane_index[1] == 4'(k);
    assign indirect_state_hit = indirect_write && !indirect_prov && indirect_index == 4'(k);
    assign indirect_prov_hit  = indirect_write && indirect_prov && indirect_index == 4'(k);
    assign state_enable       = reset || event_hit || count_hit || lane_hit != 2'b00 || indirect_state_hit;
    assign prov_enable        = reset || indirect_prov_hit;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    clock_gate u_prov_gate (
      .clk         (clk),
      .enable      (prov_enable),
      .test_enable (scan_en),
      .gated_clk   (prov_clock)
    );

    // Events and consumes write bits 36:0 and the lanes bits 45:37, so all
    // may land in one cycle. Indirect writes wait for a cycle with none of
    // the first two.
    always_comb begin
      state_next = state_word;
      if (event_hit && !event_bip) begin
        state_next[DEFECT_WIDTH-1:0] = apply_defects(state_word[DEFECT_WIDTH-1:0], event_field);
      end
      if (count_hit) begin
        state_next[BEI_LSB +: 16] = count_value;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_hit[lane]) begin
          state_next[SWEEP_FIELD_LSB +: SWEEP_FIELD_WIDTH] = lane_field[lane];
        end
      end
      if (indirect_state_hit) begin
        state_next = indirect_data[HO_STATE_WIDTH-1:0];
      end
    end

    always_ff @(posedge state_clock) begin
      if (reset) begin
        state_word <= STATE_INIT;
      end else begin
        state_word <= state_next;
      end
    end

    always_ff @(posedge prov_clock) begin
      if (reset) begin
        prov_word <= '0;
      end else begin
        prov_word <= indirect_data[PROV_WIDTH-1:0];
      end
    end

    assign state[k*HO_STATE_WIDTH +: HO_STATE_WIDTH] = state_word;
    assign prov[k*PROV_WIDTH +: PROV_WIDTH]          = prov_word;
  end

endmodule
