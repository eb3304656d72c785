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
  input  logic [8:0]  threshold_select,
  output logic        match,
  output logic        resident_wins
);

  logic [7:0] shared;
  logic [7:0] sorted;
  logic [8:0] at_least;

  // Shared layers
  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    assign shared[layer] = new_mask[layer] & resident_mask[layer] & (new_clusters[12*layer +: 12] == resident_clusters[12*layer +: 12]);
  end

  // The shared count as a thermometer code. An odd-even merge sort of AND and
  // OR pairs, six gates deep, moves the set bits to the top, so sorted[8-k]
  // is set when at least k layers are shared. A chain of adders and a
  // magnitude compare took twice as long.
  always_comb begin
    sorted = shared;
    {sorted[1], sorted[0]} = {sorted[1] | sorted[0], sorted[1] & sorted[0]};
    {sorted[3], sorted[2]} = {sorted[3] | sorted[2], sorted[3] & sorted[2]};
    {sorted[5], sorted[4]} = {sorted[5] | sorted[4], sorted[5] & sorted[4]};
    {sorted[7], sorted[6]} = {sorted[7] | sorted[6], sorted[7] & sorted[6]};

    {sorted[2], sorted[0]} = {sorted[2] | sorted[0], sorted[2] & sorted[0]};
    {sorted[3], sorted[1]} = {sorted[3] | sorted[1], sorted[3] & sorted[1]};
    {sorted[6], sorted[4]} = {sorted[6] | sorted[4], sorted[6] & sorted[4]};
    {sorted[7], sorted[5]} = {sorted[7] | sorted[5], sorted[7] & sorted[5]};

    {sorted[2], sorted[1]} = {sorted[2] | sorted[1], sorted[2] & sorted[1]};
    {sorted[6], sorted[5]} = {sorted[6] | sorted[5], sorted[6] & sorted[5]};

    {sorted[4], sorted[0]} = {sorted[4] | sorted[0], sorted[4] & sorted[0]};
    {sorted[5], sorted[1]} = {sorted[5] | sorted[1], sorted[5] & sorted[1]};
    {sorted[6], sorted[2]} = {sorted[6] | sorted[2], sorted[6] & sorted[2]};
    {sorted[7], sorted[3]} = {sorted[7] | sorted[3], sorted[7] & sorted[3]};

    {sorted[4], sorted[2]} = {sorted[4] | sorted[2], sorted[4] & sorted[2]};
    {sorted[5], sorted[3]} = {sorted[5] | sorted[3], sorted[5] & sorted[3]};

    {sorted[2], sorted[1]} = {sorted[2] | sorted[1], sorted[2] & sorted[1]};
    {sorted[4], sorted[3]} = {sorted[4] | sorted[3], sorted[4] & sorted[3]};
    {sorted[6], sorted[5]} = {sorted[6] | sorted[5], sorted[6] & sorted[5]};
  end

  assign at_least[0] = 1'b1;

  for (genvar count = 1; count <= 8; count++) begin : g_count
    assign at_least[count] = sorted[8 - count];
  end

  // The threshold arrives decoded, one bit for each value from 0 to 8
  assign match = |(at_least & threshold_select);

  // Ties go to the resident, which arrived first
  assign resident_wins = resident_quality >= new_quality;

endmodule
