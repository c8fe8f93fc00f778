// ---------------------------------------------------------------------------
// sweep_lane.sv : per-ODU fetch, fail derivation, write-back and command
// ---------------------------------------------------------------------------

module sweep_lane
  import odu_cae_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 level_start,
  input  logic [1:0]                           level,
  output logic                                 level_done,

  input  logic [HO_COUNT*PROV_WIDTH-1:0]       ho_prov,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0]   ho_state,
  output logic                                 ho_write,
  output logic [3:0]                           ho_write_index,
  output logic [SWEEP_FIELD_WIDTH-1:0]         ho_write_field,

  input  logic [HO_COUNT-1:0]                  ho_result,
  input  logic [MO_COUNT-1:0]                  mid_result,
  output logic                                 result_valid,
  output logic                                 result_mid,
  output logic [6:0]                           result_index,
  output logic                                 result_tsf,

  output logic [7:0]                           lo_address,
  output logic [6:0]                           mid_address,
  output logic                                 mid_correction_only,
  input  logic                                 allowed_state_a,
  input  logic                                 allowed_state_b,
  input  logic                                 allowed_prov_a,
  input  logic                                 allowed_prov_b,
  input  logic                                 allowed_mid,
  output logic                                 read_tile_a,
  output logic                                 read_tile_b,
  output logic                                 read_mid,

  output logic                                 window_active_a,
  output logic                                 window_active_b,
  output logic                                 window_active_mid,
  output logic [7:0]                           window_start_a,
  output logic [7:0]                           window_start_b,
  output logic [6:0]                           window_start_mid,

  input  logic [STATE_WIDTH-1:0]               state_a_data,
  input  logic                                 state_a_corrected,
  input  logic                                 state_a_uncorrectable,
  input  logic [1:0]                           state_a_slot,
  input  logic                                 state_a_consumed,
  input  logic [STATE_WIDTH-1:0]               state_b_data,
  input  logic                                 state_b_corrected,
  input  logic                                 state_b_uncorrectable,
  input  logic [1:0]                           state_b_slot,
  input  logic                                 state_b_consumed,
  input  logic [PROV_WIDTH-1:0]                prov_a_data,
  input  logic                                 prov_a_uncorrectable,
  input  logic [PROV_WIDTH-1:0]                prov_b_data,
  input  logic                                 prov_b_uncorrectable,
  input  logic [STATE_WIDTH-1:0]               mid_data,
  input  logic                                 mid_corrected,
  input  logic                                 mid_uncorrectable,
  input  logic [1:0]                           mid_slot,
  input  logic                                 mid_consumed,

  output logic                                 writeback_a,
  output logic                                 writeback_b,
  output logic                                 writeback_mid,
  output logic                                 writeback_write,
  output logic [1:0]                           writeback_slot,
  output logic [63:0]                          writeback_code,

  output logic                                 push_valid,
  output logic [31:0]                          push_data,
  input  logic                                 credit_return
);

  // -------------------------------------------------------------------------
  // Walk
  // -------------------------------------------------------------------------

  // position counts ODUs in HO, SRAM words in MO (map then state of each
  // ODU) and ODUs in LO, where bit 0 picks the bank of the lane's pair.
  logic       issuing;
  logic [9:0] position;
  logic [9:0] position_last;
  logic       level_ho;
  logic       level_mo;
  logic       level_lo;
  logic       odu_start;
  logic       go;
  logic [3:0] credits;
  logic       credit_ok;

  assign level_ho  = level == 2'(LEVEL_HO);
  assign level_mo  = level == 2'(LEVEL_MO);
  assign level_lo  = level == 2'(LEVEL_LO);
  assign odu_start = !level_mo || !position[0];
  assign credit_ok = credits != 4'd0 || !odu_start;

  always_comb begin
    if (level_ho) begin
      position_last = 10'd7;
    end else if (level_mo) begin
      position_last = 10'd127;
    end else begin
      position_last = 10'd511;
    end
  end

  always_comb begin
    go = 1'b0;
    if (issuing && credit_ok) begin
      if (level_ho) begin
        go = 1'b1;
      end else if (level_mo) begin
        go = allowed_mid;
      end else if (position[0]) begin
        go = allowed_state_b && allowed_prov_b;
      end else begin
        go = allowed_state_a && allowed_prov_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing  <= 1'b0;
      position <= '0;
    end else if (level_start) begin
      issuing  <= 1'b1;
      position <= '0;
    end else if (go) begin
      issuing  <= position != position_last;
      position <= position + 10'd1;
    end
  end

  assign lo_address          = position[8:1];
  assign mid_address         = position[6:0];
  assign mid_correction_only = !position[0];
  assign read_tile_a         = go && level_lo && !position[0];
  assign read_tile_b         = go && level_lo && position[0];
  assign read_mid            = go && level_mo;

  // -------------------------------------------------------------------------
  // Lookahead windows
  // -------------------------------------------------------------------------

  // The next eight LO ODUs are four words on each bank, starting one word
  // further on bank A while the lane stands on bank B.
  logic [8:0] start_a;

  assign start_a           = {1'b0, position[8:1]} + 9'(position[0]);
  assign window_active_a   = issuing && level_lo && !start_a[8];
  assign window_active_b   = issuing && level_lo;
  assign window_active_mid = issuing && level_mo;
  assign window_start_a    = start_a[7:0];
  assign window_start_b    = position[8:1];
  assign window_start_mid  = position[6:0];

  // -------------------------------------------------------------------------
  // Read tags
  // -------------------------------------------------------------------------

  logic [2:0]  tag_valid;
  logic [2:0]  tag_map;
  logic [11:0] tag_reference [3];
  logic [11:0] reference;

  always_comb begin
    if (level_ho) begin
      reference = {2'(LEVEL_HO), 6'd0, position[2:0], LANE};
    end else if (level_mo) begin
      reference = {2'(LEVEL_MO), 3'd0, position[6:1], LANE};
    end else begin
      reference = {2'(LEVEL_LO), position[8:1], LANE, position[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], go && !level_ho};
    end
  end

  always_ff @(posedge clk) begin
    tag_map[0]       <= level_mo && !position[0];
    tag_reference[0] <= reference;
    tag_map[2:1]     <= tag_map[1:0];
    tag_reference[1] <= tag_reference[0];
    tag_reference[2] <= tag_reference[1];
  end

  // -------------------------------------------------------------------------
  // Fetch
  // -------------------------------------------------------------------------

  logic                   fetch_valid;
  logic [11:0]            fetch_reference;
  logic [STATE_WIDTH-1:0] fetch_state;
  logic                   fetch_state_corrected;
  logic                   fetch_state_uncorrectable;
  logic                   fetch_state_consumed;
  logic [1:0]             fetch_slot;
  logic [PROV_WIDTH-1:0]  fetch_prov;
  logic                   fetch_prov_uncorrectable;
  logic                   fetch_ho;
  logic                   fetch_state_word;
  logic                   fetch_prov_word;
  logic [2:0]             ho_select;

  assign ho_select        = position[2:0];
  assign fetch_ho         = go && level_ho;
  assign fetch_state_word = tag_valid[2] && !tag_map[2];
  assign fetch_prov_word  = tag_valid[2] && (tag_map[2] || level_lo);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_ho || fetch_state_word;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_ho) begin
      fetch_reference           <= reference;
      fetch_state               <= STATE_WIDTH'(ho_state[{ho_select, LANE}*HO_STATE_WIDTH +: HO_STATE_WIDTH]);
      fetch_state_corrected     <= 1'b0;
      fetch_state_uncorrectable <= 1'b0;
      fetch_state_consumed      <= 1'b0;
    end else if (fetch_state_word) begin
      fetch_reference <= tag_reference[2];
      if (level_mo) begin
        fetch_state               <= mid_data;
        fetch_state_corrected     <= mid_corrected;
        fetch_state_uncorrectable <= mid_uncorrectable;
        fetch_state_consumed      <= mid_consumed;
        fetch_slot                <= mid_slot;
      end else if (tag_reference[2][0]) begin
        fetch_state               <= state_b_data;
        fetch_state_corrected     <= state_b_corrected;
        fetch_state_uncorrectable <= state_b_uncorrectable;
        fetch_state_consumed      <= state_b_consumed;
        fetch_slot                <= state_b_slot;
      end else begin
        fetch_state               <= state_a_data;
        fetch_state_corrected     <= state_a_corrected;
        fetch_state_uncorrectable <= state_a_uncorrectable;
        fetch_state_consumed      <= state_a_consumed;
        fetch_slot                <= state_a_slot;
      end
    end
  end

  // The map word of an MO ODU arrives a cycle before its state word and waits
  // here for it.
  always_ff @(posedge clk) begin
    if (fetch_ho) begin
      fetch_prov               <= ho_prov[{ho_select, LANE}*PROV_WIDTH +: PROV_WIDTH];
      fetch_prov_uncorrectable <= 1'b0;
    end else if (fetch_prov_word) begin
      if (level_mo) begin
        fetch_prov               <= mid_data[PROV_WIDTH-1:0];
        fetch_prov_uncorrectable <= mid_uncorrectable;
      end else if (tag_reference[2][0]) begin
        fetch_prov               <= prov_b_data;
        fetch_prov_uncorrectable <= prov_b_uncorrectable;
      end else begin
        fetch_prov               <= prov_a_data;
        fetch_prov_uncorrectable <= prov_a_uncorrectable;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Parent lookup
  // -------------------------------------------------------------------------

  logic [11:0] parent;
  logic        parent_tsf;

  assign parent = fetch_prov[PARENT_LSB +: REFERENCE_WIDTH];

  always_comb begin
    parent_tsf = 1'b0;
    if (parent_valid(parent, fetch_reference[11:10])) begin
      if (parent[10]) begin
        parent_tsf = mid_result[parent[6:0]];
      end else begin
        parent_tsf = ho_result[parent[3:0]];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fail, BDI and action
  // -------------------------------------------------------------------------

  // The fields are formed for both values of SSF while the parent lookup
  // settles, and SSF then picks one.
  logic [3:0]                   fail;
  logic [3:0]                   terminate;
  logic                         in_service;
  logic                         good;
  logic                         ssf;
  logic [1:0]                   tsf_option;
  logic [3:0]                   bdi_option    [2];
  logic [2:0]                   action_option [2];
  logic [SWEEP_FIELD_WIDTH-1:0] field_option  [2];
  logic [1:0]                   changed_option;
  logic [1:0]                   push_option;

  assign terminate  = fetch_prov[TERMINATE_LSB +: 4];
  assign in_service = fetch_prov[IN_SERVICE_BIT];
  assign good       = !fetch_state_uncorrectable && !fetch_prov_uncorrectable;
  assign ssf        = fetch_state[SERVER_FAIL_BIT] | parent_tsf;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fail[l] = fetch_state[5*l]
              | fetch_state[5*l+1]
              | fetch_state[5*l+2]
              | (l != 0 && fetch_state[5*l+3])
              | (fetch_prov[TIM_ENABLE_LSB+l] && fetch_state[5*l+4]);
    end
  end

  always_comb begin
    for (int option = 0; option < 2; option++) begin
      tsf_option[option]    = option == 1 || (terminate & fail) != '0;
      bdi_option[option]    = terminate & (fail | {4{option == 1}});
      if (fetch_prov[FORCE_LCK_BIT]) begin
        action_option[option] = ACTION_LCK;
      end else if (fetch_prov[FORCE_OCI_BIT]) begin
        action_option[option] = ACTION_OCI;
      end else if (tsf_option[option]) begin
        action_option[option] = ACTION_AIS;
      end else begin
        action_option[option] = ACTION_NONE;
      end
      field_option[option]   = {tsf_option[option], 1'(option), action_option[option], bdi_option[option]};
      changed_option[option] = field_option[option] != fetch_state[SWEEP_FIELD_LSB +: SWEEP_FIELD_WIDTH];
      push_option[option]    = action_option[option] != fetch_state[ACTION_LSB +: 3];
    end
  end

  logic [SWEEP_FIELD_WIDTH-1:0] sweep_field;
  logic                         changed;
  logic                         tsf;
  logic [3:0]                   bdi;
  logic [2:0]                   action;

  assign sweep_field = field_option[ssf];
  assign changed     = changed_option[ssf];
  assign tsf         = tsf_option[ssf];
  assign bdi         = bdi_option[ssf];
  assign action      = action_option[ssf];

  // -------------------------------------------------------------------------
  // Write-back
  // -------------------------------------------------------------------------

  // A copy that a backward read consumed after the lane read it writes back
  // its counts less those the read returned, so that they are not returned
  // again. The bank port writes the consume itself when the lane writes
  // nothing.
  logic [STATE_WIDTH-1:0] new_state;
  logic [15:0]            stored_counts;
  logic [15:0]            new_counts;
  logic [63:0]            new_code;
  logic                   evaluate;
  logic                   fetch_mo;
  logic                   fetch_lo;

  assign stored_counts = fetch_state[BEI_LSB +: 16];
  assign new_counts    = fetch_state_consumed ? remove_counts(stored_counts, returned_counts(stored_counts))
                                              : stored_counts;
  assign new_state     = {fetch_state[STATE_WIDTH-1:TSF_BIT+1], sweep_field, new_counts,
                          fetch_state[BEI_LSB-1:0]};
  assign evaluate      = fetch_valid && in_service && good;
  assign fetch_mo      = fetch_reference[11:10] == 2'(LEVEL_MO);
  assign fetch_lo      = fetch_reference[11:10] == 2'(LEVEL_LO);

  secded_64_57_encode u_encode (
    .data (new_state),
    .code (new_code)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_a   <= 1'b0;
      writeback_b   <= 1'b0;
      writeback_mid <= 1'b0;
      ho_write      <= 1'b0;
    end else begin
      writeback_a   <= fetch_valid && fetch_lo && !fetch_reference[0];
      writeback_b   <= fetch_valid && fetch_lo && fetch_reference[0];
      writeback_mid <= fetch_valid && fetch_mo;
      ho_write      <= evaluate && !fetch_mo && !fetch_lo && changed;
    end
  end

  always_ff @(posedge clk) begin
    writeback_write <= evaluate && (changed || fetch_state_corrected);
    writeback_slot  <= fetch_slot;
    writeback_code  <= new_code;
    ho_write_index  <= fetch_reference[3:0];
    ho_write_field  <= sweep_field;
  end

  // -------------------------------------------------------------------------
  // Results for the next level
  // -------------------------------------------------------------------------

  // An ODU out of service passes no fail, and one whose word was
  // uncorrectable keeps the result of its last good visit.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fetch_valid && good && !fetch_lo;
    end
  end

  always_ff @(posedge clk) begin
    result_mid   <= fetch_mo;
    result_index <= fetch_reference[6:0];
    result_tsf   <= tsf && in_service;
  end

  // -------------------------------------------------------------------------
  // Command
  // -------------------------------------------------------------------------

  logic push;

  assign push = evaluate && push_option[ssf];

  always_ff @(posedge clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= push;
    end
  end

  // Bits 31:22 and 15 of a command are zero
  always_ff @(posedge clk) begin
    push_data[21:16] <= {tsf, ssf, bdi};
    push_data[14:0]  <= {action, fetch_reference};
  end

  assign push_data[31:22] = '0;
  assign push_data[15]    = 1'b0;

  // Each ODU takes a command credit when it starts and returns it when it
  // pushes nothing or when its command leaves the FIFO, so the command FIFO
  // cannot refuse a push.
  logic       credit_take;
  logic [3:0] credits_kept;

  assign credit_take  = go && odu_start;
  assign credits_kept = credits + 4'(fetch_valid && !push) + 4'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
    end else if (credit_take) begin
      credits <= credits_kept - 4'd1;
    end else begin
      credits <= credits_kept;
    end
  end

  // -------------------------------------------------------------------------
  // Level done
  // -------------------------------------------------------------------------

  assign level_done = !issuing && tag_valid == '0 && !fetch_valid && !writeback_a && !writeback_b
                   && !writeback_mid && !ho_write && !push_valid && !result_valid;

endmodule
