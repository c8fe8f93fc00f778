// ---------------------------------------------------------------------------
// metal_patch.sv : force AIS over the wide derivative's nets
// ---------------------------------------------------------------------------

// Every input is a register, a port or a net of the base layout, and every
// output drives a base pin that it takes over from the net it reads. The
// base netlist forms bit 0 of each lane's action in three cells that no
// other field reads, so force AIS enters there alone and leaves the TSF,
// BDI and result fields as they are.
module metal_patch
  import odu_cae_pkg::*;
(
  input  logic                clk,

  // Provisioning fetch of each lane. ho_select_N[s] is the base net for
  // lane N fetching its HO ODU s, and fetch_ho the OR of them.
  input  logic [1:0]          fetch_ho,
  input  logic [7:0]          ho_select_0,
  input  logic [7:0]          ho_select_1,
  input  logic [1:0]          prov_load,
  input  logic [1:0]          level_mo,
  input  logic [1:0]          bank_b,

  // Bit 23 of the HO flops and of the corrected words
  input  logic [HO_COUNT-1:0] ho_force,
  input  logic [1:0]          mid_force,
  input  logic [1:0]          prov_a_force,
  input  logic [1:0]          prov_b_force,

  // Action cells, each Y = A1 & A2 | B. Lane 0 forms bit 0 of the action
  // after the SSF choice with A1 = force LCK or not force OCI, A2 = TSF and
  // B = force LCK, and its inverse for the option without server fail with
  // A1 = not force LCK. Lane 1 forms bit 0 for that option with A2 = force
  // LCK or not force OCI and B = force LCK.
  input  logic                lane0_lck_or_no_oci,
  input  logic                lane0_lck_before,
  output logic                lane0_lck_after,
  input  logic                lane0_no_lck_before,
  output logic                lane0_no_lck_after,
  input  logic                lane1_lck_or_no_oci,
  input  logic                lane1_lck_before,
  output logic                lane1_lck_after,

  // APB ID
  input  logic [11:0]         apb_paddr,
  input  logic [1:0]          prdata_before,
  output logic [1:0]          prdata_after
);

  // -------------------------------------------------------------------------
  // Force AIS of the fetched word
  // -------------------------------------------------------------------------

  logic [1:0] force_ais;
  logic [7:0] ho_select [2];

  assign ho_select[0] = ho_select_0;
  assign ho_select[1] = ho_select_1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic ho_bit;
    logic fetched;

    always_comb begin
      ho_bit = 1'b0;
      for (int odu = 0; odu < 8; odu++) begin
        ho_bit = ho_bit | (ho_select[lane][odu] & ho_force[2*odu+lane]);
      end
    end

    always_comb begin
      if (fetch_ho[lane]) begin
        fetched = ho_bit;
      end else if (level_mo[lane]) begin
        fetched = mid_force[lane];
      end else if (bank_b[lane]) begin
        fetched = prov_b_force[lane];
      end else begin
        fetched = prov_a_force[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (prov_load[lane]) begin
        force_ais[lane] <= fetched;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Action inputs
  // -------------------------------------------------------------------------

  // Force AIS joins the force LCK inputs, which settle early, and leaves the
  // late TSF inputs as they are.
  assign lane0_lck_after    = lane0_lck_before || (force_ais[0] && lane0_lck_or_no_oci);
  assign lane0_no_lck_after = lane0_no_lck_before && !force_ais[0];
  assign lane1_lck_after    = lane1_lck_before || (force_ais[1] && lane1_lck_or_no_oci);

  // -------------------------------------------------------------------------
  // ID, metal revision 2 in bits 1:0
  // -------------------------------------------------------------------------

  logic id_read;

  assign id_read         = apb_paddr == 12'h000;
  assign prdata_after[0] = prdata_before[0] && !id_read;
  assign prdata_after[1] = prdata_before[1] || id_read;

endmodule
