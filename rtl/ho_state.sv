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

  // Each ODU's words sit behind clock gates, because they load only on
  // events, sweep changes and indirect writes.
  for (genvar k = 0; k < HO_COUNT; k++) begin : g_odu
    logic                      event_hit;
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
    assign lane_hit[0]        = lane_write[0] && lane_index[0] == 4'(k);
    assign lane_hit[1]        = lane_write[1] && lane_index[1] == 4'(k);
    assign indirect_state_hit = indirect_write && !indirect_prov && indirect_index == 4'(k);
    assign indirect_prov_hit  = indirect_write && indirect_prov && indirect_index == 4'(k);
    assign state_enable       = reset || event_hit || lane_hit != 2'b00 || indirect_state_hit;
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

    // Events write bits 36:0 and the lanes bits 45:37, so both may land in
    // one cycle. Indirect writes wait for a cycle with neither.
    always_comb begin
      state_next = state_word;
      if (event_hit) begin
        state_next = HO_STATE_WIDTH'(apply_event(STATE_WIDTH'(state_word), event_bip, event_field));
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
