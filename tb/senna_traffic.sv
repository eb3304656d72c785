// =============================================================================
// senna_traffic.sv    Point and candidate stimulus generators
// =============================================================================

package senna_traffic;
  import senna_model::*;

  function automatic logic [63:0] make_point(int event_tag, int layer, int eta, int phi, int cluster,
                                             int local_phi, int local_z, int aux);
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

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int clip(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // ===========================================================================
  // Points of one lane
  // ===========================================================================

  // Points near a module edge are made in pairs or fours, one per module
  // around the edge, so that duplicates arrive with realistic spacing.
  class point_source;
    int          lane;
    int          event_tag;
    int          zone_percent;
    int          mate_percent;
    int          foreign_percent;
    int          outer_percent;
    int          region;
    int          spread;
    logic [63:0] waiting[$];

    function new(int lane_index);
      lane            = lane_index;
      event_tag       = 0;
      zone_percent    = 45;
      mate_percent    = 60;
      foreign_percent = 5;
      outer_percent   = 5;
      region          = 6;
      spread          = 2;
    endfunction

    function void new_event(int tag);
      event_tag = tag & 255;
      waiting   = {};
    endfunction

    function int module_index();
      if (pick(1, 100) <= outer_percent)
        return pick(0, 1) ? 0 : 31;
      return pick(1, region);
    endfunction

    function logic [63:0] interior(int layer);
      return make_point(event_tag, layer, pick(0, 31), pick(0, 31), pick(0, 4095), pick(8, 1015),
                        pick(8, 247), pick(0, 4095));
    endfunction

    function void edge_hits(int layer);
      int kind, eta, phi, across, along, across_z, mates, d;
      logic [63:0] hits[$];

      kind   = pick(0, 9);
      eta    = module_index();
      phi    = module_index();
      across = pick(0, 6);
      mates  = pick(1, 100) <= mate_percent;
      if (kind < 4) begin
        // Phi edge between phi - 1 (high side) and phi (low side)
        along = pick(0, 255);
        hits.push_back(make_point(event_tag, layer, eta, phi, pick(0, 4095), across, along,
                                  pick(0, 4095)));
        if (mates) begin
          d = clip(across + pick(-spread, spread), 0, 7);
          hits.push_back(make_point(event_tag, layer, eta, (phi + 31) % 32, pick(0, 4095), 1023 - d,
                                    clip(along + pick(-8, 8), 0, 255), pick(0, 4095)));
        end
      end else if (kind < 8) begin
        // Z edge between eta - 1 (high side) and eta (low side)
        along = pick(0, 1023);
        hits.push_back(make_point(event_tag, layer, eta, phi, pick(0, 4095), along, across,
                                  pick(0, 4095)));
        if (mates) begin
          d = clip(across + pick(-spread, spread), 0, 7);
          hits.push_back(make_point(event_tag, layer, (eta + 31) % 32, phi, pick(0, 4095),
                                    clip(along + pick(-32, 32), 0, 1023), 255 - d, pick(0, 4095)));
        end
      end else begin
        // Corner: up to four modules around it
        across_z = pick(0, 6);
        for (int side = 0; side < 4; side++) begin
          if (side > 0 && !mates)
            break;
          if (side > 0 && pick(0, 2) == 0)
            continue;
          d = clip(across + pick(-1, 1), 0, 7);
          hits.push_back(make_point(event_tag, layer, side[1] ? (eta + 31) % 32 : eta,
                                    side[0] ? (phi + 31) % 32 : phi, pick(0, 4095),
                                    side[0] ? 1023 - d : d,
                                    side[1] ? 255 - clip(across_z + pick(-1, 1), 0, 7)
                                            : clip(across_z + pick(-1, 1), 0, 7),
                                    pick(0, 4095)));
        end
      end
      waiting.push_back(hits[0]);
      for (int i = 1; i < hits.size(); i++)
        waiting.insert(pick(0, waiting.size()), hits[i]);
    endfunction

    function logic [63:0] next();
      int layer;
      if (waiting.size() > 0 && pick(0, 1) == 0)
        return waiting.pop_front();
      if (pick(1, 100) <= foreign_percent)
        return interior(((lane + pick(1, 3)) % 4) * 4 + pick(0, 3));
      layer = lane * 4 + pick(0, 3);
      if (pick(1, 100) > zone_percent)
        return interior(layer);
      edge_hits(layer);
      return waiting.pop_front();
    endfunction
  endclass

  // ===========================================================================
  // Candidates of one tower
  // ===========================================================================

  class candidate_source;
    logic [11:0] track [8][8];
    int          tracks;
    int          change_percent;
    int          quality_range;

    function new();
      change_percent = 30;
      quality_range  = 40;
      new_tower();
    endfunction

    function void new_tower();
      tracks = pick(2, 8);
      for (int t = 0; t < 8; t++)
        for (int layer = 0; layer < 8; layer++)
          track[t][layer] = 12'(pick(0, 4095));
    endfunction

    function logic [127:0] next();
      candidate_t c;
      int         t = pick(0, tracks - 1);
      c.quality    = 8'(pick(0, quality_range));
      c.mask       = 8'hff;
      c.parameters = 16'(pick(0, 65535));
      for (int layer = 0; layer < 8; layer++) begin
        c.cluster[layer] = track[t][layer];
        if (pick(1, 100) <= change_percent)
          c.cluster[layer] = 12'(pick(0, 4095));
        if (pick(1, 100) <= 10)
          c.mask[layer] = 1'b0;
      end
      return pack_candidate(c);
    endfunction
  endclass

  // ===========================================================================
  // Directed candidates
  // ===========================================================================

  class items;
    // Layers in shared take base + layer, the others own + layer
    static function logic [127:0] shaped(int quality, logic [7:0] shared, int base, int own,
                                         logic [7:0] mask = 8'hff);
      candidate_t c;
      c.quality    = 8'(quality);
      c.mask       = mask;
      c.parameters = 16'h1234;
      for (int layer = 0; layer < 8; layer++)
        c.cluster[layer] = shared[layer] ? 12'(base + layer) : 12'(own + layer);
      return pack_candidate(c);
    endfunction
  endclass

  // ===========================================================================
  // Directed plan
  // ===========================================================================

  typedef struct {
    bit           pt_valid [4];
    logic [63:0]  pt_word  [4];
    int           pt_want  [4];
    string        pt_name  [4];
    bit           cand_valid;
    bit           cand_start;
    logic [127:0] cand_word;
    int           cand_want;
    string        cand_name;
  } step_t;

  // Items by cycle, with the outcome that a directed case expects (-1: none)
  class stimulus_plan;
    step_t steps[$];

    function void clear();
      steps = {};
    endfunction

    function void grow(int at);
      step_t idle;
      for (int k = 0; k < 4; k++) begin
        idle.pt_valid[k] = 0;
        idle.pt_word[k]  = '0;
        idle.pt_want[k]  = -1;
        idle.pt_name[k]  = "";
      end
      idle.cand_valid = 0;
      idle.cand_start = 0;
      idle.cand_word  = '0;
      idle.cand_want  = -1;
      idle.cand_name  = "";
      while (steps.size() <= at)
        steps.push_back(idle);
    endfunction

    function void point(int at, int lane, logic [63:0] word, int want, string name);
      grow(at);
      steps[at].pt_valid[lane] = 1;
      steps[at].pt_word[lane]  = word;
      steps[at].pt_want[lane]  = want;
      steps[at].pt_name[lane]  = name;
    endfunction

    function void candidate(int at, bit start, logic [127:0] word, int want, string name);
      grow(at);
      steps[at].cand_valid = 1;
      steps[at].cand_start = start;
      steps[at].cand_word  = word;
      steps[at].cand_want  = want;
      steps[at].cand_name  = name;
    endfunction
  endclass

endpackage
