// =============================================================================
// window_count_tb.sv    Shared-layer count and threshold, every case
// =============================================================================

`timescale 1ns / 1ps

module window_count_tb;

  logic [7:0]  new_mask;
  logic [95:0] new_clusters;
  logic [7:0]  resident_mask;
  logic [95:0] resident_clusters;
  logic [3:0]  threshold;
  logic [8:0]  threshold_select;
  logic        match;
  logic        resident_wins;

  window_compare u_compare (
    .new_mask          (new_mask),
    .new_clusters      (new_clusters),
    .new_quality       (8'd5),
    .resident_mask     (resident_mask),
    .resident_clusters (resident_clusters),
    .resident_quality  (8'd5),
    .threshold_select  (threshold_select),
    .match             (match),
    .resident_wins     (resident_wins)
  );

  // The track window's decode of the tower threshold
  assign threshold_select = (threshold <= 4'd8) ? 9'(1) << threshold : 9'd0;

  // Release 1.2's rule: the count of shared layers reaches the threshold
  function automatic logic expected_match(logic [7:0] shared, logic [3:0] limit);
    return $countones(shared) >= limit;
  endfunction

  int unsigned cases  = 0;
  int unsigned errors = 0;

  initial begin
    // Every set of shared layers against every threshold, with every layer's
    // clusters equal
    resident_mask     = 8'hff;
    new_clusters      = {8{12'h5a3}};
    resident_clusters = {8{12'h5a3}};
    for (int mask = 0; mask < 256; mask++) begin
      for (int limit = 0; limit < 16; limit++) begin
        new_mask  = 8'(mask);
        threshold = 4'(limit);
        #1;
        cases++;
        if (match !== expected_match(new_mask, threshold)) begin
          errors++;
          $display("mask %b threshold %0d: match %b", new_mask, threshold, match);
        end
      end
    end

    // Both masks set, one layer's cluster different in one bit: that layer
    // is not shared
    new_mask = 8'hff;
    for (int layer = 0; layer < 8; layer++) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        for (int limit = 7; limit <= 8; limit++) begin
          resident_clusters                          = new_clusters;
          resident_clusters[12*layer + bit_index]    = ~new_clusters[12*layer + bit_index];
          threshold                                  = 4'(limit);
          #1;
          cases++;
          if (match !== (limit <= 7)) begin
            errors++;
            $display("layer %0d bit %0d differs, threshold %0d: match %b", layer, bit_index, limit, match);
          end
        end
      end
    end

    if (errors != 0) begin
      $display("FAIL window-count: %0d of %0d cases wrong", errors, cases);
      $fatal(1);
    end
    $display("PASS window-count: %0d cases, every set of shared layers against thresholds 0 to 15", cases);
    $finish;
  end

endmodule
