// =============================================================================
// senna_model.sv    Reference model of the Senna-SPM ports
// =============================================================================

package senna_model;

  localparam int DEPTH           = senna_pkg::WINDOW_DEPTH;
  localparam int POINT_LATENCY   = 7;
  localparam int CAND_LATENCY    = DEPTH + 5;
  localparam int BUCKETS         = 512;
  localparam int COUNTERS        = 15;
  localparam int COUNT_SLACK     = 4;

  // ===========================================================================
  // Settings and register map
  // ===========================================================================

  typedef struct packed {
    logic [2:0] phi_band;
    logic [2:0] z_band;
    logic [2:0] phi_window;
    logic [2:0] z_window;
    logic [3:0] threshold;
    logic [3:0] lane_enable;
  } settings_t;

  localparam logic [7:0] ADDR_STATUS      = 8'h00;
  localparam logic [7:0] ADDR_BAND        = 8'h01;
  localparam logic [7:0] ADDR_WINDOW      = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h03;
  localparam logic [7:0] ADDR_LANE_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_APPLY       = 8'h08;
  localparam logic [7:0] ADDR_SNAPSHOT    = 8'h09;
  localparam logic [7:0] ADDR_COUNTER     = 8'h10;
  localparam logic [5:0] NODE             = 6'd1;

  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;

  function automatic settings_t default_settings();
    settings_t s;
    s.phi_band    = 3'd4;
    s.z_band      = 3'd4;
    s.phi_window  = 3'd2;
    s.z_window    = 3'd2;
    s.threshold   = 4'd3;
    s.lane_enable = 4'hf;
    return s;
  endfunction

  // The whole 16-bit value is compared
  function automatic logic [3:0] clamp_threshold(logic [15:0] data);
    if (data == 16'd0)
      return 4'd1;
    if (data > 16'd8)
      return 4'd8;
    return data[3:0];
  endfunction

  function automatic logic [15:0] settings_register(settings_t s, logic [7:0] address);
    case (address)
      ADDR_BAND:        return {9'd0, s.z_band, 1'b0, s.phi_band};
      ADDR_WINDOW:      return {9'd0, s.z_window, 1'b0, s.phi_window};
      ADDR_THRESHOLD:   return {12'd0, s.threshold};
      ADDR_LANE_ENABLE: return {12'd0, s.lane_enable};
      default:          return 16'd0;
    endcase
  endfunction

  function automatic settings_t write_setting(settings_t s, logic [7:0] address, logic [15:0] data);
    case (address)
      ADDR_BAND: begin
        s.phi_band = data[2:0];
        s.z_band   = data[6:4];
      end
      ADDR_WINDOW: begin
        s.phi_window = data[2:0];
        s.z_window   = data[6:4];
      end
      ADDR_THRESHOLD:   s.threshold = clamp_threshold(data);
      ADDR_LANE_ENABLE: s.lane_enable = data[3:0];
      default: ;
    endcase
    return s;
  endfunction

  function automatic bit is_setting_address(logic [7:0] address);
    return address inside {ADDR_BAND, ADDR_WINDOW, ADDR_THRESHOLD, ADDR_LANE_ENABLE};
  endfunction

  function automatic bit is_counter_address(logic [7:0] address);
    return address >= ADDR_COUNTER && address < ADDR_COUNTER + 2 * COUNTERS;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("band %0d/%0d window %0d/%0d threshold %0d lanes %b",
                     s.phi_band, s.z_band, s.phi_window, s.z_window, s.threshold, s.lane_enable);
  endfunction

  // ===========================================================================
  // Ring word
  // ===========================================================================

  function automatic logic [31:0] ring_word(logic [1:0] op, logic [5:0] node, logic [7:0] address,
                                            logic [15:0] data);
    return {op, node, address, data};
  endfunction

  // Shadow registers and staging bank of the ring node
  class register_model;
    settings_t shadow;
    settings_t staging;
    bit        staging_full;

    function new();
      ring_reset();
    endfunction

    function void ring_reset();
      shadow       = default_settings();
      staging_full = 0;
    endfunction


    function void write(logic [7:0] address, logic [15:0] data);
      shadow = write_setting(shadow, address, data);
    endfunction

    function void apply();
      staging      = shadow;
      staging_full = 1;
    endfunction

    // A reload sends the staging bank as it stands, filled with defaults when empty
    function settings_t reload();
      if (!staging_full) begin
        staging      = default_settings();
        staging_full = 1;
      end
      return staging;
    endfunction
  endclass

  // ===========================================================================
  // Counters
  // ===========================================================================

  // Each count event carries the clk edge from which it is due. A snapshot taken
  // at edge E holds every event due before E - COUNT_SLACK and none due after
  // E + COUNT_SLACK.
  class counter_log;
    longint settled;
    longint due[$];

    function new();
      settled = 0;
    endfunction

    function counter_log copy();
      counter_log c = new();
      c.settled = settled;
      c.due     = due;
      return c;
    endfunction

    function void add(longint edge_due);
      due.push_back(edge_due);
    endfunction

    function void settle(longint now);
      while (due.size() > 0 && due[0] < now - 4096) begin
        void'(due.pop_front());
        settled++;
      end
    endfunction

    function longint count_until(longint edge_limit);
      longint n = settled;
      foreach (due[i])
        if (due[i] <= edge_limit)
          n++;
      return n;
    endfunction

    function longint total();
      return settled + due.size();
    endfunction
  endclass

  // ===========================================================================
  // Points
  // ===========================================================================

  typedef struct {
    logic [7:0]  event_tag;
    logic [3:0]  layer;
    logic [4:0]  eta;
    logic [4:0]  phi;
    logic [11:0] cluster;
    logic [9:0]  local_phi;
    logic [7:0]  local_z;
    logic [11:0] aux;
  } point_t;

  function automatic point_t unpack_point(logic [63:0] word);
    point_t p;
    p.event_tag = word[63:56];
    p.layer     = word[55:52];
    p.eta       = word[51:47];
    p.phi       = word[46:42];
    p.cluster   = word[41:30];
    p.local_phi = word[29:20];
    p.local_z   = word[19:12];
    p.aux       = word[11:0];
    return p;
  endfunction

  function automatic logic [63:0] pack_point(point_t p);
    return {p.event_tag, p.layer, p.eta, p.phi, p.cluster, p.local_phi, p.local_z, p.aux};
  endfunction

  localparam logic [1:0] KIND_PHI    = 2'd0;
  localparam logic [1:0] KIND_Z      = 2'd1;
  localparam logic [1:0] KIND_CORNER = 2'd2;

  typedef struct {
    bit          in_zone;
    logic [1:0]  kind;
    logic [4:0]  eta_field;
    logic [4:0]  phi_field;
    logic [13:0] key;
    logic [8:0]  bucket;
    logic [4:0]  tag;
    bit          module_bit;
    logic [2:0]  across;
    logic [5:0]  along;
  } zone_t;

  // Long division of the key by x^9 + x^4 + 1 over GF(2)
  function automatic void divide_key(input logic [13:0] key, output logic [8:0] remainder,
                                     output logic [4:0] quotient);
    logic [13:0] rest;
    rest     = key;
    quotient = 5'd0;
    for (int power = 13; power >= 9; power--) begin
      if (rest[power]) begin
        quotient[power - 9] = 1'b1;
        rest[power]         = 1'b0;
        rest[power - 5]     = rest[power - 5] ^ 1'b1;
        rest[power - 9]     = rest[power - 9] ^ 1'b1;
      end
    end
    remainder = rest[8:0];
  endfunction

  function automatic zone_t decode_zone(point_t p, settings_t s);
    zone_t z;
    bit    phi_low, phi_high, z_low, z_high, phi_edge, z_edge;
    int    phi_distance, z_distance;

    phi_low  = (p.local_phi < s.phi_band) && (p.phi > 0);
    phi_high = (int'(p.local_phi) > 1023 - int'(s.phi_band)) && (p.phi < 31);
    z_low    = (p.local_z < s.z_band) && (p.eta > 0);
    z_high   = (int'(p.local_z) > 255 - int'(s.z_band)) && (p.eta < 31);
    phi_edge = phi_low || phi_high;
    z_edge   = z_low || z_high;

    phi_distance = phi_low ? int'(p.local_phi) : 1023 - int'(p.local_phi);
    z_distance   = z_low ? int'(p.local_z) : 255 - int'(p.local_z);

    z         = '{default: '0};
    z.in_zone = phi_edge || z_edge;
    if (!z.in_zone)
      return z;

    if (phi_edge && z_edge) begin
      z.kind       = KIND_CORNER;
      z.eta_field  = z_low ? p.eta : p.eta + 5'd1;
      z.phi_field  = phi_low ? p.phi : p.phi + 5'd1;
      z.across     = phi_distance[2:0];
      z.along      = {3'd0, z_distance[2:0]};
      z.module_bit = p.eta[0] ^ p.phi[0];
    end else if (phi_edge) begin
      z.kind       = KIND_PHI;
      z.eta_field  = p.eta;
      z.phi_field  = phi_low ? p.phi : p.phi + 5'd1;
      z.across     = phi_distance[2:0];
      z.along      = p.local_z[7:2];
      z.module_bit = p.phi[0];
    end else begin
      z.kind       = KIND_Z;
      z.eta_field  = z_low ? p.eta : p.eta + 5'd1;
      z.phi_field  = p.phi;
      z.across     = z_distance[2:0];
      z.along      = p.local_phi[9:4];
      z.module_bit = p.eta[0];
    end

    z.key = {p.layer[1:0], z.kind, z.eta_field, z.phi_field};
    divide_key(z.key, z.bucket, z.tag);
    return z;
  endfunction

  // Bucket record, laid out as interface section 3.3 gives it
  typedef struct packed {
    logic        valid;
    logic [4:0]  tag;
    logic        module_bit;
    logic [11:0] cluster;
    logic [2:0]  across;
    logic [5:0]  along;
    logic [3:0]  reserved;
  } record_t;

  typedef struct {
    logic [63:0] word;
    bit          dup;
    bit          in_zone;
    bit          evicted;
    logic [8:0]  bucket;
  } point_result_t;

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  class lane_model;
    int         lane;
    settings_t  setting;
    bit         event_known;
    logic [7:0] event_tag;
    bit         bucket_valid [BUCKETS];
    record_t    way0 [BUCKETS];
    record_t    way1 [BUCKETS];
    counter_log zone_points;
    counter_log duplicates;
    counter_log evictions;

    function new(int lane_index, settings_t s);
      lane        = lane_index;
      zone_points = new();
      duplicates  = new();
      evictions   = new();
      foreach (way0[b]) begin
        way0[b] = '0;
        way1[b] = '0;
      end
      reset(s);
    endfunction

    function lane_model copy();
      lane_model c = new(lane, setting);
      c.event_known  = event_known;
      c.event_tag    = event_tag;
      c.bucket_valid = bucket_valid;
      c.way0         = way0;
      c.way1         = way1;
      c.zone_points  = zone_points.copy();
      c.duplicates   = duplicates.copy();
      c.evictions    = evictions.copy();
      return c;
    endfunction

    // Same store and setting; counters are not compared
    function bit same_state(lane_model other);
      if (setting != other.setting || event_known != other.event_known)
        return 0;
      if (event_known && event_tag != other.event_tag)
        return 0;
      for (int b = 0; b < BUCKETS; b++) begin
        if (bucket_valid[b] != other.bucket_valid[b])
          return 0;
        if (bucket_valid[b] && (way0[b] != other.way0[b] || way1[b] != other.way1[b]))
          return 0;
      end
      return 1;
    endfunction

    function void clear_buckets();
      foreach (bucket_valid[b])
        bucket_valid[b] = 0;
    endfunction

    // Core reset, followed by the reload of the applied settings
    function void reset(settings_t s);
      setting     = s;
      event_known = 0;
      event_tag   = '0;
      clear_buckets();
      zone_points = new();
      duplicates  = new();
      evictions   = new();
    endfunction

    function void change_setting(settings_t s);
      if (s.lane_enable[lane] && !setting.lane_enable[lane])
        clear_buckets();
      setting = s;
    endfunction

    function bit record_matches(record_t r, zone_t z, bit current);
      int across_limit, along_limit;
      if (!current || r.tag != z.tag || r.module_bit == z.module_bit)
        return 0;
      if (z.kind == KIND_Z) begin
        across_limit = setting.z_window;
        along_limit  = setting.phi_window;
      end else begin
        across_limit = setting.phi_window;
        along_limit  = setting.z_window;
      end
      return distance(r.across, z.across) <= across_limit && distance(r.along, z.along) <= along_limit;
    endfunction

    function point_result_t handle(logic [63:0] word, longint edge_out);
      point_result_t result;
      point_t        p;
      zone_t         z;
      record_t       fresh, old0, old1;
      bit            current0, current1;

      p              = unpack_point(word);
      result.word    = word;
      result.dup     = 0;
      result.in_zone = 0;
      result.evicted = 0;
      result.bucket  = '0;

      // Freshness
      if (!event_known || p.event_tag != event_tag)
        clear_buckets();
      event_known = 1;
      event_tag   = p.event_tag;

      if (!setting.lane_enable[lane] || int'(p.layer[3:2]) != lane)
        return result;
      z = decode_zone(p, setting);
      if (!z.in_zone)
        return result;
      result.in_zone = 1;
      result.bucket  = z.bucket;
      zone_points.add(edge_out);

      old0     = way0[z.bucket];
      old1     = way1[z.bucket];
      current0 = bucket_valid[z.bucket] && old0.valid;
      current1 = bucket_valid[z.bucket] && old1.valid;

      if (record_matches(old0, z, current0) || record_matches(old1, z, current1)) begin
        result.dup       = 1;
        p.aux            = record_matches(old0, z, current0) ? old0.cluster : old1.cluster;
        result.word      = pack_point(p);
        duplicates.add(edge_out);
        return result;
      end

      fresh            = '0;
      fresh.valid      = 1'b1;
      fresh.tag        = z.tag;
      fresh.module_bit = z.module_bit;
      fresh.cluster    = p.cluster;
      fresh.across     = z.across;
      fresh.along      = z.along;
      if (current0 && current1) begin
        result.evicted = 1;
        evictions.add(edge_out);
      end
      way1[z.bucket]         = current0 ? old0 : record_t'('0);
      way0[z.bucket]         = fresh;
      bucket_valid[z.bucket] = 1;
      return result;
    endfunction

    function void settle(longint now);
      zone_points.settle(now);
      duplicates.settle(now);
      evictions.settle(now);
    endfunction
  endclass

  // ===========================================================================
  // Candidates
  // ===========================================================================

  typedef struct {
    logic [7:0]  quality;
    logic [7:0]  mask;
    logic [11:0] cluster [8];
    logic [15:0] parameters;
  } candidate_t;

  function automatic candidate_t unpack_candidate(logic [127:0] word);
    candidate_t c;
    c.quality = word[127:120];
    c.mask    = word[119:112];
    for (int layer = 0; layer < 8; layer++)
      c.cluster[layer] = word[16 + 12 * layer +: 12];
    c.parameters = word[15:0];
    return c;
  endfunction

  function automatic logic [127:0] pack_candidate(candidate_t c);
    logic [127:0] word;
    word[127:120] = c.quality;
    word[119:112] = c.mask;
    for (int layer = 0; layer < 8; layer++)
      word[16 + 12 * layer +: 12] = c.cluster[layer];
    word[15:0] = c.parameters;
    return word;
  endfunction

  function automatic int shared_layers(candidate_t a, candidate_t b);
    int n = 0;
    for (int layer = 0; layer < 8; layer++)
      if (a.mask[layer] && b.mask[layer] && a.cluster[layer] == b.cluster[layer])
        n++;
    return n;
  endfunction

  typedef struct {
    longint     serial;
    longint     edge_in;
    longint     tower;
    bit         dropped;
    candidate_t fields;
  } resident_t;

  class window_model;
    settings_t   setting;
    resident_t   recent[$];
    bit          dropped [longint];
    longint      tower;
    longint      tower_start;
    int          tower_threshold;
    counter_log  accepted;
    counter_log  discarded;
    counter_log  violations;

    function new(settings_t s);
      reset(s);
    endfunction

    function window_model copy();
      window_model c = new(setting);
      c.recent          = recent;
      c.dropped         = dropped;
      c.tower           = tower;
      c.tower_start     = tower_start;
      c.tower_threshold = tower_threshold;
      c.accepted        = accepted.copy();
      c.discarded       = discarded.copy();
      c.violations      = violations.copy();
      return c;
    endfunction

    // Same residents, marks and tower; counters are not compared
    function bit same_state(window_model other);
      if (setting.threshold != other.setting.threshold || tower != other.tower
          || tower_start != other.tower_start || tower_threshold != other.tower_threshold)
        return 0;
      if (recent.size() != other.recent.size() || dropped.size() != other.dropped.size())
        return 0;
      foreach (recent[i])
        if (recent[i].serial != other.recent[i].serial || recent[i].dropped != other.recent[i].dropped)
          return 0;
      foreach (dropped[k])
        if (!other.dropped.exists(k) || other.dropped[k] != dropped[k])
          return 0;
      return 1;
    endfunction

    function void reset(settings_t s);
      setting         = s;
      recent          = {};
      dropped.delete();
      tower           = -1;
      tower_start     = 0;
      tower_threshold = 0;
      accepted        = new();
      discarded       = new();
      violations      = new();
    endfunction

    function void change_setting(settings_t s);
      setting = s;
    endfunction

    // A newcomer is decided against the live residents of its tower (section 4.2)
    function void handle(longint serial, longint edge_in, bit start, logic [127:0] word);
      resident_t newcomer;
      int        matching[$];
      bit        beaten;
      bit        late;

      while (recent.size() > 0 && recent[0].edge_in <= edge_in - DEPTH)
        void'(recent.pop_front());

      accepted.add(edge_in);
      if (start) begin
        tower++;
        tower_start     = edge_in;
        tower_threshold = setting.threshold;
      end

      newcomer.serial = serial;
      newcomer.edge_in  = edge_in;
      newcomer.tower    = tower;
      newcomer.dropped  = 0;
      newcomer.fields   = unpack_candidate(word);

      // Late candidates are counted, kept and never compared
      late = tower >= 0 && !start && edge_in - tower_start >= DEPTH;
      if (late)
        violations.add(edge_in);

      if (tower >= 0 && !start && !late) begin
        beaten = 0;
        foreach (recent[i]) begin
          if (recent[i].tower != tower || recent[i].dropped)
            continue;
          if (shared_layers(recent[i].fields, newcomer.fields) >= tower_threshold) begin
            matching.push_back(i);
            if (recent[i].fields.quality >= newcomer.fields.quality)
              beaten = 1;
          end
        end
        if (beaten)
          newcomer.dropped = 1;
        else
          foreach (matching[k]) begin
            recent[matching[k]].dropped = 1;
            dropped[recent[matching[k]].serial] = 1;
          end
      end

      dropped[serial] = newcomer.dropped;
      recent.push_back(newcomer);
    endfunction

    // The candidate leaves; returns its keep flag
    function bit retire(longint serial, longint edge_out);
      bit gone;
      if (!dropped.exists(serial))
        return 1;
      gone = dropped[serial];
      dropped.delete(serial);
      if (gone)
        discarded.add(edge_out);
      return !gone;
    endfunction

    function void settle(longint now);
      accepted.settle(now);
      discarded.settle(now);
      violations.settle(now);
    endfunction
  endclass

endpackage
