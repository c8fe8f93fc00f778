// ---------------------------------------------------------------------------
// odu_cae_pkg.sv : field positions, codes and constants
// ---------------------------------------------------------------------------

package odu_cae_pkg;

  // -------------------------------------------------------------------------
  // ODU reference
  // -------------------------------------------------------------------------

  localparam int REFERENCE_WIDTH = 12;
  localparam int LEVEL_HO        = 0;
  localparam int LEVEL_MO        = 1;
  localparam int LEVEL_LO        = 2;
  localparam int HO_COUNT        = 16;
  localparam int MO_COUNT        = 128;

  // -------------------------------------------------------------------------
  // Event word
  // -------------------------------------------------------------------------

  localparam int EVENT_KIND_LSB      = 60;
  localparam int EVENT_REFERENCE_LSB = 48;
  localparam int EVENT_VALUE_LSB     = 0;
  localparam int EVENT_MASK_LSB      = 21;
  localparam int EVENT_COUNT_LSB     = 0;
  localparam int EVENT_LEVEL_LSB     = 16;

  // Event lists: state banks 0 to 3, mid SRAMs 4 and 5, HO flops 6
  localparam int EVENT_LISTS = 7;
  localparam int HO_LIST     = 6;

  // -------------------------------------------------------------------------
  // State word
  // -------------------------------------------------------------------------

  localparam int STATE_WIDTH       = 57;
  localparam int DEFECT_WIDTH      = 21;
  localparam int SERVER_FAIL_BIT   = 20;
  localparam int BEI_LSB           = 21;
  localparam int BDI_LSB           = 37;
  localparam int ACTION_LSB        = 41;
  localparam int TSF_BIT           = 45;
  localparam int SWEEP_FIELD_LSB   = 37;
  localparam int SWEEP_FIELD_WIDTH = 9;
  localparam int HO_STATE_WIDTH    = 46;

  localparam logic [2:0] ACTION_NONE    = 3'd0;
  localparam logic [2:0] ACTION_AIS     = 3'd1;
  localparam logic [2:0] ACTION_OCI     = 3'd2;
  localparam logic [2:0] ACTION_LCK     = 3'd3;
  localparam logic [2:0] ACTION_UNKNOWN = 3'd7;

  // -------------------------------------------------------------------------
  // Provisioning word
  // -------------------------------------------------------------------------

  localparam int PROV_WIDTH      = 26;
  localparam int IN_SERVICE_BIT  = 0;
  localparam int PARENT_LSB      = 1;
  localparam int TERMINATE_LSB   = 13;
  localparam int TIM_ENABLE_LSB  = 17;
  localparam int FORCE_LCK_BIT   = 21;
  localparam int FORCE_OCI_BIT   = 22;

  // -------------------------------------------------------------------------
  // Code words after init
  // -------------------------------------------------------------------------

  // State word zero with last action unknown, as (64,57) code word
  localparam logic [63:0] STATE_INIT_CODE = 64'h0007_0001_0001_0007;
  localparam logic [63:0] MAP_INIT_CODE   = 64'h0;
  localparam logic [31:0] PROV_INIT_CODE  = 32'h0;

  // -------------------------------------------------------------------------
  // Indirect access
  // -------------------------------------------------------------------------

  localparam logic [1:0] OPERATION_WRITE = 2'd1;

  localparam logic [2:0] SPACE_LO_PROV  = 3'd0;
  localparam logic [2:0] SPACE_LO_STATE = 3'd1;
  localparam logic [2:0] SPACE_MO_MAP   = 3'd2;
  localparam logic [2:0] SPACE_MO_STATE = 3'd3;
  localparam logic [2:0] SPACE_HO_PROV  = 3'd4;
  localparam logic [2:0] SPACE_HO_STATE = 3'd5;
  localparam logic [2:0] SPACE_COUNTERS = 3'd6;

  localparam logic [2:0] RESULT_OK            = 3'd0;
  localparam logic [2:0] RESULT_CORRECTED     = 3'd1;
  localparam logic [2:0] RESULT_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] RESULT_REFUSED       = 3'd3;

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  localparam int COUNTER_COUNT              = 10;
  localparam int COUNTER_SWEEP_LAST         = 0;
  localparam int COUNTER_SWEEP_MAX          = 1;
  localparam int COUNTER_SWEEP_OVERRUNS     = 2;
  localparam int COUNTER_EVENTS_INVALID     = 3;
  localparam int COUNTER_EVENTS_APPLIED     = 4;
  localparam int COUNTER_ECC_CORRECTED      = 5;
  localparam int COUNTER_ECC_UNCORRECTABLE  = 6;
  localparam int COUNTER_ECC_FIRST          = 7;
  localparam int COUNTER_BACKWARD_ERRORS    = 8;
  localparam int COUNTER_BACKWARD_CONFLICTS = 9;

  // Banks as numbered in ECC_FIRST: state 0-3, provisioning 4-7, mid 8-9
  localparam int PORT_COUNT = 10;

  // -------------------------------------------------------------------------
  // Event application
  // -------------------------------------------------------------------------

  // Event bits 41:0 hold the values and mask of a defect update, or the
  // counts and level mask of a BIP-8 count
  localparam int EVENT_FIELD_WIDTH = 42;

  function automatic logic [DEFECT_WIDTH-1:0] apply_defects(input logic [DEFECT_WIDTH-1:0]      defects,
                                                            input logic [EVENT_FIELD_WIDTH-1:0] field);
    apply_defects = defects;
    for (int k = 0; k < DEFECT_WIDTH; k++) begin
      if (field[EVENT_MASK_LSB+k]) begin
        apply_defects[k] = field[EVENT_VALUE_LSB+k];
      end
    end
  endfunction

  // Counts that a backward response returns, at most 8 a level as one BEI
  // field carries. Bits 2:0 of a count of 8 or more clear, one gate a bit.
  function automatic logic [15:0] returned_counts(input logic [15:0] counts);
    for (int l = 0; l < 4; l++) begin
      returned_counts[4*l +: 4] = counts[4*l+3] ? 4'h8 : counts[4*l +: 4];
    end
  endfunction

  // BEI counts of the levels in the mask after an add that saturates at 15.
  // A consumed copy was returned by a backward read after it was read here,
  // so it keeps what this add stored beyond the counts that read returned.
  function automatic logic [15:0] add_counts(input logic [15:0] counts,
                                             input logic [3:0]  levels,
                                             input logic [15:0] added,
                                             input logic        consumed);
    logic [15:0] returned;
    logic [4:0]  sum;
    logic [3:0]  total;
    returned = returned_counts(counts);
    for (int l = 0; l < 4; l++) begin
      sum   = {1'b0, counts[4*l +: 4]} + (levels[l] ? {1'b0, added[4*l +: 4]} : 5'd0);
      total = sum[4] ? 4'hf : sum[3:0];
      add_counts[4*l +: 4] = consumed ? total - returned[4*l +: 4] : total;
    end
  endfunction

  // Counts left after a consume of `returned`, never below zero
  function automatic logic [15:0] remove_counts(input logic [15:0] counts, input logic [15:0] returned);
    logic [4:0] difference;
    for (int l = 0; l < 4; l++) begin
      difference              = {1'b0, counts[4*l +: 4]} - {1'b0, returned[4*l +: 4]};
      remove_counts[4*l +: 4] = difference[4] ? 4'h0 : difference[3:0];
    end
  endfunction

  // BEI counts read straight from a (64,57) code word with no error. Data
  // bits 36:26 sit at code positions 43:33 and bits 25:21 at 31:27.
  function automatic logic [15:0] code_counts(input logic [63:0] code);
    code_counts = {code[43:33], code[31:27]};
  endfunction

  function automatic logic [STATE_WIDTH-1:0] apply_event(input logic [STATE_WIDTH-1:0]       state,
                                                         input logic                           bip,
                                                         input logic [EVENT_FIELD_WIDTH-1:0] field,
                                                         input logic                           consumed);
    apply_event = state;
    if (!bip) begin
      apply_event[DEFECT_WIDTH-1:0] = apply_defects(state[DEFECT_WIDTH-1:0], field);
    end
    apply_event[BEI_LSB +: 16] = add_counts(state[BEI_LSB +: 16],
                                            bip ? field[EVENT_LEVEL_LSB +: 4] : 4'h0,
                                            field[EVENT_COUNT_LSB +: 16],
                                            consumed);
  endfunction

  // -------------------------------------------------------------------------
  // Reference checks
  // -------------------------------------------------------------------------

  function automatic logic reference_valid(input logic [11:0] reference);
    logic [1:0] level;
    logic [9:0] index;
    level = reference[11:10];
    index = reference[9:0];
    reference_valid = (level == 2'd0 && index[9:4] == '0)
                   || (level == 2'd1 && index[9:7] == '0)
                   || (level == 2'd2);
  endfunction

  // A parent must be valid and of a lower level than its child
  function automatic logic parent_valid(input logic [11:0] parent, input logic [1:0] child_level);
    logic [1:0] level;
    logic [9:0] index;
    level = parent[11:10];
    index = parent[9:0];
    parent_valid = (level == 2'd0 && index[9:4] == '0 && child_level != 2'd0)
                || (level == 2'd1 && index[9:7] == '0 && child_level == 2'd2);
  endfunction

endpackage
