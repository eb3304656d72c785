// =============================================================================
// output_stage.sv    Output registers of the point and candidate streams
// =============================================================================

module output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       point_valid,
  input  logic [3:0][63:0] point_data,
  input  logic [3:0]       point_dup,
  input  logic             cand_valid,
  input  logic             cand_start,
  input  logic [127:0]     cand_data,
  input  logic             cand_keep,

  output logic             pt0_out_valid,
  output logic [63:0]      pt0_out_data,
  output logic             pt0_out_dup,
  output logic             pt1_out_valid,
  output logic [63:0]      pt1_out_data,
  output logic             pt1_out_dup,
  output logic             pt2_out_valid,
  output logic [63:0]      pt2_out_data,
  output logic             pt2_out_dup,
  output logic             pt3_out_valid,
  output logic [63:0]      pt3_out_data,
  output logic             pt3_out_dup,

  output logic             cand_out_valid,
  output logic             cand_out_start,
  output logic [127:0]     cand_out_data,
  output logic             cand_out_keep
);

  // ---------------------------------------------------------------------------
  // Valids and flags
  // ---------------------------------------------------------------------------

  // Flags are cleared in empty cycles
  logic [3:0] valid_out;
  logic [3:0] dup_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out      <= '0;
      dup_out        <= '0;
      cand_out_valid <= 1'b0;
      cand_out_start <= 1'b0;
      cand_out_keep  <= 1'b0;
    end else begin
      valid_out      <= point_valid;
      dup_out        <= point_valid & point_dup;
      cand_out_valid <= cand_valid;
      cand_out_start <= cand_valid & cand_start;
      cand_out_keep  <= cand_valid & cand_keep;
    end
  end

  // ---------------------------------------------------------------------------
  // Point data
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] data_out;

  for (genvar lane = 0; lane < 4; lane++) begin : g_point
    logic point_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (point_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
      data_out[lane] <= point_data[lane];
    end
  end

  assign pt0_out_valid = valid_out[0];
  assign pt1_out_valid = valid_out[1];
  assign pt2_out_valid = valid_out[2];
  assign pt3_out_valid = valid_out[3];
  assign pt0_out_dup   = dup_out[0];
  assign pt1_out_dup   = dup_out[1];
  assign pt2_out_dup   = dup_out[2];
  assign pt3_out_dup   = dup_out[3];
  assign pt0_out_data  = data_out[0];
  assign pt1_out_data  = data_out[1];
  assign pt2_out_data  = data_out[2];
  assign pt3_out_data  = data_out[3];

  // ---------------------------------------------------------------------------
  // Candidate data
  // ---------------------------------------------------------------------------

  logic cand_clk;

  clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (scan_en),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_out_data <= cand_data;
  end

endmodule
