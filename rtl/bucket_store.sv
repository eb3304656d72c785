// =============================================================================
// bucket_store.sv    Two-way bucket store with valid flags and forwarding
// =============================================================================

module bucket_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stage P1
  input  logic        clear,
  input  logic        lookup,
  input  logic [8:0]  lookup_bucket,

  // Stage P3
  input  logic        duplicate,
  input  logic [31:0] new_record,
  output logic        compare_lookup,
  output logic        forward_lookup,
  output logic        seen_flag,
  output logic [31:0] seen_way0,
  output logic [31:0] seen_way1
);

  import senna_pkg::REC_VALID;

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = 32;

  logic [511:0] flags;

  logic         p1_lookup;
  logic         p1_clear;
  logic         p1_read;
  logic [8:0]   p1_bucket;
  logic         p1_flag;

  logic         p2_lookup;
  logic         p2_clear;
  logic [8:0]   p2_bucket;
  logic         p2_flag;
  logic         p2_from_newer;
  logic         p2_from_older;
  logic [31:0]  p2_way0;
  logic [31:0]  p2_way1;

  logic         w1_lookup;
  logic [8:0]   w1_bucket;
  logic [31:0]  w1_way0;
  logic [31:0]  w1_way1;

  logic [31:0]  w2_way0;
  logic [31:0]  w2_way1;

  logic         write_enable;
  logic [31:0]  moved_record;

  // ---------------------------------------------------------------------------
  // P1: flag read and SRAM read address
  // ---------------------------------------------------------------------------

  logic read_enable;
  logic flag_read;

  // The row written at this edge is not read, and the point takes the writer's
  // bucket from the forwarding registers instead.
  assign read_enable = lookup && !(p2_lookup && (p2_bucket == lookup_bucket));

  // A clearing slot sees the array as it stands after the clear
  assign flag_read = !clear && flags[lookup_bucket];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_lookup <= 1'b0;
      p1_clear  <= 1'b0;
      p1_read   <= 1'b0;
    end else begin
      p1_lookup <= lookup;
      p1_clear  <= clear;
      p1_read   <= read_enable;
    end
  end

  logic p1_clk;

  clock_gate u_gate_p1 (.clk(clk), .enable(lookup), .test_enable(scan_en), .gated_clk(p1_clk));

  always_ff @(posedge p1_clk) begin
    p1_bucket <= lookup_bucket;
    p1_flag   <= flag_read;
  end

  // ---------------------------------------------------------------------------
  // P2: SRAM read and forwarding select
  // ---------------------------------------------------------------------------

  // The point in P3 leaves next as W1 and the current W1 becomes W2. A clear
  // in any slot after the source, up to this point, blocks the source.
  logic from_newer;
  logic from_older;

  assign from_newer = p2_lookup && (p2_bucket == p1_bucket) && !p1_clear;
  assign from_older = !from_newer && w1_lookup && (w1_bucket == p1_bucket) && !p1_clear && !p2_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_lookup <= 1'b0;
      p2_clear  <= 1'b0;
    end else begin
      p2_lookup <= p1_lookup;
      p2_clear  <= p1_clear;
    end
  end

  logic p2_clk;

  clock_gate u_gate_p2 (.clk(clk), .enable(p1_lookup), .test_enable(scan_en), .gated_clk(p2_clk));

  always_ff @(posedge p2_clk) begin
    p2_bucket     <= p1_bucket;
    p2_flag       <= p1_flag;
    p2_from_newer <= from_newer;
    p2_from_older <= from_older;
  end

  // Read data is valid only after the falling edge, so it is registered as it
  // leaves the macros, with no logic in front.
  logic        read_clk;
  logic [31:0] way0_read;
  logic [31:0] way1_read;

  clock_gate u_gate_read (.clk(clk), .enable(p1_read), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    p2_way0 <= way0_read;
    p2_way1 <= way1_read;
  end

  // ---------------------------------------------------------------------------
  // P3: bucket as seen, write of a miss
  // ---------------------------------------------------------------------------

  assign compare_lookup = p2_lookup;

  // A point ahead in the bucket either matched a current way or wrote one, so
  // a forwarded bucket is always valid.
  assign seen_flag = p2_from_newer || p2_from_older || p2_flag;

  always_comb begin
    if (p2_from_newer) begin
      seen_way0 = w1_way0;
      seen_way1 = w1_way1;
    end else if (p2_from_older) begin
      seen_way0 = w2_way0;
      seen_way1 = w2_way1;
    end else begin
      seen_way0 = p2_way0;
      seen_way1 = p2_way1;
    end
  end

  // Way 0 moves to way 1 when current, else way 1 is emptied
  assign moved_record = (seen_flag && seen_way0[REC_VALID]) ? seen_way0 : 32'd0;

  // A clear one slot behind drops the write. A clear at the write's own edge
  // wins in the flag array, so the record lands in an invalid bucket.
  assign write_enable = p2_lookup && !duplicate && !p1_clear;

  // ---------------------------------------------------------------------------
  // Forwarding registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_lookup <= 1'b0;
    end else begin
      w1_lookup <= p2_lookup;
    end
  end

  assign forward_lookup = w1_lookup;

  logic w1_clk;
  logic w2_clk;

  clock_gate u_gate_w1 (.clk(clk), .enable(p2_lookup), .test_enable(scan_en), .gated_clk(w1_clk));

  // Bucket after the point
  always_ff @(posedge w1_clk) begin
    w1_bucket <= p2_bucket;
    w1_way0   <= duplicate ? seen_way0 : new_record;
    w1_way1   <= duplicate ? seen_way1 : moved_record;
  end

  clock_gate u_gate_w2 (.clk(clk), .enable(w1_lookup), .test_enable(scan_en), .gated_clk(w2_clk));

  always_ff @(posedge w2_clk) begin
    w2_way0 <= w1_way0;
    w2_way1 <= w1_way1;
  end

  // ---------------------------------------------------------------------------
  // Bucket valid flags
  // ---------------------------------------------------------------------------

  logic [GROUP_SIZE-1:0] set_line;

  always_comb begin
    set_line = '0;
    set_line[p2_bucket[4:0]] = 1'b1;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_flag_group
    logic                  group_set;
    logic                  group_clk;
    logic [GROUP_SIZE-1:0] group_flags;

    assign group_set = write_enable && (p2_bucket[8:5] == 4'(group));

    // The gate also opens in reset, so that a model with an edge-triggered
    // reset clears the group even when the reset is low from the start
    clock_gate u_gate (.clk(clk), .enable(clear || group_set || !rst_n), .test_enable(scan_en), .gated_clk(group_clk));

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_flags <= '0;
      end else if (clear) begin
        group_flags <= '0;
      end else begin
        group_flags <= group_flags | set_line;
      end
    end

    assign flags[group*GROUP_SIZE +: GROUP_SIZE] = group_flags;
  end

  // ---------------------------------------------------------------------------
  // Ways
  // ---------------------------------------------------------------------------

  sram_512x32 u_way0 (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (p2_bucket),
    .wr_data (new_record),
    .rd_en   (read_enable),
    .rd_addr (lookup_bucket),
    .rd_data (way0_read)
  );

  sram_512x32 u_way1 (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (p2_bucket),
    .wr_data (moved_record),
    .rd_en   (read_enable),
    .rd_addr (lookup_bucket),
    .rd_data (way1_read)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A point whose read was skipped must find its bucket forwarded or cleared
  skipped_read_covered : assert property (@(posedge clk) disable iff (!rst_n)
    !(p1_lookup && !p1_read) || from_newer || from_older || !p1_flag);

  // Way 0 of a valid bucket always holds a record
  valid_bucket_filled : assert property (@(posedge clk) disable iff (!rst_n)
    !(p2_lookup && seen_flag) || seen_way0[REC_VALID]);

endmodule
