// ---------------------------------------------------------------------------
// bank_port.sv : SRAM arbitration, write-back buffer and read pipeline
// ---------------------------------------------------------------------------

module bank_port
  import odu_cae_pkg::*;
#(
  parameter int                    CODE_WIDTH     = 64,
  parameter int                    DATA_WIDTH     = 57,
  parameter int                    ADDRESS_WIDTH  = 8,
  parameter int                    WINDOW_SIZE    = 4,
  parameter logic                  WORD_REPAIR    = 1'b0,
  parameter logic                  CONSUME        = 1'b0,
  parameter logic [CODE_WIDTH-1:0] INIT_CODE_EVEN = '0,
  parameter logic [CODE_WIDTH-1:0] INIT_CODE_ODD  = '0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     init_active,
  input  logic [7:0]               init_address,

  input  logic                     backward_read,
  input  logic [ADDRESS_WIDTH-1:0] backward_address,

  input  logic [ADDRESS_WIDTH-1:0] sweep_address,
  input  logic                     sweep_correction_only,
  output logic                     sweep_allowed,
  input  logic                     sweep_read,
  input  logic                     sweep_result_valid,
  input  logic                     sweep_result_write,
  input  logic [1:0]               sweep_result_slot,
  input  logic [CODE_WIDTH-1:0]    sweep_result_code,

  input  logic                     window_active,
  input  logic [ADDRESS_WIDTH-1:0] window_start,

  output logic                     event_open,
  output logic                     event_waiting,
  output logic                     event_busy,
  input  logic                     event_request,
  input  logic [ADDRESS_WIDTH-1:0] event_address,
  output logic                     event_grant,
  input  logic                     event_result_valid,
  input  logic                     event_result_write,
  input  logic [1:0]               event_result_slot,
  input  logic [CODE_WIDTH-1:0]    event_result_code,

  input  logic                     indirect_request,
  input  logic                     indirect_write,
  input  logic                     indirect_decoded,
  input  logic [ADDRESS_WIDTH-1:0] indirect_address,
  input  logic [CODE_WIDTH-1:0]    indirect_code,
  output logic                     indirect_grant,

  output logic [CODE_WIDTH-1:0]    read_code,
  output logic [DATA_WIDTH-1:0]    read_data,
  output logic                     read_corrected,
  output logic                     read_uncorrectable,
  output logic [1:0]               read_slot,
  output logic                     read_consumed,

  output logic                     ecc_corrected,
  output logic                     ecc_uncorrectable,
  output logic [7:0]               ecc_address,

  output logic                     sram_chip_enable,
  output logic                     sram_write_enable,
  output logic [ADDRESS_WIDTH-1:0] sram_address,
  output logic [CODE_WIDTH-1:0]    sram_write_data,
  input  logic [CODE_WIDTH-1:0]    sram_read_data
);

  localparam int SLOTS = 4;

  // -------------------------------------------------------------------------
  // Write-back slots
  // -------------------------------------------------------------------------

  // A read of a read-modify-write takes a slot, which holds its word until
  // the write-back leaves the slot or the reader releases it.
  logic [SLOTS-1:0]         slot_held;
  logic [SLOTS-1:0]         slot_ready;
  logic [SLOTS-1:0]         slot_frozen;
  logic [ADDRESS_WIDTH-1:0] slot_address [SLOTS];
  logic [CODE_WIDTH-1:0]    slot_code    [SLOTS];

  logic [SLOTS-1:0] free;
  logic             free_one;
  logic             free_two;
  logic [1:0]       free_index;
  logic [SLOTS-1:0] drainable;
  logic [1:0]       ready_index;
  logic             ready_any;

  assign free      = ~slot_held;
  assign free_one  = |free;
  assign free_two  = (free[0] & (free[1] | free[2] | free[3]))
                   | (free[1] & (free[2] | free[3]))
                   | (free[2] & free[3]);
  assign drainable = slot_ready & ~slot_frozen;
  assign ready_any = |drainable;

  // Lowest free and lowest ready slot
  always_comb begin
    free_index = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_index = 2'(i);
      end
    end
  end

  always_comb begin
    ready_index = 2'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (drainable[i]) begin
        ready_index = 2'(i);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Held words and lookahead window
  // -------------------------------------------------------------------------

  function automatic logic held(input logic [ADDRESS_WIDTH-1:0] address,
                                input logic [SLOTS-1:0]         valid,
                                input logic [ADDRESS_WIDTH-1:0] addresses [SLOTS]);
    held = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid[i] && addresses[i] == address) begin
        held = 1'b1;
      end
    end
  endfunction

  function automatic logic in_window(input logic [ADDRESS_WIDTH-1:0] address,
                                     input logic                     active,
                                     input logic [ADDRESS_WIDTH-1:0] start);
    logic [ADDRESS_WIDTH:0] distance;
    distance  = {1'b0, address} - {1'b0, start};
    in_window = active && !distance[ADDRESS_WIDTH] && distance < (ADDRESS_WIDTH+1)'(WINDOW_SIZE);
  endfunction

  // An indirect access is never granted with a backward read, so the
  // backward read borrows its comparators to find the slot of its word.
  logic                     sweep_held;
  logic                     event_blocked;
  logic                     indirect_blocked;
  logic                     consume_busy;
  logic [ADDRESS_WIDTH-1:0] compare_address;
  logic [SLOTS-1:0]         compare_match;
  logic [1:0]               match_index;

  assign compare_address = backward_read ? backward_address : indirect_address;

  always_comb begin
    match_index = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      compare_match[i] = slot_held[i] && slot_address[i] == compare_address;
      if (compare_match[i]) begin
        match_index = 2'(i);
      end
    end
  end

  assign sweep_held       = held(sweep_address, slot_held, slot_address);
  assign event_blocked    = held(event_address, slot_held, slot_address)
                          | in_window(event_address, window_active, window_start);
  assign indirect_blocked = (|compare_match)
                          | in_window(indirect_address, window_active, window_start)
                          | consume_busy;

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  logic                  fix_result_valid;
  logic [1:0]            fix_result_slot;
  logic [CODE_WIDTH-1:0] fix_result_code;
  logic                  result_valid;
  logic                  result_write;
  logic                  result_pending;
  logic [1:0]            result_slot;
  logic [CODE_WIDTH-1:0] result_code;

  // Two results cannot meet in one cycle, because each comes five cycles
  // after its read and a port makes one read a cycle.
  assign result_valid   = sweep_result_valid | event_result_valid | fix_result_valid;
  assign result_write   = sweep_result_valid ? sweep_result_write
                        : event_result_valid ? event_result_write
                        : 1'b1;
  assign result_slot    = sweep_result_valid ? sweep_result_slot
                        : event_result_valid ? event_result_slot
                        : fix_result_slot;
  assign result_code    = sweep_result_valid ? sweep_result_code
                        : event_result_valid ? event_result_code
                        : fix_result_code;
  assign result_pending = result_valid && result_write;

  logic result_drainable;

  assign result_drainable = result_pending && !slot_frozen[result_slot];

  // A slot released in this cycle counts as free for an event, so that events
  // find the free half of a bank while the lane walks it without changes.
  logic event_room;

  assign event_room = free_two || (free_one && result_valid && !result_write);

  // -------------------------------------------------------------------------
  // Arbitration
  // -------------------------------------------------------------------------

  // The lower requesters (write-back, event, indirect) are ranked among
  // themselves first, so that the late sweep grant only picks between the
  // upper and the lower winner. The cycle after a backward read's data is
  // decoded is kept for its consume, or the next one when another backward
  // read takes it.
  logic                     consume_due;
  logic                     deferred_pending;
  logic                     reserve;
  logic                     upper_busy;
  logic                     drain_waiting;
  logic                     event_ok;
  logic                     indirect_ok;
  logic                     lower_enable;
  logic                     lower_write;
  logic [ADDRESS_WIDTH-1:0] lower_address;
  logic                     drain;
  logic                     drain_bypass;
  logic                     slot_read;
  logic [1:0]               drain_slot;

  assign reserve        = consume_due || deferred_pending;
  assign sweep_allowed  = !init_active && !backward_read && !reserve && free_one && !sweep_held;
  assign upper_busy     = init_active || backward_read || reserve || sweep_read;
  assign drain_waiting  = ready_any || result_drainable;
  assign event_ok       = event_request && !drain_waiting && event_room && !event_blocked;
  assign indirect_ok    = indirect_request && !drain_waiting && !event_ok && !indirect_blocked;
  assign drain          = !upper_busy && drain_waiting;
  assign drain_bypass   = drain && !ready_any;
  assign drain_slot     = ready_any ? ready_index : result_slot;
  assign event_grant    = !upper_busy && event_ok;
  assign indirect_grant = !upper_busy && indirect_ok;
  assign slot_read      = sweep_read || event_grant;

  // The scheduler sees the room of the cycle before, from a register, and
  // asks for a read only where the port had no write-back waiting. It sees
  // in the same way whether the head's word was held or in the lane's
  // window, so that a head the port would refuse is not asked, and whether
  // a higher-ranked access took the SRAM, so that a long list behind such
  // accesses waits for the second turn of the choice.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_open    <= 1'b0;
      event_waiting <= 1'b0;
      event_busy    <= 1'b0;
    end else begin
      event_open    <= !drain_waiting && event_room;
      event_waiting <= event_blocked;
      event_busy    <= upper_busy;
    end
  end

  // Lower winner
  always_comb begin
    lower_enable  = 1'b1;
    lower_write   = 1'b0;
    lower_address = indirect_address;
    if (drain_waiting) begin
      lower_write   = 1'b1;
      lower_address = slot_address[drain_slot];
    end else if (event_ok) begin
      lower_address = event_address;
    end else if (indirect_ok) begin
      lower_write = indirect_write;
    end else begin
      lower_enable = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // SRAM input registers
  // -------------------------------------------------------------------------

  logic                     next_enable;
  logic                     next_write;
  logic [ADDRESS_WIDTH-1:0] next_address;
  logic [CODE_WIDTH-1:0]    next_data;
  logic                     consume_write;
  logic [ADDRESS_WIDTH-1:0] consume_address;

  assign next_enable = init_active || backward_read || sweep_read || consume_write
                    || (!upper_busy && lower_enable);
  assign next_write  = init_active || consume_write || (!upper_busy && lower_write);

  // The late sweep grant picks last, between the lane's address and that of
  // every other access, which a sweep read never meets.
  logic [ADDRESS_WIDTH-1:0] other_address;

  always_comb begin
    if (init_active) begin
      other_address = init_address[ADDRESS_WIDTH-1:0];
    end else if (backward_read) begin
      other_address = backward_address;
    end else if (reserve) begin
      other_address = consume_address;
    end else begin
      other_address = lower_address;
    end
  end

  assign next_address = sweep_read ? sweep_address : other_address;

  // The write data follows the waiting writes, not the grants, so that the
  // late sweep grant does not reach the 64 data registers. The macro ignores
  // the data of a read. A consume loads its data in the cycle of its decode
  // and keeps it through a cycle that a backward read takes.
  logic                  data_load;
  logic                  consume_raw;
  logic                  consume_merge;
  logic [CODE_WIDTH-1:0] consume_change;
  logic [1:0]            slot_select;
  logic [CODE_WIDTH-1:0] slot_word;
  logic [CODE_WIDTH-1:0] data_source;
  logic [CODE_WIDTH-1:0] read_repaired;

  assign data_load = init_active || consume_due
                  || (!deferred_pending && (ready_any || result_pending || indirect_request));
  assign slot_word = slot_code[slot_select];
  assign next_data = data_source ^ consume_change;

  always_comb begin
    if (init_active) begin
      data_source = init_address[0] ? INIT_CODE_ODD : INIT_CODE_EVEN;
    end else if (consume_raw) begin
      data_source = read_repaired;
    end else if (ready_any || consume_merge) begin
      data_source = slot_word;
    end else if (result_pending) begin
      data_source = result_code;
    end else begin
      data_source = indirect_code;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_chip_enable  <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      sram_chip_enable  <= next_enable;
      sram_write_enable <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    if (next_enable) begin
      sram_address <= next_address;
    end
    if (data_load) begin
      sram_write_data <= next_data;
    end
  end

  // -------------------------------------------------------------------------
  // Read pipeline
  // -------------------------------------------------------------------------

  // Stage 0 rides with the SRAM input registers, stage 1 with the macro's
  // capture and stage 2 with the read data register.
  logic [2:0]               tag_valid;
  logic [2:0]               tag_decoded;
  logic [1:0]               tag_slot    [3];
  logic [ADDRESS_WIDTH-1:0] tag_address [3];
  logic                     read_issue;

  assign read_issue = next_enable && !next_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_decoded[0]   <= !indirect_grant || indirect_decoded;
    tag_slot[0]      <= free_index;
    tag_address[0]   <= next_address;
    tag_decoded[2:1] <= tag_decoded[1:0];
    tag_slot[1]      <= tag_slot[0];
    tag_slot[2]      <= tag_slot[1];
    tag_address[1]   <= tag_address[0];
    tag_address[2]   <= tag_address[1];
  end

  // Read data register and decoder
  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      read_code <= sram_read_data;
    end
  end

  generate
    if (CODE_WIDTH == 64) begin : g_decode_64
      secded_64_57_decode u_decode (
        .code          (read_code),
        .data          (read_data),
        .repaired      (read_repaired),
        .corrected     (read_corrected),
        .uncorrectable (read_uncorrectable)
      );
    end else begin : g_decode_32
      secded_32_26_decode u_decode (
        .code          (read_code),
        .data          (read_data),
        .repaired      (read_repaired),
        .corrected     (read_corrected),
        .uncorrectable (read_uncorrectable)
      );
    end
  endgenerate

  assign read_slot = tag_slot[2];

  // -------------------------------------------------------------------------
  // Consume
  // -------------------------------------------------------------------------

  // A backward read's consume is decided when its data is decoded. It writes
  // the corrected word with the returned counts removed or, when the slot that
  // the read found already holds a result, that result with them removed,
  // which then replaces the slot's write-back. A result still to come belongs
  // to an owner that took the counts out itself.
  logic [SLOTS-1:0] consume_release;

  generate
    if (CONSUME) begin : g_consume
      logic [2:0]               tag_backward;
      logic [2:0]               tag_owner;
      logic [2:0]               tag_link;
      logic [2:1]               tag_consumed;
      logic [1:0]               tag_link_slot [3];
      logic [SLOTS-1:0]         frozen;
      logic [SLOTS-1:0]         thaw;
      logic [SLOTS-1:0]         released;
      logic                     same_01;
      logic                     same_02;
      logic                     owner_after_1;
      logic                     owner_after_2;
      logic                     owner_before_1;
      logic                     owner_before_2;
      logic [15:0]              returned;
      logic [15:0]              slot_counts;
      logic [15:0]              change;
      logic [STATE_WIDTH-1:0]   change_data;
      logic [CODE_WIDTH-1:0]    change_code;
      logic                     needed;
      logic                     late;
      logic                     live_done;
      logic                     deferred_needed;
      logic                     deferred_late;
      logic                     deferred_link;
      logic [1:0]               deferred_link_slot;
      logic [ADDRESS_WIDTH-1:0] deferred_address;

      // Tags of backward reads, of reads that took a slot (owners), of the
      // slot that a backward read found and of owners whose copy a backward
      // read consumed. Stage 0 of the consumed tag is always clear.
      always_ff @(posedge clk) begin
        if (reset) begin
          tag_backward <= '0;
          tag_owner    <= '0;
          tag_link     <= '0;
          tag_consumed <= '0;
        end else begin
          tag_backward    <= {tag_backward[1:0], backward_read && !init_active};
          tag_owner       <= {tag_owner[1:0], slot_read};
          tag_link        <= {tag_link[1:0], backward_read && (|compare_match)};
          tag_consumed[1] <= owner_after_1 || owner_after_2;
          tag_consumed[2] <= tag_consumed[1] || owner_before_1;
        end
      end

      always_ff @(posedge clk) begin
        tag_link_slot[0] <= match_index;
        tag_link_slot[1] <= tag_link_slot[0];
        tag_link_slot[2] <= tag_link_slot[1];
      end

      // An owner that read its word within two cycles of a backward read, on
      // either side, holds the counts that the backward read returns, so its
      // result takes them out.
      assign same_01        = tag_valid[0] && tag_valid[1] && tag_address[0] == tag_address[1];
      assign same_02        = tag_valid[0] && tag_valid[2] && tag_address[0] == tag_address[2];
      assign owner_after_1  = tag_owner[0] && tag_backward[1] && same_01;
      assign owner_after_2  = tag_owner[0] && tag_backward[2] && same_02;
      assign owner_before_1 = tag_owner[1] && tag_backward[0] && same_01;
      assign owner_before_2 = tag_owner[2] && tag_backward[0] && same_02;
      assign read_consumed  = tag_consumed[2] || owner_before_2;

      assign consume_due   = tag_backward[2];
      assign consume_busy  = (|tag_backward) || deferred_pending;
      assign slot_select   = consume_due ? tag_link_slot[2] : ready_index;
      assign consume_raw   = consume_due && !late;
      assign consume_merge = consume_due && late;

      // The code is linear, so the 16 BEI bits of a clean code word change
      // by XOR with the encoding of the change alone. Taking the returned
      // counts from the read word itself clears exactly their bits, so that
      // change is the returned counts.
      assign returned    = returned_counts(read_data[BEI_LSB +: 16]);
      assign needed      = returned != '0 && !read_uncorrectable;
      assign late        = tag_link[2] && slot_ready[tag_link_slot[2]];
      assign slot_counts = code_counts(slot_word);
      assign change      = late ? slot_counts ^ remove_counts(slot_counts, returned) : returned;
      assign change_data = STATE_WIDTH'(change) << BEI_LSB;

      secded_64_57_encode u_change (
        .data (change_data),
        .code (change_code)
      );

      assign consume_change = consume_due ? change_code : '0;

      // A consume whose cycle a backward read takes is written in the next
      // one. A backward read or a second consume in that cycle would need
      // backward reads of one SRAM in consecutive cycles, which the backward
      // port refuses.
      always_ff @(posedge clk) begin
        if (reset) begin
          deferred_pending <= 1'b0;
        end else begin
          deferred_pending <= consume_due && backward_read;
        end
      end

      always_ff @(posedge clk) begin
        deferred_needed    <= needed;
        deferred_late      <= late;
        deferred_link      <= tag_link[2];
        deferred_link_slot <= tag_link_slot[2];
        deferred_address   <= tag_address[2];
      end

      assign live_done       = consume_due && !backward_read;
      assign consume_address = deferred_pending ? deferred_address : tag_address[2];
      assign consume_write   = (live_done && needed) || (deferred_pending && deferred_needed);

      // A slot that a backward read found is frozen until that read's consume
      // is written or dropped: it neither drains nor passes its result
      // straight on. A freeze outlasts a thaw in the same cycle, and a
      // release ends both.
      always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
          consume_release[i] = (live_done && needed && late && tag_link_slot[2] == 2'(i))
                            || (deferred_pending && deferred_needed && deferred_late
                                && deferred_link_slot == 2'(i));
          thaw[i]            = (live_done && tag_link[2] && tag_link_slot[2] == 2'(i))
                            || (deferred_pending && deferred_link && deferred_link_slot == 2'(i));
          released[i]        = consume_release[i]
                            || (result_valid && result_slot == 2'(i) && (!result_write || drain_bypass))
                            || (drain && ready_any && ready_index == 2'(i));
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          frozen <= '0;
        end else begin
          for (int i = 0; i < SLOTS; i++) begin
            if (released[i]) begin
              frozen[i] <= 1'b0;
            end else if (backward_read && compare_match[i]) begin
              frozen[i] <= 1'b1;
            end else if (thaw[i]) begin
              frozen[i] <= 1'b0;
            end
          end
        end
      end

      assign slot_frozen = frozen;
    end else begin : g_no_consume
      assign read_consumed    = 1'b0;
      assign consume_due      = 1'b0;
      assign consume_busy     = 1'b0;
      assign consume_raw      = 1'b0;
      assign consume_merge    = 1'b0;
      assign consume_change   = '0;
      assign deferred_pending = 1'b0;
      assign consume_write    = 1'b0;
      assign consume_address  = '0;
      assign slot_select      = ready_index;
      assign consume_release  = '0;
      assign slot_frozen      = '0;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Provisioning and map words
  // -------------------------------------------------------------------------

  // The lane leaves these words to the port: a word with a corrected single
  // error is written back when its ODU is in service, and released otherwise.
  // State banks hold no such words and build none of this.
  logic release_early;

  generate
    if (WORD_REPAIR) begin : g_repair
      logic [2:0]            tag_release;
      logic                  fix_valid;
      logic                  fix_needed;
      logic [1:0]            fix_slot;
      logic [DATA_WIDTH-1:0] fix_data;
      logic [CODE_WIDTH-1:0] fix_code;

      always_ff @(posedge clk) begin
        tag_release <= {tag_release[1:0], sweep_read && sweep_correction_only};
      end

      assign fix_needed    = read_corrected && read_data[0];
      assign release_early = tag_valid[2] && tag_release[2] && !fix_needed;

      always_ff @(posedge clk) begin
        if (reset) begin
          fix_valid        <= 1'b0;
          fix_result_valid <= 1'b0;
        end else begin
          fix_valid        <= tag_valid[2] && tag_release[2] && fix_needed;
          fix_result_valid <= fix_valid;
        end
      end

      always_ff @(posedge clk) begin
        fix_slot        <= tag_slot[2];
        fix_data        <= read_data;
        fix_result_slot <= fix_slot;
        fix_result_code <= fix_code;
      end

      if (CODE_WIDTH == 64) begin : g_encode_64
        secded_64_57_encode u_encode (
          .data (fix_data),
          .code (fix_code)
        );
      end else begin : g_encode_32
        secded_32_26_encode u_encode (
          .data (fix_data),
          .code (fix_code)
        );
      end
    end else begin : g_no_repair
      assign release_early    = 1'b0;
      assign fix_result_valid = 1'b0;
      assign fix_result_slot  = '0;
      assign fix_result_code  = '0;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Slot updates
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_held  <= '0;
      slot_ready <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_read && free_index == 2'(i)) begin
          slot_held[i]  <= 1'b1;
          slot_ready[i] <= 1'b0;
        end
        if (release_early && tag_slot[2] == 2'(i)) begin
          slot_held[i] <= 1'b0;
        end
        if (result_valid && result_slot == 2'(i)) begin
          if (!result_write || drain_bypass) begin
            slot_held[i] <= 1'b0;
          end else begin
            slot_ready[i] <= 1'b1;
          end
        end
        if ((drain && ready_any && ready_index == 2'(i)) || consume_release[i]) begin
          slot_held[i]  <= 1'b0;
          slot_ready[i] <= 1'b0;
        end
      end
    end
  end

  // Slot addresses
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_read && free_index == 2'(i)) begin
        slot_address[i] <= sweep_read ? sweep_address : event_address;
      end
    end
  end

  // Most sweeps write few words back, so each slot's code word loads through
  // a clock gate.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic code_clock;

    clock_gate u_code_gate (
      .clk         (clk),
      .enable      (result_pending && result_slot == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (code_clock)
    );

    logic [CODE_WIDTH-1:0] code;

    always_ff @(posedge code_clock) begin
      code <= result_code;
    end

    assign slot_code[i] = code;
  end

  // -------------------------------------------------------------------------
  // ECC report
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= tag_valid[2] && tag_decoded[2] && read_corrected;
      ecc_uncorrectable <= tag_valid[2] && tag_decoded[2] && read_uncorrectable;
    end
  end

  logic [ADDRESS_WIDTH-1:0] ecc_word;

  always_ff @(posedge clk) begin
    ecc_word <= tag_address[2];
  end

  assign ecc_address = 8'(ecc_word);

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // Lane reads only words that no slot holds
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_check
    lane_read_not_held : assert property (
      @(posedge clk) disable iff (reset)
      sweep_read && (slot_held[i] || slot_ready[i]) |-> slot_address[i] != sweep_address
    );
  end

  // Every slot read finds a free slot
  slot_read_has_room : assert property (
    @(posedge clk) disable iff (reset)
    slot_read |-> !(&slot_held)
  );

endmodule
