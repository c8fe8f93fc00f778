// ---------------------------------------------------------------------------
// sweep_sequencer.sv : frame timer, level order and level results
// ---------------------------------------------------------------------------

module sweep_sequencer
  import odu_cae_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                init_active,

  input  logic [1:0]          lane_done,
  output logic                level_start,
  output logic [1:0]          level,
  output logic                ho_busy,

  input  logic [1:0]          result_valid,
  input  logic [1:0]          result_mid,
  input  logic [6:0]          result_index [2],
  input  logic [1:0]          result_tsf,
  output logic [HO_COUNT-1:0] ho_result,
  output logic [MO_COUNT-1:0] mid_result,

  output logic                sweep_end,
  output logic [31:0]         sweep_cycles,
  output logic                overrun
);

  // -------------------------------------------------------------------------
  // Frame timer
  // -------------------------------------------------------------------------

  logic [9:0] frame_timer;
  logic       tick;

  assign tick = !init_active && frame_timer == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_timer <= '0;
    end else if (!init_active) begin
      frame_timer <= frame_timer + 10'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Levels
  // -------------------------------------------------------------------------

  logic running;
  logic level_end;
  logic sweep_last;

  // The lanes still show the previous level done while level_start is high.
  assign level_end  = running && !level_start && lane_done == 2'b11;
  assign sweep_last = level_end && level == 2'(LEVEL_LO);
  assign ho_busy    = running && level == 2'(LEVEL_HO);

  always_ff @(posedge clk) begin
    if (reset) begin
      running     <= 1'b0;
      level       <= 2'(LEVEL_HO);
      level_start <= 1'b0;
    end else begin
      level_start <= 1'b0;
      if (tick && !running) begin
        running     <= 1'b1;
        level       <= 2'(LEVEL_HO);
        level_start <= 1'b1;
      end else if (level_end) begin
        if (sweep_last) begin
          running <= 1'b0;
        end else begin
          level       <= level + 2'd1;
          level_start <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sweep length and overruns
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_end <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      sweep_end <= sweep_last;
      overrun   <= tick && running;
    end
  end

  always_ff @(posedge clk) begin
    if (tick && !running) begin
      sweep_cycles <= 32'd1;
    end else if (running && !sweep_last && sweep_cycles != '1) begin
      sweep_cycles <= sweep_cycles + 32'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Results of HO and MO ODUs for the children's lookup
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ho_result  <= '0;
      mid_result <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (result_valid[lane] && result_mid[lane]) begin
          mid_result[result_index[lane]] <= result_tsf[lane];
        end
        if (result_valid[lane] && !result_mid[lane]) begin
          ho_result[result_index[lane][3:0]] <= result_tsf[lane];
        end
      end
    end
  end

endmodule
