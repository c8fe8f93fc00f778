// ---------------------------------------------------------------------------
// counter_bank.sv : saturating status counters read through space 6
// ---------------------------------------------------------------------------

module counter_bank
  import odu_cae_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  sweep_end,
  input  logic [31:0]           sweep_cycles,
  input  logic                  overrun,
  input  logic                  events_invalid,
  input  logic [1:0]            events_applied,
  input  logic [PORT_COUNT-1:0] ecc_corrected,
  input  logic [PORT_COUNT-1:0] ecc_uncorrectable,
  input  logic [7:0]            ecc_address [PORT_COUNT],
  input  logic                  backward_error,
  input  logic                  backward_conflict,

  input  logic                  clear,
  input  logic [3:0]            clear_index,
  input  logic [3:0]            read_index,
  output logic [31:0]           read_value
);

  // -------------------------------------------------------------------------
  // ECC reports of the bank ports
  // -------------------------------------------------------------------------

  logic [3:0]  corrected_sum;
  logic [3:0]  uncorrectable_sum;
  logic [3:0]  first_bank;
  logic [7:0]  first_word;
  logic [3:0]  report_corrected;
  logic [3:0]  report_uncorrectable;
  logic [11:0] report_first;

  always_comb begin
    corrected_sum     = '0;
    uncorrectable_sum = '0;
    first_bank        = '0;
    first_word        = '0;
    for (int p = PORT_COUNT - 1; p >= 0; p--) begin
      corrected_sum     = corrected_sum + 4'(ecc_corrected[p]);
      uncorrectable_sum = uncorrectable_sum + 4'(ecc_uncorrectable[p]);
      if (ecc_uncorrectable[p]) begin
        first_bank = 4'(p);
        first_word = ecc_address[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_corrected     <= '0;
      report_uncorrectable <= '0;
    end else begin
      report_corrected     <= corrected_sum;
      report_uncorrectable <= uncorrectable_sum;
    end
  end

  always_ff @(posedge clk) begin
    report_first <= {first_bank, first_word};
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [3:0] increment);
    logic [32:0] sum;
    sum      = {1'b0, value} + 33'(increment);
    saturate = sum[32] ? '1 : sum[31:0];
  endfunction

  // A clear keeps the increment of its own cycle, so a cleared counter takes
  // the increment alone. The clear then only selects after the adder.
  logic [31:0]              counter   [COUNTER_COUNT];
  logic [31:0]              next      [COUNTER_COUNT];
  logic [3:0]               increment [COUNTER_COUNT];
  logic [COUNTER_COUNT-1:0] cleared;

  always_comb begin
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      cleared[i]   = clear && clear_index == 4'(i);
      increment[i] = '0;
    end
    increment[COUNTER_SWEEP_OVERRUNS]     = 4'(overrun);
    increment[COUNTER_EVENTS_INVALID]     = 4'(events_invalid);
    increment[COUNTER_EVENTS_APPLIED]     = 4'(events_applied[0]) + 4'(events_applied[1]);
    increment[COUNTER_ECC_CORRECTED]      = report_corrected;
    increment[COUNTER_ECC_UNCORRECTABLE]  = report_uncorrectable;
    increment[COUNTER_BACKWARD_ERRORS]    = 4'(backward_error);
    increment[COUNTER_BACKWARD_CONFLICTS] = 4'(backward_conflict);

    for (int i = 0; i < COUNTER_COUNT; i++) begin
      next[i] = cleared[i] ? 32'(increment[i]) : saturate(counter[i], increment[i]);
    end

    // Sweep lengths
    if (sweep_end) begin
      next[COUNTER_SWEEP_LAST] = sweep_cycles;
    end else if (cleared[COUNTER_SWEEP_LAST]) begin
      next[COUNTER_SWEEP_LAST] = '0;
    end else begin
      next[COUNTER_SWEEP_LAST] = counter[COUNTER_SWEEP_LAST];
    end
    if (sweep_end && (cleared[COUNTER_SWEEP_MAX] || sweep_cycles > counter[COUNTER_SWEEP_MAX])) begin
      next[COUNTER_SWEEP_MAX] = sweep_cycles;
    end else if (cleared[COUNTER_SWEEP_MAX]) begin
      next[COUNTER_SWEEP_MAX] = '0;
    end else begin
      next[COUNTER_SWEEP_MAX] = counter[COUNTER_SWEEP_MAX];
    end

  end

  // ECC_FIRST keeps only its valid bit, bank and word, and is not one of
  // the adding registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        if (i != COUNTER_ECC_FIRST) begin
          counter[i] <= '0;
        end
      end
    end else begin
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        if (i != COUNTER_ECC_FIRST) begin
          counter[i] <= next[i];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // First uncorrectable word
  // -------------------------------------------------------------------------

  logic        first_valid;
  logic [11:0] first_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (cleared[COUNTER_ECC_FIRST] || !first_valid) begin
      first_valid <= report_uncorrectable != '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((cleared[COUNTER_ECC_FIRST] || !first_valid) && report_uncorrectable != '0) begin
      first_record <= report_first;
    end
  end

  // -------------------------------------------------------------------------
  // Read
  // -------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (read_index == 4'(i)) begin
        read_value = counter[i];
      end
    end
    // The record has no reset, so it reads as zero until it is valid
    if (read_index == 4'(COUNTER_ECC_FIRST) && first_valid) begin
      read_value = {1'b1, 11'd0, first_record[11:8], 8'd0, first_record[7:0]};
    end else if (read_index == 4'(COUNTER_ECC_FIRST)) begin
      read_value = '0;
    end
  end

endmodule
