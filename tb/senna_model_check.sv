// =============================================================================
// senna_model_check.sv    Hand-worked cases for the reference model
// =============================================================================

`timescale 1ns / 1ps

module senna_model_check;
  import senna_model::*;

  int failures = 0;

  task automatic expect_equal(string what, longint seen, longint wanted);
    if (seen !== wanted) begin
      failures++;
      $display("MODEL FAIL %s: seen 0x%0h, wanted 0x%0h", what, seen, wanted);
    end
  endtask

  function automatic logic [63:0] point(int event_tag, int layer, int eta, int phi, int cluster,
                                        int local_phi, int local_z, int aux = 0);
    point_t p;
    p.event_tag = event_tag;
    p.layer     = layer;
    p.eta       = eta;
    p.phi       = phi;
    p.cluster   = cluster;
    p.local_phi = local_phi;
    p.local_z   = local_z;
    p.aux       = aux;
    return pack_point(p);
  endfunction

  function automatic logic [127:0] candidate(int quality, logic [7:0] mask, int base,
                                             logic [7:0] shared_with_base, int other);
    candidate_t c;
    c.quality    = quality;
    c.mask       = mask;
    c.parameters = 16'h5a5a;
    for (int layer = 0; layer < 8; layer++)
      c.cluster[layer] = shared_with_base[layer] ? base + layer : other + layer;
    return pack_candidate(c);
  endfunction

  // ===========================================================================
  // Bucket hash
  // ===========================================================================

  task automatic check_hash();
    logic [8:0]  bucket;
    logic [4:0]  tag;
    logic [13:0] product;
    int          seen [int];

    divide_key(14'h0000, bucket, tag);
    expect_equal("bucket of 0", bucket, 9'h000);
    expect_equal("tag of 0", tag, 5'h00);
    divide_key(14'h0200, bucket, tag);
    expect_equal("bucket of x^9", bucket, 9'h011);
    expect_equal("tag of x^9", tag, 5'h01);
    divide_key(14'h0400, bucket, tag);
    expect_equal("bucket of x^10", bucket, 9'h022);
    expect_equal("tag of x^10", tag, 5'h02);
    divide_key(14'h2000, bucket, tag);
    expect_equal("bucket of x^13", bucket, 9'h110);
    expect_equal("tag of x^13", tag, 5'h10);
    divide_key(14'h1200, bucket, tag);
    expect_equal("bucket of x^12+x^9", bucket, 9'h099);
    expect_equal("tag of x^12+x^9", tag, 5'h09);

    // tag * (x^9 + x^4 + 1) + bucket gives back the key
    for (int key = 0; key < 16384; key++) begin
      divide_key(key[13:0], bucket, tag);
      product = {5'd0, bucket};
      for (int i = 0; i < 5; i++)
        if (tag[i])
          product ^= (14'h0211 << i);
      if (product != key[13:0]) begin
        failures++;
        $display("MODEL FAIL key 0x%0h gives bucket 0x%0h tag 0x%0h", key, bucket, tag);
      end
      seen[{tag, bucket}] = 1;
    end
    expect_equal("distinct bucket and tag pairs", seen.size(), 16384);
  endtask

  // ===========================================================================
  // Zone decode
  // ===========================================================================

  task automatic check_decode();
    settings_t s = default_settings();
    zone_t     z;

    // Low phi edge of module phi 5
    z = decode_zone(unpack_point(point(1, 1, 7, 5, 100, 2, 100)), s);
    expect_equal("phi edge in zone", z.in_zone, 1);
    expect_equal("phi edge kind", z.kind, KIND_PHI);
    expect_equal("phi edge key", z.key, 14'h10e5);
    expect_equal("phi edge across", z.across, 2);
    expect_equal("phi edge along", z.along, 25);
    expect_equal("phi edge module", z.module_bit, 1);

    // High phi edge of module phi 4 gives the same key
    z = decode_zone(unpack_point(point(1, 1, 7, 4, 101, 1022, 102)), s);
    expect_equal("mate key", z.key, 14'h10e5);
    expect_equal("mate across", z.across, 1);
    expect_equal("mate along", z.along, 25);
    expect_equal("mate module", z.module_bit, 0);

    // Band edge: local_phi 4 is outside band 4, 1019 too
    z = decode_zone(unpack_point(point(1, 1, 7, 5, 100, 4, 100)), s);
    expect_equal("phi 4 outside band", z.in_zone, 0);
    z = decode_zone(unpack_point(point(1, 1, 7, 5, 100, 1019, 100)), s);
    expect_equal("phi 1019 outside band", z.in_zone, 0);
    z = decode_zone(unpack_point(point(1, 1, 7, 5, 100, 1020, 100)), s);
    expect_equal("phi 1020 inside band", z.in_zone, 1);
    expect_equal("phi 1020 across", z.across, 3);

    // Outer edges of the sector and the barrel
    z = decode_zone(unpack_point(point(1, 0, 7, 0, 1, 0, 100)), s);
    expect_equal("phi 0 low edge", z.in_zone, 0);
    z = decode_zone(unpack_point(point(1, 0, 7, 31, 1, 1023, 100)), s);
    expect_equal("phi 31 high edge", z.in_zone, 0);
    z = decode_zone(unpack_point(point(1, 0, 0, 9, 1, 500, 0)), s);
    expect_equal("eta 0 low edge", z.in_zone, 0);
    z = decode_zone(unpack_point(point(1, 0, 31, 9, 1, 500, 255)), s);
    expect_equal("eta 31 high edge", z.in_zone, 0);

    // High z edge of eta 3 meets the low phi edge of phi 6: corner
    z = decode_zone(unpack_point(point(1, 2, 3, 6, 1, 1, 254)), s);
    expect_equal("corner kind", z.kind, KIND_CORNER);
    expect_equal("corner key", z.key, {2'b10, 2'b10, 5'd4, 5'd6});
    expect_equal("corner across", z.across, 1);
    expect_equal("corner along", z.along, 1);
    expect_equal("corner module", z.module_bit, 1);

    // Z edge: along is local_phi[9:4]
    z = decode_zone(unpack_point(point(1, 3, 1, 0, 0, 0, 0)), s);
    expect_equal("zero point kind", z.kind, KIND_Z);
    expect_equal("zero point key", z.key, 14'h3420);
    expect_equal("zero point along", z.along, 0);
    expect_equal("zero point module", z.module_bit, 1);
    z = decode_zone(unpack_point(point(1, 3, 9, 9, 0, 'h2f0, 253)), s);
    expect_equal("z edge kind", z.kind, KIND_Z);
    expect_equal("z edge along", z.along, 6'h2f);
    expect_equal("z edge across", z.across, 2);

    // Band 0 turns the phi edges off
    s.phi_band = 0;
    z = decode_zone(unpack_point(point(1, 1, 7, 5, 100, 0, 100)), s);
    expect_equal("band 0", z.in_zone, 0);
  endtask

  // ===========================================================================
  // Lane store
  // ===========================================================================

  task automatic check_lane();
    lane_model     lane;
    point_result_t r;
    settings_t     s = default_settings();

    lane = new(1, s);

    // Zero-valued point into an empty bucket: no dup, no eviction
    r = lane.handle(point(0, 4, 1, 0, 0, 0, 0), 7);
    expect_equal("zero point in zone", r.in_zone, 1);
    expect_equal("zero point dup", r.dup, 0);
    expect_equal("zero point evict", r.evicted, 0);

    // Mate across the z edge (eta 0 high edge, module bit 0): dup of cluster 0
    r = lane.handle(point(0, 4, 0, 0, 77, 0, 254, 12'habc), 8);
    expect_equal("z mate dup", r.dup, 1);
    expect_equal("z mate aux", r.word[11:0], 12'h000);
    expect_equal("z mate word", r.word[63:12], point(0, 4, 0, 0, 77, 0, 254) >> 12);

    // Layer outside the group passes untouched
    r = lane.handle(point(0, 8, 0, 0, 77, 0, 254), 9);
    expect_equal("other group", r.in_zone, 0);

    // Three points of one module into one bucket: the third evicts
    r = lane.handle(point(0, 5, 7, 5, 10, 0, 100), 10);
    expect_equal("run 1 dup", r.dup, 0);
    r = lane.handle(point(0, 5, 7, 5, 11, 1, 100), 11);
    expect_equal("run 2 dup", r.dup, 0);
    expect_equal("run 2 evict", r.evicted, 0);
    r = lane.handle(point(0, 5, 7, 5, 12, 2, 100), 12);
    expect_equal("run 3 evict", r.evicted, 1);
    expect_equal("evictions", lane.evictions.total(), 1);

    // The mate finds way 0 first (cluster 12), then way 1 when way 0 is out of window
    r = lane.handle(point(0, 5, 7, 4, 20, 1021, 100), 13);
    expect_equal("way 0 first", r.word[11:0], 12);
    r = lane.handle(point(0, 5, 7, 4, 21, 1022, 112), 14);
    expect_equal("way 0 along 3 apart", r.dup, 0);
    r = lane.handle(point(0, 5, 7, 4, 22, 1022, 109), 15);
    expect_equal("way 1 hit", r.dup, 1);
    expect_equal("way 1 mate", r.word[11:0], 12);

    // A new event clears the buckets
    r = lane.handle(point(1, 5, 7, 4, 23, 1022, 100), 16);
    expect_equal("new event no dup", r.dup, 0);
    r = lane.handle(point(1, 5, 7, 5, 24, 1, 100), 17);
    expect_equal("new event mate", r.word[11:0], 23);

    // A point of another lane's layers still moves the held tag
    r = lane.handle(point(2, 0, 7, 5, 25, 1, 100), 18);
    r = lane.handle(point(1, 5, 7, 4, 26, 1022, 100), 19);
    expect_equal("tag moved by other layer", r.dup, 0);

    // Disable and enable clear the store
    r = lane.handle(point(1, 5, 7, 5, 27, 1, 100), 20);
    expect_equal("before disable", r.word[11:0], 26);
    s.lane_enable = 4'b1101;
    lane.change_setting(s);
    r = lane.handle(point(1, 5, 7, 5, 28, 1, 100), 21);
    expect_equal("disabled", r.in_zone, 0);
    s.lane_enable = 4'b1111;
    lane.change_setting(s);
    r = lane.handle(point(1, 5, 7, 5, 29, 1, 100), 22);
    expect_equal("enabled again", r.dup, 0);
    expect_equal("zone points", lane.zone_points.total(), 13);
    expect_equal("duplicates", lane.duplicates.total(), 5);

    // Windows: phi window 2 and z window 2 on a phi-edge pair
    s = default_settings();
    lane = new(0, s);
    r = lane.handle(point(3, 0, 12, 9, 1, 3, 40), 1);
    r = lane.handle(point(3, 0, 12, 8, 2, 1023, 48), 2);
    expect_equal("across 3 along 2", r.dup, 0);
    r = lane.handle(point(3, 1, 12, 9, 1, 3, 40), 3);
    r = lane.handle(point(3, 1, 12, 8, 2, 1022, 51), 4);
    expect_equal("across 2 along 2", r.dup, 1);
    r = lane.handle(point(3, 2, 12, 9, 1, 3, 40), 5);
    r = lane.handle(point(3, 2, 12, 8, 2, 1022, 52), 6);
    expect_equal("across 2 along 3", r.dup, 0);
    // Same module never matches
    r = lane.handle(point(3, 3, 12, 9, 1, 3, 40), 7);
    r = lane.handle(point(3, 3, 12, 9, 2, 2, 40), 8);
    expect_equal("same module", r.dup, 0);
  endtask

  // ===========================================================================
  // Track window
  // ===========================================================================

  task automatic check_window();
    window_model w;
    settings_t   s = default_settings();
    longint      cycle;

    // Order R, N1, N2 keeps N1 and N2 and drops R
    w = new(s);
    w.handle(0, 100, 1, candidate(8, 8'hff, 16, 8'hff, 512));
    w.handle(1, 101, 0, candidate(9, 8'hff, 16, 8'h07, 1024));
    w.handle(2, 102, 0, candidate(7, 8'hff, 16, 8'h38, 1536));
    expect_equal("R N1 N2: R", w.retire(0, 128), 0);
    expect_equal("R N1 N2: N1", w.retire(1, 129), 1);
    expect_equal("R N1 N2: N2", w.retire(2, 130), 1);

    // Order R, N2, N1 keeps N1 and drops R and N2
    w = new(s);
    w.handle(0, 100, 1, candidate(8, 8'hff, 16, 8'hff, 512));
    w.handle(1, 101, 0, candidate(7, 8'hff, 16, 8'h38, 1536));
    w.handle(2, 102, 0, candidate(9, 8'hff, 16, 8'h07, 1024));
    expect_equal("R N2 N1: R", w.retire(0, 128), 0);
    expect_equal("R N2 N1: N2", w.retire(1, 129), 0);
    expect_equal("R N2 N1: N1", w.retire(2, 130), 1);
    expect_equal("dropped count", w.discarded.total(), 2);

    // A (30), B (20), C (10): B dies to A, so C is kept
    w = new(s);
    w.handle(0, 10, 1, candidate(30, 8'hff, 16, 8'hff, 512));
    w.handle(1, 11, 0, candidate(20, 8'hff, 16, 8'h07, 1024));
    w.handle(2, 12, 0, candidate(10, 8'hff, 1024, 8'h38, 2048));
    expect_equal("A", w.retire(0, 38), 1);
    expect_equal("B", w.retire(1, 39), 0);
    expect_equal("C", w.retire(2, 40), 1);

    // Ties go to the earlier candidate
    w = new(s);
    w.handle(0, 10, 1, candidate(5, 8'hff, 16, 8'hff, 512));
    w.handle(1, 11, 0, candidate(5, 8'hff, 16, 8'hff, 512));
    expect_equal("tie earlier", w.retire(0, 38), 1);
    expect_equal("tie later", w.retire(1, 39), 0);

    // Mask bits: shared cluster IDs count only where both masks are set
    w = new(s);
    w.handle(0, 10, 1, candidate(5, 8'h0f, 16, 8'hff, 512));
    w.handle(1, 11, 0, candidate(9, 8'hfc, 16, 8'hff, 512));
    expect_equal("two shared layers", w.retire(0, 38), 1);

    // Contract edge: D - 1 cycles after the start still compared, D is a violation
    w = new(s);
    w.handle(0, 0, 1, candidate(9, 8'hff, 16, 8'hff, 512));
    w.handle(1, DEPTH - 1, 0, candidate(5, 8'hff, 16, 8'hff, 512));
    w.handle(2, DEPTH, 0, candidate(4, 8'hff, 16, 8'hff, 512));
    expect_equal("edge compared", w.retire(1, 100), 0);
    expect_equal("past edge kept", w.retire(2, 101), 1);
    expect_equal("violations", w.violations.total(), 1);

    // Two late candidates weaker than a live resident
    w = new(s);
    w.handle(0, 0, 1, candidate(20, 8'hff, 16, 8'h00, 512));
    w.handle(1, 2, 0, candidate(9, 8'hff, 16, 8'hff, 1024));
    w.handle(2, DEPTH, 0, candidate(5, 8'hff, 16, 8'hff, 2048));
    w.handle(3, DEPTH + 1, 0, candidate(3, 8'hff, 16, 8'hff, 2048));
    expect_equal("weaker late: resident", w.retire(1, CAND_LATENCY + 2), 1);
    expect_equal("weaker late: first", w.retire(2, CAND_LATENCY + DEPTH), 1);
    expect_equal("weaker late: second", w.retire(3, CAND_LATENCY + DEPTH + 1), 1);
    expect_equal("weaker late: dropped", w.discarded.total(), 0);
    expect_equal("weaker late: violations", w.violations.total(), 2);

    // Late candidate stronger than a live resident
    w = new(s);
    w.handle(0, 0, 1, candidate(20, 8'hff, 16, 8'h00, 512));
    w.handle(1, 1, 0, candidate(5, 8'hff, 16, 8'hff, 1024));
    w.handle(2, DEPTH, 0, candidate(9, 8'hff, 16, 8'hff, 2048));
    expect_equal("stronger late: resident", w.retire(1, CAND_LATENCY + 1), 1);
    expect_equal("stronger late: late", w.retire(2, CAND_LATENCY + DEPTH), 1);
    expect_equal("stronger late: dropped", w.discarded.total(), 0);
    expect_equal("stronger late: violations", w.violations.total(), 1);

    // Candidates before the first start are never compared
    w = new(s);
    w.handle(0, 0, 0, candidate(9, 8'hff, 16, 8'hff, 512));
    w.handle(1, 1, 0, candidate(5, 8'hff, 16, 8'hff, 512));
    expect_equal("no tower", w.retire(1, 40), 1);

    // Towers do not meet, and the threshold is taken at the start
    w = new(s);
    w.handle(0, 0, 1, candidate(9, 8'hff, 16, 8'h03, 512));
    s.threshold = 2;
    w.change_setting(s);
    w.handle(1, 1, 0, candidate(5, 8'hff, 16, 8'h03, 1024));
    w.handle(2, 2, 1, candidate(5, 8'hff, 16, 8'h03, 1024));
    w.handle(3, 3, 0, candidate(4, 8'hff, 16, 8'h03, 2048));
    expect_equal("threshold 3 held", w.retire(1, 40), 1);
    expect_equal("new tower start", w.retire(2, 41), 1);
    expect_equal("threshold 2 taken", w.retire(3, 42), 0);

    // A newcomer drops every older resident in turn
    s = default_settings();
    w = new(s);
    cycle = 0;
    for (int i = 0; i < DEPTH - 1; i++)
      w.handle(i, i, i == 0, candidate(10 + i, 8'hff, 4000, 8'h00, 64 * i));
    w.handle(DEPTH - 1, DEPTH - 1, 0, candidate(200, 8'hff, 4000, 8'h00, 0));
    expect_equal("only slot 0 dropped", w.retire(0, 100), 0);
    expect_equal("slot 1 kept", w.retire(1, 100), 1);
  endtask

  initial begin
    check_hash();
    check_decode();
    check_lane();
    check_window();
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", failures);
    $finish;
  end

endmodule
