// ---------------------------------------------------------------------------
// credit_check.sv : lane credits against the command FIFO entries
// ---------------------------------------------------------------------------

module credit_check
  import odu_cae_pkg::*;
#(
  parameter logic LANE = 1'b1
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               init_active,
  input  logic                               other_lane_done,
  input  logic [HO_COUNT*PROV_WIDTH-1:0]     ho_prov,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state,
  input  logic [HO_COUNT-1:0]                ho_result,
  input  logic [MO_COUNT-1:0]                mid_result,
  input  logic [4:0]                         allowed,
  input  logic [STATE_WIDTH-1:0]             state_a_data,
  input  logic [STATE_WIDTH-1:0]             state_b_data,
  input  logic [STATE_WIDTH-1:0]             mid_data,
  input  logic [PROV_WIDTH-1:0]              prov_a_data,
  input  logic [PROV_WIDTH-1:0]              prov_b_data,
  input  logic [2:0]                         corrected,
  input  logic [4:0]                         uncorrectable,
  input  logic [5:0]                         slot,
  input  logic                               cmd_ready
);

  // =========================================================================
  // Sequencer, lane and command FIFO as connected in odu_cae
  // =========================================================================

  logic        level_start;
  logic [1:0]  level;
  logic        lane_done;
  logic [1:0]  lane_done_pair;
  logic [6:0]  result_index [2];
  logic        push_valid;
  logic        push_ready;
  logic [31:0] push_data;
  logic        credit_return;
  logic        cmd_valid;
  logic [31:0] cmd_data;

  // The other lane is free. The lane reads free parent results, so the
  // sequencer gets none.
  always_comb begin
    lane_done_pair       = {2{other_lane_done}};
    lane_done_pair[LANE] = lane_done;
  end

  assign result_index[0] = '0;
  assign result_index[1] = '0;

  sweep_sequencer u_sweep_sequencer (
    .clk          (clk),
    .reset        (reset),
    .init_active  (init_active),
    .lane_done    (lane_done_pair),
    .level_start  (level_start),
    .level        (level),
    .ho_busy      (),
    .result_valid (2'b00),
    .result_mid   (2'b00),
    .result_index (result_index),
    .result_tsf   (2'b00),
    .ho_result    (),
    .mid_result   (),
    .sweep_end    (),
    .sweep_cycles (),
    .overrun      ()
  );

  sweep_lane #(
    .LANE (LANE)
  ) u_sweep_lane (
    .clk                   (clk),
    .reset                 (reset),
    .level_start           (level_start),
    .level                 (level),
    .level_done            (lane_done),
    .ho_prov               (ho_prov),
    .ho_state              (ho_state),
    .ho_write              (),
    .ho_write_index        (),
    .ho_write_field        (),
    .ho_result             (ho_result),
    .mid_result            (mid_result),
    .result_valid          (),
    .result_mid            (),
    .result_index          (),
    .result_tsf            (),
    .lo_address            (),
    .mid_address           (),
    .mid_correction_only   (),
    .allowed_state_a       (allowed[0]),
    .allowed_state_b       (allowed[1]),
    .allowed_prov_a        (allowed[2]),
    .allowed_prov_b        (allowed[3]),
    .allowed_mid           (allowed[4]),
    .read_tile_a           (),
    .read_tile_b           (),
    .read_mid              (),
    .window_active_a       (),
    .window_active_b       (),
    .window_active_mid     (),
    .window_start_a        (),
    .window_start_b        (),
    .window_start_mid      (),
    .state_a_data          (state_a_data),
    .state_a_corrected     (corrected[0]),
    .state_a_uncorrectable (uncorrectable[0]),
    .state_a_slot          (slot[1:0]),
    .state_b_data          (state_b_data),
    .state_b_corrected     (corrected[1]),
    .state_b_uncorrectable (uncorrectable[1]),
    .state_b_slot          (slot[3:2]),
    .prov_a_data           (prov_a_data),
    .prov_a_uncorrectable  (uncorrectable[2]),
    .prov_b_data           (prov_b_data),
    .prov_b_uncorrectable  (uncorrectable[3]),
    .mid_data              (mid_data),
    .mid_corrected         (corrected[2]),
    .mid_uncorrectable     (uncorrectable[4]),
    .mid_slot              (slot[5:4]),
    .writeback_a           (),
    .writeback_b           (),
    .writeback_mid         (),
    .writeback_write       (),
    .writeback_slot        (),
    .writeback_code        (),
    .push_valid            (push_valid),
    .push_data             (push_data),
    .credit_return         (credit_return)
  );

  cmd_port u_cmd_port (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (push_valid),
    .push_ready    (push_ready),
    .push_data     (push_data),
    .credit_return (credit_return),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data)
  );

  // =========================================================================
  // Properties
  // =========================================================================

  // The first cycle is a reset, and reset is free after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Credits held by ODUs in flight. An MO ODU holds its credit from its map
  // read, while the lane stands on its state word, and then as a state tag.
  logic [5:0] state_tags;
  logic [5:0] mid_pair;
  logic [5:0] held;

  always_comb begin
    state_tags = '0;
    for (int stage = 0; stage < 3; stage++) begin
      state_tags = state_tags + 6'(u_sweep_lane.tag_valid[stage] && !u_sweep_lane.tag_map[stage]);
    end
  end

  assign mid_pair = 6'(u_sweep_lane.level_mo && u_sweep_lane.position[0]);
  assign held     = state_tags + mid_pair + 6'(u_sweep_lane.fetch_valid) + 6'(push_valid) + 6'(u_cmd_port.count);

  // No push refused
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      push_taken: assert (!push_valid || push_ready);
    end
  end

  // Lemmas for the induction
  always_comb begin
    if (started) begin
      credits_held:        assert (6'(u_sweep_lane.credits) + held == 6'd8);
      idle_between_levels: assert (lane_done || (u_sweep_sequencer.running && !level_start));
      even_when_idle:      assert (u_sweep_lane.issuing || !u_sweep_lane.position[0]);
      no_tags_in_ho:       assert (!u_sweep_lane.level_ho || u_sweep_lane.tag_valid == '0);
    end
  end

  // Reach
  always_comb begin
    if (started && !reset) begin
      entries_full:      cover (u_cmd_port.count == 4'd8);
      last_entry_pushed: cover (push_valid && u_cmd_port.count == 4'd7);
      out_of_credits:    cover (u_sweep_lane.issuing && u_sweep_lane.odu_start && u_sweep_lane.credits == 4'd0);
    end
  end

endmodule
