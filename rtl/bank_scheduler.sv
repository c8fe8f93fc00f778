// ---------------------------------------------------------------------------
// bank_scheduler.sv : in-order event decode and read-modify-write
// ---------------------------------------------------------------------------

module bank_scheduler
  import odu_cae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         init_active,

  input  logic                         event_valid,
  output logic                         event_ready,
  input  logic [63:0]                  event_data,

  output logic [5:0]                   port_request,
  output logic [7:0]                   port_address,
  input  logic [5:0]                   port_grant,
  input  logic [STATE_WIDTH-1:0]       port_data [6],
  input  logic [5:0]                   port_uncorrectable,
  input  logic [1:0]                   port_slot [6],
  input  logic [5:0]                   port_consumed,

  output logic [5:0]                   result_valid,
  output logic                         result_write,
  output logic [1:0]                   result_slot,
  output logic [63:0]                  result_code,

  input  logic                         ho_consume,
  input  logic [3:0]                   ho_consume_index,
  output logic                         ho_write,
  output logic [3:0]                   ho_index,
  output logic                         ho_bip,
  output logic [EVENT_FIELD_WIDTH-1:0] ho_field,

  output logic                         events_invalid,
  output logic [1:0]                   events_applied
);

  // Ports 0 to 3 are the state banks and ports 4 and 5 the mid SRAMs.

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic                         ok;
    logic                         bip;
    logic [EVENT_FIELD_WIDTH-1:0] field;
    logic [5:0]                   port;
    logic [7:0]                   address;
    logic [3:0]                   index;
  } decoded_t;

  logic [11:0] reference;
  logic [3:0]  kind;
  decoded_t    decoded;

  assign kind      = event_data[EVENT_KIND_LSB +: 4];
  assign reference = event_data[EVENT_REFERENCE_LSB +: REFERENCE_WIDTH];

  always_comb begin
    decoded.ok      = kind[3:1] == 3'd0 && reference_valid(reference);
    decoded.bip     = kind[0];
    decoded.field   = event_data[EVENT_FIELD_WIDTH-1:0];
    decoded.port    = '0;
    decoded.address = reference[9:2];
    decoded.index   = reference[3:0];
    if (reference[11:10] == 2'(LEVEL_LO)) begin
      decoded.port[{1'b0, reference[1:0]}] = 1'b1;
    end else if (reference[11:10] == 2'(LEVEL_MO)) begin
      decoded.port[{2'b10, reference[0]}] = 1'b1;
      decoded.address                     = {1'b0, reference[6:1], 1'b1};
    end
  end

  // -------------------------------------------------------------------------
  // Head event and the one behind it
  // -------------------------------------------------------------------------

  // Two entries hold the head and the event behind it, and a pointer names
  // the head. A grant then moves only the pointer and the valid bits, and
  // the queue sees ready from registers, so one event a cycle can flow.
  decoded_t   entry [2];
  logic [1:0] entry_valid;
  logic       pointer;
  logic       fill;
  decoded_t   head;
  logic       head_valid;
  logic       head_ho;
  logic       head_leave;
  logic       accept;

  // An HO event waits for a cycle in which no backward read consumes the
  // flops of another HO ODU, because the flops take one write a cycle.
  logic       ho_ready;

  assign head         = entry[pointer];
  assign head_valid   = entry_valid[pointer];
  assign head_ho      = head.ok && head.port == '0;
  assign ho_ready     = !ho_consume || ho_consume_index == head.index;
  assign head_leave   = head_valid && !init_active
                     && (!head.ok || (head_ho && ho_ready) || (port_grant & head.port) != '0);
  assign event_ready  = entry_valid != 2'b11;
  assign accept       = event_valid && event_ready;
  assign fill         = head_valid ? !pointer : pointer;
  assign port_request = (head_valid && head.ok && !init_active) ? head.port : '0;
  assign port_address = head.address;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      pointer     <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[fill] <= 1'b1;
      end
      if (head_leave) begin
        entry_valid[pointer] <= 1'b0;
        pointer              <= !pointer;
      end
    end
  end

  // The entries load once per event, so each sits behind a clock gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && fill == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    decoded_t word;

    always_ff @(posedge entry_clock) begin
      word <= decoded;
    end

    assign entry[i] = word;
  end

  // -------------------------------------------------------------------------
  // HO events and drops
  // -------------------------------------------------------------------------

  assign ho_write = head_valid && !init_active && head_ho && ho_ready;
  assign ho_index = head.index;
  assign ho_bip   = head.bip;
  assign ho_field = head.field;

  always_ff @(posedge clk) begin
    if (reset) begin
      events_invalid    <= 1'b0;
      events_applied[0] <= 1'b0;
    end else begin
      events_invalid    <= head_leave && !head.ok;
      events_applied[0] <= ho_write;
    end
  end

  // -------------------------------------------------------------------------
  // Read-modify-write pipeline
  // -------------------------------------------------------------------------

  // Stages 0 to 2 follow the bank port's read, the fetch register takes the
  // corrected word, and the result returns five cycles after the read.
  logic [2:0]                   stage_valid;
  logic [2:0]                   stage_bip;
  logic [EVENT_FIELD_WIDTH-1:0] stage_field [3];
  logic [5:0]                   stage_port  [3];
  logic                         issue;

  assign issue = (port_grant & head.port) != '0 && head_valid && head.ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_bip[0]   <= head.bip;
    stage_field[0] <= head.field;
    stage_port[0]  <= head.port;
    stage_bip[2:1] <= stage_bip[1:0];
    stage_field[1] <= stage_field[0];
    stage_field[2] <= stage_field[1];
    stage_port[1]  <= stage_port[0];
    stage_port[2]  <= stage_port[1];
  end

  logic                         fetch_valid;
  logic                         fetch_bip;
  logic [EVENT_FIELD_WIDTH-1:0] fetch_field;
  logic [5:0]                   fetch_port;
  logic [STATE_WIDTH-1:0]       fetch_word;
  logic                         fetch_uncorrectable;
  logic [1:0]                   fetch_slot;
  logic                         fetch_consumed;
  logic [STATE_WIDTH-1:0]       select_word;
  logic                         select_uncorrectable;
  logic [1:0]                   select_slot;
  logic                         select_consumed;

  // Word of the port that was read
  always_comb begin
    select_word          = '0;
    select_uncorrectable = 1'b0;
    select_slot          = '0;
    select_consumed      = 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (stage_port[2][p]) begin
        select_word          = select_word | port_data[p];
        select_uncorrectable = select_uncorrectable | port_uncorrectable[p];
        select_slot          = select_slot | port_slot[p];
        select_consumed      = select_consumed | port_consumed[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    fetch_bip           <= stage_bip[2];
    fetch_field         <= stage_field[2];
    fetch_port          <= stage_port[2];
    fetch_word          <= select_word;
    fetch_uncorrectable <= select_uncorrectable;
    fetch_slot          <= select_slot;
    fetch_consumed      <= select_consumed;
  end

  // -------------------------------------------------------------------------
  // Update and write-back
  // -------------------------------------------------------------------------

  // A word with an uncorrectable error releases its slot unwritten, and the
  // event is lost with it.
  logic [STATE_WIDTH-1:0] update_word;
  logic [63:0]            update_code;

  assign update_word = apply_event(fetch_word, fetch_bip, fetch_field, fetch_consumed);

  secded_64_57_encode u_encode (
    .data (update_word),
    .code (update_code)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid      <= '0;
      events_applied[1] <= 1'b0;
    end else begin
      result_valid      <= fetch_valid ? fetch_port : '0;
      events_applied[1] <= fetch_valid && !fetch_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    result_write <= !fetch_uncorrectable;
    result_slot  <= fetch_slot;
    result_code  <= update_code;
  end

endmodule
