// ---------------------------------------------------------------------------
// metal_patch.sv : LIST_PEAK change over the base layout's registers
// ---------------------------------------------------------------------------

// Every input is a register, a port, a cell's output or a register's D
// pin of the base layout, and every output drives a register's D pin. The
// appends and head reads are built again from the event queue's registers,
// since its own head read settles late in the cycle. The new peak
// register is the patched RTL's own list_peak unit.
module metal_patch
  import odu_cae_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Event queue
  input  logic                   merge_valid,
  input  logic [63:48]           merge_data,
  input  logic                   queue_ready,
  input  logic [EVENT_LISTS-1:0] head_valid,
  input  logic [EVENT_LISTS-1:0] head_loading,
  input  logic [EVENT_LISTS-1:0] stored,
  input  logic [EVENT_LISTS-1:0] after,
  input  logic [7*HO_LIST-1:0]   list_words,

  // Indirect access
  input  logic [1:0]             state,
  input  logic [2:0]             space,
  input  logic [11:0]            target,
  input  logic [1:0]             operation,
  input  logic [6:0]             rdata_before,
  input  logic [1:0]             result_before,
  output logic [6:0]             rdata_after,
  output logic [1:0]             result_after,

  // APB ID
  input  logic [11:0]            apb_paddr,
  input  logic                   prdata_before,
  output logic                   prdata_after
);

  // -------------------------------------------------------------------------
  // Appends and head reads of the event queue
  // -------------------------------------------------------------------------

  logic [3:0]             kind;
  logic [11:0]            reference;
  logic                   event_ok;
  logic [EVENT_LISTS-1:0] event_list;
  logic [HO_LIST-1:0]     append;

  assign kind      = merge_data[EVENT_KIND_LSB +: 4];
  assign reference = merge_data[EVENT_REFERENCE_LSB +: REFERENCE_WIDTH];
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

  assign append = (merge_valid && queue_ready && event_ok) ? event_list[HO_LIST-1:0] : '0;

  logic [EVENT_LISTS-1:0] candidate;
  logic [EVENT_LISTS-1:0] upper;
  logic [EVENT_LISTS-1:0] pick;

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

  // -------------------------------------------------------------------------
  // Counter index 10
  // -------------------------------------------------------------------------

  logic       peak_access;
  logic       peak_clear;
  logic [6:0] peak;

  assign peak_access = state == 2'd1 && space == SPACE_COUNTERS
                    && target == 12'(COUNTER_LIST_PEAK) && !operation[1];
  assign peak_clear  = peak_access && operation[0];

  logic [6:0] words [HO_LIST];

  always_comb begin
    for (int l = 0; l < HO_LIST; l++) begin
      words[l] = list_words[7*l +: 7];
    end
  end

  list_peak u_list_peak (
    .clk    (clk),
    .reset  (reset),
    .append (append),
    .pick   (pick[HO_LIST-1:0]),
    .words  (words),
    .clear  (peak_clear),
    .peak   (peak)
  );

  // The base answers index 10 as refused, with zero data
  assign rdata_after  = rdata_before | (peak_access && !operation[0] ? peak : 7'd0);
  assign result_after = peak_access ? 2'(RESULT_OK) : result_before;

  // -------------------------------------------------------------------------
  // ID, metal revision 1 in bit 0
  // -------------------------------------------------------------------------

  assign prdata_after = prdata_before || apb_paddr == 12'h000;

endmodule
