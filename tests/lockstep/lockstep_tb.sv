// =============================================================================
// lockstep_tb.sv    Current RTL against release 1.2, port by port
// =============================================================================

`timescale 1ns / 1ps

module lockstep_tb;

  // ===========================================================================
  // Clocks and settings
  // ===========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_mode  = 1'b0;

  int unsigned seed;
  int unsigned cycles;
  int unsigned mode_changes;
  int unsigned core_resets = 0;

  // One random sequence for every process, from the seed
  int random_state;

  function automatic int unsigned draw();
    return $unsigned($random(random_state));
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("mode_changes=%d", mode_changes)) mode_changes = 0;
    random_state = seed;
  end

  always #5 clk = ~clk;

  // The ring clock starts at a random phase of the core clock
  initial begin
    #(real'(draw() % 50) + 0.37);
    forever #25 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Both designs on the same inputs
  // ===========================================================================

  logic [3:0]       point_valid;
  logic [3:0][63:0] point_data;
  logic             candidate_valid;
  logic             candidate_start;
  logic [127:0]     candidate_data;
  logic [31:0]      ring_word;

  logic [3:0]       current_point_valid;
  logic [3:0][63:0] current_point_data;
  logic [3:0]       current_point_dup;
  logic             current_candidate_valid;
  logic             current_candidate_start;
  logic [127:0]     current_candidate_data;
  logic             current_candidate_keep;
  logic [31:0]      current_ring_out;
  logic [7:0]       current_scan_out;

  logic [3:0]       release_point_valid;
  logic [3:0][63:0] release_point_data;
  logic [3:0]       release_point_dup;
  logic             release_candidate_valid;
  logic             release_candidate_start;
  logic [127:0]     release_candidate_data;
  logic             release_candidate_keep;
  logic [31:0]      release_ring_out;
  logic [7:0]       release_scan_out;

  senna_spm u_current (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt0_in_valid   (point_valid[0]),
    .pt0_in_data    (point_data[0]),
    .pt1_in_valid   (point_valid[1]),
    .pt1_in_data    (point_data[1]),
    .pt2_in_valid   (point_valid[2]),
    .pt2_in_data    (point_data[2]),
    .pt3_in_valid   (point_valid[3]),
    .pt3_in_data    (point_data[3]),
    .cand_in_valid  (candidate_valid),
    .cand_in_start  (candidate_start),
    .cand_in_data   (candidate_data),
    .pt0_out_valid  (current_point_valid[0]),
    .pt0_out_data   (current_point_data[0]),
    .pt0_out_dup    (current_point_dup[0]),
    .pt1_out_valid  (current_point_valid[1]),
    .pt1_out_data   (current_point_data[1]),
    .pt1_out_dup    (current_point_dup[1]),
    .pt2_out_valid  (current_point_valid[2]),
    .pt2_out_data   (current_point_data[2]),
    .pt2_out_dup    (current_point_dup[2]),
    .pt3_out_valid  (current_point_valid[3]),
    .pt3_out_data   (current_point_data[3]),
    .pt3_out_dup    (current_point_dup[3]),
    .cand_out_valid (current_candidate_valid),
    .cand_out_start (current_candidate_start),
    .cand_out_data  (current_candidate_data),
    .cand_out_keep  (current_candidate_keep),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_word),
    .ring_out_data  (current_ring_out),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (current_scan_out)
  );

  release_senna_spm u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt0_in_valid   (point_valid[0]),
    .pt0_in_data    (point_data[0]),
    .pt1_in_valid   (point_valid[1]),
    .pt1_in_data    (point_data[1]),
    .pt2_in_valid   (point_valid[2]),
    .pt2_in_data    (point_data[2]),
    .pt3_in_valid   (point_valid[3]),
    .pt3_in_data    (point_data[3]),
    .cand_in_valid  (candidate_valid),
    .cand_in_start  (candidate_start),
    .cand_in_data   (candidate_data),
    .pt0_out_valid  (release_point_valid[0]),
    .pt0_out_data   (release_point_data[0]),
    .pt0_out_dup    (release_point_dup[0]),
    .pt1_out_valid  (release_point_valid[1]),
    .pt1_out_data   (release_point_data[1]),
    .pt1_out_dup    (release_point_dup[1]),
    .pt2_out_valid  (release_point_valid[2]),
    .pt2_out_data   (release_point_data[2]),
    .pt2_out_dup    (release_point_dup[2]),
    .pt3_out_valid  (release_point_valid[3]),
    .pt3_out_data   (release_point_data[3]),
    .pt3_out_dup    (release_point_dup[3]),
    .cand_out_valid (release_candidate_valid),
    .cand_out_start (release_candidate_start),
    .cand_out_data  (release_candidate_data),
    .cand_out_keep  (release_candidate_keep),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_word),
    .ring_out_data  (release_ring_out),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (release_scan_out)
  );

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  logic [7:0] event_tag    = 8'd0;
  int         tower_length = 0;
  int         tower_count  = 0;

  // Points near the module edges, mostly on the lane's own layers, so that
  // zones, buckets and duplicates are frequent
  function automatic logic [63:0] point_word(int lane);
    logic [63:0] word;
    word = {draw(), draw()};
    word[63:56] = event_tag;
    word[55:52] = (draw() % 8 == 0) ? 4'(draw()) : 4'(4 * lane + draw() % 4);
    word[51:47] = 5'(draw() % 3);
    word[46:42] = 5'(draw() % 3);
    word[29:20] = (draw() % 2) ? 10'(draw() % 8) : 10'(1023 - draw() % 8);
    word[19:12] = (draw() % 3 == 0) ? 8'(draw()) : ((draw() % 2) ? 8'(draw() % 8) : 8'(255 - draw() % 8));
    return word;
  endfunction

  // Candidates with few quality values and cluster IDs of 0 or 1, so that
  // shared clusters, ties and drops are frequent
  function automatic logic [127:0] candidate_word();
    logic [127:0] word;
    word = {draw(), draw(), draw(), draw()};
    word[127:120] = 8'(draw() % 4);
    word[119:112] = 8'(draw()) | 8'(draw());
    for (int layer = 0; layer < 8; layer++) begin
      word[16 + 12 * layer +: 12] = 12'(draw() % 2);
    end
    return word;
  endfunction

  // Towers of 1 to 44 cycles, so that some candidates arrive late, and a
  // start now and then inside a tower
  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      point_valid[lane] <= (draw() % 8) != 0;
      point_data[lane]  <= point_word(lane);
    end
    if (draw() % 500 == 0) begin
      event_tag <= event_tag + 8'd1;
    end

    candidate_valid <= (draw() % 8) != 0;
    candidate_data  <= candidate_word();
    if (tower_count >= tower_length) begin
      candidate_start <= 1'b1;
      tower_count     <= 1;
      tower_length    <= 1 + draw() % 44;
    end else begin
      candidate_start <= (draw() % 64 == 0);
      tower_count     <= tower_count + 1;
    end
  end

  // Ring words: writes of every setting (thresholds 0 to 15 included), apply
  // and snapshot, reads of every register, and words for other nodes
  always @(negedge ring_clk) begin
    logic [1:0]  operation;
    logic [7:0]  register;
    logic [15:0] value;

    case (draw() % 10)
      0, 1, 2:    operation = 2'd0;
      3, 4, 5, 6: operation = 2'd1;
      default:    operation = 2'd2;
    endcase
    case (draw() % 8)
      0:       register = 8'h01;
      1:       register = 8'h02;
      2:       register = 8'h03;
      3:       register = 8'h04;
      4:       register = 8'h08;
      5:       register = 8'h09;
      6:       register = 8'h00;
      default: register = 8'h10 + 8'(draw() % 30);
    endcase
    value = 16'(draw());
    if (register == 8'h03 && draw() % 2) value = 16'(draw() % 16);
    if (register == 8'h04 && draw() % 2) value = 16'hf;
    ring_word <= {operation, (draw() % 16 == 0) ? 6'd2 : 6'd1, register, value};
  end

  // Core resets often and ring resets now and then, of random length and
  // at any phase of either clock
  initial begin
    ring_word       = '0;
    point_valid     = '0;
    candidate_valid = 1'b0;
    candidate_start = 1'b0;

    // Both resets fall after time 0, so that every reset flop sees the edge
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #502;
    ring_rst_n = 1'b1;
    #97.3;
    rst_n = 1'b1;
    forever begin
      #(1000.0 + real'(draw() % 40000) + real'(draw() % 1000) / 100.0);
      if (draw() % 5 == 0) begin
        ring_rst_n = 1'b0;
        #(200.0 + real'(draw() % 400) + 0.13);
        ring_rst_n = 1'b1;
      end else begin
        rst_n = 1'b0;
        core_resets++;
        #(real'(draw() % 600) + real'(draw() % 100) / 10.0 + 0.21);
        rst_n = 1'b1;
      end
    end
  end

  // scan_mode raised and lowered in mid-traffic, when asked for
  always @(negedge clk) begin
    if (mode_changes != 0 && draw() % 3000 == 0) begin
      scan_mode <= ~scan_mode;
    end
  end

  // ===========================================================================
  // Comparison
  // ===========================================================================

  longint unsigned points     = 0;
  longint unsigned duplicates = 0;
  longint unsigned drops      = 0;
  int unsigned     mismatches = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        points     += current_point_valid[lane];
        duplicates += current_point_dup[lane];
      end
      drops += current_candidate_valid & ~current_candidate_keep;
    end
    if ({current_point_valid, current_point_data, current_point_dup, current_candidate_valid,
         current_candidate_start, current_candidate_data, current_candidate_keep, current_ring_out,
         current_scan_out} !==
        {release_point_valid, release_point_data, release_point_dup, release_candidate_valid,
         release_candidate_start, release_candidate_data, release_candidate_keep, release_ring_out,
         release_scan_out}) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at %0t ns: point valid %h/%h dup %h/%h, candidate valid %b/%b start %b/%b keep %b/%b data %s, ring %h/%h",
                 $time, current_point_valid, release_point_valid, current_point_dup, release_point_dup,
                 current_candidate_valid, release_candidate_valid, current_candidate_start,
                 release_candidate_start, current_candidate_keep, release_candidate_keep,
                 current_candidate_data === release_candidate_data ? "equal" : "differ",
                 current_ring_out, release_ring_out);
      end
    end
  end

  initial begin
    repeat (cycles) @(posedge clk);
    if (mismatches != 0) begin
      $display("FAIL lockstep: seed %0d, %0d of %0d cycles differ from release 1.2 at the ports", seed, mismatches, cycles);
      $fatal(1);
    end
    if (points == 0 || duplicates == 0 || drops == 0) begin
      $display("FAIL lockstep: seed %0d reached too little (%0d points, %0d duplicates, %0d drops)", seed, points, duplicates, drops);
      $fatal(1);
    end
    $display("PASS lockstep: seed %0d, %0d cycles equal to release 1.2 at the ports (%0d points, %0d duplicates, %0d candidates dropped, %0d core resets)",
             seed, cycles, points, duplicates, drops, core_resets);
    $finish;
  end

endmodule
