// ---------------------------------------------------------------------------
// handshake_pair.sv : both sides of the indirect access handshake
// ---------------------------------------------------------------------------

module handshake_pair
  import odu_cae_pkg::*;
(
  input  logic                               apb_pclk,
  input  logic                               apb_reset,
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [11:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pslverr,

  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,
  output logic                               init_active,
  output logic [PORT_COUNT-1:0]              port_request,
  output logic                               port_write,
  output logic                               port_decoded,
  output logic [7:0]                         port_address,
  output logic [63:0]                        port_code,
  input  logic [PORT_COUNT-1:0]              port_grant,
  input  logic [PORT_COUNT*64-1:0]           port_read_code,
  input  logic [PORT_COUNT*STATE_WIDTH-1:0]  port_read_data,
  input  logic [PORT_COUNT-1:0]              port_corrected,
  input  logic [PORT_COUNT-1:0]              port_uncorrectable,
  input  logic [HO_COUNT*PROV_WIDTH-1:0]     ho_prov,
  input  logic [HO_COUNT*HO_STATE_WIDTH-1:0] ho_state,
  input  logic                               ho_busy,
  input  logic                               ho_event_write,
  output logic                               ho_write,
  output logic                               ho_write_prov,
  output logic [3:0]                         ho_write_index,
  output logic [STATE_WIDTH-1:0]             ho_write_data,
  output logic                               counter_clear,
  output logic [3:0]                         counter_index,
  input  logic [31:0]                        counter_value
);

  // =========================================================================
  // Crossing words
  // =========================================================================

  logic        ind_request;
  logic [1:0]  ind_operation;
  logic [2:0]  ind_space;
  logic [11:0] ind_target;
  logic [63:0] ind_wdata;
  logic        ind_acknowledge;
  logic        ind_busy;
  logic        core_ready;
  logic [63:0] ind_rdata;
  logic [2:0]  ind_result;

  logic [63:0]            read_code [PORT_COUNT];
  logic [STATE_WIDTH-1:0] read_word [PORT_COUNT];

  always_comb begin
    for (int port = 0; port < PORT_COUNT; port++) begin
      read_code[port] = port_read_code[port*64 +: 64];
      read_word[port] = port_read_data[port*STATE_WIDTH +: STATE_WIDTH];
    end
  end

  // =========================================================================
  // APB slave, init and core side as connected in odu_cae
  // =========================================================================

  apb_slave u_apb_slave (
    .apb_pclk        (apb_pclk),
    .apb_reset       (apb_reset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pslverr     (apb_pslverr),
    .ind_request     (ind_request),
    .ind_operation   (ind_operation),
    .ind_space       (ind_space),
    .ind_target      (ind_target),
    .ind_wdata       (ind_wdata),
    .ind_acknowledge (ind_acknowledge),
    .ind_busy        (ind_busy),
    .core_ready      (core_ready),
    .ind_rdata       (ind_rdata),
    .ind_result      (ind_result)
  );

  init_engine u_init_engine (
    .clk          (clk),
    .reset        (core_reset),
    .init_active  (init_active),
    .init_address ()
  );

  indirect_access u_indirect_access (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_active        (init_active),
    .ind_request        (ind_request),
    .ind_operation      (ind_operation),
    .ind_space          (ind_space),
    .ind_target         (ind_target),
    .ind_wdata          (ind_wdata),
    .ind_acknowledge    (ind_acknowledge),
    .ind_busy           (ind_busy),
    .core_ready         (core_ready),
    .ind_rdata          (ind_rdata),
    .ind_result         (ind_result),
    .port_request       (port_request),
    .port_write         (port_write),
    .port_decoded       (port_decoded),
    .port_address       (port_address),
    .port_code          (port_code),
    .port_grant         (port_grant),
    .port_read_code     (read_code),
    .port_read_data     (read_word),
    .port_corrected     (port_corrected),
    .port_uncorrectable (port_uncorrectable),
    .ho_prov            (ho_prov),
    .ho_state           (ho_state),
    .ho_busy            (ho_busy),
    .ho_event_write     (ho_event_write),
    .ho_write           (ho_write),
    .ho_write_prov      (ho_write_prov),
    .ho_write_index     (ho_write_index),
    .ho_write_data      (ho_write_data),
    .counter_clear      (counter_clear),
    .counter_index      (counter_index),
    .counter_value      (counter_value)
  );

endmodule
