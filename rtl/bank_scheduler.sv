// ---------------------------------------------------------------------------
// bank_scheduler.sv : per-SRAM event issue and read-modify-write
// ---------------------------------------------------------------------------

module bank_scheduler
  import odu_cae_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         init_active,

  input  logic [EVENT_LISTS-1:0]       head_valid,
  input  logic [EVENT_LISTS-1:0]       head_loading,
  input  logic [5:0]                   list_long,
  output logic [EVENT_LISTS-1:0]       head_take,
  input  logic [EVENT_LISTS-1:0]       head_bip,
  input  logic [EVENT_FIELD_WIDTH-1:0] head_field [EVENT_LISTS],
  input  logic [3:0]                   head_index,

  input  logic [5:0]                   port_open,
  input  logic [5:0]                   port_waiting,
  input  logic [5:0]                   port_busy,
  output logic [5:0]                   port_request,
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

  output logic [1:0]                   events_applied
);

  // Ports and lists 0 to 3 are the state banks and 4 and 5 the mid SRAMs.

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  // The request is a register and the bank port reads its address from the
  // head register, so the port decides its grant from registers alone. The
  // choice looks one cycle ahead, at the heads that will hold an event and
  // at the ports that had room in the cycle before.
  function automatic logic [5:0] next_turn(input logic [5:0] eligible, input logic [5:0] after);
    logic [5:0] upper;
    upper     = eligible & after;
    next_turn = '0;
    for (int p = 5; p >= 0; p--) begin
      if (upper != '0 ? upper[p] : eligible[p]) begin
        next_turn = 6'(1) << p;
      end
    end
  endfunction

  // Ports above the one asked
  function automatic logic [5:0] above(input logic [5:0] turn);
    above = '0;
    for (int p = 1; p < 6; p++) begin
      above[p] = above[p-1] | turn[p-1];
    end
  endfunction

  // Two turns. Long lists come first, in the first turn, so that a list
  // that a hold has filled is asked whenever its head can take an event. A
  // head that its port would refuse is not eligible, and a long list whose
  // SRAM a higher-ranked access took in the cycle before is left to the
  // second turn. The second turn takes every eligible list, long or not,
  // when the first turn has none, and in the cycle after a refused request
  // of the first turn, whatever the cause of the refusal. Refused requests
  // of the first turn therefore take at most every other cycle, and the
  // second turn reaches each eligible list in order.

  // A grant can only be for the port asked in this cycle, and it comes late
  // from the bank port. Both choices are therefore made from registers, and
  // the grant picks one. Each turn moves on when it asks a list, granted or
  // not, and keeps its place otherwise.
  logic [5:0] open;
  logic [5:0] loaded_last;
  logic [5:0] waiting;
  logic [5:0] kept;
  logic [5:0] left;
  logic [5:0] first;
  logic [5:0] first_kept;
  logic [5:0] first_left;
  logic [5:0] turn_kept;
  logic [5:0] turn_left;
  logic [5:0] first_after;
  logic [5:0] first_after_last;
  logic [5:0] second_after;
  logic [5:0] second_after_last;
  logic       requested;
  logic       asked_first;
  logic       refused_first;
  logic       kept_in_first;
  logic       left_in_first;
  logic       granted;

  assign requested    = port_request != '0;
  assign first_after  = (requested && asked_first) ? above(port_request) : first_after_last;
  assign second_after = (requested && !asked_first) ? above(port_request) : second_after_last;
  // The port reports from a register whether the head's word was held or
  // in the lane's window in the cycle before. For a head loaded in the
  // cycle before, that report is of the event before it, so it counts as
  // free.
  assign waiting       = head_valid[5:0] & ~loaded_last & port_waiting;
  assign open          = init_active ? '0 : port_open & ~waiting;
  assign kept          = (head_valid[5:0] | head_loading[5:0]) & open;
  assign left          = ((head_valid[5:0] & ~port_request) | head_loading[5:0]) & open;
  assign first         = list_long & ~port_busy;
  assign first_kept    = kept & first;
  assign first_left    = left & first;
  // Without a grant, a request of the first turn was refused.
  assign refused_first = requested && asked_first;
  assign kept_in_first = !refused_first && first_kept != '0;
  assign left_in_first = first_left != '0;
  assign turn_kept     = kept_in_first ? next_turn(first_kept, first_after) : next_turn(kept, second_after);
  assign turn_left     = left_in_first ? next_turn(first_left, first_after) : next_turn(left, second_after);
  assign granted       = port_grant != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_request      <= '0;
      asked_first       <= 1'b0;
      first_after_last  <= '1;
      second_after_last <= '1;
      loaded_last       <= '0;
    end else begin
      port_request      <= granted ? turn_left : turn_kept;
      asked_first       <= granted ? left_in_first : kept_in_first;
      first_after_last  <= first_after;
      second_after_last <= second_after;
      loaded_last       <= head_loading[5:0];
    end
  end

  assign head_take = {ho_write, port_grant};

  // -------------------------------------------------------------------------
  // HO events
  // -------------------------------------------------------------------------

  // An HO event waits for a cycle in which no backward read consumes the
  // flops of another HO ODU, because the flops take one write a cycle.
  logic ho_ready;

  assign ho_ready = !ho_consume || ho_consume_index == head_index;
  assign ho_write = head_valid[HO_LIST] && !init_active && ho_ready;
  assign ho_index = head_index;
  assign ho_bip   = head_bip[HO_LIST];
  assign ho_field = head_field[HO_LIST];

  always_ff @(posedge clk) begin
    if (reset) begin
      events_applied[0] <= 1'b0;
    end else begin
      events_applied[0] <= ho_write;
    end
  end

  // -------------------------------------------------------------------------
  // Read-modify-write pipeline
  // -------------------------------------------------------------------------

  // Stages 0 to 2 follow the bank port's read, the fetch register takes the
  // corrected word, and the result returns five cycles after the read.
  // The event of the requested head is selected by the request register,
  // ahead of the grant.
  logic [2:0]                   stage_valid;
  logic [2:0]                   stage_bip;
  logic [EVENT_FIELD_WIDTH-1:0] stage_field [3];
  logic [5:0]                   stage_port  [3];
  logic                         request_bip;
  logic [EVENT_FIELD_WIDTH-1:0] request_field;

  always_comb begin
    request_bip   = 1'b0;
    request_field = '0;
    for (int p = 0; p < 6; p++) begin
      if (port_request[p]) begin
        request_bip   = request_bip | head_bip[p];
        request_field = request_field | head_field[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], port_grant != '0};
    end
  end

  always_ff @(posedge clk) begin
    stage_bip[0]   <= request_bip;
    stage_field[0] <= request_field;
    stage_port[0]  <= port_request;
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
