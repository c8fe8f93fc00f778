// ---------------------------------------------------------------------------
// event_queue.sv : per-SRAM event lists in the register file
// ---------------------------------------------------------------------------

module event_queue
  import odu_cae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [63:0]                  in_data,
  output logic                         events_invalid,

  output logic [EVENT_LISTS-1:0]       head_valid,
  output logic [EVENT_LISTS-1:0]       head_loading,
  output logic [HO_LIST-1:0]           list_long,
  input  logic [EVENT_LISTS-1:0]       head_take,
  output logic [EVENT_LISTS-1:0]       head_bip,
  output logic [EVENT_FIELD_WIDTH-1:0] head_field   [EVENT_LISTS],
  output logic [7:0]                   head_address [HO_LIST],
  output logic [3:0]                   head_index
);

  // -------------------------------------------------------------------------
  // Destination of the merge register's event
  // -------------------------------------------------------------------------

  logic [3:0]             kind;
  logic [11:0]            reference;
  logic                   event_ok;
  logic [EVENT_LISTS-1:0] event_list;
  logic                   take;
  logic [EVENT_LISTS-1:0] append;

  assign kind      = in_data[EVENT_KIND_LSB +: 4];
  assign reference = in_data[EVENT_REFERENCE_LSB +: REFERENCE_WIDTH];
  assign event_ok  = kind[3:1] == 3'd0 && reference_valid(reference);

  always_comb begin
    event_list = '0;
    if (reference[11:10] == 2'(LEVEL_LO)) begin
      event_list[{1'b0, reference[1:0]}] = 1'b1;
    end else if (reference[11:10] == 2'(LEVEL_MO)) begin
      event_list[{2'b10, reference[0]}] = 1'b1;
    end else begin
      event_list[HO_LIST] = 1'b1;
    end
  end

  assign take   = in_valid && in_ready;
  assign append = (take && event_ok) ? event_list : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      events_invalid <= 1'b0;
    end else begin
      events_invalid <= take && !event_ok;
    end
  end

  // -------------------------------------------------------------------------
  // Free words
  // -------------------------------------------------------------------------

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    lowest_of_8 = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_8 = 3'(i);
      end
    end
  endfunction

  // Two levels of eight, so that the encoder stays shallow
  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_lowest [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g]    = |bits[8*g +: 8];
      group_lowest[g] = lowest_of_8(bits[8*g +: 8]);
    end
    group        = lowest_of_8(group_any);
    lowest_of_64 = {group, group_lowest[group]};
  endfunction

  // The next word to write is kept in a register, so that the register
  // file's write address comes straight from a flop. The next free mask and
  // word are found both with and without this cycle's write, from registers,
  // and the late decode of the merge register's event only picks one.
  logic [63:0] free;
  logic [63:0] free_kept;
  logic [63:0] free_written;
  logic [63:0] free_next;
  logic [5:0]  write_word;
  logic [5:0]  loaded_word;
  logic        written;

  always_comb begin
    free_kept = free;
    if (head_loading != '0) begin
      free_kept[loaded_word] = 1'b1;
    end
    free_written             = free_kept;
    free_written[write_word] = 1'b0;
  end

  assign written   = append != '0;
  assign free_next = written ? free_written : free_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      free       <= '1;
      write_word <= '0;
      in_ready   <= 1'b1;
    end else begin
      free       <= free_next;
      write_word <= written ? lowest_of_64(free_written) : lowest_of_64(free_kept);
      in_ready   <= written ? free_written != '0 : free_kept != '0;
    end
  end

  // -------------------------------------------------------------------------
  // Lists
  // -------------------------------------------------------------------------

  logic [5:0]             link  [64];
  logic [5:0]             first [EVENT_LISTS];
  logic [5:0]             last  [EVENT_LISTS];
  logic [EVENT_LISTS-1:0] stored;
  logic [EVENT_LISTS-1:0] pick;
  logic [5:0]             append_last;
  logic [5:0]             read_word;

  always_comb begin
    append_last = '0;
    read_word   = '0;
    for (int l = 0; l < EVENT_LISTS; l++) begin
      if (append[l]) begin
        append_last = append_last | last[l];
      end
      if (pick[l]) begin
        read_word = read_word | first[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((append & stored) != '0) begin
      link[append_last] <= write_word;
    end
  end

  // The first word of a list moves on in the cycle after its read, from the
  // link of the word read. An append in the cycle of the read has written
  // that link by then, so a list of one word needs no special case.
  always_ff @(posedge clk) begin
    for (int l = 0; l < EVENT_LISTS; l++) begin
      if (append[l]) begin
        last[l] <= write_word;
      end
      if (append[l] && !stored[l]) begin
        first[l] <= write_word;
      end else if (head_loading[l]) begin
        first[l] <= link[loaded_word];
      end
    end
  end

  // Words of each bank list in the register file. A list of 16 or more is
  // long, and the scheduler asks long lists first.
  logic [6:0] words [HO_LIST];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < HO_LIST; l++) begin
        words[l] <= '0;
      end
      list_long <= '0;
    end else begin
      for (int l = 0; l < HO_LIST; l++) begin
        if (append[l] && !pick[l]) begin
          words[l]     <= words[l] + 7'd1;
          list_long[l] <= words[l] >= 7'd15;
        end else if (pick[l] && !append[l]) begin
          words[l]     <= words[l] - 7'd1;
          list_long[l] <= words[l] >= 7'd17;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else begin
      for (int l = 0; l < EVENT_LISTS; l++) begin
        if (append[l]) begin
          stored[l] <= 1'b1;
        end else if (pick[l] && first[l] == last[l]) begin
          stored[l] <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Head refill
  // -------------------------------------------------------------------------

  // One list a cycle whose head register is empty reads its first word, the
  // lists taking turns. The choice uses registers only, so a head taken in
  // this cycle is refilled from the next.
  logic [EVENT_LISTS-1:0] candidate;
  logic [EVENT_LISTS-1:0] upper;
  logic [EVENT_LISTS-1:0] after;
  logic [EVENT_LISTS-1:0] after_next;
  logic [63:0]            read_data;

  assign candidate = ~head_valid & ~head_loading & stored;
  assign upper     = candidate & after;

  always_comb begin
    pick = '0;
    for (int l = EVENT_LISTS - 1; l >= 0; l--) begin
      if (upper != '0 ? upper[l] : candidate[l]) begin
        pick = EVENT_LISTS'(1) << l;
      end
    end
  end

  always_comb begin
    after_next = '0;
    for (int l = 1; l < EVENT_LISTS; l++) begin
      after_next[l] = after_next[l-1] | pick[l-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after        <= '1;
      head_loading <= '0;
      head_valid   <= '0;
    end else begin
      if (pick != '0) begin
        after <= after_next;
      end
      head_loading <= pick;
      head_valid   <= (head_valid & ~head_take) | head_loading;
    end
  end

  always_ff @(posedge clk) begin
    loaded_word <= read_word;
  end

  sram_64x64_1r1w u_sram (
    .clk           (clk),
    .write_enable  (written),
    .write_address (write_word),
    .write_data    (in_data),
    .read_enable   (pick != '0),
    .read_address  (read_word),
    .read_data     (read_data)
  );

  // -------------------------------------------------------------------------
  // Head registers
  // -------------------------------------------------------------------------

  // The macro's read data holds until the next read, so the head loads from
  // it in the cycle after the read. Each head loads once per event, behind a
  // clock gate.
  logic [11:0] read_reference;

  assign read_reference = read_data[EVENT_REFERENCE_LSB +: REFERENCE_WIDTH];

  for (genvar l = 0; l < EVENT_LISTS; l++) begin : g_head
    logic                         head_clock;
    logic                         bip;
    logic [EVENT_FIELD_WIDTH-1:0] field;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_loading[l]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      bip   <= read_data[EVENT_KIND_LSB];
      field <= read_data[EVENT_FIELD_WIDTH-1:0];
    end

    assign head_bip[l]   = bip;
    assign head_field[l] = field;

    if (l == HO_LIST) begin : g_index
      logic [3:0] index;

      always_ff @(posedge head_clock) begin
        index <= read_reference[3:0];
      end

      assign head_index = index;
    end else begin : g_address
      logic [7:0] address;

      always_ff @(posedge head_clock) begin
        if (l < 4) begin
          address <= read_reference[9:2];
        end else begin
          address <= {1'b0, read_reference[6:1], 1'b1};
        end
      end

      assign head_address[l] = address;
    end
  end

endmodule
