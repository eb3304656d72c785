// =============================================================================
// event_counters.sv    Event counters and their snapshot bank
// =============================================================================

module event_counters
  import senna_pkg::COUNTERS;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [3:0]                zone_point,
  input  logic [3:0]                duplicate,
  input  logic [3:0]                eviction,
  input  logic                      candidate,
  input  logic                      dropped,
  input  logic                      violation,

  input  logic                      snapshot_load,
  output logic [COUNTERS-1:0][31:0] snapshot
);

  localparam int BANKS = COUNTERS / 3;

  // ---------------------------------------------------------------------------
  // Count pulses
  // ---------------------------------------------------------------------------

  // Registered at the counters, because the lanes lie far across the block
  logic [COUNTERS-1:0] increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        increment[3 * lane]     <= zone_point[lane];
        increment[3 * lane + 1] <= duplicate[lane];
        increment[3 * lane + 2] <= eviction[lane];
      end
      increment[12] <= candidate;
      increment[13] <= dropped;
      increment[14] <= violation;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter banks
  // ---------------------------------------------------------------------------

  // One bank for each lane and one for the window
  logic [COUNTERS-1:0][31:0] count;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic             bank_clk;
    logic [2:0]       bank_increment;
    logic [2:0][31:0] bank_count;

    assign bank_increment = increment[3 * bank +: 3];

    // The gate also opens in reset, so that a model with an edge-triggered
    // reset clears the bank even when the reset is low from the start
    clock_gate u_gate (
      .clk         (clk),
      .enable      (|bank_increment || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_count <= '0;
      end else begin
        for (int k = 0; k < 3; k++) begin
          bank_count[k] <= bank_count[k] + 32'(bank_increment[k]);
        end
      end
    end

    assign count[3 * bank +: 3] = bank_count;
  end

  // ---------------------------------------------------------------------------
  // Snapshot bank
  // ---------------------------------------------------------------------------

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
