// =============================================================================
// reset_known_tb.sv    Control outputs known after both resets
// =============================================================================

`timescale 1ns / 1ps

module reset_known_tb;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pt0_in_valid = 1'b0;
  logic [63:0]  pt0_in_data = '0;
  logic         pt1_in_valid = 1'b0;
  logic [63:0]  pt1_in_data = '0;
  logic         pt2_in_valid = 1'b0;
  logic [63:0]  pt2_in_data = '0;
  logic         pt3_in_valid = 1'b0;
  logic [63:0]  pt3_in_data = '0;
  logic         cand_in_valid = 1'b0;
  logic         cand_in_start = 1'b0;
  logic [127:0] cand_in_data = '0;
  logic         pt0_out_valid;
  logic [63:0]  pt0_out_data;
  logic         pt0_out_dup;
  logic         pt1_out_valid;
  logic [63:0]  pt1_out_data;
  logic         pt1_out_dup;
  logic         pt2_out_valid;
  logic [63:0]  pt2_out_data;
  logic         pt2_out_dup;
  logic         pt3_out_valid;
  logic [63:0]  pt3_out_data;
  logic         pt3_out_dup;
  logic         cand_out_valid;
  logic         cand_out_start;
  logic [127:0] cand_out_data;
  logic         cand_out_keep;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic [31:0]  ring_in_data = '0;
  logic [31:0]  ring_out_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  senna_spm dut (.*);

  // ===========================================================================
  // Run options
  // ===========================================================================

  // The resets fall together at time 0. The ring reset lasts its minimum of
  // 4 ring cycles (and 8 clk cycles), and the core reset then lasts 8 more
  // ring cycles, so the ring reset is high through the last 8 of them. A
  // length of 0 leaves that reset out. An unknown cand_in_valid can be sent
  // in one cycle of traffic, which the check must catch.
  string schedule_file;
  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  real   ring_reset_ns;
  real   core_reset_ns;
  int    unknown_valid_cycle;
  int    seed;
  real   check_from_ns;
  bit    checking = 1'b0;

  // Checks start once both resets would have acted, in or out of reset
  initial begin
    period_ns           = 13.333;
    ring_period_ns      = 50.0;
    ring_phase_ns       = 3.1;
    ring_reset_ns       = 200.0;
    core_reset_ns       = 400.0;
    unknown_valid_cycle = -1;
    seed                = 1;
    if (!$value$plusargs("schedule=%s", schedule_file)) begin
      fail_run("no +schedule file given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("ring_reset_ns=%f", ring_reset_ns));
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("unknown_valid_cycle=%d", unknown_valid_cycle));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    check_from_ns = (ring_reset_ns > core_reset_ns) ? ring_reset_ns : core_reset_ns;
    check_from_ns = (check_from_ns < 400.0) ? 400.0 : check_from_ns;
    ring_rst_n = (ring_reset_ns == 0.0);
    rst_n = (core_reset_ns == 0.0);
    fork
      begin
        #(ring_reset_ns) ring_rst_n = 1'b1;
      end
      begin
        #(ring_reset_ns + core_reset_ns) rst_n = 1'b1;
      end
      begin
        #(check_from_ns) checking = 1'b1;
      end
    join
  end

  task automatic fail_run(input string message);
    $display("FAIL reset-known: %s", message);
    $fatal(1);
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Schedule
  // ===========================================================================

  typedef struct {
    string kind;
    int    cycles;
    int    point_pct;
    int    cand_pct;
    string ring;
  } phase_t;

  phase_t phases [$];

  function automatic string trimmed(input string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r")) begin
      last--;
    end
    return line.substr(0, last);
  endfunction

  function automatic bit skipped(input string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") begin
        return 1;
      end
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic read_schedule();
    int     file;
    string  line;
    phase_t phase;
    file = $fopen(schedule_file, "r");
    if (file == 0) begin
      fail_run($sformatf("cannot read %s", schedule_file));
    end
    while ($fgets(line, file) != 0) begin
      if (skipped(line)) begin
        continue;
      end
      if ($sscanf(line, "%s %d %d %d %s", phase.kind, phase.cycles, phase.point_pct,
                  phase.cand_pct, phase.ring) != 5
          || !(phase.kind inside {"traffic", "idle"}) || phase.cycles < 1
          || !(phase.ring inside {"idle", "reads", "writes"})) begin
        fail_run($sformatf("unparsed line in %s: %s", schedule_file, trimmed(line)));
      end
      phases.push_back(phase);
    end
    $fclose(file);
    if (phases.size() == 0) begin
      fail_run($sformatf("no phase in %s", schedule_file));
    end
  endtask

  // ===========================================================================
  // Items
  // ===========================================================================

  logic [7:0]  event_tag = 8'd1;
  logic [63:0] last_point [4];
  bit          have_point [4];

  // Every other point may be the mate of the one before it across a phi edge,
  // so that duplicates are found and their flags set.
  function automatic logic [63:0] next_point(input int lane);
    logic [63:0] word;
    logic [9:0]  local_phi;
    if (have_point[lane] && $urandom_range(1, 0) == 1
        && last_point[lane][29:20] < 10'd4 && last_point[lane][46:42] > 5'd1) begin
      word = last_point[lane];
      word[46:42] = last_point[lane][46:42] - 5'd1;
      word[29:20] = 10'd1023 - last_point[lane][29:20];
      word[41:30] = 12'($urandom);
      word[11:0]  = 12'($urandom);
      have_point[lane] = 1'b0;
      return word;
    end
    local_phi = ($urandom_range(9, 0) < 5) ? 10'($urandom_range(3, 0)) : 10'($urandom);
    word[63:56] = event_tag;
    word[55:52] = ($urandom_range(9, 0) == 0) ? 4'($urandom) : 4'(4 * lane + $urandom_range(3, 0));
    word[51:47] = 5'($urandom_range(30, 1));
    word[46:42] = 5'($urandom_range(30, 1));
    word[41:30] = 12'($urandom);
    word[29:20] = local_phi;
    word[19:12] = 8'($urandom);
    word[11:0]  = 12'($urandom);
    last_point[lane] = word;
    have_point[lane] = 1'b1;
    return word;
  endfunction

  // Cluster IDs come from a pool of four, so that candidates share layers
  function automatic logic [127:0] next_candidate();
    logic [127:0] word;
    word[127:120] = 8'($urandom);
    word[119:112] = 8'($urandom);
    for (int layer = 0; layer < 8; layer++) begin
      word[16 + 12 * layer +: 12] = 12'($urandom_range(3, 0));
    end
    word[15:0] = 16'($urandom);
    return word;
  endfunction

  // ===========================================================================
  // Ring words
  // ===========================================================================

  function automatic logic [31:0] ring_word(input logic [1:0] op, input logic [5:0] node,
                                            input logic [7:0] register, input logic [15:0] data);
    return {op, node, register, data};
  endfunction

  logic [31:0] ring_reads  [$];
  logic [31:0] ring_writes [$];
  string       ring_list = "idle";

  initial begin
    ring_reads = '{
      ring_word(2'd2, 6'd1, 8'h00, 16'h0000),
      ring_word(2'd2, 6'd1, 8'h10, 16'h0000),
      ring_word(2'd0, 6'd0, 8'h00, 16'h0000),
      ring_word(2'd2, 6'd1, 8'h11, 16'h0000),
      ring_word(2'd2, 6'd1, 8'h03, 16'h0000),
      ring_word(2'd2, 6'd2, 8'h00, 16'h0000),
      ring_word(2'd1, 6'd5, 8'h01, 16'h1234),
      ring_word(2'd2, 6'd1, 8'h2c, 16'h0000),
      ring_word(2'd3, 6'd7, 8'h10, 16'h00aa),
      ring_word(2'd2, 6'd1, 8'h30, 16'h0000)
    };
    ring_writes = '{
      ring_word(2'd1, 6'd1, 8'h01, 16'h0033),
      ring_word(2'd1, 6'd1, 8'h02, 16'h0011),
      ring_word(2'd1, 6'd1, 8'h03, 16'h0002),
      ring_word(2'd1, 6'd1, 8'h08, 16'h0000),
      ring_word(2'd2, 6'd1, 8'h00, 16'h0000),
      ring_word(2'd1, 6'd1, 8'h09, 16'h0000),
      ring_word(2'd1, 6'd1, 8'h04, 16'h0005),
      ring_word(2'd2, 6'd1, 8'h00, 16'h0000),
      ring_word(2'd1, 6'd1, 8'h08, 16'h0000),
      ring_word(2'd2, 6'd1, 8'h12, 16'h0000)
    };
  end

  initial begin
    int index = 0;
    forever begin
      @(negedge ring_clk);
      case (ring_list)
        "reads":  ring_in_data = ring_reads[index % ring_reads.size()];
        "writes": ring_in_data = ring_writes[index % ring_writes.size()];
        default:  ring_in_data = '0;
      endcase
      index++;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int clk_checks  = 0;
  int ring_checks = 0;
  int unknowns    = 0;
  int duplicates  = 0;
  int drops       = 0;
  int replies     = 0;

  task automatic note_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("%0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      note_unknown("pt0_out_valid", pt0_out_valid);
      note_unknown("pt0_out_dup", pt0_out_dup);
      note_unknown("pt1_out_valid", pt1_out_valid);
      note_unknown("pt1_out_dup", pt1_out_dup);
      note_unknown("pt2_out_valid", pt2_out_valid);
      note_unknown("pt2_out_dup", pt2_out_dup);
      note_unknown("pt3_out_valid", pt3_out_valid);
      note_unknown("pt3_out_dup", pt3_out_dup);
      note_unknown("cand_out_valid", cand_out_valid);
      note_unknown("cand_out_start", cand_out_start);
      note_unknown("cand_out_keep", cand_out_keep);
      duplicates += (pt0_out_dup === 1'b1) + (pt1_out_dup === 1'b1) + (pt2_out_dup === 1'b1)
                  + (pt3_out_dup === 1'b1);
      drops += (cand_out_valid === 1'b1 && cand_out_keep === 1'b0);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      note_unknown("ring_out_data[31]", ring_out_data[31]);
      note_unknown("ring_out_data[30]", ring_out_data[30]);
      replies += (ring_out_data[31:30] === 2'd3 && ring_out_data[29:24] === 6'd1);
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int since_start = 1000;
    int traffic_cycle = 0;
    #0.001;
    read_schedule();
    wait (checking && rst_n && ring_rst_n);

    foreach (phases[p]) begin
      ring_list = phases[p].ring;
      event_tag = 8'(p + 1);
      for (int cycle = 0; cycle < phases[p].cycles; cycle++) begin
        @(negedge clk);
        pt0_in_valid = $urandom_range(99, 0) < phases[p].point_pct;
        pt1_in_valid = $urandom_range(99, 0) < phases[p].point_pct;
        pt2_in_valid = $urandom_range(99, 0) < phases[p].point_pct;
        pt3_in_valid = $urandom_range(99, 0) < phases[p].point_pct;
        if (pt0_in_valid) pt0_in_data = next_point(0);
        if (pt1_in_valid) pt1_in_data = next_point(1);
        if (pt2_in_valid) pt2_in_data = next_point(2);
        if (pt3_in_valid) pt3_in_data = next_point(3);
        cand_in_valid = $urandom_range(99, 0) < phases[p].cand_pct;
        if (traffic_cycle++ == unknown_valid_cycle) begin
          cand_in_valid = 1'bx;
        end
        cand_in_start = cand_in_valid && since_start >= 24;
        if (cand_in_valid) begin
          cand_in_data = next_candidate();
        end
        since_start = cand_in_start ? 1 : since_start + 1;
      end
    end

    // Let the last items and ring words leave
    @(negedge clk);
    {pt0_in_valid, pt1_in_valid, pt2_in_valid, pt3_in_valid, cand_in_valid, cand_in_start} = '0;
    ring_list = "idle";
    repeat (60) @(negedge clk);

    if (unknowns > 0) begin
      fail_run($sformatf("%0d unknown control outputs in %0d clk and %0d ring cycles after reset",
                         unknowns, clk_checks, ring_checks));
    end
    $display("PASS reset-known: control outputs known in all %0d clk and %0d ring cycles after reset (%0d duplicates, %0d drops, %0d read replies)",
             clk_checks, ring_checks, duplicates, drops, replies);
    $finish;
  end

endmodule
