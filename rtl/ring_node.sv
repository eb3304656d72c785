// =============================================================================
// ring_node.sv    Register ring node with settings and counters
// =============================================================================

module ring_node
  import senna_pkg::OP_WRITE;
  import senna_pkg::OP_READ;
  import senna_pkg::OP_REPLY;
  import senna_pkg::REG_STATUS;
  import senna_pkg::REG_BAND;
  import senna_pkg::REG_WINDOW;
  import senna_pkg::REG_THRESHOLD;
  import senna_pkg::REG_LANE_ENABLE;
  import senna_pkg::REG_APPLY;
  import senna_pkg::REG_SNAPSHOT;
  import senna_pkg::REG_COUNTER;
  import senna_pkg::COUNTERS;
  import senna_pkg::DEFAULT_PHI_BAND;
  import senna_pkg::DEFAULT_Z_BAND;
  import senna_pkg::DEFAULT_PHI_WINDOW;
  import senna_pkg::DEFAULT_Z_WINDOW;
  import senna_pkg::DEFAULT_THRESHOLD;
  import senna_pkg::DEFAULT_LANE_ENABLE;
#(
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  zone_point,
  input  logic [3:0]  duplicate,
  input  logic [3:0]  eviction,
  input  logic        candidate,
  input  logic        dropped,
  input  logic        violation,

  output logic        core_ready,
  output logic [3:0][2:0] phi_band,
  output logic [3:0][2:0] z_band,
  output logic [3:0][2:0] phi_window,
  output logic [3:0][2:0] z_window,
  output logic [3:0]  threshold,
  output logic [3:0]  lane_enable
);

  // ---------------------------------------------------------------------------
  // Ring word decode
  // ---------------------------------------------------------------------------

  logic [1:0]  in_op;
  logic [5:0]  in_node;
  logic [7:0]  in_register;
  logic [15:0] in_data;
  logic        write_hit;
  logic        read_hit;

  assign in_op       = ring_in_data[31:30];
  assign in_node     = ring_in_data[29:24];
  assign in_register = ring_in_data[23:16];
  assign in_data     = ring_in_data[15:0];

  assign write_hit = in_node == NODE_ID && in_op == OP_WRITE;
  assign read_hit  = in_node == NODE_ID && in_op == OP_READ;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic apply_wait;
  logic snapshot_wait;
  logic apply_pending;
  logic apply_request;
  logic apply_ack_sync;
  logic snapshot_request;
  logic snapshot_ack_sync;
  logic staging_load;
  logic staging_full;
  logic ready_status;
  logic ready_reload;

  logic apply_ack;
  logic snapshot_ack;

  logic apply_open;
  logic snapshot_open;
  logic busy;
  logic busy_before;
  logic settings_write;
  logic apply_write;
  logic snapshot_write;
  logic apply_start;
  logic snapshot_start;
  logic reload_start;

  sync_2ff u_apply_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (apply_ack),
    .q     (apply_ack_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_sync)
  );

  // core_ready is synchronized twice. STATUS and counter reads must show the
  // core not ready until the flag is known, while the reload must not start
  // until it is known, so the two copies leave reset at opposite values.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_status)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_reload)
  );

  assign apply_open    = apply_pending | apply_request | apply_ack_sync;
  assign snapshot_open = snapshot_request | snapshot_ack_sync;
  assign busy          = apply_open | snapshot_open | apply_wait | snapshot_wait;

  // Every write is taken. Settings writes change only the shadows, and an
  // APPLY or SNAPSHOT waits while a transfer of its kind is open.
  assign settings_write = write_hit;
  assign apply_write    = write_hit && in_register == REG_APPLY;
  assign snapshot_write = write_hit && in_register == REG_SNAPSHOT;
  assign apply_start    = (apply_write | apply_wait) & ~apply_open;
  assign snapshot_start = (snapshot_write | snapshot_wait) & ~snapshot_open;

  // An apply also serves as the reload. A reload may overlap an open
  // snapshot, so the core can copy both at once after its reset.
  assign reload_start = ~ready_reload & ~apply_open & ~apply_write & ~apply_wait;

  // The staging bank loads one cycle after the start, from a flop, so that an
  // abandoned transfer can never glitch its clock gate. The request follows
  // at the same edge, and the synchronizer gives the data two clk cycles.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_wait       <= 1'b0;
      snapshot_wait    <= 1'b0;
      apply_pending    <= 1'b0;
      apply_request    <= 1'b0;
      staging_load     <= 1'b0;
      staging_full     <= 1'b0;
      snapshot_request <= 1'b0;
      busy_before      <= 1'b0;
    end else begin
      apply_wait       <= (apply_write | apply_wait) & ~apply_start;
      snapshot_wait    <= (snapshot_write | snapshot_wait) & ~snapshot_start;
      apply_pending    <= apply_start | reload_start;
      apply_request    <= apply_pending | (apply_request & ~apply_ack_sync);
      staging_load     <= apply_start | (reload_start & ~staging_full);
      staging_full     <= staging_full | apply_start;
      snapshot_request <= snapshot_start | (snapshot_request & ~snapshot_ack_sync);
      busy_before      <= busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------

  logic [2:0] shadow_phi_band;
  logic [2:0] shadow_z_band;
  logic [2:0] shadow_phi_window;
  logic [2:0] shadow_z_window;
  logic [3:0] shadow_threshold;
  logic [3:0] shadow_lane_enable;
  logic [3:0] threshold_limited;

  always_comb begin
    if (in_data == 16'd0) begin
      threshold_limited = 4'd1;
    end else if (in_data > 16'd8) begin
      threshold_limited = 4'd8;
    end else begin
      threshold_limited = in_data[3:0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_phi_band    <= DEFAULT_PHI_BAND;
      shadow_z_band      <= DEFAULT_Z_BAND;
      shadow_phi_window  <= DEFAULT_PHI_WINDOW;
      shadow_z_window    <= DEFAULT_Z_WINDOW;
      shadow_threshold   <= DEFAULT_THRESHOLD;
      shadow_lane_enable <= DEFAULT_LANE_ENABLE;
    end else if (settings_write) begin
      case (in_register)
        REG_BAND: begin
          shadow_phi_band <= in_data[2:0];
          shadow_z_band   <= in_data[6:4];
        end
        REG_WINDOW: begin
          shadow_phi_window <= in_data[2:0];
          shadow_z_window   <= in_data[6:4];
        end
        REG_THRESHOLD: begin
          shadow_threshold <= threshold_limited;
        end
        REG_LANE_ENABLE: begin
          shadow_lane_enable <= in_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Staging bank
  // ---------------------------------------------------------------------------

  // No reset: the bank changes only while no apply transfer is open
  logic       staging_clk;
  logic [2:0] staging_phi_band;
  logic [2:0] staging_z_band;
  logic [2:0] staging_phi_window;
  logic [2:0] staging_z_window;
  logic [3:0] staging_threshold;
  logic [3:0] staging_lane_enable;

  clock_gate u_staging_gate (
    .clk         (ring_clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // An empty bank is filled with the defaults for a reload
  always_ff @(posedge staging_clk) begin
    staging_phi_band    <= staging_full ? shadow_phi_band    : DEFAULT_PHI_BAND;
    staging_z_band      <= staging_full ? shadow_z_band      : DEFAULT_Z_BAND;
    staging_phi_window  <= staging_full ? shadow_phi_window  : DEFAULT_PHI_WINDOW;
    staging_z_window    <= staging_full ? shadow_z_window    : DEFAULT_Z_WINDOW;
    staging_threshold   <= staging_full ? shadow_threshold   : DEFAULT_THRESHOLD;
    staging_lane_enable <= staging_full ? shadow_lane_enable : DEFAULT_LANE_ENABLE;
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic                      snapshot_load;
  logic [COUNTERS-1:0][31:0] snapshot;

  core_settings u_settings (
    .clk                 (clk),
    .rst_n               (rst_n),
    .apply_request       (apply_request),
    .snapshot_request    (snapshot_request),
    .staging_phi_band    (staging_phi_band),
    .staging_z_band      (staging_z_band),
    .staging_phi_window  (staging_phi_window),
    .staging_z_window    (staging_z_window),
    .staging_threshold   (staging_threshold),
    .staging_lane_enable (staging_lane_enable),
    .apply_ack           (apply_ack),
    .snapshot_ack        (snapshot_ack),
    .snapshot_load       (snapshot_load),
    .core_ready          (core_ready),
    .phi_band            (phi_band),
    .z_band              (z_band),
    .phi_window          (phi_window),
    .z_window            (z_window),
    .threshold           (threshold),
    .lane_enable         (lane_enable)
  );

  event_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .zone_point    (zone_point),
    .duplicate     (duplicate),
    .eviction      (eviction),
    .candidate     (candidate),
    .dropped       (dropped),
    .violation     (violation),
    .snapshot_load (snapshot_load),
    .snapshot      (snapshot)
  );

  // ---------------------------------------------------------------------------
  // Read reply
  // ---------------------------------------------------------------------------

  logic        counter_address;
  logic        counters_open;
  logic        answer;
  logic [15:0] counter_value;
  logic [15:0] read_value;

  assign counter_address = in_register >= REG_COUNTER && in_register < REG_COUNTER + 8'(2 * COUNTERS);

  // The snapshot bank is sampled only while no transfer can change it. A core
  // reset drops the acknowledge and core_ready together, and their
  // synchronizers may pass them an edge apart, so reads wait one more cycle
  // after busy falls.
  assign counters_open = ~busy & ~busy_before & ready_status;

  always_comb begin
    counter_value = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (counters_open && in_register == REG_COUNTER + 8'(2 * n)) begin
        counter_value = snapshot[n][15:0];
      end
      if (counters_open && in_register == REG_COUNTER + 8'(2 * n + 1)) begin
        counter_value = snapshot[n][31:16];
      end
    end
  end

  always_comb begin
    case (in_register)
      REG_STATUS:      read_value = {14'd0, ready_status, busy};
      REG_BAND:        read_value = {9'd0, shadow_z_band, 1'b0, shadow_phi_band};
      REG_WINDOW:      read_value = {9'd0, shadow_z_window, 1'b0, shadow_phi_window};
      REG_THRESHOLD:   read_value = {12'd0, shadow_threshold};
      REG_LANE_ENABLE: read_value = {12'd0, shadow_lane_enable};
      default:         read_value = counter_value;
    endcase
  end

  // Unanswered counter reads pass on as reads
  assign answer = read_hit & (~counter_address | counters_open);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
    end else if (answer) begin
      ring_out_data <= {OP_REPLY, in_node, in_register, read_value};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
