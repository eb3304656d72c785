// =============================================================================
// senna_spm.sv    Space-point and track duplicate removal, top level
// =============================================================================

module senna_spm #(
  parameter int          WINDOW_DEPTH = senna_pkg::WINDOW_DEPTH,
  parameter logic [5:0]  NODE_ID      = 6'd1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pt0_in_valid,
  input  logic [63:0]  pt0_in_data,
  input  logic         pt1_in_valid,
  input  logic [63:0]  pt1_in_data,
  input  logic         pt2_in_valid,
  input  logic [63:0]  pt2_in_data,
  input  logic         pt3_in_valid,
  input  logic [63:0]  pt3_in_data,

  input  logic         cand_in_valid,
  input  logic         cand_in_start,
  input  logic [127:0] cand_in_data,

  output logic         pt0_out_valid,
  output logic [63:0]  pt0_out_data,
  output logic         pt0_out_dup,
  output logic         pt1_out_valid,
  output logic [63:0]  pt1_out_data,
  output logic         pt1_out_dup,
  output logic         pt2_out_valid,
  output logic [63:0]  pt2_out_data,
  output logic         pt2_out_dup,
  output logic         pt3_out_valid,
  output logic [63:0]  pt3_out_data,
  output logic         pt3_out_dup,

  output logic         cand_out_valid,
  output logic         cand_out_start,
  output logic [127:0] cand_out_data,
  output logic         cand_out_keep,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [31:0]  ring_in_data,
  output logic [31:0]  ring_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic ring_clock;
  logic core_rst_n;
  logic ring_side_rst_n;

  // Shift mode clocks the ring node from clk, so the chains see one clock
  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (ring_clock)
  );

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Settings and counters
  // ---------------------------------------------------------------------------

  logic       core_ready;
  logic [3:0][2:0] phi_band;
  logic [3:0][2:0] z_band;
  logic [3:0][2:0] phi_window;
  logic [3:0][2:0] z_window;
  logic [3:0] threshold;
  logic [3:0] lane_enable;

  logic [3:0] zone_point;
  logic [3:0] duplicate;
  logic [3:0] eviction;
  logic       candidate;
  logic       dropped;
  logic       violation;

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk      (ring_clock),
    .ring_rst_n    (ring_side_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .zone_point    (zone_point),
    .duplicate     (duplicate),
    .eviction      (eviction),
    .candidate     (candidate),
    .dropped       (dropped),
    .violation     (violation),
    .core_ready    (core_ready),
    .phi_band      (phi_band),
    .z_band        (z_band),
    .phi_window    (phi_window),
    .z_window      (z_window),
    .threshold     (threshold),
    .lane_enable   (lane_enable)
  );

  // ---------------------------------------------------------------------------
  // Point lanes
  // ---------------------------------------------------------------------------

  logic [3:0]       point_in_valid;
  logic [3:0][63:0] point_in_data;
  logic [3:0]       point_valid;
  logic [3:0][63:0] point_data;
  logic [3:0]       point_dup;

  // No item is taken until the settings are loaded after a reset
  assign point_in_valid[0] = pt0_in_valid & core_ready;
  assign point_in_valid[1] = pt1_in_valid & core_ready;
  assign point_in_valid[2] = pt2_in_valid & core_ready;
  assign point_in_valid[3] = pt3_in_valid & core_ready;
  assign point_in_data[0]  = pt0_in_data;
  assign point_in_data[1]  = pt1_in_data;
  assign point_in_data[2]  = pt2_in_data;
  assign point_in_data[3]  = pt3_in_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    point_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .in_valid    (point_in_valid[lane]),
      .in_data     (point_in_data[lane]),
      .phi_band    (phi_band[lane]),
      .z_band      (z_band[lane]),
      .phi_window  (phi_window[lane]),
      .z_window    (z_window[lane]),
      .lane_enable (lane_enable[lane]),
      .out_valid   (point_valid[lane]),
      .out_data    (point_data[lane]),
      .out_dup     (point_dup[lane]),
      .zone_point  (zone_point[lane]),
      .duplicate   (duplicate[lane]),
      .eviction    (eviction[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Track window
  // ---------------------------------------------------------------------------

  logic         window_valid;
  logic         window_start;
  logic [127:0] window_data;
  logic         window_keep;

  track_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (cand_in_valid & core_ready),
    .in_start  (cand_in_start),
    .in_data   (cand_in_data),
    .threshold (threshold),
    .out_valid (window_valid),
    .out_start (window_start),
    .out_data  (window_data),
    .out_keep  (window_keep),
    .candidate (candidate),
    .dropped   (dropped),
    .violation (violation)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  output_stage u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .point_valid    (point_valid),
    .point_data     (point_data),
    .point_dup      (point_dup),
    .cand_valid     (window_valid),
    .cand_start     (window_start),
    .cand_data      (window_data),
    .cand_keep      (window_keep),
    .pt0_out_valid  (pt0_out_valid),
    .pt0_out_data   (pt0_out_data),
    .pt0_out_dup    (pt0_out_dup),
    .pt1_out_valid  (pt1_out_valid),
    .pt1_out_data   (pt1_out_data),
    .pt1_out_dup    (pt1_out_dup),
    .pt2_out_valid  (pt2_out_valid),
    .pt2_out_data   (pt2_out_data),
    .pt2_out_dup    (pt2_out_dup),
    .pt3_out_valid  (pt3_out_valid),
    .pt3_out_data   (pt3_out_data),
    .pt3_out_dup    (pt3_out_dup),
    .cand_out_valid (cand_out_valid),
    .cand_out_start (cand_out_start),
    .cand_out_data  (cand_out_data),
    .cand_out_keep  (cand_out_keep)
  );

  // Scan chains are stitched in the layout; the RTL drives their outputs low
  assign scan_out = '0;

endmodule
