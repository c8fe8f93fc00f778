// ---------------------------------------------------------------------------
// apb_slave.sv : APB3 register file and indirect access start
// ---------------------------------------------------------------------------

module apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  output logic        ind_request,
  output logic [1:0]  ind_operation,
  output logic [2:0]  ind_space,
  output logic [11:0] ind_target,
  output logic [63:0] ind_wdata,
  input  logic        ind_acknowledge,
  input  logic        ind_busy,
  input  logic        core_ready,
  input  logic [63:0] ind_rdata,
  input  logic [2:0]  ind_result
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h004;
  localparam logic [11:0] ADDRESS_IND_CMD    = 12'h010;
  localparam logic [11:0] ADDRESS_IND_WDATA0 = 12'h014;
  localparam logic [11:0] ADDRESS_IND_WDATA1 = 12'h018;
  localparam logic [11:0] ADDRESS_IND_RDATA0 = 12'h01C;
  localparam logic [11:0] ADDRESS_IND_RDATA1 = 12'h020;
  localparam logic [11:0] ADDRESS_IND_STATUS = 12'h024;

  localparam logic [31:0] ID_VALUE           = 32'h0CAE_0100;

  logic [1:0]  command_operation;
  logic [2:0]  command_space;
  logic [11:0] command_target;
  logic [63:0] write_data;
  logic        busy;
  logic        done;
  logic [2:0]  result;
  logic [63:0] read_data;
  logic        core_ready_status;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        write_access;
  logic        start;

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (apb_paddr)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_STATUS: begin
        read_value = {30'd0, busy, core_ready_status};
      end
      ADDRESS_IND_CMD: begin
        read_value = {4'd0, command_target, 9'd0, command_space, 2'd0, command_operation};
        writable   = !busy;
      end
      ADDRESS_IND_WDATA0: begin
        read_value = write_data[31:0];
        writable   = !busy;
      end
      ADDRESS_IND_WDATA1: begin
        read_value = write_data[63:32];
        writable   = !busy;
      end
      ADDRESS_IND_RDATA0: begin
        read_value = read_data[31:0];
      end
      ADDRESS_IND_RDATA1: begin
        read_value = read_data[63:32];
      end
      ADDRESS_IND_STATUS: begin
        read_value = {25'd0, result, 2'd0, done, busy};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Access cycle outputs
  // -------------------------------------------------------------------------

  // Read data and error follow the address in every cycle and have no reset.
  // A transfer held while the APB domain is in reset then completes with the
  // register values after reset.
  always_ff @(posedge apb_pclk) begin
    apb_prdata  <= read_value;
    apb_pslverr <= !mapped || (apb_pwrite && !writable);
  end

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  // A transfer completes only while pready is high, which is outside reset
  assign write_access = apb_psel && apb_penable && apb_pwrite && !apb_pslverr && !apb_reset;
  assign start        = write_access && apb_paddr == ADDRESS_IND_CMD;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      command_operation <= 2'd0;
      command_space     <= 3'd0;
      command_target    <= 12'd0;
      write_data        <= 64'd0;
    end else begin
      if (start) begin
        command_operation <= apb_pwdata[1:0];
        command_space     <= apb_pwdata[6:4];
        command_target    <= apb_pwdata[27:16];
      end
      if (write_access && apb_paddr == ADDRESS_IND_WDATA0)
        write_data[31:0] <= apb_pwdata;
      if (write_access && apb_paddr == ADDRESS_IND_WDATA1)
        write_data[63:32] <= apb_pwdata;
    end
  end

  // -------------------------------------------------------------------------
  // Indirect access handshake
  // -------------------------------------------------------------------------

  apb_bridge u_bridge (
    .apb_pclk          (apb_pclk),
    .apb_reset         (apb_reset),
    .start             (start),
    .start_operation   (apb_pwdata[1:0]),
    .start_space       (apb_pwdata[6:4]),
    .start_target      (apb_pwdata[27:16]),
    .start_wdata       (write_data),
    .busy              (busy),
    .done              (done),
    .result            (result),
    .read_data         (read_data),
    .core_ready_status (core_ready_status),
    .ind_request       (ind_request),
    .ind_operation     (ind_operation),
    .ind_space         (ind_space),
    .ind_target        (ind_target),
    .ind_wdata         (ind_wdata),
    .ind_acknowledge   (ind_acknowledge),
    .ind_busy          (ind_busy),
    .core_ready        (core_ready),
    .ind_rdata         (ind_rdata),
    .ind_result        (ind_result)
  );

endmodule
