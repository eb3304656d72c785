// =============================================================================
// scan_shift_tb.sv    Shift test through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         ring_rst_n = 1'b1;
  logic [31:0]  ring_in_data = '0;
  logic [31:0]  ring_out_data;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Shift mode bypasses both reset synchronizers, so the resets stay high
  // and the ring node shifts on clk through its clock mux.
  senna_spm dut (.*);

  // ===========================================================================
  // Run options
  // ===========================================================================

  string chains_file;
  string pattern_file;
  real   period_ns;
  int    late_chain;

  initial begin
    period_ns  = 40.0;
    late_chain = -1;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      fail_run("no +chains file given");
    end
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      fail_run("no +pattern file given");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("late_chain=%d", late_chain));
  end

  task automatic fail_run(input string message);
    $display("FAIL scan-shift: %s", message);
    $fatal(1);
  endtask

  // ===========================================================================
  // Chain lengths and polarity from the layout
  // ===========================================================================

  int length   [CHAINS];
  bit inverted [CHAINS];
  bit traced   [CHAINS];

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

  task automatic read_chains();
    int    file;
    string line;
    int    chain;
    int    chain_length;
    int    chain_inverted;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      fail_run($sformatf("cannot read %s", chains_file));
    end
    while ($fgets(line, file) != 0) begin
      if (skipped(line)) begin
        continue;
      end
      if ($sscanf(line, "chain %d %d %d", chain, chain_length, chain_inverted) != 3
          || chain < 0 || chain >= CHAINS || chain_length < 1 || traced[chain]) begin
        fail_run($sformatf("unparsed line in %s: %s", chains_file, trimmed(line)));
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
      traced[chain]   = 1'b1;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!traced[k]) begin
        fail_run($sformatf("chain %0d missing from %s", k, chains_file));
      end
    end
  endtask

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Bit n of chain k is bits[n * CHAINS + k]
  bit bits [$];
  int pattern_length;

  task automatic add_segment(input string kind, input int cycles, input string line);
    logic [15:0] lfsr [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hace1 ^ 16'(k * 16'h1357);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        case (kind)
          "walking_one": bits.push_back(n == 1 + 3 * k);
          "alternating": bits.push_back((n + k) % 2 == 1);
          "random": begin
            bits.push_back(lfsr[k][0]);
            lfsr[k] = {1'b0, lfsr[k][15:1]} ^ (lfsr[k][0] ? 16'hb400 : 16'h0000);
          end
          default: fail_run($sformatf("unparsed line in %s: %s", pattern_file, trimmed(line)));
        endcase
      end
    end
    pattern_length += cycles;
  endtask

  task automatic read_pattern(input int longest);
    int    file;
    string line;
    string kind;
    int    lengths;
    file = $fopen(pattern_file, "r");
    if (file == 0) begin
      fail_run($sformatf("cannot read %s", pattern_file));
    end
    while ($fgets(line, file) != 0) begin
      if (skipped(line)) begin
        continue;
      end
      if ($sscanf(line, "%s %d", kind, lengths) != 2 || lengths < 1) begin
        fail_run($sformatf("unparsed line in %s: %s", pattern_file, trimmed(line)));
      end
      add_segment(kind, lengths * longest, line);
    end
    $fclose(file);
    if (pattern_length < 2 * longest) begin
      fail_run($sformatf("pattern of %0d bits does not pass the longest chain twice", pattern_length));
    end
  endtask

  function automatic bit pattern_bit(input int chain, input int position);
    if (position >= pattern_length) begin
      return 1'b0;
    end
    return bits[position * CHAINS + chain];
  endfunction

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  // scan_in is set while clk is low and scan_out is read just before the
  // rising edge, so after edge n - 1 a chain of length L shows bit n - L.
  initial begin
    int    shortest;
    int    longest;
    int    delay [CHAINS];
    int    compared [CHAINS];
    int    wrong [CHAINS];
    int    total_compared;
    int    total_wrong;
    logic  expected;
    string summary;

    #0.001;
    read_chains();
    shortest = length[0];
    longest  = length[0];
    for (int k = 0; k < CHAINS; k++) begin
      shortest = (length[k] < shortest) ? length[k] : shortest;
      longest  = (length[k] > longest) ? length[k] : longest;
      delay[k] = length[k] + ((k == late_chain) ? 1 : 0);
      compared[k] = 0;
      wrong[k] = 0;
    end
    read_pattern(longest);

    for (int cycle = 0; cycle < pattern_length + longest + 1; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern_bit(k, cycle);
      end
      #(period_ns / 2.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < delay[k]) begin
          continue;
        end
        expected = pattern_bit(k, cycle - delay[k]) ^ inverted[k];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          wrong[k]++;
          if (wrong[k] <= 3) begin
            $display("scan_out[%0d] is %b at cycle %0d, expected %b (bit %0d of the pattern)",
                     k, scan_out[k], cycle, expected, cycle - delay[k]);
          end
        end
      end
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    total_compared = 0;
    total_wrong = 0;
    summary = "";
    for (int k = 0; k < CHAINS; k++) begin
      total_compared += compared[k];
      total_wrong += wrong[k];
      if (wrong[k] > 0) begin
        summary = {summary, $sformatf(" chain %0d: %0d of %0d wrong;", k, wrong[k], compared[k])};
      end
    end
    if (total_wrong > 0) begin
      fail_run($sformatf("%0d of %0d bits wrong,%s", total_wrong, total_compared, summary));
    end
    $display("PASS scan-shift: %0d chains of %0d to %0d flops, %0d bits compared over %0d cycles",
             CHAINS, shortest, longest, total_compared, pattern_length + longest + 1);
    $finish;
  end

endmodule
