// =============================================================================
// track_window.sv    Track candidate window with duplicate removal
// =============================================================================

module track_window #(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,
  input  logic [3:0]   threshold,

  output logic         out_valid,
  output logic         out_start,
  output logic [127:0] out_data,
  output logic         out_keep,

  output logic         candidate,
  output logic         dropped,
  output logic         violation
);

  import senna_pkg::CD_QUALITY_LSB;
  import senna_pkg::CD_MASK_LSB;
  import senna_pkg::CD_CLUSTER_LSB;
  import senna_pkg::DEFAULT_THRESHOLD;

  localparam int AGE_BITS         = $clog2(DEPTH + 1);
  localparam int INPUT_GROUPS     = 8;
  localparam int INPUT_GROUP_BITS = 128 / INPUT_GROUPS;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         input_valid;
  logic         input_start;
  logic [127:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_start <= in_valid & in_start;
    end
  end

  // The candidate valid comes late from the farther source, so each gate
  // clocks only a group of the data flops near its pins. A gate that feeds a
  // subtree of buffers sees the clock that much earlier than its flops.
  for (genvar group = 0; group < INPUT_GROUPS; group++) begin : g_input
    logic input_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_data[INPUT_GROUP_BITS*group +: INPUT_GROUP_BITS] <= in_data[INPUT_GROUP_BITS*group +: INPUT_GROUP_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Tower state
  // ---------------------------------------------------------------------------

  logic                tower_open;
  logic [AGE_BITS-1:0] tower_age;
  logic [8:0]          threshold_select;
  logic [8:0]          tower_select;
  logic                input_member;
  logic                input_active;
  logic                input_late;

  // Age is the distance in cycles from the start, held once it reaches DEPTH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tower_open <= 1'b0;
      tower_age  <= '0;
    end else if (input_start) begin
      tower_open <= 1'b1;
      tower_age  <= AGE_BITS'(1);
    end else if (tower_age != AGE_BITS'(DEPTH)) begin
      tower_age  <= tower_age + AGE_BITS'(1);
    end
  end

  // The tower's threshold, decoded to one bit for each value from 0 to 8 so
  // that the comparators select a level of their shared count. No bit is set
  // above 8, which no count reaches.
  assign threshold_select = (threshold <= 4'd8) ? 9'(1) << threshold : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tower_select <= 9'(1) << DEFAULT_THRESHOLD;
    end else if (input_start) begin
      tower_select <= threshold_select;
    end
  end

  // Tower membership. A late candidate is counted but never compared, so a
  // source that overruns its tower changes no decision of that tower.
  assign input_member = input_start | (input_valid & tower_open);
  assign input_late   = input_valid & ~input_start & tower_open & (tower_age == AGE_BITS'(DEPTH));
  assign input_active = input_valid & ~input_start & tower_open & ~input_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 1'b0;
      violation <= 1'b0;
    end else begin
      candidate <= input_valid;
      violation <= input_late;
    end
  end

  // ---------------------------------------------------------------------------
  // Transport register
  // ---------------------------------------------------------------------------

  // This stage only carries the newcomer from the west edge to the comparators
  logic         compare_valid;
  logic         compare_start;
  logic         compare_member;
  logic         compare_active;
  logic [127:0] compare_data;
  logic         compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      compare_start  <= 1'b0;
      compare_member <= 1'b0;
      compare_active <= 1'b0;
    end else begin
      compare_valid  <= input_valid;
      compare_start  <= input_start;
      compare_member <= input_member;
      compare_active <= input_active;
    end
  end

  clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_data <= input_data;
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]         write_slot;
  logic [DEPTH-1:0]         leaving_slot;
  logic [DEPTH-1:0][127:0]  slot_data;
  logic [DEPTH-1:0]         slot_valid;
  logic [DEPTH-1:0]         slot_start;
  logic [DEPTH-1:0]         slot_member;
  logic [DEPTH-1:0]         slot_dropped;

  logic                     decide_valid;
  logic                     decide_start;
  logic                     decide_member;
  logic [127:0]             decide_data;

  logic [DEPTH-1:0]         slot_active;
  logic [DEPTH-1:0]         slot_match;
  logic [DEPTH-1:0]         slot_wins;
  logic                     bypass_active;
  logic                     bypass_match;
  logic                     bypass_wins;

  // The slot after the write slot holds the arrival DEPTH cycles back
  assign leaving_slot = {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};

  // Slot residents
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_compare
    window_compare u_compare (
      .new_mask          (compare_data[CD_MASK_LSB +: 8]),
      .new_clusters      (compare_data[CD_CLUSTER_LSB +: 96]),
      .new_quality       (compare_data[CD_QUALITY_LSB +: 8]),
      .resident_mask     (slot_data[slot][CD_MASK_LSB +: 8]),
      .resident_clusters (slot_data[slot][CD_CLUSTER_LSB +: 96]),
      .resident_quality  (slot_data[slot][CD_QUALITY_LSB +: 8]),
      .threshold_select  (tower_select),
      .match             (slot_match[slot]),
      .resident_wins     (slot_wins[slot])
    );
  end

  // Arrival just ahead, not yet in its slot
  window_compare u_bypass (
    .new_mask          (compare_data[CD_MASK_LSB +: 8]),
    .new_clusters      (compare_data[CD_CLUSTER_LSB +: 96]),
    .new_quality       (compare_data[CD_QUALITY_LSB +: 8]),
    .resident_mask     (decide_data[CD_MASK_LSB +: 8]),
    .resident_clusters (decide_data[CD_CLUSTER_LSB +: 96]),
    .resident_quality  (decide_data[CD_QUALITY_LSB +: 8]),
    .threshold_select  (tower_select),
    .match             (bypass_match),
    .resident_wins     (bypass_wins)
  );

  // A start ahead has not yet cleared the member flags, so only the bypass counts
  assign slot_active   = {DEPTH{compare_active & ~decide_start}} & slot_member & ~leaving_slot & ~write_slot;
  assign bypass_active = compare_active & decide_valid;

  // ---------------------------------------------------------------------------
  // Decide
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] decide_match;
  logic [DEPTH-1:0] decide_wins;
  logic             decide_ahead_match;
  logic             decide_ahead_wins;
  logic             decide_clk;
  logic [DEPTH-1:0] ahead_slot;
  logic             ahead_dropped;
  logic             newcomer_dropped;
  logic [DEPTH-1:0] resident_killed;
  logic             ahead_killed;

  // The bypass result stays a separate bit, which keeps its fanout off the compare path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid       <= 1'b0;
      decide_start       <= 1'b0;
      decide_member      <= 1'b0;
      decide_match       <= '0;
      decide_ahead_match <= 1'b0;
    end else begin
      decide_valid       <= compare_valid;
      decide_start       <= compare_start;
      decide_member      <= compare_member;
      decide_match       <= slot_active & slot_match;
      decide_ahead_match <= bypass_active & bypass_match;
    end
  end

  clock_gate u_gate_decide (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_data       <= compare_data;
    decide_wins       <= slot_wins;
    decide_ahead_wins <= bypass_wins;
  end

  // Slot written at the last edge, and a copy of its drop mark
  assign ahead_slot = {write_slot[0], write_slot[DEPTH-1:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_dropped <= 1'b0;
    end else begin
      ahead_dropped <= newcomer_dropped;
    end
  end

  // Drop rule
  assign newcomer_dropped = |(decide_match & decide_wins & ~slot_dropped) | (decide_ahead_match & decide_ahead_wins & ~ahead_dropped);
  assign resident_killed  = decide_match & ~decide_wins & {DEPTH{~newcomer_dropped}};
  assign ahead_killed     = decide_ahead_match & ~decide_ahead_wins & ~newcomer_dropped;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
    end else begin
      write_slot <= leaving_slot;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored_data;
    logic         stored_start;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (write_slot[slot] & decide_valid),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_data  <= decide_data;
      stored_start <= decide_start;
    end

    assign slot_data[slot]  = stored_data;
    assign slot_start[slot] = stored_start;

    // Flags outside the slot gate, so a kill reaches every resident
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot]   <= 1'b0;
        slot_member[slot]  <= 1'b0;
        slot_dropped[slot] <= 1'b0;
      end else if (write_slot[slot]) begin
        slot_valid[slot]   <= decide_valid;
        slot_member[slot]  <= decide_member;
        slot_dropped[slot] <= newcomer_dropped;
      end else begin
        slot_member[slot]  <= slot_member[slot] & ~decide_start;
        slot_dropped[slot] <= slot_dropped[slot] | resident_killed[slot] | (ahead_slot[slot] & ahead_killed);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exit
  // ---------------------------------------------------------------------------

  logic         exit_valid;
  logic         exit_start;
  logic         exit_dropped;
  logic [127:0] exit_data;
  logic         output_clk;

  // One-hot read of the slot about to be rewritten
  always_comb begin
    exit_valid   = 1'b0;
    exit_start   = 1'b0;
    exit_dropped = 1'b0;
    exit_data    = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      exit_valid   = exit_valid | (write_slot[slot] & slot_valid[slot]);
      exit_start   = exit_start | (write_slot[slot] & slot_start[slot]);
      exit_dropped = exit_dropped | (write_slot[slot] & slot_dropped[slot]);
      exit_data    = exit_data | ({128{write_slot[slot]}} & slot_data[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_keep  <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      out_valid <= exit_valid;
      out_start <= exit_valid & exit_start;
      out_keep  <= exit_valid & ~exit_dropped;
      dropped   <= exit_valid & exit_dropped;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (exit_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= exit_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checked out of reset only, because the flags start unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      write_slot_one_hot : assert (write_slot != '0 && (write_slot & (write_slot - DEPTH'(1))) == '0);
      member_is_valid : assert ((slot_member & ~slot_valid) == '0);
      no_match_on_write_slot : assert ((decide_match & write_slot) == '0);
      bypass_same_tower : assert (!(bypass_active && !decide_member));
      ahead_mark_copy : assert (ahead_dropped == |(ahead_slot & slot_dropped));
    end
  end

endmodule
