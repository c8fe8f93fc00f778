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

  localparam int COUNTER_COUNT             = 9;
  localparam int COUNTER_SWEEP_LAST        = 0;
  localparam int COUNTER_SWEEP_MAX         = 1;
  localparam int COUNTER_SWEEP_OVERRUNS    = 2;
  localparam int COUNTER_EVENTS_INVALID    = 3;
  localparam int COUNTER_EVENTS_APPLIED    = 4;
  localparam int COUNTER_ECC_CORRECTED     = 5;
  localparam int COUNTER_ECC_UNCORRECTABLE = 6;
  localparam int COUNTER_ECC_FIRST         = 7;
  localparam int COUNTER_BACKWARD_ERRORS   = 8;

  // Banks as numbered in ECC_FIRST: state 0-3, provisioning 4-7, mid 8-9
  localparam int PORT_COUNT = 10;

  // -------------------------------------------------------------------------
  // Event application
  // -------------------------------------------------------------------------

  // Event bits 41:0 hold the values and mask of a defect update, or the
  // counts and level mask of a BIP-8 count
  localparam int EVENT_FIELD_WIDTH = 42;

  function automatic logic [STATE_WIDTH-1:0] apply_event(input logic [STATE_WIDTH-1:0]       state,
                                                         input logic                           bip,
                                                         input logic [EVENT_FIELD_WIDTH-1:0] field);
    apply_event = state;
    if (bip) begin
      for (int l = 0; l < 4; l++) begin
        if (field[EVENT_LEVEL_LSB+l]) begin
          apply_event[BEI_LSB+4*l +: 4] = field[EVENT_COUNT_LSB+4*l +: 4];
        end
      end
    end else begin
      for (int k = 0; k < DEFECT_WIDTH; k++) begin
        if (field[EVENT_MASK_LSB+k]) begin
          apply_event[k] = field[EVENT_VALUE_LSB+k];
        end
      end
    end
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
