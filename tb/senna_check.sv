// =============================================================================
// senna_check.sv    Output expectations and setting changeover tracking
// =============================================================================

package senna_check;
  import senna_model::*;

  localparam int MAX_GUESSES = 64;

  // An apply moves the working setting at one clk edge that the bench knows only
  // within bounds, and an abandoned apply may never arrive. Each tracker keeps
  // one model per possible changeover point and drops the models that an output
  // contradicts. Changes queue up in order, and a guess at stage n has made its
  // decision on the first n of them.

  typedef struct {
    settings_t to;
    longint    lo;
    longint    hi;
    bit        optional;
  } change_t;

  // ===========================================================================
  // Point lane
  // ===========================================================================

  typedef struct packed {
    logic [63:0] word;
    logic        dup;
  } point_guess_t;

  class point_entry;
    longint       edge_in;
    logic [63:0]  word;
    point_guess_t guess [int];
  endclass

  // Guesses that differ only in their counts merge, and the difference stays
  // as slack on the counters of the survivor
  class lane_guess;
    int        id;
    int        stage;
    longint    switch_edge;
    longint    switch_first;
    longint    switch_last;
    lane_model model;
    longint    slack [3];
  endclass

  function automatic longint gap(longint a, longint b);
    return a > b ? a - b : b - a;
  endfunction

  class lane_tracker;
    int          lane;
    int          latency;
    lane_guess   guesses[$];
    int          next_id;
    point_entry  expected[$];
    change_t     changes[$];
    bit          data_known;
    logic [63:0] last_data;
    int          latency_max;
    int          latency_min;
    longint      items_out;
    bit          flip_next_dup;

    function new(int lane_index, settings_t s);
      lane          = lane_index;
      latency       = POINT_LATENCY;
      latency_max   = 0;
      latency_min   = 1 << 30;
      items_out     = 0;
      data_known    = 0;
      flip_next_dup = 0;
      restart(s);
    endfunction

    // Core reset and reload
    function void restart(settings_t s);
      lane_guess g = new();
      g.id          = 0;
      g.stage       = 0;
      g.switch_edge  = -1;
      g.switch_first = -1;
      g.switch_last  = -1;
      g.model        = new(lane, s);
      g.slack       = '{0, 0, 0};
      guesses       = {g};
      next_id       = 1;
      expected      = {};
      changes       = {};
    endfunction

    // Items in flight are lost and the data outputs become unknown
    function void flush();
      expected   = {};
      data_known = 0;
    endfunction

    function void start_change(settings_t to, longint lo, longint hi);
      change_t c;
      c.to       = to;
      c.lo       = lo;
      c.hi       = hi;
      c.optional = 0;
      changes.push_back(c);
    endfunction

    function void make_optional();
      foreach (changes[i])
        changes[i].optional = 1;
    endfunction

    function bit changing();
      return changes.size() > 0;
    endfunction

    function lane_guess fork_guess(lane_guess parent, longint at);
      lane_guess child = new();
      child.id          = next_id++;
      child.stage       = parent.stage + 1;
      child.switch_edge  = at;
      child.switch_first = at;
      child.switch_last  = at;
      child.model       = parent.model.copy();
      child.slack       = parent.slack;
      child.model.change_setting(changes[parent.stage].to);
      foreach (expected[i])
        expected[i].guess[child.id] = expected[i].guess[parent.id];
      return child;
    endfunction

    function void tick(longint now);
      lane_guess born[$];
      bit        all_past;
      if (changes.size() == 0)
        return;
      foreach (guesses[i])
        while (guesses[i].stage < changes.size() && now > changes[guesses[i].stage].hi) begin
          if (changes[guesses[i].stage].optional)
            born.push_back(fork_guess(guesses[i], now));
          else begin
            guesses[i].model.change_setting(changes[guesses[i].stage].to);
            guesses[i].switch_edge  = now;
            guesses[i].switch_first = now;
            guesses[i].switch_last  = now;
          end
          guesses[i].stage++;
        end
      foreach (born[i])
        guesses.push_back(born[i]);
      all_past = 1;
      foreach (guesses[i])
        if (guesses[i].stage == 0)
          all_past = 0;
      if (all_past) begin
        void'(changes.pop_front());
        foreach (guesses[i])
          guesses[i].stage--;
        merge();
      end
    endfunction

    function bit same_guess(lane_guess a, lane_guess b);
      if (a.stage != b.stage || !a.model.same_state(b.model))
        return 0;
      foreach (expected[i])
        if (expected[i].guess[a.id] != expected[i].guess[b.id])
          return 0;
      return 1;
    endfunction

    function void absorb(lane_guess a, lane_guess b);
      longint d [3];
      d[0] = gap(a.model.zone_points.total(), b.model.zone_points.total()) + b.slack[0];
      d[1] = gap(a.model.duplicates.total(), b.model.duplicates.total()) + b.slack[1];
      d[2] = gap(a.model.evictions.total(), b.model.evictions.total()) + b.slack[2];
      for (int i = 0; i < 3; i++)
        if (d[i] > a.slack[i])
          a.slack[i] = d[i];
      if (b.switch_first < a.switch_first)
        a.switch_first = b.switch_first;
      if (b.switch_last > a.switch_last)
        a.switch_last = b.switch_last;
    endfunction

    function void merge();
      lane_guess kept[$];
      bit        twin;
      foreach (guesses[i]) begin
        twin = 0;
        foreach (kept[k])
          if (!twin && same_guess(kept[k], guesses[i])) begin
            absorb(kept[k], guesses[i]);
            twin = 1;
          end
        if (!twin)
          kept.push_back(guesses[i]);
      end
      guesses = kept;
    endfunction

    function string accept(longint edge_in, logic [63:0] word);
      point_entry    entry = new();
      point_result_t r;
      lane_guess     g;

      for (int i = 0; i < guesses.size(); i++) begin
        g = guesses[i];
        if (g.stage < changes.size() && edge_in >= changes[g.stage].lo
            && edge_in <= changes[g.stage].hi)
          guesses.push_back(fork_guess(g, edge_in));
      end
      if (guesses.size() > MAX_GUESSES)
        return "bench: too many setting guesses";

      entry.edge_in = edge_in;
      entry.word    = word;
      foreach (guesses[i]) begin
        r = guesses[i].model.handle(word, edge_in + latency);
        entry.guess[guesses[i].id].word = r.word;
        entry.guess[guesses[i].id].dup  = r.dup;
        if (flip_next_dup && r.dup) begin
          entry.guess[guesses[i].id].dup = 0;
          flip_next_dup = 0;
        end
      end
      expected.push_back(entry);
      return "";
    endfunction

    function string check(longint edge_sample, logic valid, logic [63:0] data, logic dup);
      point_entry entry;
      lane_guess  alive[$];
      string      text;

      if (valid !== 1'b0 && valid !== 1'b1)
        return "valid is unknown";

      if (expected.size() > 0 && expected[0].edge_in + latency < edge_sample) begin
        entry = expected.pop_front();
        return $sformatf("point accepted at edge %0d did not leave at edge %0d", entry.edge_in,
                         entry.edge_in + latency);
      end

      if (expected.size() > 0 && expected[0].edge_in + latency == edge_sample) begin
        entry = expected.pop_front();
        if (valid !== 1'b1)
          return $sformatf("point accepted at edge %0d (%h) missing", entry.edge_in, entry.word);
        items_out++;
        if (edge_sample - entry.edge_in > latency_max)
          latency_max = edge_sample - entry.edge_in;
        if (edge_sample - entry.edge_in < latency_min)
          latency_min = edge_sample - entry.edge_in;
        data_known = 1;
        last_data  = data;
        foreach (guesses[i])
          if (entry.guess[guesses[i].id].word === data && entry.guess[guesses[i].id].dup === dup)
            alive.push_back(guesses[i]);
        if (alive.size() == 0) begin
          text = $sformatf("point in %h at edge %0d: out %h dup %b, expected %h dup %b", entry.word,
                           entry.edge_in, data, dup, entry.guess[guesses[0].id].word,
                           entry.guess[guesses[0].id].dup);
          if (guesses.size() > 1)
            text = {text, $sformatf(" (or %0d other settings)", guesses.size() - 1)};
          return text;
        end
        guesses = alive;
        if (guesses.size() > 1 && edge_sample % 8 == 0)
          merge();
        return "";
      end

      if (valid !== 1'b0)
        return $sformatf("unexpected point out %h", data);
      if (dup !== 1'b0)
        return "dup flag high while valid is low";
      if (data_known && data !== last_data)
        return $sformatf("data %h not held at %h while valid is low", data, last_data);
      return "";
    endfunction

    function bit idle();
      return expected.size() == 0;
    endfunction

    function void settle(longint now);
      foreach (guesses[i])
        guesses[i].model.settle(now);
    endfunction
  endclass

  // ===========================================================================
  // Track window
  // ===========================================================================

  class cand_entry;
    longint       serial;
    longint       edge_in;
    bit           start;
    logic [127:0] word;
  endclass

  class window_guess;
    int          id;
    int          stage;
    window_model model;
    longint      slack;
  endclass

  class window_tracker;
    int           latency;
    window_guess  guesses[$];
    int           next_id;
    longint       next_serial;
    cand_entry    expected[$];
    change_t      changes[$];
    bit           data_known;
    logic [127:0] last_data;
    int           latency_max;
    int           latency_min;
    longint       items_out;
    bit           flip_next_drop;

    function new(settings_t s);
      latency        = CAND_LATENCY;
      latency_max    = 0;
      latency_min    = 1 << 30;
      items_out      = 0;
      next_serial    = 0;
      data_known     = 0;
      flip_next_drop = 0;
      restart(s);
    endfunction

    function void restart(settings_t s);
      window_guess g = new();
      g.id     = 0;
      g.stage  = 0;
      g.model  = new(s);
      g.slack  = 0;
      guesses  = {g};
      next_id  = 1;
      expected = {};
      changes  = {};
    endfunction

    function void flush();
      expected   = {};
      data_known = 0;
    endfunction

    function void start_change(settings_t to, longint lo, longint hi);
      change_t c;
      c.to       = to;
      c.lo       = lo;
      c.hi       = hi;
      c.optional = 0;
      changes.push_back(c);
    endfunction

    function void make_optional();
      foreach (changes[i])
        changes[i].optional = 1;
    endfunction

    function window_guess fork_guess(window_guess parent);
      window_guess child = new();
      child.id    = next_id++;
      child.stage = parent.stage + 1;
      child.model = parent.model.copy();
      child.slack = parent.slack;
      child.model.change_setting(changes[parent.stage].to);
      return child;
    endfunction

    function void tick(longint now);
      window_guess born[$];
      bit          all_past;
      if (changes.size() == 0)
        return;
      foreach (guesses[i])
        while (guesses[i].stage < changes.size() && now > changes[guesses[i].stage].hi) begin
          if (changes[guesses[i].stage].optional)
            born.push_back(fork_guess(guesses[i]));
          else
            guesses[i].model.change_setting(changes[guesses[i].stage].to);
          guesses[i].stage++;
        end
      foreach (born[i])
        guesses.push_back(born[i]);
      all_past = 1;
      foreach (guesses[i])
        if (guesses[i].stage == 0)
          all_past = 0;
      if (all_past) begin
        void'(changes.pop_front());
        foreach (guesses[i])
          guesses[i].stage--;
        merge();
      end
    endfunction

    function void merge();
      window_guess kept[$];
      bit          twin;
      foreach (guesses[i]) begin
        twin = 0;
        foreach (kept[k])
          if (!twin && kept[k].stage == guesses[i].stage
              && kept[k].model.same_state(guesses[i].model)) begin
            if (gap(kept[k].model.discarded.total(), guesses[i].model.discarded.total())
                + guesses[i].slack > kept[k].slack)
              kept[k].slack = gap(kept[k].model.discarded.total(),
                                  guesses[i].model.discarded.total()) + guesses[i].slack;
            twin = 1;
          end
        if (!twin)
          kept.push_back(guesses[i]);
      end
      guesses = kept;
    endfunction

    // Only a tower start reads the threshold, so guesses fork there alone
    function string accept(longint edge_in, bit start, logic [127:0] word);
      cand_entry   entry = new();
      window_guess g;

      if (start)
        for (int i = 0; i < guesses.size(); i++) begin
          g = guesses[i];
          if (g.stage < changes.size() && edge_in >= changes[g.stage].lo
              && edge_in <= changes[g.stage].hi)
            guesses.push_back(fork_guess(g));
        end
      if (guesses.size() > MAX_GUESSES)
        return "bench: too many threshold guesses";

      entry.serial  = next_serial++;
      entry.edge_in = edge_in;
      entry.start   = start;
      entry.word    = word;
      foreach (guesses[i])
        guesses[i].model.handle(entry.serial, edge_in, start, word);
      expected.push_back(entry);
      return "";
    endfunction

    function string check(longint edge_sample, logic valid, logic start, logic [127:0] data,
                          logic keep);
      cand_entry   entry;
      window_guess alive[$];
      bit          keeps [int];
      string       text;

      if (valid !== 1'b0 && valid !== 1'b1)
        return "candidate valid is unknown";

      if (expected.size() > 0 && expected[0].edge_in + latency < edge_sample) begin
        entry = expected.pop_front();
        return $sformatf("candidate accepted at edge %0d did not leave at edge %0d", entry.edge_in,
                         entry.edge_in + latency);
      end

      if (expected.size() > 0 && expected[0].edge_in + latency == edge_sample) begin
        entry = expected.pop_front();
        if (valid !== 1'b1)
          return $sformatf("candidate accepted at edge %0d missing", entry.edge_in);
        items_out++;
        if (edge_sample - entry.edge_in > latency_max)
          latency_max = edge_sample - entry.edge_in;
        if (edge_sample - entry.edge_in < latency_min)
          latency_min = edge_sample - entry.edge_in;
        data_known = 1;
        last_data  = data;
        foreach (guesses[i]) begin
          keeps[guesses[i].id] = guesses[i].model.retire(entry.serial, edge_sample);
          if (flip_next_drop && !keeps[guesses[i].id]) begin
            keeps[guesses[i].id] = 1;
            flip_next_drop       = 0;
          end
        end
        if (data !== entry.word || start !== entry.start)
          return $sformatf("candidate accepted at edge %0d: out %h start %b, expected %h start %b",
                           entry.edge_in, data, start, entry.word, entry.start);
        foreach (guesses[i])
          if (keeps[guesses[i].id] === keep)
            alive.push_back(guesses[i]);
        if (alive.size() == 0) begin
          text = $sformatf("candidate accepted at edge %0d (%h): keep %b, expected %b", entry.edge_in,
                           entry.word, keep, keeps[guesses[0].id]);
          if (guesses.size() > 1)
            text = {text, $sformatf(" (or %0d other thresholds)", guesses.size() - 1)};
          return text;
        end
        guesses = alive;
        if (guesses.size() > 1)
          merge();
        return "";
      end

      if (valid !== 1'b0)
        return $sformatf("unexpected candidate out %h", data);
      if (start !== 1'b0 || keep !== 1'b0)
        return $sformatf("start %b keep %b while valid is low", start, keep);
      if (data_known && data !== last_data)
        return "candidate data not held while valid is low";
      return "";
    endfunction

    function bit idle();
      return expected.size() == 0;
    endfunction

    function void settle(longint now);
      foreach (guesses[i])
        guesses[i].model.settle(now);
    endfunction
  endclass

  // ===========================================================================
  // Counter snapshot
  // ===========================================================================

  // One possible content of the snapshot bank, a range per counter
  class counter_ranges;
    longint low  [COUNTERS];
    longint high [COUNTERS];

    function new(longint fill);
      foreach (low[n]) begin
        low[n]  = fill;
        high[n] = fill;
      end
    endfunction

    function void widen(int n, longint first, longint last);
      if (first < low[n])
        low[n] = first;
      if (last > high[n])
        high[n] = last;
    endfunction
  endclass

  class snapshot_expect;
    counter_ranges alternative[$];
    bit            alive[$];
    bit            half_seen  [COUNTERS][2];
    logic [15:0]   half_value [COUNTERS][2];

    function new();
      clear_reads();
    endfunction

    function void clear_reads();
      foreach (half_seen[n]) begin
        half_seen[n][0] = 0;
        half_seen[n][1] = 0;
      end
    endfunction

    function void set_zero();
      counter_ranges zero = new(0);
      alternative = {};
      alive       = {};
      add(zero);
      clear_reads();
    endfunction

    function void add(counter_ranges ranges);
      alternative.push_back(ranges);
      alive.push_back(1);
    endfunction

    function bit half_fits(longint low, longint high, int half, logic [15:0] value);
      longint first;
      if (half == 0) begin
        first = low + ((longint'(value) - low) & 64'hffff);
        return first <= high;
      end
      return (longint'(value) << 16) + 65535 >= low && (longint'(value) << 16) <= high;
    endfunction

    // One half of counter n; both halves of one counter must give one value of one alternative
    function string read_half(int n, int half, logic [15:0] value);
      bit     fits [$];
      bit     any = 0;
      longint whole;
      half_seen[n][half]  = 1;
      half_value[n][half] = value;
      foreach (alternative[a]) begin
        fits.push_back(alive[a] && half_fits(alternative[a].low[n], alternative[a].high[n], half,
                                             value));
        if (fits[a] && half_seen[n][0] && half_seen[n][1]) begin
          whole = {half_value[n][1], half_value[n][0]};
          if (whole < alternative[a].low[n] || whole > alternative[a].high[n])
            fits[a] = 0;
        end
        any |= fits[a];
      end
      // A reading that fits no alternative is reported and leaves the others standing
      if (!any)
        return $sformatf("counter %0d half %0d (1 is high) %h outside the snapshot (%s)", n, half,
                         value, text(n));
      foreach (alternative[a])
        alive[a] = fits[a];
      return "";
    endfunction

    function string text(int n);
      string s = "";
      foreach (alternative[a])
        s = {s, $sformatf("%s%0d..%0d", a ? " or " : "", alternative[a].low[n],
                          alternative[a].high[n])};
      return s;
    endfunction

    function snapshot_expect copy();
      snapshot_expect c = new();
      foreach (alternative[a])
        if (alive[a])
          c.add(alternative[a]);
      return c;
    endfunction
  endclass

endpackage
