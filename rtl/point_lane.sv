// =============================================================================
// point_lane.sv    Space-point duplicate removal lane
// =============================================================================

module point_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  input  logic [2:0]  phi_band,
  input  logic [2:0]  z_band,
  input  logic [2:0]  phi_window,
  input  logic [2:0]  z_window,
  input  logic        lane_enable,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_dup,

  output logic        zone_point,
  output logic        duplicate,
  output logic        eviction
);

  import senna_pkg::PT_EVENT_LSB;
  import senna_pkg::PT_LAYER_LSB;
  import senna_pkg::PT_ETA_LSB;
  import senna_pkg::PT_PHI_LSB;
  import senna_pkg::PT_CLUSTER_LSB;
  import senna_pkg::PT_LPHI_LSB;
  import senna_pkg::PT_LZ_LSB;
  import senna_pkg::PT_AUX_LSB;
  import senna_pkg::REC_CLUSTER_LSB;
  import senna_pkg::KIND_Z;
  import senna_pkg::DEFAULT_LANE_ENABLE;

  // ---------------------------------------------------------------------------
  // P0: input register
  // ---------------------------------------------------------------------------

  logic        p0_valid;
  logic [63:0] p0_data;
  logic        input_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= in_valid;
    end
  end

  clock_gate u_gate_input (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(input_clk));

  always_ff @(posedge input_clk) begin
    p0_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // P1: zone decode, bucket and clear
  // ---------------------------------------------------------------------------

  logic        zone;
  logic [1:0]  kind;
  logic [13:0] key;
  logic        module_bit;
  logic [2:0]  across;
  logic [5:0]  along;
  logic [8:0]  bucket;
  logic [4:0]  tag;

  zone_decode #(
    .LANE (LANE)
  ) u_decode (
    .valid       (p0_valid),
    .lane_enable (lane_enable),
    .layer       (p0_data[PT_LAYER_LSB +: 4]),
    .eta         (p0_data[PT_ETA_LSB +: 5]),
    .phi         (p0_data[PT_PHI_LSB +: 5]),
    .local_phi   (p0_data[PT_LPHI_LSB +: 10]),
    .local_z     (p0_data[PT_LZ_LSB +: 8]),
    .phi_band    (phi_band),
    .z_band      (z_band),
    .zone        (zone),
    .kind        (kind),
    .key         (key),
    .module_bit  (module_bit),
    .across      (across),
    .along       (along)
  );

  bucket_hash u_hash (
    .key    (key),
    .bucket (bucket),
    .tag    (tag)
  );

  // Windows by edge kind
  logic [2:0] across_window;
  logic [2:0] along_window;

  assign across_window = (kind == KIND_Z) ? z_window : phi_window;
  assign along_window  = (kind == KIND_Z) ? phi_window : z_window;

  // Event and enable history
  logic [7:0] held_event;
  logic       enable_before;
  logic       new_event;
  logic       enable_rose;
  logic       clear;

  assign new_event   = p0_valid && (p0_data[PT_EVENT_LSB +: 8] != held_event);
  assign enable_rose = lane_enable && !enable_before;
  assign clear       = new_event || enable_rose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_event    <= 8'd0;
      enable_before <= DEFAULT_LANE_ENABLE[LANE];
    end else begin
      enable_before <= lane_enable;
      if (p0_valid) begin
        held_event <= p0_data[PT_EVENT_LSB +: 8];
      end
    end
  end

  // P1 registers
  logic        p1_valid;
  logic [63:0] p1_data;
  logic [2:0]  p1_tag_low;
  logic        p1_module;
  logic [2:0]  p1_across;
  logic [5:0]  p1_along;
  logic [2:0]  p1_across_window;
  logic [2:0]  p1_along_window;
  logic        p1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  clock_gate u_gate_p1 (.clk(clk), .enable(p0_valid), .test_enable(scan_en), .gated_clk(p1_clk));

  always_ff @(posedge p1_clk) begin
    p1_data          <= p0_data;
    p1_tag_low       <= tag[2:0];
    p1_module        <= module_bit;
    p1_across        <= across;
    p1_along         <= along;
    p1_across_window <= across_window;
    p1_along_window  <= along_window;
  end

  // ---------------------------------------------------------------------------
  // P2: SRAM read, window bounds
  // ---------------------------------------------------------------------------

  // The offset test becomes two bounds on the stored offsets, formed here so
  // that P3 compares without subtracting. Bounds saturate at the field ends.
  logic [3:0] across_sum;
  logic [6:0] along_sum;
  logic [2:0] across_low;
  logic [2:0] across_high;
  logic [5:0] along_low;
  logic [5:0] along_high;

  assign across_sum  = {1'b0, p1_across} + {1'b0, p1_across_window};
  assign along_sum   = {1'b0, p1_along} + {4'd0, p1_along_window};
  assign across_low  = (p1_across > p1_across_window) ? p1_across - p1_across_window : 3'd0;
  assign across_high = across_sum[3] ? 3'd7 : across_sum[2:0];
  assign along_low   = (p1_along > 6'(p1_along_window)) ? p1_along - 6'(p1_along_window) : 6'd0;
  assign along_high  = along_sum[6] ? 6'd63 : along_sum[5:0];

  // P2 registers
  logic        p2_valid;
  logic [63:0] p2_data;
  logic [2:0]  p2_tag_low;
  logic        p2_module;
  logic [2:0]  p2_across;
  logic [5:0]  p2_along;
  logic [2:0]  p2_across_low;
  logic [2:0]  p2_across_high;
  logic [5:0]  p2_along_low;
  logic [5:0]  p2_along_high;
  logic        p2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  clock_gate u_gate_p2 (.clk(clk), .enable(p1_valid), .test_enable(scan_en), .gated_clk(p2_clk));

  always_ff @(posedge p2_clk) begin
    p2_data        <= p1_data;
    p2_tag_low     <= p1_tag_low;
    p2_module      <= p1_module;
    p2_across      <= p1_across;
    p2_along       <= p1_along;
    p2_across_low  <= across_low;
    p2_across_high <= across_high;
    p2_along_low   <= along_low;
    p2_along_high  <= along_high;
  end

  // ---------------------------------------------------------------------------
  // Bucket store
  // ---------------------------------------------------------------------------

  logic        compare_lookup;
  logic        forward_lookup;
  logic        seen_flag;
  logic [31:0] seen_way0;
  logic [31:0] seen_way1;
  logic        way_match;
  logic [31:0] new_record;
  logic [4:0]  p2_tag;

  // The top tag bits are the layer bits, which travel in the word
  assign p2_tag = {p2_data[PT_LAYER_LSB +: 2], p2_tag_low};

  assign new_record = {1'b1, p2_tag, p2_module, p2_data[PT_CLUSTER_LSB +: 12], p2_across, p2_along, 4'd0};

  bucket_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .lookup         (zone),
    .lookup_bucket  (bucket),
    .duplicate      (way_match),
    .new_record     (new_record),
    .compare_lookup (compare_lookup),
    .forward_lookup (forward_lookup),
    .seen_flag      (seen_flag),
    .seen_way0      (seen_way0),
    .seen_way1      (seen_way1)
  );

  // ---------------------------------------------------------------------------
  // P3: way compare
  // ---------------------------------------------------------------------------

  logic        current0;
  logic        current1;
  logic        match0;
  logic        match1;
  logic [11:0] mate;

  duplicate_compare u_compare0 (
    .flag          (seen_flag),
    .stored        (seen_way0),
    .tag           (p2_tag),
    .module_bit    (p2_module),
    .across_low    (p2_across_low),
    .across_high   (p2_across_high),
    .along_low     (p2_along_low),
    .along_high    (p2_along_high),
    .current       (current0),
    .match         (match0)
  );

  duplicate_compare u_compare1 (
    .flag          (seen_flag),
    .stored        (seen_way1),
    .tag           (p2_tag),
    .module_bit    (p2_module),
    .across_low    (p2_across_low),
    .across_high   (p2_across_high),
    .along_low     (p2_along_low),
    .along_high    (p2_along_high),
    .current       (current1),
    .match         (match1)
  );

  // Way 0 first
  assign way_match = match0 || match1;
  assign mate      = match0 ? seen_way0[REC_CLUSTER_LSB +: 12] : seen_way1[REC_CLUSTER_LSB +: 12];

  // P3 registers, with the zone bit held in the store as W1 valid
  logic        p3_valid;
  logic        p3_duplicate;
  logic        p3_eviction;
  logic [63:0] p3_data;
  logic [11:0] p3_mate;
  logic        p3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid     <= 1'b0;
      p3_duplicate <= 1'b0;
      p3_eviction  <= 1'b0;
    end else begin
      p3_valid     <= p2_valid;
      p3_duplicate <= compare_lookup && way_match;
      p3_eviction  <= compare_lookup && !way_match && current0 && current1;
    end
  end

  clock_gate u_gate_p3 (.clk(clk), .enable(p2_valid), .test_enable(scan_en), .gated_clk(p3_clk));

  always_ff @(posedge p3_clk) begin
    p3_data <= p2_data;
    p3_mate <= mate;
  end

  // ---------------------------------------------------------------------------
  // P4: output formatting
  // ---------------------------------------------------------------------------

  logic        p4_valid;
  logic        p4_zone;
  logic        p4_duplicate;
  logic        p4_eviction;
  logic [63:0] p4_data;
  logic        p4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid     <= 1'b0;
      p4_zone      <= 1'b0;
      p4_duplicate <= 1'b0;
      p4_eviction  <= 1'b0;
    end else begin
      p4_valid     <= p3_valid;
      p4_zone      <= forward_lookup;
      p4_duplicate <= p3_duplicate;
      p4_eviction  <= p3_eviction;
    end
  end

  clock_gate u_gate_p4 (.clk(clk), .enable(p3_valid), .test_enable(scan_en), .gated_clk(p4_clk));

  // Mate's cluster ID into aux
  always_ff @(posedge p4_clk) begin
    p4_data <= p3_data;
    if (p3_duplicate) begin
      p4_data[PT_AUX_LSB +: 12] <= p3_mate;
    end
  end

  // ---------------------------------------------------------------------------
  // P5: output register
  // ---------------------------------------------------------------------------

  logic        p5_valid;
  logic        p5_zone;
  logic        p5_duplicate;
  logic        p5_eviction;
  logic [63:0] p5_data;
  logic        p5_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid     <= 1'b0;
      p5_zone      <= 1'b0;
      p5_duplicate <= 1'b0;
      p5_eviction  <= 1'b0;
    end else begin
      p5_valid     <= p4_valid;
      p5_zone      <= p4_zone;
      p5_duplicate <= p4_duplicate;
      p5_eviction  <= p4_eviction;
    end
  end

  clock_gate u_gate_output (.clk(clk), .enable(p4_valid), .test_enable(scan_en), .gated_clk(p5_clk));

  always_ff @(posedge p5_clk) begin
    p5_data <= p4_data;
  end

  assign out_valid  = p5_valid;
  assign out_data   = p5_data;
  assign out_dup    = p5_duplicate;
  assign zone_point = p5_zone;
  assign duplicate  = p5_duplicate;
  assign eviction   = p5_eviction;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The hash quotient starts with the layer bits, which p2_tag relies on
  tag_holds_layer : assert property (@(posedge clk) disable iff (!rst_n)
    !p0_valid || (tag[4:3] == p0_data[PT_LAYER_LSB +: 2]));

  counts_consistent : assert property (@(posedge clk) disable iff (!rst_n)
    !(duplicate || eviction) || (zone_point && out_valid && !(duplicate && eviction)));

endmodule
