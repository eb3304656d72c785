// =============================================================================
// senna_spm_tb.sv    Self-checking testbench of the Senna-SPM block
// =============================================================================

`timescale 1ns / 1ps

module senna_spm_tb;
  import senna_model::*;
  import senna_check::*;
  import senna_traffic::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // ===========================================================================
  // Run options
  // ===========================================================================

  real   period_ns;
  real   ring_period_ns;
  real   ring_phase_ns;
  real   timeout_us;
  string test;
  string perturb;
  int    seed;

  initial begin
    period_ns      = 13.333;
    ring_period_ns = 50.0;
    ring_phase_ns  = 0.0;
    timeout_us     = 3000.0;
    test           = "workload";
    perturb        = "";
    seed           = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("perturb=%s", perturb));
    void'($value$plusargs("seed=%d", seed));
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  real  ring_stretch_ns = 0.0;

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // A stretch lengthens one low phase of ring_clk to move its phase against clk
  initial begin
    #0.001;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n      = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         pt_in_valid [4];
  logic [63:0]  pt_in_data  [4];
  logic         cand_in_valid;
  logic         cand_in_start;
  logic [127:0] cand_in_data;
  wire          pt_out_valid [4];
  wire  [63:0]  pt_out_data  [4];
  wire          pt_out_dup   [4];
  wire          cand_out_valid;
  wire          cand_out_start;
  wire  [127:0] cand_out_data;
  wire          cand_out_keep;
  logic [31:0]  ring_in_data;
  wire  [31:0]  ring_out_data;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  senna_spm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt0_in_valid   (pt_in_valid[0]),
    .pt0_in_data    (pt_in_data[0]),
    .pt1_in_valid   (pt_in_valid[1]),
    .pt1_in_data    (pt_in_data[1]),
    .pt2_in_valid   (pt_in_valid[2]),
    .pt2_in_data    (pt_in_data[2]),
    .pt3_in_valid   (pt_in_valid[3]),
    .pt3_in_data    (pt_in_data[3]),
    .cand_in_valid  (cand_in_valid),
    .cand_in_start  (cand_in_start),
    .cand_in_data   (cand_in_data),
    .pt0_out_valid  (pt_out_valid[0]),
    .pt0_out_data   (pt_out_data[0]),
    .pt0_out_dup    (pt_out_dup[0]),
    .pt1_out_valid  (pt_out_valid[1]),
    .pt1_out_data   (pt_out_data[1]),
    .pt1_out_dup    (pt_out_dup[1]),
    .pt2_out_valid  (pt_out_valid[2]),
    .pt2_out_data   (pt_out_data[2]),
    .pt2_out_dup    (pt_out_dup[2]),
    .pt3_out_valid  (pt_out_valid[3]),
    .pt3_out_data   (pt_out_data[3]),
    .pt3_out_dup    (pt_out_dup[3]),
    .cand_out_valid (cand_out_valid),
    .cand_out_start (cand_out_start),
    .cand_out_data  (cand_out_data),
    .cand_out_keep  (cand_out_keep),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Failures
  // ===========================================================================

  int     errors      = 0;
  bit     checks_on   = 0;
  longint clk_edge    = 0;
  longint ring_edge   = 0;
  real    clk_edge_time  = 0.0;
  real    ring_edge_time = 0.0;
  real    ring_fall_time = 0.0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns, clk edge %0d, ring edge %0d: %s", $realtime, clk_edge, ring_edge,
               what);
  endfunction

  function automatic void note(string what);
    $display("NOTE  at %0.3f ns, clk edge %0d: %s", $realtime, clk_edge, what);
  endfunction

  // ===========================================================================
  // Expectations
  // ===========================================================================

  typedef enum int {PORTS_CLOSED, PORTS_SCHEDULED, PORTS_PENDING, PORTS_OPEN} port_state_t;

  typedef struct {
    longint       edge_in;
    int           stream;
    bit           start;
    logic [127:0] word;
  } held_item_t;

  typedef struct {
    longint edge_in;
    int     want;
    string  name;
  } want_t;

  lane_tracker   lanes [4];
  window_tracker window;
  register_model regs;
  settings_t     working;
  port_state_t   port_state = PORTS_CLOSED;
  longint        open_edge;
  longint        open_lo;
  longint        open_hi;
  held_item_t    held_items[$];
  want_t         want_point [4][$];
  want_t         want_cand[$];
  bit            cand_keep_seen [longint];
  real           rst_fall_time   = 0.0;
  real           ring_rise_time  = -1000.0;
  longint        point_first_out = -1;
  longint        point_last_out  = -1;
  longint        point_count_out = 0;
  longint        cand_first_out  = -1;
  longint        cand_last_out   = -1;
  longint        cand_count_out  = 0;
  longint        measure_lo      = NEVER;
  longint        measure_hi      = NEVER;
  longint        measure_points  = 0;
  longint        measure_cands   = 0;
  real           measure_from    = 0.0;
  real           measure_to      = 0.0;

  // Directed expectations and case names ride along with the stimulus
  int            pt_in_want   [4];
  string         pt_in_name   [4];
  int            cand_in_want;
  string         cand_in_name;

  initial begin
    settings_t s;
    s       = default_settings();
    working = s;
    regs    = new();
    for (int k = 0; k < 4; k++)
      lanes[k] = new(k, s);
    window = new(s);
    foreach (pt_in_valid[k]) begin
      pt_in_valid[k] = 1'b0;
      pt_in_data[k]  = '0;
      pt_in_want[k]  = -1;
      pt_in_name[k]  = "";
    end
    cand_in_valid = 1'b0;
    cand_in_start = 1'b0;
    cand_in_data  = '0;
    cand_in_want  = -1;
    cand_in_name  = "";
    ring_in_data  = '0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  function automatic longint edges_within(real span_ns);
    return longint'($ceil(span_ns / period_ns));
  endfunction

  function automatic void restart_trackers(settings_t s);
    foreach (lanes[k])
      lanes[k].restart(s);
    window.restart(s);
    working = s;
  endfunction

  function automatic void open_ports();
    settings_t reload = regs.reload();
    restart_trackers(reload);
    port_state = PORTS_OPEN;
    if (perturb == "latency")
      lanes[0].latency = POINT_LATENCY + 1;
    if (perturb == "dup")
      lanes[1].flip_next_dup = 1;
    if (perturb == "keep")
      window.flip_next_drop = 1;
  endfunction

  function automatic void accept_point(int k, longint edge_in, logic [63:0] word);
    string complaint = lanes[k].accept(edge_in, word);
    if (complaint != "")
      fail(complaint);
  endfunction

  function automatic void accept_candidate(longint edge_in, bit start, logic [127:0] word);
    string complaint = window.accept(edge_in, start, word);
    if (complaint != "")
      fail(complaint);
  endfunction

  // Items presented while the opening edge is still unknown wait here
  function automatic void resolve_opening(longint first_edge);
    if (first_edge < open_lo || first_edge > open_hi)
      fail($sformatf("ports opened at edge %0d, outside edges %0d to %0d", first_edge, open_lo,
                     open_hi));
    open_ports();
    foreach (held_items[i]) begin
      if (held_items[i].edge_in < first_edge)
        continue;
      if (held_items[i].stream < 4)
        accept_point(held_items[i].stream, held_items[i].edge_in, held_items[i].word[63:0]);
      else
        accept_candidate(held_items[i].edge_in, held_items[i].start, held_items[i].word);
    end
    held_items = {};
    note($sformatf("ports opened at edge %0d", first_edge));
  endfunction

  // ===========================================================================
  // Input monitor
  // ===========================================================================

  always @(posedge clk) begin
    held_item_t item;
    clk_edge++;
    clk_edge_time = $realtime;

    if (port_state == PORTS_SCHEDULED && clk_edge == open_edge)
      open_ports();
    if (port_state == PORTS_PENDING && clk_edge > open_hi + CAND_LATENCY)
      fail("ports never opened after the core reset");

    foreach (lanes[k])
      lanes[k].tick(clk_edge);
    window.tick(clk_edge);
    if (clk_edge % 1024 == 0) begin
      foreach (lanes[k])
        lanes[k].settle(clk_edge);
      window.settle(clk_edge);
    end

    for (int k = 0; k < 4; k++) begin
      if (pt_in_valid[k] !== 1'b1)
        continue;
      if (port_state == PORTS_OPEN) begin
        accept_point(k, clk_edge, pt_in_data[k]);
        if (pt_in_want[k] >= 0)
          want_point[k].push_back('{clk_edge, pt_in_want[k], pt_in_name[k]});
      end else if (port_state == PORTS_PENDING) begin
        item.edge_in = clk_edge;
        item.stream  = k;
        item.start   = 0;
        item.word    = {64'd0, pt_in_data[k]};
        held_items.push_back(item);
      end
    end

    if (cand_in_valid === 1'b1) begin
      if (port_state == PORTS_OPEN) begin
        accept_candidate(clk_edge, cand_in_start, cand_in_data);
        if (cand_in_want >= 0)
          want_cand.push_back('{clk_edge, cand_in_want, cand_in_name});
      end else if (port_state == PORTS_PENDING) begin
        item.edge_in = clk_edge;
        item.stream  = 4;
        item.start   = cand_in_start;
        item.word    = cand_in_data;
        held_items.push_back(item);
      end
    end
  end

  // ===========================================================================
  // Output checker
  // ===========================================================================

  // Outputs are sampled mid-cycle, which stands for the receiver's next rising edge
  always @(negedge clk) begin
    longint sample_edge;
    string  complaint;
    sample_edge = clk_edge + 1;

    if (sample_edge == measure_lo)
      measure_from = $realtime;
    if (sample_edge == measure_hi)
      measure_to = $realtime;
    if (checks_on) begin
      if (port_state == PORTS_PENDING) begin
        foreach (pt_out_valid[k])
          if (pt_out_valid[k] === 1'b1 && port_state == PORTS_PENDING)
            resolve_opening(sample_edge - POINT_LATENCY);
        if (cand_out_valid === 1'b1 && port_state == PORTS_PENDING)
          resolve_opening(sample_edge - CAND_LATENCY);
      end

      for (int k = 0; k < 4; k++) begin
        complaint = lanes[k].check(sample_edge, pt_out_valid[k], pt_out_data[k], pt_out_dup[k]);
        if (complaint != "")
          fail($sformatf("lane %0d: %s", k, complaint));
        if (perturb == "hold" && k == 2 && point_count_out > 100 && pt_out_valid[k] === 1'b0
            && lanes[k].data_known && lanes[k].idle()) begin
          lanes[k].last_data ^= 64'h1;
          perturb = "";
        end
        if (pt_out_valid[k] === 1'b1) begin
          point_count_out++;
          if (sample_edge >= measure_lo && sample_edge <= measure_hi)
            measure_points++;
          if (point_first_out < 0)
            point_first_out = sample_edge;
          point_last_out = sample_edge;
        end
        if (want_point[k].size() > 0 && want_point[k][0].edge_in + POINT_LATENCY <= sample_edge) begin
          if (pt_out_valid[k] !== 1'b1 || pt_out_dup[k] !== want_point[k][0].want[0])
            fail($sformatf("lane %0d case %s: dup %b, expected %0d", k, want_point[k][0].name,
                           pt_out_dup[k], want_point[k][0].want));
          void'(want_point[k].pop_front());
        end
      end

      complaint = window.check(sample_edge, cand_out_valid, cand_out_start, cand_out_data,
                               cand_out_keep);
      if (complaint != "")
        fail($sformatf("window: %s", complaint));
      if (cand_out_valid === 1'b1) begin
        cand_count_out++;
        if (sample_edge >= measure_lo && sample_edge <= measure_hi)
          measure_cands++;
        if (cand_first_out < 0)
          cand_first_out = sample_edge;
        cand_last_out = sample_edge;
        cand_keep_seen[sample_edge - CAND_LATENCY] = cand_out_keep;
      end
      if (want_cand.size() > 0 && want_cand[0].edge_in + CAND_LATENCY <= sample_edge) begin
        if (cand_out_valid !== 1'b1 || cand_out_keep !== want_cand[0].want[0])
          fail($sformatf("case %s: keep %b, expected %0d", want_cand[0].name, cand_out_keep,
                         want_cand[0].want));
        void'(want_cand.pop_front());
      end
    end
  end

  // ===========================================================================
  // Ring node expectations
  // ===========================================================================

  // Busy reads 1 at every ring edge before clear_lo, a bound that replies narrow.
  // Each open transfer has a time by which it has surely closed.
  bit             apply_open     = 0;
  bit             apply_waiting  = 0;
  real            apply_close_by = 0.0;
  bit             snap_open      = 0;
  real            snap_close_by  = 0.0;
  longint         clear_lo       = 0;
  real            busy_unknown_until  = 0.0;
  real            ready_unknown_until = 0.0;
  bit             ready_value         = 0;
  longint         ring_take_edge      = NEVER;
  bit             ring_out_cleared    = 1;
  bit             ring_taken          = 0;
  logic [31:0]    taken_word;
  longint         taken_edge;
  real            taken_time;
  bit             snap_pending   = 0;
  bit             snap_abandoned = 0;
  longint         snap_lo_edge   = 0;
  snapshot_expect snap;
  snapshot_expect snap_before;
  longint         ring_replies   = 0;
  longint         ring_unserved  = 0;

  initial begin
    snap = new();
    snap.set_zero();
    snap_before = snap;
  end

  function automatic real transfer_time();
    return 8.0 * ring_period_ns + 8.0 * period_ns;
  endfunction

  function automatic int busy_at(longint edge_at, real time_at);
    if (time_at < busy_unknown_until)
      return 2;
    if (!apply_open && !snap_open)
      return 0;
    if (edge_at < clear_lo)
      return 1;
    return 2;
  endfunction

  function automatic int ready_at(real time_at);
    if (time_at < ready_unknown_until)
      return 2;
    return ready_value;
  endfunction

  // Counter ranges for a copy made between two clk edges, over every guess
  function automatic void resolve_snapshot(longint hi_edge);
    counter_ranges  ranges = new(NEVER);
    snapshot_expect fresh  = new();
    counter_log     logs[3];
    longint         low_edge = snap_lo_edge - COUNT_SLACK - 1;
    longint         high_edge = hi_edge + COUNT_SLACK;
    foreach (ranges.high[n])
      ranges.high[n] = 0;
    for (int k = 0; k < 4; k++)
      foreach (lanes[k].guesses[g]) begin
        logs[0] = lanes[k].guesses[g].model.zone_points;
        logs[1] = lanes[k].guesses[g].model.duplicates;
        logs[2] = lanes[k].guesses[g].model.evictions;
        for (int i = 0; i < 3; i++)
          ranges.widen(3 * k + i, logs[i].count_until(low_edge) - lanes[k].guesses[g].slack[i],
                       logs[i].count_until(high_edge) + lanes[k].guesses[g].slack[i]);
      end
    foreach (window.guesses[g]) begin
      logs[0] = window.guesses[g].model.accepted;
      logs[1] = window.guesses[g].model.discarded;
      logs[2] = window.guesses[g].model.violations;
      for (int i = 0; i < 3; i++)
        ranges.widen(12 + i, logs[i].count_until(low_edge) - (i == 1 ? window.guesses[g].slack : 0),
                     logs[i].count_until(high_edge) + (i == 1 ? window.guesses[g].slack : 0));
    end
    if (perturb == "counter")
      ranges.low[12] = ranges.high[12] + 1;
    fresh.add(ranges);
    if (snap_abandoned)
      foreach (snap_before.alternative[a])
        if (snap_before.alive[a])
          fresh.add(snap_before.alternative[a]);
    snap           = fresh;
    snap_pending   = 0;
    snap_abandoned = 0;
  endfunction

  // Every transfer has closed once busy reads 0
  function automatic void all_closed();
    apply_open    = 0;
    apply_waiting = 0;
    snap_open     = 0;
    if (snap_pending)
      resolve_snapshot(clk_edge);
  endfunction

  function automatic void busy_seen(longint edge_at, real time_at, bit busy);
    if (time_at < busy_unknown_until || (!apply_open && !snap_open))
      return;
    if (busy && clear_lo <= edge_at)
      clear_lo = edge_at + 1;
    if (!busy)
      all_closed();
  endfunction

  // An apply copies the shadows when it starts. One written while another
  // apply may be open waits for it, so the bench writes no settings meanwhile.
  function automatic void write_apply();
    real    start = $realtime;
    longint lo, hi;
    if (apply_open) begin
      apply_waiting = 1;
      if (apply_close_by > start)
        start = apply_close_by;
    end
    regs.apply();
    apply_open     = 1;
    apply_close_by = start + transfer_time();
    if (clear_lo <= ring_edge)
      clear_lo = ring_edge + 1;
    if (port_state != PORTS_OPEN)
      return;
    lo = clk_edge + 1;
    hi = clk_edge + edges_within(start - $realtime + 2.0 * ring_period_ns + 4.0 * period_ns) + 1;
    foreach (lanes[k])
      lanes[k].start_change(regs.staging, lo - (POINT_LATENCY - 1), hi);
    window.start_change(regs.staging, lo, hi);
    working = regs.staging;
  endfunction

  function automatic void write_snapshot();
    real start = $realtime;
    if (snap_open && snap_close_by > start)
      start = snap_close_by;
    if (!snap_pending) begin
      snap_before    = snap.copy();
      snap_abandoned = 0;
    end
    snap_open     = 1;
    snap_close_by = start + transfer_time();
    snap_pending  = 1;
    snap_lo_edge  = clk_edge + 1;
    if (clear_lo <= ring_edge)
      clear_lo = ring_edge + 1;
    snap = snap_before.copy();
    snap.clear_reads();
  endfunction

  // Word taken by the node at this edge
  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time = $realtime;
    ring_take(ring_in_data);
  end

  function automatic void ring_take(logic [31:0] word);
    if (apply_open && $realtime > apply_close_by + ring_period_ns) begin
      apply_open    = 0;
      apply_waiting = 0;
    end
    if (snap_open && $realtime > snap_close_by + ring_period_ns)
      snap_open = 0;
    if (snap_pending && !snap_open && $realtime > busy_unknown_until)
      resolve_snapshot(clk_edge);

    ring_taken = 0;
    if (ring_rst_n !== 1'b1 || ring_edge < ring_take_edge)
      return;
    ring_out_cleared = 0;
    ring_taken       = 1;
    taken_word       = word;
    taken_edge       = ring_edge;
    taken_time       = $realtime;

    if (word[31:30] != OP_WRITE || word[29:24] != NODE)
      return;
    if (is_setting_address(word[23:16])) begin
      if (apply_waiting)
        fail("bench: settings write while an apply may be waiting");
      regs.write(word[23:16], word[15:0]);
    end else if (word[23:16] == ADDR_APPLY || word[23:16] == ADDR_SNAPSHOT) begin
      if ($realtime < busy_unknown_until)
        fail("bench: apply or snapshot write while a reset transfer may be open");
      if (word[23:16] == ADDR_APPLY)
        write_apply();
      else
        write_snapshot();
    end
  endfunction

  function automatic string check_status(logic [31:0] word, logic [31:0] out);
    int busy  = busy_at(taken_edge, taken_time);
    int ready = ready_at(taken_time);
    if (out[31:16] != {OP_REPLY, word[29:16]} || out[15:2] != 0)
      return $sformatf("STATUS reply %h", out);
    if (busy != 2 && out[0] != busy[0])
      return $sformatf("STATUS busy %b, expected %0d", out[0], busy);
    if (perturb == "status")
      ready = ready == 1 ? 0 : ready;
    if (ready != 2 && out[1] != ready[0])
      return $sformatf("STATUS core ready %b, expected %0d", out[1], ready);
    busy_seen(taken_edge, taken_time, out[0]);
    return "";
  endfunction

  function automatic string check_setting(logic [31:0] word, logic [31:0] out);
    logic [15:0] value = settings_register(regs.shadow, word[23:16]);
    if (perturb == "register" && word[23:16] == ADDR_BAND)
      value ^= 16'h0001;
    if (out[31:16] != {OP_REPLY, word[29:16]})
      return $sformatf("reply %h to read %h", out, word);
    if (out[15:0] != value)
      return $sformatf("register %h reads %h, expected %h", word[23:16], out[15:0], value);
    return "";
  endfunction

  function automatic string check_counter(logic [31:0] word, logic [31:0] out);
    int busy     = busy_at(taken_edge, taken_time);
    int ready    = ready_at(taken_time);
    int number   = (word[23:16] - ADDR_COUNTER) / 2;
    int half     = word[16];
    bit answered = out[31:30] == OP_REPLY;
    if (!answered) begin
      ring_unserved++;
      if (out != word)
        return $sformatf("unanswered counter read %h came back as %h", word, out);
      if (busy == 0 && ready == 1)
        return $sformatf("counter read %h not answered while idle and ready", word);
      if (ready == 1)
        busy_seen(taken_edge, taken_time, 1);
      return "";
    end
    if (out[29:16] != word[29:16])
      return $sformatf("counter reply %h to read %h", out, word);
    if (busy == 1 || ready == 0)
      return $sformatf("counter read %h answered (%h) while busy %0d, ready %0d", word, out, busy,
                       ready);
    busy_seen(taken_edge, taken_time, 0);
    if (snap_pending && !snap_abandoned)
      resolve_snapshot(clk_edge);
    if (snap_pending)
      return "";
    return snap.read_half(number, half, out[15:0]);
  endfunction

  // Word that leaves the node, sampled mid-cycle
  always @(negedge ring_clk) begin
    logic [31:0] out;
    string       complaint;
    out            = ring_out_data;
    complaint      = "";
    ring_fall_time = $realtime;
    if (!checks_on)
      ;
    else if (ring_rst_n !== 1'b1 || ring_out_cleared || !ring_taken) begin
      if (out !== (perturb == "idle" ? 32'd1 : 32'd0))
        fail($sformatf("ring out %h, expected idle during or just after a ring reset", out));
    end else if (^out === 1'bx)
      fail($sformatf("ring out %h is unknown", out));
    else if (taken_word[31:30] != OP_READ || taken_word[29:24] != NODE) begin
      if (out != (perturb == "pass" ? taken_word ^ 32'h1 : taken_word))
        fail($sformatf("ring word %h left as %h", taken_word, out));
    end else begin
      ring_replies++;
      if (taken_word[23:16] == ADDR_STATUS)
        complaint = check_status(taken_word, out);
      else if (is_setting_address(taken_word[23:16]))
        complaint = check_setting(taken_word, out);
      else if (is_counter_address(taken_word[23:16]))
        complaint = check_counter(taken_word, out);
      else if (out != {OP_REPLY, taken_word[29:16], 16'h0000})
        complaint = $sformatf("read of unused register %h gave %h", taken_word[23:16], out);
      if (complaint != "")
        fail(complaint);
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Reset edges keep clear of every clock edge so that no sample races them
  task automatic clear_of_edges();
    real clk_phase, ring_phase;
    for (int tries = 0; tries < 20; tries++) begin
      clk_phase  = $realtime - clk_edge_time;
      while (clk_phase >= period_ns / 2.0)
        clk_phase -= period_ns / 2.0;
      ring_phase = $realtime - ring_edge_time;
      if (clk_phase > 0.3 && clk_phase < period_ns / 2.0 - 0.3 && ring_phase > 0.3
          && (ring_phase < ring_period_ns / 2.0 - 0.3 || ring_phase > ring_period_ns / 2.0 + 0.3)
          && (ring_phase < ring_period_ns - 0.3 || ring_phase > ring_period_ns + 0.3))
        return;
      #0.4;
    end
  endtask

  function automatic void core_reset_fall();
    counter_ranges zero = new(0);
    rst_fall_time = $realtime;
    port_state    = PORTS_CLOSED;
    held_items    = {};
    foreach (lanes[k]) begin
      lanes[k].flush();
      want_point[k] = {};
    end
    window.flush();
    want_cand = {};
    restart_trackers(default_settings());
    // For 3 ring cycles the node may still answer from the old snapshot
    snap = snap.copy();
    snap.add(zero);
    snap.clear_reads();
    if (snap_pending)
      snap_before = snap;
    busy_unknown_until  = NEVER;
    ready_unknown_until = $realtime + 4.0 * ring_period_ns;
    ready_value         = 0;
  endfunction

  function automatic void core_reset_rise();
    real    later = $realtime;
    longint bound;
    if (ring_rise_time > later)
      later = ring_rise_time;
    bound = edges_within(later - $realtime + 12.0 * ring_period_ns + 12.0 * period_ns) + 1;
    // In scan mode rst_n reaches the core without its synchronizer and no
    // opening edge is stated, so any edge within twice the bound is taken
    if (scan_mode === 1'b1) begin
      port_state = PORTS_PENDING;
      open_lo    = clk_edge + 1;
      open_hi    = clk_edge + 2 * bound;
    end else if ($realtime - rst_fall_time >= 8.0 * ring_period_ns - 0.01 && ring_rst_n === 1'b1
                 && $realtime - ring_rise_time >= 8.0 * ring_period_ns) begin
      port_state = PORTS_SCHEDULED;
      open_edge  = clk_edge + (perturb == "open" ? 5 : 6);
    end else begin
      port_state = PORTS_PENDING;
      open_lo    = clk_edge + 6;
      open_hi    = clk_edge + bound;
    end
    busy_unknown_until  = later + 16.0 * ring_period_ns + 12.0 * period_ns;
    ready_unknown_until = busy_unknown_until;
    ready_value         = 1;
    apply_open          = 0;
    apply_waiting       = 0;
    snap_open           = 0;
    // The reload copies the cleared counters, and an open snapshot copies later ones
    if (snap_pending) begin
      snap_lo_edge = clk_edge;
      snap.set_zero();
      snap_before  = snap.copy();
    end else
      snap.set_zero();
  endfunction

  function automatic void ring_reset_fall();
    ring_take_edge   = NEVER;
    ring_out_cleared = 1;
    if (apply_open) begin
      foreach (lanes[k])
        lanes[k].make_optional();
      window.make_optional();
    end
    if (snap_pending)
      snap_abandoned = 1;
    apply_open    = 0;
    apply_waiting = 0;
    snap_open     = 0;
    regs.ring_reset();
    busy_unknown_until = NEVER;
  endfunction

  function automatic void ring_reset_rise();
    ring_rise_time     = $realtime;
    ring_take_edge     = ring_edge + 3;
    busy_unknown_until = $realtime + 12.0 * ring_period_ns + 12.0 * period_ns;
    if (ready_unknown_until < $realtime + 6.0 * ring_period_ns)
      ready_unknown_until = $realtime + 6.0 * ring_period_ns;
    if (port_state == PORTS_PENDING) begin
      longint bound = clk_edge + edges_within(12.0 * ring_period_ns + 12.0 * period_ns) + 1;
      if (bound > open_hi)
        open_hi = bound;
    end
  endfunction

  task automatic core_reset_assert();
    clear_of_edges();
    rst_n = 1'b0;
    core_reset_fall();
  endtask

  task automatic core_reset_release();
    clear_of_edges();
    rst_n = 1'b1;
    core_reset_rise();
  endtask

  task automatic ring_reset_assert();
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_reset_fall();
  endtask

  task automatic ring_reset_release();
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring_reset_rise();
  endtask

  // The reset falls just after a rising clk edge, so that the next sample shows
  // whether the outputs went low at once
  task automatic core_reset(real length_ns, bit after_rise = 1);
    @(posedge clk);
    if (!after_rise)
      @(negedge clk);
    #1.0;
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic ring_reset(real length_ns);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  function automatic logic [31:0] read_word(logic [7:0] address);
    return ring_word(OP_READ, NODE, address, 16'h0000);
  endfunction

  function automatic logic [31:0] write_word(logic [7:0] address, logic [15:0] data);
    return ring_word(OP_WRITE, NODE, address, data);
  endfunction

  // One word in, the word that leaves for it out; call at a falling ring edge
  real ring_master_time = -1.0;

  task automatic ring_cycle(logic [31:0] word, output logic [31:0] out);
    if ($realtime != ring_master_time)
      @(negedge ring_clk);
    ring_in_data = word;
    @(posedge ring_clk);
    @(negedge ring_clk);
    out              = ring_out_data;
    ring_in_data     = 32'd0;
    ring_master_time = $realtime;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] data, output bit answered);
    logic [31:0] out;
    ring_cycle(read_word(address), out);
    data     = out[15:0];
    answered = out[31:30] == OP_REPLY;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [31:0] out;
    ring_cycle(write_word(address, data), out);
  endtask

  task automatic ring_idle(int cycles);
    logic [31:0] out;
    repeat (cycles)
      ring_cycle(32'd0, out);
  endtask

  // Poll STATUS until the node is idle and the core is ready
  task automatic ring_wait_ready(int limit = 400);
    logic [15:0] status;
    bit          answered;
    for (int i = 0; i < limit; i++) begin
      ring_read(ADDR_STATUS, status, answered);
      if (answered && status[1:0] == 2'b10 && $realtime > busy_unknown_until)
        return;
    end
    fail($sformatf("STATUS never showed idle and ready (last %h)", status));
  endtask

  task automatic ring_configure(settings_t s, logic [15:0] threshold_write = 16'hffff);
    ring_wait_ready();
    ring_write(ADDR_BAND, settings_register(s, ADDR_BAND));
    ring_write(ADDR_WINDOW, settings_register(s, ADDR_WINDOW));
    ring_write(ADDR_THRESHOLD, threshold_write == 16'hffff ? {12'd0, s.threshold} : threshold_write);
    ring_write(ADDR_LANE_ENABLE, settings_register(s, ADDR_LANE_ENABLE));
    ring_write(ADDR_APPLY, 16'h0001);
    ring_wait_ready();
  endtask

  task automatic ring_snapshot_read(output longint values [COUNTERS]);
    logic [15:0] low, high;
    bit          answered;
    ring_wait_ready();
    ring_write(ADDR_SNAPSHOT, 16'h0001);
    ring_wait_ready();
    for (int n = 0; n < COUNTERS; n++) begin
      ring_read(ADDR_COUNTER + 2 * n, low, answered);
      if (!answered)
        fail($sformatf("counter %0d low half not answered", n));
      ring_read(ADDR_COUNTER + 2 * n + 1, high, answered);
      if (!answered)
        fail($sformatf("counter %0d high half not answered", n));
      values[n] = {high, low};
    end
  endtask

  longint counter_values [COUNTERS];

  task automatic read_counters();
    ring_snapshot_read(counter_values);
  endtask

  function automatic void expect_counter(string name, int number, longint wanted);
    if (counter_values[number] != wanted)
      fail($sformatf("case %s: counter %0d is %0d, expected %0d", name, number,
                     counter_values[number], wanted));
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  stimulus_plan plan = new();

  function automatic void plan_point(int at, int lane, logic [63:0] word, int want = -1,
                                     string name = "");
    plan.point(at, lane, word, want, name);
  endfunction

  function automatic void plan_candidate(int at, bit start, logic [127:0] word, int want = -1,
                                         string name = "");
    plan.candidate(at, start, word, want, name);
  endfunction

  task automatic drive_idle();
    foreach (pt_in_valid[k]) begin
      pt_in_valid[k] = 1'b0;
      pt_in_data[k]  = {$urandom, $urandom};
      pt_in_want[k]  = -1;
    end
    cand_in_valid = 1'b0;
    cand_in_start = $urandom_range(0, 1);
    cand_in_data  = {$urandom, $urandom, $urandom, $urandom};
    cand_in_want  = -1;
  endtask

  longint play_start_edge;

  task automatic play();
    step_t step;
    for (int i = 0; i < plan.steps.size(); i++) begin
      step = plan.steps[i];
      @(negedge clk);
      if (i == 0)
        play_start_edge = clk_edge + 1;
      for (int k = 0; k < 4; k++) begin
        pt_in_valid[k] = step.pt_valid[k];
        pt_in_data[k]  = step.pt_valid[k] ? step.pt_word[k] : {$urandom, $urandom};
        pt_in_want[k]  = step.pt_want[k];
        pt_in_name[k]  = step.pt_name[k];
      end
      cand_in_valid = step.cand_valid;
      cand_in_start = step.cand_valid ? step.cand_start : 1'($urandom_range(0, 1));
      cand_in_data  = step.cand_valid ? step.cand_word : {$urandom, $urandom, $urandom, $urandom};
      cand_in_want  = step.cand_want;
      cand_in_name  = step.cand_name;
    end
    @(negedge clk);
    drive_idle();
    plan.clear();
  endtask

  task automatic clk_cycles(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Wait until every item in flight has left
  task automatic drain();
    for (int i = 0; i < 4 * CAND_LATENCY; i++) begin
      @(negedge clk);
      if (lanes[0].idle() && lanes[1].idle() && lanes[2].idle() && lanes[3].idle() && window.idle()
          && want_cand.size() == 0)
        break;
    end
    clk_cycles(2);
  endtask

  // Free-running traffic
  point_source     sources [4];
  candidate_source towers;
  int              lane_percent [4];
  int              cand_percent;
  int              tower_cycles;
  int              event_cycles;
  int              event_tag;
  longint          tower_start_edge;
  bit              traffic_on;

  initial begin
    for (int k = 0; k < 4; k++) begin
      sources[k]      = new(k);
      lane_percent[k] = 100;
    end
    towers       = new();
    cand_percent = 100;
    tower_cycles = DEPTH;
    event_cycles = 60;
    event_tag    = 0;
    tower_start_edge = -NEVER;
    traffic_on   = 0;
  end

  task automatic next_event();
    event_tag = (event_tag + 1) % 256;
    foreach (sources[k])
      sources[k].new_event(event_tag);
  endtask

  task automatic traffic(int cycles);
    int age_event = 0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (++age_event >= event_cycles) begin
        next_event();
        age_event = 0;
      end
      for (int k = 0; k < 4; k++) begin
        pt_in_want[k] = -1;
        if (pick(1, 100) <= lane_percent[k]) begin
          pt_in_valid[k] = 1'b1;
          pt_in_data[k]  = sources[k].next();
        end else begin
          pt_in_valid[k] = 1'b0;
          pt_in_data[k]  = {$urandom, $urandom};
        end
      end
      cand_in_want = -1;
      if (pick(1, 100) <= cand_percent) begin
        cand_in_valid = 1'b1;
        cand_in_start = clk_edge + 1 - tower_start_edge >= tower_cycles;
        if (cand_in_start) begin
          tower_start_edge = clk_edge + 1;
          towers.new_tower();
        end
        cand_in_data = towers.next();
      end else begin
        cand_in_valid = 1'b0;
        cand_in_start = $urandom_range(0, 1);
        cand_in_data  = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  // ===========================================================================
  // Directed items
  // ===========================================================================

  function automatic logic [127:0] shaped(int quality, logic [7:0] shared, int base, int own,
                                          logic [7:0] mask = 8'hff);
    return items::shaped(quality, shared, base, own, mask);
  endfunction

  function automatic settings_t settings(int phi_band, int z_band, int phi_window, int z_window,
                                         int threshold, int lane_enable);
    settings_t s;
    s.phi_band    = phi_band;
    s.z_band      = z_band;
    s.phi_window  = phi_window;
    s.z_window    = z_window;
    s.threshold   = threshold;
    s.lane_enable = lane_enable;
    return s;
  endfunction

  // Points whose results depend on every field of the settings: pairs across a
  // phi edge and a z edge at each across distance and each along distance.
  task automatic probe(string name);
    int at = 0;
    int tag;
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      int layer = 4 * k + (k % 4);
      at = 0;
      for (int v = 0; v < 8; v++) begin
        // Band: both points at distance v
        plan_point(at++, k, make_point(tag, layer, 1 + v, 2, 1 + v, v, 128, 0));
        plan_point(at++, k, make_point(tag, layer, 1 + v, 1, 2 + v, 1023 - v, 128, 0));
        plan_point(at++, k, make_point(tag, layer, 2, 11 + v, 1 + v, 512, v, 0));
        plan_point(at++, k, make_point(tag, layer, 1, 11 + v, 2 + v, 512, 255 - v, 0));
        // Across window: distances 0 and v
        plan_point(at++, k, make_point(tag, layer, 1 + v, 4, 3 + v, 0, 128, 0));
        plan_point(at++, k, make_point(tag, layer, 1 + v, 3, 4 + v, 1023 - v, 128, 0));
        plan_point(at++, k, make_point(tag, layer, 4, 21 + v, 3 + v, 512, 0, 0));
        plan_point(at++, k, make_point(tag, layer, 3, 21 + v, 4 + v, 512, 255 - v, 0));
        // Along window: along positions v apart
        plan_point(at++, k, make_point(tag, layer, 1 + v, 6, 5 + v, 0, 64, 0));
        plan_point(at++, k, make_point(tag, layer, 1 + v, 5, 6 + v, 1023, 64 + 4 * v, 0));
        plan_point(at++, k, make_point(tag, layer, 6, 1 + v, 5 + v, 256, 0, 0));
        plan_point(at++, k, make_point(tag, layer, 5, 1 + v, 6 + v, 256 + 16 * v, 255, 0));
      end
    end
    // Threshold: pairs sharing 1 to 8 layers, the later of lower quality
    for (int shared = 1; shared <= 8; shared++) begin
      plan_candidate(2 * shared - 2, shared == 1, shaped(200, 8'hff, 64 * shared, 0));
      plan_candidate(2 * shared - 1, 0, shaped(100, 8'hff >> (8 - shared), 64 * shared,
                                               2048 + 64 * shared));
    end
    play();
    clk_cycles(DEPTH + 2);
    drain();
    foreach (lanes[k])
      if (lanes[k].guesses.size() > 1)
        note($sformatf("probe %s: lane %0d still fits %0d settings", name, k,
                       lanes[k].guesses.size()));
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    int cycles = 3000;
    int latency = 0;
    real span_ns;
    int depth_seen = 0;
    longint depth_start;
    longint values [COUNTERS];

    // Rates are counted over a window in which every stream is full
    towers.change_percent = 40;
    measure_lo = clk_edge + 200 + CAND_LATENCY;
    measure_hi = clk_edge + cycles;
    traffic(cycles);
    drain();

    // Items per simulated microsecond, over whole clock periods of the window
    span_ns = (measure_to - measure_from) * (measure_hi - measure_lo + 1) / (measure_hi - measure_lo);
    $display("FIGURE point_rate_mps %0.1f", 1000.0 * measure_points / span_ns);
    $display("FIGURE candidate_rate_mps %0.1f", 1000.0 * measure_cands / span_ns);
    foreach (lanes[k])
      if (lanes[k].latency_max > latency)
        latency = lanes[k].latency_max;
    $display("FIGURE point_latency_cycles %0d", latency);
    $display("FIGURE candidate_latency_cycles %0d", window.latency_max);
    foreach (lanes[k])
      if (lanes[k].latency_max != lanes[k].latency_min)
        fail($sformatf("lane %0d latency varies from %0d to %0d", k, lanes[k].latency_min,
                       lanes[k].latency_max));
    if (window.latency_max != window.latency_min)
      fail($sformatf("candidate latency varies from %0d to %0d", window.latency_min,
                     window.latency_max));

    // Depth: a strong candidate and copies of it at growing distance
    clk_cycles(DEPTH);
    for (int k = 0; k <= DEPTH; k++)
      plan_candidate(k, k == 0, shaped(k == 0 ? 250 : 1, 8'hff, 1000, 0));
    play();
    depth_start = play_start_edge;
    drain();
    for (int k = 1; k <= DEPTH; k++)
      if (depth_seen == 0 && cand_keep_seen.exists(depth_start + k) && cand_keep_seen[depth_start + k])
        depth_seen = k;
    $display("FIGURE window_depth %0d", depth_seen);
    if (depth_seen != DEPTH)
      fail($sformatf("measured window depth %0d", depth_seen));

    ring_snapshot_read(values);
  endtask

  // ===========================================================================
  // Test: directed point cases
  // ===========================================================================

  task automatic test_points();
    int at;
    int tag;
    logic [63:0] a, b;
    longint values [COUNTERS];
    settings_t s;

    // R1: first event after reset, zero-valued point, tag 0 and odd module into empty buckets
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(0, 4 * k, 0, 0, 0, 0, 0, 0), 0, "R1 all-zero point");
      plan_point(1, k, make_point(0, 4 * k, 0, 1, 0, 0, 0, 0), 0, "R1 tag 0 odd module, empty bucket");
      plan_point(2, k, make_point(0, 4 * k, 1, 0, 0, 0, 0, 0), 0, "R1 zero point in a z zone");
      plan_point(3, k, make_point(0, 4 * k, 16, 16, 5, 0, 0, 0), 0, "R1 tag 1 into bucket 1");
      plan_point(4, k, make_point(0, 4 * k, 0, 3, 0, 0, 0, 0), 0, "R1 tag 0 odd module, way 1 empty");
    end
    play();
    drain();
    read_counters();
    for (int k = 0; k < 4; k++) begin
      expect_counter("R1 no duplicate", 3 * k + 1, 0);
      expect_counter("R1 no eviction", 3 * k + 2, 0);
    end

    // R1: tag wrap, a record of event 0 is not matched 256 events later
    next_event();
    tag = event_tag;
    at  = 0;
    for (int e = 0; e <= 256; e++)
      for (int k = 0; k < 4; k++) begin
        if (e == 0)
          plan_point(at, k, make_point(tag, 4 * k + 1, 9, 5, 100, 1, 100, 0), 0, "R1 before wrap");
        else if (e == 256)
          plan_point(at, k, make_point(tag, 4 * k + 1, 9, 4, 101, 1022, 100, 0), 0, "R1 after wrap");
        else
          plan_point(at, k, make_point((tag + e) % 256, 4 * k + 2, 3, 3, e, 500, 100, 0));
        if (k == 3)
          at++;
      end
    play();

    // Limit of the tag: lane 1 sees no point for 256 events and keeps its record
    next_event();
    tag = event_tag;
    plan_point(0, 1, make_point(tag, 5, 9, 5, 200, 1, 100, 0), 0, "held tag before the gap");
    for (int e = 1; e <= 256; e++)
      plan_point(e, 0, make_point((tag + e) % 256, 0, 3, 3, e, 500, 100, 0));
    plan_point(257, 1, make_point(tag, 5, 9, 4, 201, 1022, 100, 0), 1,
               "record kept over exactly 256 events");
    play();
    event_tag = (tag + 256) % 256;

    // R2: pairs straddling every former coarse bin edge along the edge
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      at = 0;
      for (int m = 1; m < 8; m++) begin
        plan_point(at++, k, make_point(tag, 4 * k, 2 + m, 7, m, 0, 32 * m - 4, 0));
        plan_point(at++, k, make_point(tag, 4 * k, 2 + m, 6, 100 + m, 1023, 32 * m, 0), 1,
                   $sformatf("R2 phi edge, along %0d and %0d", 8 * m - 1, 8 * m));
        plan_point(at++, k, make_point(tag, 4 * k + 1, 9, 2 + m, m, 128 * m - 16, 0, 0));
        plan_point(at++, k, make_point(tag, 4 * k + 1, 8, 2 + m, 100 + m, 128 * m, 255, 0), 1,
                   $sformatf("R2 z edge, along %0d and %0d", 8 * m - 1, 8 * m));
      end
    end
    play();

    // R3: runs of 2, 3 and 4 points into one bucket, at every spacing up to 5
    for (int gap = 1; gap <= 6; gap++) begin
      next_event();
      tag = event_tag;
      for (int k = 0; k < 4; k++) begin
        at = 0;
        // Two: the mate follows
        plan_point(at, k, make_point(tag, 4 * k, 10, 9, 1, 2, 100, 0));
        plan_point(at + gap, k, make_point(tag, 4 * k, 10, 8, 2, 1022, 100, 0), 1, "R3 run of 2");
        at += 2 * gap + 8;
        // Three: the third finds the first in way 1
        plan_point(at, k, make_point(tag, 4 * k + 1, 10, 9, 3, 0, 100, 0));
        plan_point(at + gap, k, make_point(tag, 4 * k + 1, 10, 9, 4, 3, 120, 0), 0, "R3 run of 3, same module");
        plan_point(at + 2 * gap, k, make_point(tag, 4 * k + 1, 10, 8, 5, 1023, 100, 0), 1,
                   "R3 run of 3, mate in way 1");
        at += 3 * gap + 8;
        // Four: the first is evicted before its mate arrives
        plan_point(at, k, make_point(tag, 4 * k + 2, 10, 9, 6, 0, 100, 0));
        plan_point(at + gap, k, make_point(tag, 4 * k + 2, 10, 9, 7, 1, 140, 0));
        plan_point(at + 2 * gap, k, make_point(tag, 4 * k + 2, 10, 9, 8, 2, 180, 0));
        plan_point(at + 3 * gap, k, make_point(tag, 4 * k + 2, 10, 8, 9, 1023, 100, 0), 0,
                   "R3 run of 4, mate evicted");
        at += 4 * gap + 8;
        plan_point(at, k, make_point(tag, 4 * k + 3, 10, 9, 6, 0, 100, 0));
        plan_point(at + gap, k, make_point(tag, 4 * k + 3, 10, 9, 7, 1, 140, 0));
        plan_point(at + 2 * gap, k, make_point(tag, 4 * k + 3, 10, 8, 8, 1022, 141, 0), 1,
                   "R3 run of 4, third finds way 0");
        plan_point(at + 3 * gap, k, make_point(tag, 4 * k + 3, 10, 8, 9, 1023, 101, 0), 1,
                   "R3 run of 4, fourth finds way 1");
        // Keys of one bucket with different tags (x^9 + x^4 + 1 apart)
        at += 4 * gap + 8;
        plan_point(at, k, make_point(tag, 4 * k, 0, 1, 10, 1, 100, 0));
        plan_point(at + gap, k, make_point(tag, 4 * k, 16, 16, 11, 1, 100, 0), 0, "R3 same bucket, other tag");
        plan_point(at + 2 * gap, k, make_point(tag, 4 * k, 0, 0, 12, 1023, 100, 0), 1,
                   "R3 same bucket, tag 0 mate in way 1");
      end
      play();
    end

    // Keys one bucket bit apart (tag equal) are never compared, for every bucket bit
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      at = 0;
      for (int j = 0; j < 9; j++) begin
        // Key bits 4:0 are the phi boundary and bits 8:5 the low eta bits
        int eta_a = 4;
        int phi_a = 6;
        int eta_b = j >= 5 ? eta_a ^ (1 << (j - 5)) : eta_a;
        int phi_b = j < 5 ? phi_a ^ (1 << j) : phi_a;
        plan_point(at++, k, make_point(tag, 4 * k, eta_a, phi_a, 10 + j, 1, 100, 0));
        if (phi_b[0] != phi_a[0])
          plan_point(at++, k, make_point(tag, 4 * k, eta_b, phi_b, 30 + j, 1, 100, 0), 0,
                     $sformatf("key one bucket bit %0d apart", j));
        else
          plan_point(at++, k, make_point(tag, 4 * k, eta_b, phi_b - 1, 30 + j, 1022, 100, 0), 0,
                     $sformatf("key one bucket bit %0d apart", j));
      end
    end
    play();

    // Every bucket: written in one event, then pairs in the next, then stale in a third
    for (int round = 0; round < 3; round++) begin
      next_event();
      tag = event_tag;
      for (int k = 0; k < 4; k++) begin
        at = 0;
        for (int b = 0; b < 512; b++) begin
          // Tag 0 gives the key b itself, tag 1 the key b ^ 0x211 where b[4:0] is 0
          int eta = b[4:0] != 0 ? b[8:5] : 16 + b[8:5];
          int phi = b[4:0] != 0 ? b[4:0] : 17;
          if (round == 1) begin
            plan_point(at, k, make_point(tag, 4 * k, eta, phi, b, 1, 100, 0));
            plan_point(at + 1, k, make_point(tag, 4 * k, eta, phi - 1, b + 512, 1022, 100, 0), 1,
                       "every bucket, pair in one event");
            at += 2;
          end else
            plan_point(at++, k, make_point(tag, 4 * k, eta, round == 0 ? phi : phi - 1, b, round == 0 ? 1 : 1022,
                                           100, 0), 0, "every bucket, first or stale");
        end
      end
      play();
    end

    // R6: every point misses in a zone, keys repeat across 40 events
    for (int e = 0; e < 40; e++) begin
      next_event();
      tag = event_tag;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 16; i++)
          plan_point(i, k, e % 2 == 0 ? make_point(tag, 4 * k + i % 4, i % 8 + 1, 2, e * 16 + i, 1, 100, 0)
                                      : make_point(tag, 4 * k + i % 4, i % 8 + 1, 1, e * 16 + i, 1022, 100, 0),
                     i < 8 || e % 2 == 1 ? 0 : -1, "R6 no false dup");
      play();
    end

    // Corner: the four modules round the corner at eta 5, phi 7
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(tag, 4 * k + 2, 5, 7, 1, 1, 1, 0), 0, "corner first");
      plan_point(1, k, make_point(tag, 4 * k + 2, 5, 6, 2, 1022, 1, 0), 1, "corner across the phi edge");
      plan_point(2, k, make_point(tag, 4 * k + 2, 4, 7, 3, 1, 254, 0), 1, "corner across the z edge");
      plan_point(3, k, make_point(tag, 4 * k + 2, 4, 6, 4, 1022, 254, 0), 0, "corner diagonal");
      plan_point(4, k, make_point(tag, 4 * k + 2, 5, 6, 5, 1021, 2, 0), 1, "corner mate of the diagonal");
    end
    play();

    // Outer edges never form a zone: the two outer edges of the sector and of the barrel
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(tag, 4 * k, 9, 0, 1, 0, 100, 0), 0, "outer phi 0 low");
      plan_point(1, k, make_point(tag, 4 * k, 9, 31, 2, 1023, 100, 0), 0, "outer phi 31 high");
      plan_point(2, k, make_point(tag, 4 * k, 0, 9, 3, 500, 0, 0), 0, "outer eta 0 low");
      plan_point(3, k, make_point(tag, 4 * k, 31, 9, 4, 500, 255, 0), 0, "outer eta 31 high");
      plan_point(4, k, make_point(tag, 4 * k, 0, 0, 5, 0, 0, 0), 0, "outer corner");
      plan_point(5, k, make_point(tag, 4 * k, 31, 31, 6, 1023, 255, 0), 0, "outer far corner");
    end
    play();

    // Last two points of an event are a pair, the next event follows at once
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(tag, 4 * k + 1, 12, 9, 1, 1, 50, 0), 0);
      plan_point(1, k, make_point(tag, 4 * k + 1, 12, 8, 2, 1022, 50, 0), 1, "pair at event end");
      plan_point(2, k, make_point((tag + 1) % 256, 4 * k + 1, 12, 8, 3, 1022, 50, 0), 0,
                 "first of the next event");
      plan_point(3, k, make_point((tag + 1) % 256, 4 * k + 1, 12, 9, 4, 1, 50, 0), 1,
                 "pair in the next event");
    end
    play();
    event_tag = (tag + 1) % 256;

    // Lane disable and enable
    next_event();
    tag = event_tag;
    for (int k = 0; k < 4; k++)
      plan_point(0, k, make_point(tag, 4 * k, 20, 9, 1, 1, 50, 0), 0);
    play();
    drain();
    s = settings(4, 4, 2, 2, 3, 4'b1010);
    ring_configure(s);
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(tag, 4 * k, 20, 8, 2, 1022, 50, 0), k % 2, "mate, lane disabled or on");
      plan_point(1, k, make_point(tag, 4 * k, 21, 9, 3, 1, 50, 0), 0);
      plan_point(2, k, make_point(tag, 4 * k, 21, 8, 4, 1022, 50, 0), k % 2, "pair, lane disabled or on");
    end
    play();
    drain();
    s.lane_enable = 4'b1111;
    ring_configure(s);
    for (int k = 0; k < 4; k++) begin
      plan_point(0, k, make_point(tag, 4 * k, 20, 8, 5, 1022, 50, 0), k % 2,
                 "mate after enable, kept only where the lane stayed on");
      plan_point(1, k, make_point(tag, 4 * k, 22, 9, 6, 1, 50, 0), 0);
      plan_point(2, k, make_point(tag, 4 * k, 22, 8, 7, 1022, 50, 0), 1, "pair after enable");
    end
    play();
    drain();

    // Bands and windows at both ends
    s = settings(7, 7, 7, 7, 3, 4'b1111);
    ring_configure(s);
    probe("wide settings");
    s = settings(0, 1, 0, 0, 3, 4'b1111);
    ring_configure(s);
    probe("narrow settings");
    s = default_settings();
    ring_configure(s);

    // Random traffic under the defaults, then the counters
    traffic(600);
    drain();
    ring_snapshot_read(values);
  endtask

  // ===========================================================================
  // Test: directed window cases
  // ===========================================================================

  task automatic test_window();
    settings_t s;
    int at;
    longint values [COUNTERS];
    logic [11:0] clusters [8];
    logic [11:0] triple_clusters [8];
    int triples [$];

    // Candidates before the first start belong to no tower
    plan_candidate(0, 0, shaped(9, 8'hff, 16, 0), 1, "no tower");
    plan_candidate(1, 0, shaped(5, 8'hff, 16, 0), 1, "no tower, duplicate");
    play();
    clk_cycles(DEPTH);

    // R4: R (8), N1 (9), N2 (7) with T = 3, in both orders
    plan_candidate(0, 1, shaped(8, 8'hff, 16, 512), 0, "R4 R in order R N1 N2");
    plan_candidate(1, 0, shaped(9, 8'h07, 16, 1024), 1, "R4 N1 in order R N1 N2");
    plan_candidate(2, 0, shaped(7, 8'h38, 16, 1536), 1, "R4 N2 in order R N1 N2");
    plan_candidate(DEPTH, 1, shaped(8, 8'hff, 16, 512), 0, "R4 R in order R N2 N1");
    plan_candidate(DEPTH + 1, 0, shaped(7, 8'h38, 16, 1536), 0, "R4 N2 in order R N2 N1");
    plan_candidate(DEPTH + 2, 0, shaped(9, 8'h07, 16, 1024), 1, "R4 N1 in order R N2 N1");
    // A (30), B (20), C (10): C is kept because B is dead
    plan_candidate(2 * DEPTH, 1, shaped(30, 8'hff, 16, 512), 1, "A");
    plan_candidate(2 * DEPTH + 1, 0, shaped(20, 8'h07, 16, 1024), 0, "B");
    plan_candidate(2 * DEPTH + 2, 0, shaped(10, 8'h38, 1024, 2048), 1, "C");
    // Ties and dead residents
    plan_candidate(3 * DEPTH, 1, shaped(5, 8'hff, 16, 0), 0, "tie, earlier, later dropped by a stronger one");
    plan_candidate(3 * DEPTH + 1, 0, shaped(5, 8'hff, 16, 0), 0, "tie, later");
    plan_candidate(3 * DEPTH + 2, 0, shaped(9, 8'hf0, 16, 100), 1, "stronger, drops the live earlier");
    plan_candidate(3 * DEPTH + 3, 0, shaped(5, 8'h0f, 16, 200), 1, "matches dead residents only");
    plan_candidate(3 * DEPTH + 4, 0, shaped(4, 8'h07, 16, 300), 0, "beaten by a live resident");
    // Mask: equal IDs count only where both bits are set
    plan_candidate(4 * DEPTH, 1, shaped(5, 8'hff, 16, 0, 8'h0f), 1, "mask, earlier");
    plan_candidate(4 * DEPTH + 1, 0, shaped(9, 8'hff, 16, 0, 8'hfc), 1, "mask, two layers shared");
    plan_candidate(4 * DEPTH + 2, 0, shaped(3, 8'hff, 16, 0, 8'hf8), 0, "mask, five layers shared");
    play();
    clk_cycles(DEPTH);

    // R10: the last of D candidates drops each older resident in turn
    for (int victim = 0; victim < DEPTH - 1; victim++) begin
      for (int i = 0; i < DEPTH - 1; i++)
        plan_candidate(DEPTH * victim + i, i == 0, shaped(20 + i, 8'h00, 0, 100 * i + 16 * victim),
                       i == victim ? 0 : 1, $sformatf("R10 resident %0d", i));
      plan_candidate(DEPTH * victim + DEPTH - 1, 0,
                     shaped(200, 8'hff, 100 * victim + 16 * victim, 0), 1, "R10 newcomer");
    end
    play();

    // One newcomer drops all D - 1 residents at once (distinct triples of layers)
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++)
          triples.push_back((1 << a) | (1 << b) | (1 << c));
    for (int i = 0; i < DEPTH - 1; i++)
      plan_candidate(i, i == 0, shaped(10, 8'(triples[i]), 3000, 200 + 16 * i), 0,
                     "dropped by the last newcomer");
    plan_candidate(DEPTH - 1, 0, shaped(100, 8'hff, 3000, 0), 1, "newcomer matching all");
    play();

    // R9: one candidate D - 1 cycles after its start, one D cycles after
    plan_candidate(0, 1, shaped(50, 8'hff, 500, 0), 1, "R9 start");
    plan_candidate(DEPTH - 1, 0, shaped(40, 8'hff, 500, 0), 0, "R9 at the contract edge");
    plan_candidate(DEPTH, 1, shaped(50, 8'hff, 600, 0), 1, "R9 start");
    plan_candidate(2 * DEPTH, 0, shaped(40, 8'hff, 600, 0), 1, "R9 one cycle past the edge");
    plan_candidate(2 * DEPTH + 1, 0, shaped(30, 8'hff, 600, 0), 1, "R9 late as well, not compared");
    play();
    drain();
    read_counters();
    expect_counter("R9 violations", 14, 2);

    // Tower start while the window is full
    for (int i = 0; i < 2 * DEPTH; i++)
      plan_candidate(i, i % DEPTH == 0, shaped(i < DEPTH ? 100 : 50, 8'h0f, 700, 800 + 8 * i),
                     i < DEPTH ? (i == 0 ? 1 : 0) : (i == DEPTH ? 1 : 0),
                     "tower start in a full window");
    play();
    clk_cycles(DEPTH);

    // M2: threshold 1 and 8, writes of 0 and above 8 clamp
    s = default_settings();
    s.threshold = 1;
    ring_configure(s, 16'h0000);
    plan_candidate(0, 1, shaped(50, 8'h01, 900, 0), 1, "T=1 (written 0), first");
    plan_candidate(1, 0, shaped(40, 8'h01, 900, 1000), 0, "T=1 (written 0), one layer shared");
    plan_candidate(2, 0, shaped(30, 8'h00, 900, 1100), 1, "T=1 (written 0), none shared");
    play();
    s.threshold = 8;
    ring_configure(s, 16'h0009);
    plan_candidate(0, 1, shaped(50, 8'hff, 900, 0), 1, "T=8 (written 9), first");
    plan_candidate(1, 0, shaped(40, 8'h7f, 900, 1000), 1, "T=8 (written 9), seven shared");
    plan_candidate(2, 0, shaped(30, 8'hff, 900, 0), 0, "T=8 (written 9), eight shared");
    play();
    ring_configure(s, 16'h000f);
    ring_configure(s, 16'h0008);
    s.threshold = 1;
    ring_configure(s, 16'h0001);
    s = default_settings();
    ring_configure(s);

    // Random towers, some running past the contract edge
    towers.change_percent = 20;
    for (int i = 0; i < 4; i++) begin
      tower_cycles = i % 2 == 0 ? DEPTH : DEPTH + 6;
      lane_percent = '{30, 30, 30, 30};
      cand_percent = 85;
      traffic(300);
    end
    tower_cycles = DEPTH;
    drain();
    ring_snapshot_read(values);
  endtask

  // ===========================================================================
  // Test: late candidates
  // ===========================================================================

  task automatic play_late_case(string name, longint violations, longint dropped);
    play();
    drain();
    read_counters();
    expect_counter(name, 13, dropped);
    expect_counter(name, 14, violations);
  endtask

  task automatic test_late();
    longint violations = 0;
    longint dropped = 0;

    // Late newcomer matching a live resident of higher, equal and lower quality.
    // Were it compared, it would lose the first two and drop the third resident.
    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "higher resident, start");
    plan_candidate(1, 0, shaped(60, 8'hff, 1800, 0), 1, "higher resident");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 1800, 0), 1, "higher resident, late newcomer");
    play_late_case("higher resident", ++violations, dropped);

    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "equal resident, start");
    plan_candidate(DEPTH - 1, 0, shaped(40, 8'hff, 1900, 0), 1, "equal resident");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 1900, 0), 1, "equal resident, late newcomer");
    play_late_case("equal resident", ++violations, dropped);

    plan_candidate(0, 1, shaped(50, 8'h00, 0, 1700), 1, "lower resident, start");
    plan_candidate(16, 0, shaped(30, 8'hff, 2000, 0), 1, "lower resident");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2000, 0), 1, "lower resident, late newcomer");
    play_late_case("lower resident", ++violations, dropped);

    // D - 1 after the start is compared, D and later are not
    plan_candidate(0, 1, shaped(50, 8'hff, 2100, 0), 0, "edge, start");
    plan_candidate(DEPTH - 1, 0, shaped(60, 8'hff, 2100, 0), 1, "edge, D - 1 after the start");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2100, 0), 1, "edge, D after the start");
    plan_candidate(DEPTH + 1, 0, shaped(70, 8'hff, 2100, 0), 1, "edge, D + 1 after the start");
    plan_candidate(3 * DEPTH, 0, shaped(80, 8'hff, 2100, 0), 1, "edge, 3D after the start");
    violations += 3;
    dropped += 1;
    play_late_case("contract edge", violations, dropped);

    // A start right behind a late candidate. The new tower must see neither the
    // late candidate nor the older resident, both stronger than its members.
    plan_candidate(0, 1, shaped(50, 8'h00, 0, 2200), 1, "next tower, first start");
    plan_candidate(5, 0, shaped(60, 8'hff, 2300, 0), 1, "next tower, old resident");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2300, 0), 1, "next tower, late candidate");
    plan_candidate(DEPTH + 1, 1, shaped(30, 8'hff, 2300, 0), 0, "next tower, start");
    plan_candidate(DEPTH + 2, 0, shaped(35, 8'hff, 2300, 0), 0, "next tower, drops its start, then dropped");
    plan_candidate(DEPTH + 3, 0, shaped(38, 8'hff, 2300, 0), 1, "next tower, drops the one ahead");
    dropped += 2;
    play_late_case("start after a late candidate", ++violations, dropped);

    // A core reset closes the tower. Candidates more than D cycles after it and
    // before the next start belong to no tower.
    plan_candidate(0, 1, shaped(50, 8'hff, 2400, 0), 1, "reset, start");
    plan_candidate(DEPTH, 0, shaped(40, 8'hff, 2400, 0), 1, "reset, late candidate");
    play_late_case("late candidate before a core reset", ++violations, dropped);

    core_reset(8.0 * ring_period_ns);
    drain();
    ring_wait_ready();
    read_counters();
    for (int n = 0; n < COUNTERS; n++)
      expect_counter("core reset after a late candidate", n, 0);
    violations = 0;
    dropped = 0;

    plan_candidate(0, 0, shaped(50, 8'hff, 2500, 0), 1, "after reset, no tower");
    plan_candidate(1, 0, shaped(40, 8'hff, 2500, 0), 1, "after reset, no tower, duplicate");
    plan_candidate(DEPTH + 2, 0, shaped(30, 8'hff, 2500, 0), 1, "after reset, no tower, D + 2 later");
    plan_candidate(DEPTH + 3, 1, shaped(30, 8'hff, 2500, 0), 0, "after reset, start");
    plan_candidate(DEPTH + 4, 0, shaped(40, 8'hff, 2500, 0), 1, "after reset, drops the start");
    plan_candidate(2 * DEPTH + 3, 0, shaped(20, 8'hff, 2500, 0), 1, "after reset, late");
    dropped += 1;
    play_late_case("late candidate after a core reset", ++violations, dropped);
  endtask

  // ===========================================================================
  // Test: registers and transfers
  // ===========================================================================

  task automatic expect_read(logic [7:0] address, logic [15:0] wanted, string name);
    logic [15:0] value;
    bit          answered;
    ring_read(address, value, answered);
    if (!answered || value !== wanted)
      fail($sformatf("case %s: register %h reads %h (answered %b), expected %h", name, address,
                     value, answered, wanted));
  endtask

  // Move ring_clk against clk by lengthening one low phase
  task automatic ring_shift(real shift_ns);
    @(posedge ring_clk);
    ring_stretch_ns = shift_ns;
    @(negedge ring_clk);
    ring_master_time = $realtime;
  endtask

  settings_t setting_a;
  settings_t setting_b;

  initial begin
    setting_a = settings(6, 2, 3, 1, 2, 4'b1111);
    setting_b = settings(2, 7, 1, 5, 5, 4'b1011);
  end

  // Read and write in every ring cycle after an apply: writes reach only the shadows
  task automatic apply_then_every_cycle(settings_t first, settings_t second);
    logic [31:0] out;
    ring_configure(first);
    ring_write(ADDR_BAND, settings_register(second, ADDR_BAND));
    ring_write(ADDR_APPLY, 16'h0001);
    for (int i = 0; i < 14; i++) begin
      ring_cycle(write_word(ADDR_WINDOW, 16'(i)), out);
      ring_cycle(read_word(ADDR_STATUS), out);
      ring_cycle(read_word(ADDR_WINDOW), out);
      ring_cycle(read_word(ADDR_COUNTER + 24), out);
      ring_cycle(write_word(ADDR_THRESHOLD, 16'(i)), out);
      ring_cycle(read_word(ADDR_COUNTER + 25), out);
      ring_cycle(read_word(ADDR_THRESHOLD), out);
    end
    ring_write(ADDR_WINDOW, settings_register(second, ADDR_WINDOW));
    ring_write(ADDR_THRESHOLD, {12'd0, second.threshold});
    ring_write(ADDR_LANE_ENABLE, settings_register(second, ADDR_LANE_ENABLE));
    ring_wait_ready();
  endtask

  // Snapshot during traffic, then counter halves and writes in every ring cycle
  task automatic snapshot_then_every_cycle();
    logic [31:0] out;
    fork
      traffic(500);
      begin
        ring_wait_ready();
        ring_write(ADDR_SNAPSHOT, 16'h0001);
        for (int i = 0; i < 30; i++) begin
          ring_cycle(read_word(ADDR_COUNTER + 2 * (i % 15)), out);
          ring_cycle(read_word(ADDR_COUNTER + 2 * (i % 15) + 1), out);
          ring_cycle(read_word(ADDR_STATUS), out);
          ring_cycle(write_word(ADDR_BAND, settings_register(working, ADDR_BAND)), out);
        end
      end
    join
    drain();
  endtask

  task automatic test_ring();
    logic [31:0] out;
    logic [15:0] value;
    bit          answered;
    bit          crossing = 0;
    bit          crossing_seen = 0;
    logic [31:0] low;
    longint      values [COUNTERS];
    settings_t   s;
    logic [7:0]  elsewhere [10] = '{8'h00, 8'h05, 8'h07, 8'h0a, 8'h0f, 8'h10, 8'h2d, 8'h2e, 8'h80, 8'hff};
    logic [5:0]  nodes [4] = '{6'd0, 6'd2, 6'd63, 6'd1};

    void'($value$plusargs("crossing=%d", crossing));

    // Reset values
    expect_read(ADDR_STATUS, 16'h0002, "STATUS after reset");
    expect_read(ADDR_BAND, 16'h0044, "BAND reset value");
    expect_read(ADDR_WINDOW, 16'h0022, "WINDOW reset value");
    expect_read(ADDR_THRESHOLD, 16'h0003, "THRESHOLD reset value");
    expect_read(ADDR_LANE_ENABLE, 16'h000f, "LANE_ENABLE reset value");
    expect_read(ADDR_APPLY, 16'h0000, "APPLY reads 0");
    expect_read(ADDR_SNAPSHOT, 16'h0000, "SNAPSHOT reads 0");

    // Every address, in back-to-back reads
    for (int address = 0; address < 256; address++)
      ring_cycle(read_word(8'(address)), out);
    for (int address = 5; address < 256; address++)
      if (!(address inside {8, 9}) && !(address >= 8'h10 && address < 8'h2e))
        expect_read(8'(address), 16'h0000, "unused address");

    // Every settings register written and read, with unused bits and clamping
    ring_write(ADDR_BAND, 16'hffff);
    expect_read(ADDR_BAND, 16'h0077, "BAND unused bits");
    ring_write(ADDR_WINDOW, 16'hffff);
    expect_read(ADDR_WINDOW, 16'h0077, "WINDOW unused bits");
    ring_write(ADDR_THRESHOLD, 16'hffff);
    expect_read(ADDR_THRESHOLD, 16'h0008, "THRESHOLD 0xffff clamps to 8");
    ring_write(ADDR_LANE_ENABLE, 16'hffff);
    expect_read(ADDR_LANE_ENABLE, 16'h000f, "LANE_ENABLE unused bits");
    ring_write(ADDR_BAND, 16'h0000);
    ring_write(ADDR_WINDOW, 16'h0000);
    ring_write(ADDR_THRESHOLD, 16'h0000);
    ring_write(ADDR_LANE_ENABLE, 16'h0000);
    expect_read(ADDR_BAND, 16'h0000, "BAND zero");
    expect_read(ADDR_WINDOW, 16'h0000, "WINDOW zero");
    expect_read(ADDR_THRESHOLD, 16'h0001, "THRESHOLD 0 stores 1");
    expect_read(ADDR_LANE_ENABLE, 16'h0000, "LANE_ENABLE zero");
    ring_write(ADDR_THRESHOLD, 16'h0009);
    expect_read(ADDR_THRESHOLD, 16'h0008, "THRESHOLD 9 stores 8");
    ring_write(ADDR_THRESHOLD, 16'h0010);
    expect_read(ADDR_THRESHOLD, 16'h0008, "THRESHOLD 0x10 stores 8");
    ring_write(ADDR_THRESHOLD, 16'h0108);
    expect_read(ADDR_THRESHOLD, 16'h0008, "THRESHOLD 0x108 stores 8");
    ring_write(ADDR_THRESHOLD, 16'h0005);
    expect_read(ADDR_THRESHOLD, 16'h0005, "THRESHOLD 5");
    ring_write(ADDR_BAND, 16'h0035);
    expect_read(ADDR_BAND, 16'h0035, "BAND pattern");
    ring_write(ADDR_WINDOW, 16'h0061);
    expect_read(ADDR_WINDOW, 16'h0061, "WINDOW pattern");
    ring_write(ADDR_LANE_ENABLE, 16'h0005);
    expect_read(ADDR_LANE_ENABLE, 16'h0005, "LANE_ENABLE pattern");

    // Writes to read-only and unused addresses change nothing
    foreach (elsewhere[i])
      ring_write(elsewhere[i], 16'hffff);
    expect_read(ADDR_BAND, 16'h0035, "BAND after writes elsewhere");
    expect_read(ADDR_WINDOW, 16'h0061, "WINDOW after writes elsewhere");
    expect_read(ADDR_THRESHOLD, 16'h0005, "THRESHOLD after writes elsewhere");
    expect_read(ADDR_LANE_ENABLE, 16'h0005, "LANE_ENABLE after writes elsewhere");
    expect_read(ADDR_STATUS, 16'h0002, "STATUS after writes elsewhere");

    // Words for other nodes, replies and idle words pass unchanged
    for (int op = 0; op < 4; op++)
      foreach (nodes[n]) begin
        ring_cycle(ring_word(2'(op), nodes[n], 8'h01, 16'hbeef), out);
        if ((op != 2 || nodes[n] != NODE) && out != ring_word(2'(op), nodes[n], 8'h01, 16'hbeef))
          fail($sformatf("word op %0d for node %0d changed to %h", op, nodes[n], out));
      end
    expect_read(ADDR_BAND, 16'hbeef & 16'h0077, "BAND after a write for this node with op 1");
    ring_cycle(ring_word(OP_READ, NODE, ADDR_BAND, 16'hffff), out);
    if (out != ring_word(OP_REPLY, NODE, ADDR_BAND, 16'h0067))
      fail($sformatf("read with data bits set answered %h", out));

    // R5: apply, then every ring cycle, at several phases against clk
    for (int phase = 0; phase < 4; phase++) begin
      ring_shift(3.3 * phase + 1.1);
      apply_then_every_cycle(phase % 2 ? setting_b : setting_a, phase % 2 ? setting_a : setting_b);
      probe("R5 apply");
      ring_configure(phase % 2 ? setting_a : setting_b);
      probe("R5 later apply");
    end

    // An apply written while another is open waits, and a third merges with it
    ring_configure(setting_a);
    ring_write(ADDR_BAND, settings_register(setting_b, ADDR_BAND));
    ring_write(ADDR_WINDOW, settings_register(setting_b, ADDR_WINDOW));
    ring_write(ADDR_APPLY, 16'h0001);
    ring_write(ADDR_THRESHOLD, {12'd0, setting_b.threshold});
    ring_write(ADDR_LANE_ENABLE, settings_register(setting_b, ADDR_LANE_ENABLE));
    ring_write(ADDR_APPLY, 16'h0001);
    ring_write(ADDR_APPLY, 16'h0001);
    ring_cycle(read_word(ADDR_STATUS), out);
    if (out[0] !== 1'b1)
      fail("STATUS not busy with an apply waiting");
    ring_wait_ready();
    probe("waiting apply");

    // An apply and a snapshot open together
    ring_write(ADDR_BAND, settings_register(setting_a, ADDR_BAND));
    ring_write(ADDR_APPLY, 16'h0001);
    ring_write(ADDR_SNAPSHOT, 16'h0001);
    ring_write(ADDR_SNAPSHOT, 16'h0001);
    ring_wait_ready();
    for (int n = 0; n < 2 * COUNTERS; n++)
      ring_cycle(read_word(ADDR_COUNTER + n), out);
    probe("apply beside a snapshot");

    // R5: snapshot during traffic, at several phases
    s = default_settings();
    ring_configure(s);
    for (int phase = 0; phase < 3; phase++) begin
      ring_shift(4.4 * phase + 2.2);
      snapshot_then_every_cycle();
    end

    // Counter reads while busy come back as op 2
    fork
      traffic(60);
      begin
        ring_wait_ready();
        ring_write(ADDR_SNAPSHOT, 16'h0001);
        ring_cycle(read_word(ADDR_COUNTER + 24), out);
        if (out != read_word(ADDR_COUNTER + 24))
          fail($sformatf("counter read right after SNAPSHOT answered %h", out));
      end
    join
    drain();

    // R5: a counter crossing 0x0000ffff, read in halves as the snapshot allows
    if (crossing) begin
      cand_percent = 100;
      lane_percent = '{0, 0, 0, 0};
      traffic(65536 - 40 - int'(window.guesses[0].model.accepted.total()));
      fork
        traffic(120);
        begin
          ring_wait_ready();
          ring_write(ADDR_SNAPSHOT, 16'h0001);
          for (int i = 0; i < 40; i++) begin
            ring_cycle(read_word(ADDR_COUNTER + 24), out);
            low = out;
            ring_cycle(read_word(ADDR_COUNTER + 25), out);
            if (low[31:30] == OP_REPLY && out[31:30] == OP_REPLY && !crossing_seen) begin
              note($sformatf("first halves after the snapshot: %h and %h", out[15:0], low[15:0]));
              crossing_seen = 1;
            end
          end
        end
      join
      drain();
      read_counters();
      if (counter_values[12] < 65536)
        fail($sformatf("candidate count %h did not cross 0xffff", counter_values[12]));
      lane_percent = '{100, 100, 100, 100};
    end

    traffic(300);
    drain();
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  // Ring reads in every cycle while something else happens
  bit ring_polling = 0;

  task automatic ring_poll(int cycles);
    logic [31:0] out;
    logic [7:0]  address;
    for (int i = 0; i < cycles && ring_polling; i++) begin
      case (i % 4)
        0:       address = ADDR_STATUS;
        1:       address = ADDR_BAND;
        2:       address = ADDR_COUNTER + 24;
        default: address = ADDR_COUNTER + 2 * (i % 15) + (i / 15) % 2;
      endcase
      ring_cycle(read_word(address), out);
    end
  endtask

  task automatic probe_after_reset(string name);
    drain();
    ring_wait_ready();
    probe(name);
  endtask

  // rst_n in mid-traffic with scan_mode high, where the ring node runs on clk
  // and the bench keeps the ring idle
  task automatic scan_mode_resets();
    ring_configure(setting_a);
    clk_cycles(2);
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    clk_cycles(4);
    fork
      traffic(400);
      begin
        clk_cycles(120);
        if (perturb == "scan") begin
          @(posedge clk);
          #1.0;
          rst_n = 1'b0;
          #(8.0 * ring_period_ns);
          rst_n = 1'b1;
        end else
          core_reset(8.0 * ring_period_ns);
      end
    join
    drain();
    if (port_state != PORTS_OPEN)
      fail("ports closed 250 cycles after a core reset in scan mode");

    // A pulse on rst_n between two clk edges, half a cycle to three cycles after
    // a contract violation. Outside scan mode the reset synchronizer holds the
    // core in reset over clk edges, which would clear a count flop that lacks
    // its reset. The counters are read after scan_mode falls, with no reset in
    // between, since a reset would clear them.
    for (int half = 0; half < 6; half++) begin
      plan_candidate(0, 1, shaped(50, 8'hff, 1400, 0));
      plan_candidate(DEPTH, 0, shaped(40, 8'h00, 1400, 1500));
      play();
      repeat (half)
        @(clk);
      #1.0;
      core_reset_assert();
      #(period_ns / 4.0);
      core_reset_release();
      while (clk_edge <= open_hi)
        @(negedge clk);
      if (port_state == PORTS_PENDING)
        open_ports();
      scan_mode = 1'b0;
      ring_idle(8);
      read_counters();
      for (int n = 0; n < COUNTERS; n++)
        expect_counter($sformatf("rst_n pulse in scan mode %0d half cycles after a violation", half),
                       n, perturb == "violation" && n == 14 ? 1 : 0);
      scan_mode = 1'b1;
      clk_cycles(4);
    end

    // scan_mode falls under both resets, and the releases meet the fixed edge.
    // Traffic runs over the release, since the bench finds the opening edge by
    // the first item that leaves.
    fork
      traffic(250);
      begin
        clk_cycles(20);
        ring_reset_assert();
        core_reset_assert();
        #(2.0 * ring_period_ns);
        scan_mode = 1'b0;
        #(2.0 * ring_period_ns);
        ring_reset_release();
        #(8.0 * ring_period_ns);
        core_reset_release();
      end
    join
    probe_after_reset("both resets after scan mode");
  endtask

  task automatic test_resets();
    longint    values [COUNTERS];
    settings_t s;
    real       transfer_ns = transfer_time();
    int        steps;

    // rst_n alone in mid-traffic, ring reads going on; items are presented in
    // every cycle, so edges 5 and 6 after the release see one ignored and one
    // accepted item
    ring_configure(setting_a);
    fork
      traffic(300);
      begin
        clk_cycles(120);
        core_reset(8.0 * ring_period_ns);
      end
      begin
        ring_polling = 1;
        ring_poll(70);
      end
    join
    ring_polling = 0;
    drain();
    read_counters();
    probe_after_reset("R7 applied windows after a core reset");

    // ring_rst_n alone in mid-traffic: the core keeps its working settings
    fork
      traffic(200);
      begin
        clk_cycles(60);
        ring_reset(4.0 * ring_period_ns);
      end
      begin
        ring_polling = 1;
        ring_poll(50);
      end
    join
    ring_polling = 0;
    drain();
    probe_after_reset("working settings kept over a ring reset");
    expect_read(ADDR_BAND, 16'h0044, "BAND default after a ring reset");

    // After the ring reset the staging bank is empty, so a core reset reloads defaults
    clk_cycles(3);
    core_reset(8.0 * ring_period_ns);
    probe_after_reset("R8 defaults reloaded after a ring reset");

    // Both resets at their minimum lengths, together, in both orders of release
    ring_configure(setting_b);
    fork
      traffic(250);
      begin
        clk_cycles(40);
        ring_reset_assert();
        core_reset_assert();
        #(4.0 * ring_period_ns);
        ring_reset_release();
        #(4.0 * ring_period_ns);
        core_reset_release();
      end
    join
    probe_after_reset("both resets, ring released first");
    fork
      traffic(250);
      begin
        clk_cycles(40);
        core_reset_assert();
        ring_reset_assert();
        #(8.0 * ring_period_ns);
        core_reset_release();
        #(3.0 * ring_period_ns);
        ring_reset_release();
      end
    join
    probe_after_reset("both resets, core released first");
    fork
      traffic(250);
      begin
        clk_cycles(40);
        core_reset_assert();
        ring_reset_assert();
        #(8.0 * ring_period_ns);
        ring_reset_release();
        core_reset_release();
      end
    join
    probe_after_reset("both resets released together");

    // rst_n starting in each clk cycle of an apply transfer
    steps = int'(transfer_ns / period_ns) + 2;
    for (int i = 0; i < steps; i++) begin
      ring_configure(i % 2 ? setting_a : setting_b);
      ring_write(ADDR_BAND, settings_register(i % 2 ? setting_b : setting_a, ADDR_BAND));
      ring_write(ADDR_THRESHOLD, settings_register(i % 2 ? setting_b : setting_a, ADDR_THRESHOLD));
      ring_write(ADDR_APPLY, 16'h0001);
      clk_cycles(i);
      core_reset(8.0 * ring_period_ns, i % 2);
      probe_after_reset($sformatf("core reset %0d clk cycles into an apply", i));
    end

    // rst_n starting in each clk cycle of a snapshot transfer
    for (int i = 0; i < steps; i++) begin
      traffic(30);
      drain();
      ring_wait_ready();
      ring_write(ADDR_SNAPSHOT, 16'h0001);
      clk_cycles(i);
      core_reset(8.0 * ring_period_ns);
      drain();
      read_counters();
      for (int n = 0; n < COUNTERS; n++)
        expect_counter($sformatf("counters after a core reset %0d cycles into a snapshot", i), n, 0);
    end

    // rst_n falling half a cycle to two cycles after a contract violation,
    // while the counts of the late candidate are still on their way
    for (int half = 0; half < 4; half++) begin
      plan_candidate(0, 1, shaped(50, 8'hff, 1200, 0));
      plan_candidate(DEPTH, 0, shaped(40, 8'h00, 1200, 1300));
      play();
      repeat (half)
        @(clk);
      #1.0;
      core_reset_assert();
      #(8.0 * ring_period_ns);
      core_reset_release();
      read_counters();
      for (int n = 0; n < COUNTERS; n++)
        expect_counter($sformatf("core reset %0d half cycles after a violation", half), n,
                       perturb == "violation" && n == 14 ? 1 : 0);
    end

    // ring_rst_n starting in each ring cycle of an apply transfer
    steps = int'(transfer_ns / ring_period_ns) + 2;
    for (int i = 0; i < steps; i++) begin
      ring_configure(i % 2 ? setting_a : setting_b);
      ring_write(ADDR_WINDOW, settings_register(i % 2 ? setting_b : setting_a, ADDR_WINDOW));
      ring_write(ADDR_LANE_ENABLE, settings_register(i % 2 ? setting_b : setting_a, ADDR_LANE_ENABLE));
      ring_write(ADDR_APPLY, 16'h0001);
      ring_idle(i);
      ring_reset(4.0 * ring_period_ns);
      probe_after_reset($sformatf("R8 ring reset %0d ring cycles into an apply", i));
    end

    // ring_rst_n starting in each ring cycle of a snapshot transfer
    for (int i = 0; i < steps; i++) begin
      traffic(30);
      drain();
      ring_wait_ready();
      ring_write(ADDR_SNAPSHOT, 16'h0001);
      ring_idle(i);
      ring_reset(4.0 * ring_period_ns);
      drain();
      ring_wait_ready();
      for (int n = 0; n < 2 * COUNTERS; n++) begin
        logic [31:0] out;
        ring_cycle(read_word(ADDR_COUNTER + n), out);
      end
    end

    scan_mode_resets();

    // A core reset that is too short for the fixed edge opens within the bound
    ring_configure(setting_a);
    fork
      traffic(150);
      begin
        clk_cycles(30);
        core_reset(3.0 * ring_period_ns);
      end
    join
    probe_after_reset("short core reset");
    read_counters();
  endtask

  // ===========================================================================
  // Test: apply during sustained traffic
  // ===========================================================================

  // M3: one changeover per lane within the transfer time, and the threshold
  // only at a tower start
  task automatic test_apply();
    settings_t plans [5];
    plans[0] = setting_b;
    plans[1] = settings(7, 7, 0, 0, 1, 4'b1111);
    plans[2] = settings(3, 6, 7, 7, 8, 4'b0110);
    plans[3] = settings(5, 1, 2, 4, 2, 4'b1111);
    plans[4] = default_settings();
    foreach (sources[k]) begin
      sources[k].zone_percent = 80;
      sources[k].mate_percent = 80;
      sources[k].spread       = 4;
    end
    towers.change_percent = 25;
    fork
      traffic(2600);
      begin
        clk_cycles(150);
        for (int i = 0; i < 5; i++) begin
          ring_configure(plans[i]);
          clk_cycles(200 + 37 * i);
          foreach (lanes[k])
            if (lanes[k].guesses.size() != 1)
              note($sformatf("lane %0d: %0d settings still fit its outputs", k,
                             lanes[k].guesses.size()));
            else
              note($sformatf("apply %0d: lane %0d changed over at a point accepted from edge %0d to %0d",
                             i, k, lanes[k].guesses[0].switch_first, lanes[k].guesses[0].switch_last));
        end
      end
    join
    drain();
    read_counters();
  endtask

  // ===========================================================================
  // Test: random mix
  // ===========================================================================

  function automatic settings_t random_settings();
    return settings(pick(0, 7), pick(0, 7), pick(0, 7), pick(0, 7), pick(1, 8),
                    pick(1, 100) <= 80 ? 15 : pick(0, 15));
  endfunction

  task automatic random_ring_work(int rounds);
    logic [31:0] out;
    settings_t   s;
    for (int i = 0; i < rounds; i++)
      case (pick(0, 5))
        0: begin
          s = random_settings();
          ring_configure(s, pick(0, 3) == 0 ? 16'(pick(0, 20)) : {12'd0, s.threshold});
        end
        1: read_counters();
        2: repeat (pick(1, 20))
             ring_cycle(read_word(8'(pick(0, 255))), out);
        3: repeat (pick(1, 10))
             ring_cycle(ring_word(2'(pick(0, 3)), 6'(pick(0, 3)), 8'(pick(0, 50)), 16'(pick(0, 65535))),
                        out);
        4: ring_shift(pick(1, 40) * 0.37);
        default: ring_idle(pick(1, 30));
      endcase
  endtask

  task automatic test_random();
    for (int round = 0; round < 14; round++) begin
      event_cycles = pick(5, 150);
      tower_cycles = pick(1, 100) <= 85 ? DEPTH : DEPTH + pick(1, 10);
      cand_percent = pick(40, 100);
      foreach (lane_percent[k])
        lane_percent[k] = pick(1, 100) <= 20 ? pick(0, 30) : pick(60, 100);
      foreach (sources[k]) begin
        sources[k].zone_percent = pick(20, 90);
        sources[k].mate_percent = pick(30, 90);
        sources[k].region       = pick(2, 10);
        sources[k].spread       = pick(0, 5);
      end
      towers.change_percent = pick(5, 50);
      towers.quality_range  = pick(3, 200);
      scan_in = 8'(pick(0, 255));
      case (pick(0, 5))
        0: fork
             traffic(400);
             begin
               clk_cycles(pick(20, 300));
               core_reset(pick(400, 700) * 1.0);
             end
             begin
               ring_polling = 1;
               ring_poll(40);
             end
           join
        1: fork
             traffic(400);
             begin
               clk_cycles(pick(20, 300));
               ring_reset(pick(200, 400) * 1.0);
             end
           join
        default: fork
             traffic(600);
             random_ring_work(pick(2, 6));
           join
      endcase
      ring_polling = 0;
      drain();
      ring_wait_ready();
    end
    tower_cycles = DEPTH;
    read_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    void'($urandom(seed));
    #1.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_fall();
    ring_reset_fall();
    checks_on = 1;
    #(20.0 * ring_period_ns);
    ring_reset_release();
    #(10.0 * ring_period_ns);
    core_reset_release();
    ring_wait_ready();
    clk_cycles(4);

    case (test)
      "workload": test_workload();
      "points":   test_points();
      "window":   test_window();
      "late":     test_late();
      "ring":     test_ring();
      "resets":   test_resets();
      "apply":    test_apply();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    drain();
    ring_wait_ready();
    read_counters();
    ring_idle(4);
    finish_run();
  end

  task automatic finish_run();
    foreach (lanes[k])
      if (!lanes[k].idle())
        fail($sformatf("lane %0d still waits for items", k));
    if (!window.idle())
      fail("candidates still in flight");
    $display("SUMMARY %s: %0d points and %0d candidates out, %0d ring replies, %0d unanswered reads",
             test, point_count_out, cand_count_out, ring_replies, ring_unserved);
    $display("SUMMARY counters since the last core reset: zone points %0d %0d %0d %0d, duplicates %0d %0d %0d %0d, evictions %0d %0d %0d %0d",
             counter_values[0], counter_values[3], counter_values[6], counter_values[9],
             counter_values[1], counter_values[4], counter_values[7], counter_values[10],
             counter_values[2], counter_values[5], counter_values[8], counter_values[11]);
    $display("SUMMARY candidates %0d, dropped %0d, violations %0d", counter_values[12],
             counter_values[13], counter_values[14]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    #1.0;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", timeout_us));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
