// =============================================================================
// core_settings.sv    Transfer responder and working settings
// =============================================================================

module core_settings
  import senna_pkg::DEFAULT_PHI_BAND;
  import senna_pkg::DEFAULT_Z_BAND;
  import senna_pkg::DEFAULT_PHI_WINDOW;
  import senna_pkg::DEFAULT_Z_WINDOW;
  import senna_pkg::DEFAULT_THRESHOLD;
  import senna_pkg::DEFAULT_LANE_ENABLE;
#(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       apply_request,
  input  logic       snapshot_request,
  input  logic [2:0] staging_phi_band,
  input  logic [2:0] staging_z_band,
  input  logic [2:0] staging_phi_window,
  input  logic [2:0] staging_z_window,
  input  logic [3:0] staging_threshold,
  input  logic [3:0] staging_lane_enable,

  output logic       apply_ack,
  output logic       snapshot_ack,
  output logic       snapshot_load,
  output logic       core_ready,

  output logic [LANES-1:0][2:0] phi_band,
  output logic [LANES-1:0][2:0] z_band,
  output logic [LANES-1:0][2:0] phi_window,
  output logic [LANES-1:0][2:0] z_window,
  output logic [3:0] threshold,
  output logic [3:0] lane_enable
);

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic apply_seen;
  logic snapshot_seen;
  logic apply_copy;
  logic snapshot_copy;

  sync_2ff u_apply_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apply_request),
    .q     (apply_seen)
  );

  sync_2ff u_snapshot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_seen)
  );

  assign apply_copy    = apply_seen & ~apply_ack;
  assign snapshot_copy = snapshot_seen & ~snapshot_ack;

  // The first copy after a reset also refills the snapshot bank. The counters
  // are still zero then, which clears the bank without a reset that could
  // change it under a ring read.
  assign snapshot_load = snapshot_copy | (apply_copy & ~core_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_ack    <= 1'b0;
      snapshot_ack <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      apply_ack    <= apply_seen;
      snapshot_ack <= snapshot_seen;
      core_ready   <= core_ready | apply_copy;
    end
  end

  // ---------------------------------------------------------------------------
  // Working settings
  // ---------------------------------------------------------------------------

  // Each lane has its own copy of the bands and windows, placed beside its
  // decode. The copies load on the same edge as one register would, so every
  // lane takes a new setting in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_band    <= {LANES{DEFAULT_PHI_BAND}};
      z_band      <= {LANES{DEFAULT_Z_BAND}};
      phi_window  <= {LANES{DEFAULT_PHI_WINDOW}};
      z_window    <= {LANES{DEFAULT_Z_WINDOW}};
      threshold   <= DEFAULT_THRESHOLD;
      lane_enable <= DEFAULT_LANE_ENABLE;
    end else if (apply_copy) begin
      phi_band    <= {LANES{staging_phi_band}};
      z_band      <= {LANES{staging_z_band}};
      phi_window  <= {LANES{staging_phi_window}};
      z_window    <= {LANES{staging_z_window}};
      threshold   <= staging_threshold;
      lane_enable <= staging_lane_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checked out of reset only, because the copies start unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int lane = 1; lane < LANES; lane++) begin
        lane_copies_agree : assert ({phi_band[lane], z_band[lane], phi_window[lane], z_window[lane]} == {phi_band[0], z_band[0], phi_window[0], z_window[0]});
      end
    end
  end

endmodule
