// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift of every scan chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS    = 9;
  localparam real   PERIOD_NS = 10.0;
  localparam int    MARK      = 32;
  localparam int    WINDOW    = 4;

  logic             clk      = 1'b0;
  logic             apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
  int               cycles;

  // Design in shift mode
  odu_cae dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .intake0_valid (1'b0), .intake0_ready (), .intake0_data (64'd0),
    .intake1_valid (1'b0), .intake1_ready (), .intake1_data (64'd0),
    .intake2_valid (1'b0), .intake2_ready (), .intake2_data (64'd0),
    .intake3_valid (1'b0), .intake3_ready (), .intake3_data (64'd0),
    .cmd0_valid    (),     .cmd0_ready    (1'b0), .cmd0_data (),
    .cmd1_valid    (),     .cmd1_ready    (1'b0), .cmd1_data (),
    .bwd_req_valid (1'b0), .bwd_req_odu   (12'd0),
    .bwd_rsp_valid (),     .bwd_rsp_odu   (), .bwd_rsp_bdi (), .bwd_rsp_bei (), .bwd_rsp_err (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
    .apb_paddr     (12'd0), .apb_pwdata (32'd0),
    .apb_prdata    (),     .apb_pready (), .apb_pslverr (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD_NS / 2) clk      = ~clk;
  always #(PERIOD_NS / 2) apb_pclk = ~apb_pclk;

  // Alternating bits, inverted from bit MARK over a window as long as
  // WINDOW plus the chain number, so that no two chains share a marker
  function automatic logic stream_bit(int chain, int index);
    return logic'(index % 2) ^ (index >= MARK && index < MARK + WINDOW + chain);
  endfunction

  // Shift. Each falling edge samples scan_out, then sets the bit that the
  // next rising edge takes in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    for (int index = 0; index <= cycles; index++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", index, scan_out);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, index);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
