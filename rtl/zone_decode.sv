// =============================================================================
// zone_decode.sv    Overlap-zone decode and zone key of a point
// =============================================================================

module zone_decode #(
  parameter int LANE = 0
) (
  input  logic        valid,
  input  logic        lane_enable,
  input  logic [3:0]  layer,
  input  logic [4:0]  eta,
  input  logic [4:0]  phi,
  input  logic [9:0]  local_phi,
  input  logic [7:0]  local_z,
  input  logic [2:0]  phi_band,
  input  logic [2:0]  z_band,
  output logic        zone,
  output logic [1:0]  kind,
  output logic [13:0] key,
  output logic        module_bit,
  output logic [2:0]  across,
  output logic [5:0]  along
);

  import senna_pkg::KIND_PHI;
  import senna_pkg::KIND_Z;
  import senna_pkg::KIND_CORNER;

  // ---------------------------------------------------------------------------
  // Edges
  // ---------------------------------------------------------------------------

  // The distance to a high edge is the complement of the local position
  logic [9:0] high_phi_distance;
  logic [7:0] high_z_distance;
  logic       low_phi;
  logic       high_phi;
  logic       low_z;
  logic       high_z;
  logic       phi_edge;
  logic       z_edge;
  logic [2:0] phi_distance;
  logic [2:0] z_distance;

  assign high_phi_distance = ~local_phi;
  assign high_z_distance   = ~local_z;

  // Outer edges of the sector and the barrel
  assign low_phi  = (local_phi < 10'(phi_band)) && (phi != 5'd0);
  assign high_phi = (high_phi_distance < 10'(phi_band)) && (phi != 5'd31);
  assign low_z    = (local_z < 8'(z_band)) && (eta != 5'd0);
  assign high_z   = (high_z_distance < 8'(z_band)) && (eta != 5'd31);

  assign phi_edge = low_phi || high_phi;
  assign z_edge   = low_z || high_z;

  assign phi_distance = high_phi ? high_phi_distance[2:0] : local_phi[2:0];
  assign z_distance   = high_z ? high_z_distance[2:0] : local_z[2:0];

  assign zone = valid && lane_enable && (layer[3:2] == 2'(LANE)) && (phi_edge || z_edge);

  // ---------------------------------------------------------------------------
  // Kind and key
  // ---------------------------------------------------------------------------

  logic [4:0] eta_field;
  logic [4:0] phi_field;

  // A high edge names the next module as its boundary
  assign eta_field = eta + 5'(high_z);
  assign phi_field = phi + 5'(high_phi);

  always_comb begin
    if (phi_edge && z_edge) begin
      kind       = KIND_CORNER;
      across     = phi_distance;
      along      = {3'd0, z_distance};
      module_bit = eta[0] ^ phi[0];
    end else if (z_edge) begin
      kind       = KIND_Z;
      across     = z_distance;
      along      = local_phi[9:4];
      module_bit = eta[0];
    end else begin
      kind       = KIND_PHI;
      across     = phi_distance;
      along      = local_z[7:2];
      module_bit = phi[0];
    end
  end

  assign key = {layer[1:0], kind, eta_field, phi_field};

endmodule
