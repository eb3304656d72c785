// =============================================================================
// window_compare.sv    Shared-cluster match of two candidates
// =============================================================================

module window_compare (
  input  logic [7:0]  new_mask,
  input  logic [95:0] new_clusters,
  input  logic [7:0]  new_quality,
  input  logic [7:0]  resident_mask,
  input  logic [95:0] resident_clusters,
  input  logic [7:0]  resident_quality,
  input  logic [3:0]  threshold,
  output logic        match,
  output logic        resident_wins
);

  logic [7:0]      shared;
  logic [3:0][1:0] pair_count;
  logic [1:0][2:0] quad_count;
  logic [3:0]      shared_count;

  // Shared layers
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    assign shared[layer] = new_mask[layer] & resident_mask[layer] & (new_clusters[12*layer +: 12] == resident_clusters[12*layer +: 12]);
  end

  // Shared layer count
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_count[pair] = {1'b0, shared[2*pair]} + {1'b0, shared[2*pair+1]};
  end

  assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
  assign shared_count  = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};

  assign match = shared_count >= threshold;

  // Ties go to the resident, which arrived first
  assign resident_wins = resident_quality >= new_quality;

endmodule
