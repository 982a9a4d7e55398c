// Return buffer reference model
`timescale 1ns/1ps
package drb_ref_model_pkg;

  localparam int SUBCHANNELS = 4;
  localparam int SLOTS = 256;
  localparam int LATENCY_RESET = 256;
  localparam int LATENCY_MIN = 24;
  localparam int LATENCY_MAX = 4095;
  localparam int DRAIN_CYCLES = 4096;
  localparam int BACKLOG_BOUND = 130;
  localparam int CREDIT_LAG = 4;
  localparam int DECISION_LEAD = 4;
  localparam int ACCEPT_DELAY = 3;
  localparam int FREE_DELAY = 4;
  localparam int TRAIN_SPACING = 4;
  localparam int ISSUE_LIMIT = 2;
  localparam int COUNTER_MAX = 65535;

  // A line is seen at the top at edge V, LINE_LAG edges after n0, the last core edge at or before the read-clock
  // edge that registers the burst's first word; its slot changes at V+1 and it is on time when V <= A + L - C
  localparam int LINE_LAG_MIN = 6;
  localparam int LINE_LAG_MAX = 10;
  localparam int CUTOFF = 6;

  // Counted from e, the last core edge at or before the read-clock edge that registers the burst's last phase,
  // V lies between e+6 and e+9
  localparam int LAST_PHASE_LAG_MIN = 6;
  localparam int LAST_PHASE_LAG_MAX = 9;

  // The stamp is the timestamp of an edge E, n0 - E edges before n0
  localparam int STAMP_LAG_MIN = 1;
  localparam int STAMP_LAG_MAX = 4;
  localparam int MARGIN_K = 23;

  // Lost reports come after the flush wait and follow one per cycle
  localparam int LOST_DELAY_MIN = 10;
  localparam int LOST_DELAY_MAX = 220;
  localparam int FLUSH_WINDOW = 24;

  // With TRAIN set the free pointer also waits for the MAXLAT reads of every line that has arrived, for which the
  // specification gives no bound
  localparam int TRAIN_FREE_SLACK = 64;

  // Spread of the cut-off as seen from the DFI: the core edge that follows a read-clock edge, and the crossing
  localparam int CUTOFF_SPREAD = 3;

  // Core reset ends 4 edges after core_rst_n rises, give or take one, and accept ready rises after the drain
  localparam int RESET_WINDOW = 16;
  localparam int RESET_END_MIN = 3;
  localparam int RESET_END_MAX = 5;

  // Elastic buffer: a word is seen by the reader two edges after the first core edge that follows its write, and
  // an overwrite of an unread word sets err_overrun by the fifth core edge after the write and STATUS bit 16
  // three edges later
  localparam int BUFFER_DEPTH = 5;
  localparam int BUFFER_SEEN_MIN = 3;
  localparam int OVERRUN_LAG_MAX = 5;
  localparam int STATUS_DELAY = 3;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef enum int {READ_WAITING, READ_DELIVERED, READ_LOST, READ_LOST_MAYBE, READ_STALE} read_state_t;
  typedef enum int {ISSUE_NORMAL, ISSUE_ERROR, ISSUE_UNSURE} issue_kind_t;
  typedef enum int {OUTCOME_VALID, OUTCOME_LATE, OUTCOME_EITHER} outcome_t;

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // LATE_TAG holding the tag of a first late release, with bit 30 set by a later one
  function automatic logic [31:0] late_tag_word(logic [15:0] tag, bit again);
    return {1'b1, again, 14'd0, tag};
  endfunction

  // Deterministic generator, independent of the simulator's own
  class drb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [639:0] line();
      logic [639:0] value;
      for (int i = 0; i < 20; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  typedef class drb_accept;

  // One issue handshake and the DRAM read behind it
  class drb_read;
    int id;
    int subchannel;
    int slot;
    longint issue_cycle;
    issue_kind_t kind;
    drb_accept owner;
    logic [639:0] line;
    longint due_cycle;
    int start_phase;
    read_state_t state;
    longint first_cycle;
    longint last_cycle;
    longint lost_cycle;
    bit orphan;
    bit uncaptured;

    function new();
      state = READ_WAITING;
      start_phase = -1;
      first_cycle = NEVER;
      last_cycle = NEVER;
      lost_cycle = NEVER;
    endfunction

    // Edge at which the issue reaches the slot state
    function longint applied_cycle();
      return issue_cycle + ACCEPT_DELAY + 1;
    endfunction

    // Window of the edge V at which the top sees a delivered line. A burst without a gap completes its second word
    // one or two core edges after n0; after a gap, which the partition counts on, V follows the last phase alone.
    function longint line_low();
      return max2(first_cycle + LINE_LAG_MIN, last_cycle + LAST_PHASE_LAG_MIN);
    endfunction

    function longint line_high();
      if (last_cycle - first_cycle <= 2)
        return min2(first_cycle + LINE_LAG_MAX, last_cycle + LAST_PHASE_LAG_MAX);
      return last_cycle + LAST_PHASE_LAG_MAX;
    endfunction

    // Window of the edge at which the top sees the line or the lost report
    function longint seen_low();
      case (state)
        READ_DELIVERED: return line_low();
        READ_LOST: return lost_cycle + LOST_DELAY_MIN;
        READ_LOST_MAYBE: return min2(last_cycle == NEVER ? NEVER : line_low(), lost_cycle + LOST_DELAY_MIN);
        default: return NEVER;
      endcase
    endfunction

    function longint seen_high();
      case (state)
        READ_DELIVERED: return line_high();
        READ_LOST: return lost_cycle + LOST_DELAY_MAX;
        READ_LOST_MAYBE: return max2(last_cycle == NEVER ? 0 : line_high(), lost_cycle + LOST_DELAY_MAX);
        default: return NEVER;
      endcase
    endfunction

    // Window of the arrival edge Y at which the slot's flags change
    function longint arrival_low();
      longint value = seen_low();
      return (value == NEVER) ? NEVER : value + CUTOFF - 5;
    endfunction

    function longint arrival_high();
      longint value = seen_high();
      return (value == NEVER) ? NEVER : value + CUTOFF - 5;
    endfunction
  endclass

  // One accept and the slot it holds
  class drb_accept;
    int number;
    int slot;
    int tag;
    longint accept_cycle;
    longint release_cycle;
    longint release_other;
    bit release_unsure;
    bit train;
    int train_epoch;
    drb_read reads[$];
    bit released;
    bit released_valid;
    longint free_cycle;

    function new();
      free_cycle = NEVER;
    endfunction

    function longint decision_low();
      return (release_unsure ? min2(release_cycle, release_other) : release_cycle) - DECISION_LEAD;
    endfunction

    function longint decision_high();
      return (release_unsure ? max2(release_cycle, release_other) : release_cycle) - DECISION_LEAD;
    endfunction

    // Window of the edge X at which the free pointer can pass the slot
    function longint free_low();
      longint value;
      value = decision_low() + 1;
      foreach (reads[i])
        if (reads[i].kind == ISSUE_NORMAL)
          value = max2(value, reads[i].arrival_low() == NEVER ? NEVER : reads[i].arrival_low() + 1);
      return value;
    endfunction

    function longint free_high();
      longint value;
      value = decision_high() + 1;
      foreach (reads[i])
        value = max2(value, reads[i].arrival_high() == NEVER ? NEVER : reads[i].arrival_high() + 1);
      if (train && value != NEVER)
        value += TRAIN_FREE_SLACK;
      return value;
    endfunction

    function bit lenient();
      foreach (reads[i])
        if (reads[i].kind == ISSUE_UNSURE)
          return 1;
      return 0;
    endfunction
  endclass

  class drb_counter_range;
    int low;
    int high;

    function new(int low_value = 0, int high_value = 0);
      low = low_value;
      high = high_value;
    endfunction

    function void add(int low_step, int high_step);
      low += low_step;
      high += high_step;
    endfunction

    function bit holds(int value);
      return value >= low && value <= high;
    endfunction

    function string image();
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d..%0d", low, high);
    endfunction
  endclass

  class drb_ref_model;
    int latency[SUBCHANNELS];
    int latency_pending[SUBCHANNELS];
    bit latency_unsure[SUBCHANNELS];
    bit train[SUBCHANNELS];
    int train_epoch[SUBCHANNELS];
    int train_write_first[SUBCHANNELS];

    drb_accept accepts[SUBCHANNELS][$];
    drb_read reads[SUBCHANNELS][$];
    int release_next[SUBCHANNELS];
    int reflected[SUBCHANNELS];
    int freed[SUBCHANNELS];
    longint last_free[SUBCHANNELS];
    bit credit_primed[SUBCHANNELS];

    int read_next_id;
    int late_seen[SUBCHANNELS];
    int valid_seen[SUBCHANNELS];
    int issue_errors[SUBCHANNELS];
    int issue_unsure[SUBCHANNELS];
    int orphans[SUBCHANNELS];
    bit rd_in_reset[SUBCHANNELS];
    longint rd_reset_cycle[SUBCHANNELS];
    bit overrun_possible[SUBCHANNELS];
    int counter_base[SUBCHANNELS][5];

    // LATE_TAG: the late releases as the register takes them, one edge ahead of the port, and the window of the
    // edge W of the last clear, at or after which a release is kept
    longint late_take_edge[SUBCHANNELS][$];
    logic [15:0] late_take_tag[SUBCHANNELS][$];
    longint late_clear_low[SUBCHANNELS];
    longint late_clear_high[SUBCHANNELS];

    longint core_window_end;
    longint core_release_cycle;
    int error_count;
    string first_errors[$];

    function new();
      core_window_end = NEVER;
      core_release_cycle = NEVER;
      clear();
    endfunction

    function void error(string text);
      error_count++;
      if (first_errors.size() < 20)
        first_errors.push_back(text);
    endfunction

    // Return every subchannel to its state after core reset
    function void clear();
      for (int s = 0; s < SUBCHANNELS; s++) begin
        for (int i = 0; i < reads[s].size(); i++)
          if (reads[s][i].state == READ_WAITING)
            reads[s][i].state = READ_STALE;
        accepts[s].delete();
        reads[s].delete();
        latency[s] = LATENCY_RESET;
        latency_pending[s] = LATENCY_RESET;
        latency_unsure[s] = 0;
        train[s] = 0;
        release_next[s] = 0;
        reflected[s] = 0;
        freed[s] = 0;
        last_free[s] = -NEVER;
        credit_primed[s] = 0;
        late_seen[s] = 0;
        valid_seen[s] = 0;
        issue_errors[s] = 0;
        issue_unsure[s] = 0;
        orphans[s] = 0;
        overrun_possible[s] = 0;
        for (int c = 0; c < 5; c++)
          counter_base[s][c] = 0;
        late_take_edge[s].delete();
        late_take_tag[s].delete();
        late_clear_low[s] = -NEVER;
        late_clear_high[s] = -NEVER;
      end
    endfunction

    // Core reset: releases may go on until the reset reaches the port registers
    function void core_reset_assert(longint cycle);
      core_window_end = cycle + RESET_WINDOW;
      core_release_cycle = NEVER;
    endfunction

    function void core_reset_release(longint cycle);
      core_release_cycle = cycle;
    endfunction

    function bit in_reset_window(longint cycle);
      return core_window_end != NEVER && cycle <= core_window_end;
    endfunction

    function bit in_reset(longint cycle);
      return core_window_end != NEVER && (core_release_cycle == NEVER || cycle < core_release_cycle);
    endfunction

    // Called once a cycle before the checks
    function void tick(longint cycle);
      if (core_window_end != NEVER && cycle == core_window_end + 1)
        clear();
    endfunction

    // Earliest edge at which accept ready may be high again after core reset
    function longint drain_end();
      if (core_release_cycle == NEVER)
        return NEVER;
      return core_release_cycle + RESET_END_MIN + DRAIN_CYCLES;
    endfunction

    // Configuration as written over AHB
    function void set_latency(int s, int value);
      latency[s] = value;
      latency_unsure[s] = 0;
    endfunction

    function void latency_write_started(int s, int value);
      latency_pending[s] = value;
      latency_unsure[s] = 1;
    endfunction

    function void latency_write_done(int s, bit applied);
      latency_unsure[s] = 0;
      for (int i = 0; i < accepts[s].size(); i++) begin
        drb_accept a = accepts[s][i];
        if (a.release_unsure) begin
          if (applied)
            a.release_cycle = a.release_other;
          a.release_unsure = 0;
        end
      end
      if (applied)
        latency[s] = latency_pending[s];
    endfunction

    function void train_write_started(int s);
      train_write_first[s] = accepts[s].size();
    endfunction

    // Accepts made while a CTRL write was in progress take its TRAIN if the write was applied
    function void train_write_done(int s, bit applied, bit value);
      if (!applied)
        return;
      set_train(s, value);
      for (int i = train_write_first[s]; i < accepts[s].size(); i++) begin
        accepts[s][i].train = value;
        accepts[s][i].train_epoch = train_epoch[s];
      end
    endfunction

    function void set_train(int s, bit value);
      if (value && !train[s])
        train_epoch[s]++;
      train[s] = value;
    endfunction

    // Accept handshake
    function void accept(int s, longint cycle, int tag);
      drb_accept a = new();
      a.number = accepts[s].size();
      a.slot = a.number % SLOTS;
      a.tag = tag;
      a.accept_cycle = cycle;
      a.release_cycle = cycle + latency[s];
      a.release_unsure = latency_unsure[s];
      a.release_other = cycle + latency_pending[s];
      a.train = train[s];
      a.train_epoch = train_epoch[s];
      if (a.number >= SLOTS) begin
        drb_accept previous = accepts[s][a.number - SLOTS];
        if (previous.free_cycle == NEVER || cycle < previous.free_cycle + 1)
          error($sformatf("subchannel %0d: accept %0d at edge %0d takes slot %0d before accept %0d freed it",
                          s, a.number, cycle, a.slot, previous.number));
      end
      accepts[s].push_back(a);
    endfunction

    // Occupant of a slot: the latest accept that took it
    function drb_accept occupant(int s, int slot);
      int last;
      int number;
      last = accepts[s].size() - 1;
      if (last < 0)
        return null;
      number = last - ((last - slot) % SLOTS + SLOTS) % SLOTS;
      if (number < 0)
        return null;
      return accepts[s][number];
    endfunction

    // Class of an issue handshake at this edge, from the slot state before it is applied
    function issue_kind_t classify(int s, int slot, longint cycle);
      drb_accept a;
      longint applied;
      int pending_low;
      int pending_high;
      a = occupant(s, slot);
      if (a == null || a.accept_cycle >= cycle)
        return ISSUE_ERROR;
      if (a.free_cycle != NEVER)
        return ISSUE_ERROR;
      applied = cycle + ACCEPT_DELAY + 1;
      if (applied >= a.decision_high())
        return ISSUE_ERROR;
      if (applied >= a.decision_low())
        return ISSUE_UNSURE;
      pending_low = 0;
      pending_high = 0;
      foreach (a.reads[i]) begin
        drb_read r = a.reads[i];
        if (r.kind == ISSUE_NORMAL && r.arrival_low() >= applied)
          pending_low++;
        if (r.arrival_high() >= applied)
          pending_high++;
      end
      if (pending_low >= ISSUE_LIMIT)
        return ISSUE_ERROR;
      if (pending_high < ISSUE_LIMIT)
        return ISSUE_NORMAL;
      return ISSUE_UNSURE;
    endfunction

    // Issue handshake
    function drb_read issue(int s, longint cycle, int slot, logic [639:0] line);
      drb_read r = new();
      r.id = read_next_id++;
      r.subchannel = s;
      r.slot = slot;
      r.issue_cycle = cycle;
      r.line = line;
      r.kind = classify(s, slot, cycle);
      if (r.kind == ISSUE_ERROR)
        issue_errors[s]++;
      if (r.kind == ISSUE_UNSURE)
        issue_unsure[s]++;
      if (r.kind != ISSUE_ERROR) begin
        r.owner = occupant(s, slot);
        r.owner.reads.push_back(r);
      end
      if (rd_in_reset[s]) begin
        r.state = READ_LOST;
        r.lost_cycle = rd_reset_cycle[s];
      end
      reads[s].push_back(r);
      return r;
    endfunction

    // Settle an issue that the model could not classify, as the block's ISSUE_ERRORS showed it
    function void resolve(drb_read r, bit refused);
      if (r.kind != ISSUE_UNSURE)
        return;
      issue_unsure[r.subchannel]--;
      if (!refused) begin
        r.kind = ISSUE_NORMAL;
        return;
      end
      r.kind = ISSUE_ERROR;
      issue_errors[r.subchannel]++;
      foreach (r.owner.reads[i])
        if (r.owner.reads[i] == r) begin
          r.owner.reads.delete(i);
          break;
        end
      r.owner = null;
    endfunction

    // DFI has delivered the last phase of a read
    function void line_delivered(drb_read r);
      if (r.uncaptured)
        return;
      if (r.orphan) begin
        orphans[r.subchannel]++;
        return;
      end
      if (r.state != READ_WAITING)
        return;
      r.state = (r.lost_cycle == NEVER) ? READ_DELIVERED : READ_LOST_MAYBE;
    endfunction

    // Read-clock reset of one subchannel reaches the PHY; the reads still on the wires may be delivered or lost
    function void rd_reset_assert(int s, longint cycle, drb_read on_wires[$]);
      rd_in_reset[s] = 1;
      rd_reset_cycle[s] = cycle;
      foreach (on_wires[i])
        if (on_wires[i].state == READ_WAITING)
          on_wires[i].lost_cycle = cycle;
      for (int i = 0; i < reads[s].size(); i++) begin
        drb_read r = reads[s][i];
        if (r.state == READ_WAITING && r.lost_cycle == NEVER) begin
          r.state = READ_LOST;
          r.lost_cycle = cycle;
        end else if (r.state == READ_DELIVERED && r.last_cycle >= cycle - FLUSH_WINDOW) begin
          r.state = READ_LOST_MAYBE;
          r.lost_cycle = cycle;
        end
      end
    endfunction

    function void rd_reset_release(int s);
      rd_in_reset[s] = 0;
    endfunction

    // Reads that the release decision sees: those applied before the decision edge
    function void decided_reads(drb_accept a, ref drb_read seen[$]);
      seen.delete();
      foreach (a.reads[i])
        if (a.reads[i].applied_cycle() < a.decision_low())
          seen.push_back(a.reads[i]);
    endfunction

    // Expected outcome of a release
    function outcome_t outcome(drb_accept a);
      longint decision;
      drb_read seen[$];
      drb_read last;
      bit surely_valid;
      bit surely_late;
      if (a.lenient())
        return OUTCOME_EITHER;
      decision = a.release_cycle - DECISION_LEAD;
      decided_reads(a, seen);
      if (seen.size() == 0)
        return OUTCOME_LATE;
      surely_valid = 1;
      surely_late = 0;
      foreach (seen[i]) begin
        if (seen[i].arrival_high() >= decision)
          surely_valid = 0;
        if (seen[i].arrival_low() >= decision)
          surely_late = 1;
      end
      last = seen[seen.size() - 1];
      if (last.state == READ_LOST)
        surely_late = 1;
      if (last.state != READ_DELIVERED)
        surely_valid = 0;
      if (surely_late)
        return OUTCOME_LATE;
      if (surely_valid)
        return OUTCOME_VALID;
      return OUTCOME_EITHER;
    endfunction

    function string outcome_image(outcome_t value);
      case (value)
        OUTCOME_VALID: return "valid";
        OUTCOME_LATE: return "late";
        default: return "valid or late";
      endcase
    endfunction

    // Next release due on a subchannel, or null
    function drb_accept next_release(int s);
      if (release_next[s] >= accepts[s].size())
        return null;
      return accepts[s][release_next[s]];
    endfunction

    // Return port check, every cycle
    function void check_port(int s, longint cycle, bit valid, bit late, logic [15:0] tag, logic [639:0] data);
      drb_accept a;
      outcome_t expected;
      drb_read seen[$];
      bit quiet;
      bit data_match;
      quiet = !valid && !late && tag == 0 && data == 0;
      a = next_release(s);
      if (a != null && a.release_unsure && cycle >= a.decision_low()) begin
        error($sformatf("subchannel %0d: release of accept %0d still depends on an unanswered LATENCY write", s, a.number));
        a.release_unsure = 0;
      end
      if (in_reset_window(cycle) && (quiet || a == null || a.release_cycle != cycle))
        return;
      if (a == null || a.release_cycle != cycle) begin
        if (!quiet)
          error($sformatf("subchannel %0d: edge %0d: return port active (valid %0d late %0d tag %04h) with no release due",
                          s, cycle, valid, late, tag));
        if (a != null && a.release_cycle < cycle) begin
          error($sformatf("subchannel %0d: accept %0d release edge %0d passed", s, a.number, a.release_cycle));
          release_next[s]++;
        end
        return;
      end
      release_next[s]++;
      a.released = 1;
      expected = outcome(a);
      if (tag != a.tag[15:0])
        error($sformatf("subchannel %0d: edge %0d: release of accept %0d (slot %0d) has tag %04h, expected %04h",
                        s, cycle, a.number, a.slot, tag, a.tag[15:0]));
      if (valid == late) begin
        error($sformatf("subchannel %0d: edge %0d: release of accept %0d (slot %0d) has valid %0d late %0d, expected %s",
                        s, cycle, a.number, a.slot, valid, late, outcome_image(expected)));
        return;
      end
      if (valid && expected == OUTCOME_LATE)
        error($sformatf("subchannel %0d: edge %0d: accept %0d (slot %0d, accepted at %0d, %0d issues) released valid, expected late",
                        s, cycle, a.number, a.slot, a.accept_cycle, a.reads.size()));
      if (late && expected == OUTCOME_VALID)
        error($sformatf("subchannel %0d: edge %0d: accept %0d (slot %0d, accepted at %0d, %0d issues) released late, expected valid",
                        s, cycle, a.number, a.slot, a.accept_cycle, a.reads.size()));
      if (late && data != 0)
        error($sformatf("subchannel %0d: edge %0d: late release of accept %0d has nonzero data", s, cycle, a.number));
      if (valid) begin
        data_match = 0;
        decided_reads(a, seen);
        if (a.lenient()) begin
          foreach (a.reads[i])
            if (a.reads[i].line == data)
              data_match = 1;
        end else if (seen.size() > 0) begin
          data_match = seen[seen.size() - 1].line == data;
        end
        if (!data_match)
          error($sformatf("subchannel %0d: edge %0d: valid release of accept %0d (slot %0d) has wrong data %h...",
                          s, cycle, a.number, a.slot, data[639:576]));
      end
      a.released_valid = valid;
      if (valid) begin
        valid_seen[s]++;
      end else begin
        late_seen[s]++;
        late_taken(s, cycle - 1, a.tag[15:0]);
      end
    endfunction

    // A late release reaches LATE_TAG. Every one is kept until a clear passes it, because the bench reports a clear
    // only once its transfer has ended.
    function void late_taken(int s, longint taken_edge, logic [15:0] tag);
      late_take_edge[s].push_back(taken_edge);
      late_take_tag[s].push_back(tag);
    endfunction

    // LATE_TAG after edge E for a clear at edge W: the first release taken from W to E, and bit 30 for a second
    function logic [31:0] late_tag_at(int s, longint read_edge, longint clear_edge);
      int first;
      first = -1;
      for (int i = 0; i < late_take_edge[s].size(); i++)
        if (late_take_edge[s][i] >= clear_edge && late_take_edge[s][i] <= read_edge) begin
          if (first >= 0)
            return late_tag_word(late_take_tag[s][first], 1);
          first = i;
        end
      return (first < 0) ? 32'd0 : late_tag_word(late_take_tag[s][first], 0);
    endfunction

    // Values that a read may return when it samples LATE_TAG after one of the edges low to high. Only the edges
    // at which a release is taken, and the ends of the two windows, can change the value.
    function void late_tag_values(int s, longint low, longint high, ref logic [31:0] values[$]);
      longint edges[$];
      longint clears[$];
      values.delete();
      edges.push_back(low);
      edges.push_back(high);
      clears.push_back(late_clear_low[s]);
      clears.push_back(late_clear_high[s]);
      for (int i = 0; i < late_take_edge[s].size(); i++) begin
        if (late_take_edge[s][i] > low && late_take_edge[s][i] < high)
          edges.push_back(late_take_edge[s][i]);
        if (late_take_edge[s][i] + 1 > late_clear_low[s] && late_take_edge[s][i] + 1 < late_clear_high[s])
          clears.push_back(late_take_edge[s][i] + 1);
      end
      foreach (edges[i])
        foreach (clears[j]) begin
          logic [31:0] value;
          bit known;
          value = late_tag_at(s, edges[i], clears[j]);
          known = 0;
          foreach (values[k])
            if (values[k] == value)
              known = 1;
          if (!known)
            values.push_back(value);
        end
    endfunction

    function bit late_tag_holds(int s, longint low, longint high, logic [31:0] observed);
      logic [31:0] values[$];
      late_tag_values(s, low, high, values);
      foreach (values[i])
        if (values[i] === observed)
          return 1;
      return 0;
    endfunction

    function string late_tag_image(int s, longint low, longint high);
      logic [31:0] values[$];
      string text;
      late_tag_values(s, low, high, values);
      text = "";
      foreach (values[i])
        text = {text, (i == 0) ? "" : " or ", $sformatf("%08h", values[i])};
      return text;
    endfunction

    // A write to LATE_TAG whose clearing edge lies from low to high; releases taken before low are gone
    function void late_tag_cleared(int s, longint low, longint high);
      late_clear_low[s] = low;
      late_clear_high[s] = high;
      while (late_take_edge[s].size() > 0 && late_take_edge[s][0] < low) begin
        void'(late_take_edge[s].pop_front());
        void'(late_take_tag[s].pop_front());
      end
    endfunction

    // Set a counter's base so that the model shows a value that the bench has observed, where only a clear at an
    // edge that the bench does not know decides between values
    function void counter_observed(int s, int index, int observed);
      counter_base[s][index] = 0;
      counter_base[s][index] = counter_events(s, index).low - observed;
    endfunction

    // Credit check, every cycle: count = 256 - accepts up to n-4 + slots freed up to n-F
    function void check_credit(int s, longint cycle, int count);
      int observed;
      while (reflected[s] < accepts[s].size() && accepts[s][reflected[s]].accept_cycle <= cycle - CREDIT_LAG)
        reflected[s]++;
      if (in_reset_window(cycle))
        return;
      if (count > SLOTS) begin
        error($sformatf("subchannel %0d: edge %0d: credit count %0d above %0d", s, cycle, count, SLOTS));
        return;
      end
      observed = count - SLOTS + reflected[s];
      if (!credit_primed[s]) begin
        credit_primed[s] = 1;
        if (observed != 0)
          error($sformatf("subchannel %0d: edge %0d: credit count %0d after reset, expected %0d", s, cycle, count, SLOTS));
        freed[s] = observed;
        return;
      end
      if (observed < freed[s] || observed > freed[s] + 1) begin
        error($sformatf("subchannel %0d: edge %0d: credit count %0d with %0d accepts reflected means %0d freed slots, %0d one edge earlier",
                        s, cycle, count, reflected[s], observed, freed[s]));
        freed[s] = observed;
        return;
      end
      if (observed == freed[s] + 1) begin
        int k = freed[s];
        longint free_edge;
        free_edge = cycle - FREE_DELAY;
        if (k >= accepts[s].size()) begin
          error($sformatf("subchannel %0d: edge %0d: credit returned for accept %0d, which was never made", s, cycle, k));
        end else begin
          drb_accept a = accepts[s][k];
          longint low;
          longint high;
          low = max2(a.free_low(), last_free[s] + 1);
          high = max2(a.free_high(), last_free[s] + 1);
          if (free_edge < low || free_edge > high)
            error($sformatf("subchannel %0d: edge %0d: slot %0d of accept %0d freed at edge %0d, expected %0d to %0d",
                            s, cycle, a.slot, k, free_edge, low, high == NEVER ? -1 : high));
          a.free_cycle = free_edge;
        end
        freed[s] = observed;
        last_free[s] = free_edge;
      end
      if (freed[s] < accepts[s].size()) begin
        drb_accept a = accepts[s][freed[s]];
        longint high;
        high = a.free_high();
        if (high != NEVER) begin
          high = max2(high, last_free[s] + 1);
          if (cycle - FREE_DELAY == high + 1)
            error($sformatf("subchannel %0d: edge %0d: slot %0d of accept %0d not freed by edge %0d",
                            s, cycle, a.slot, freed[s], high));
        end
      end
    endfunction

    // Accepts of a subchannel at one edge
    function bit accepted_at(int s, longint cycle);
      for (int i = accepts[s].size() - 1; i >= 0; i--) begin
        if (accepts[s][i].accept_cycle == cycle)
          return 1;
        if (accepts[s][i].accept_cycle < cycle)
          return 0;
      end
      return 0;
    endfunction

    // No read of the subchannel can still reach the partition's queue
    function bit queue_empty_for_sure(int s, longint cycle);
      for (int i = 0; i < reads[s].size(); i++) begin
        drb_read r = reads[s][i];
        if (r.state == READ_WAITING)
          return 0;
        if (r.seen_high() >= cycle)
          return 0;
      end
      return 1;
    endfunction

    // Reads that may still sit in the partition's queue
    function int queue_bound(int s, longint cycle);
      int count = 0;
      for (int i = reads[s].size() - 1; i >= 0; i--) begin
        drb_read r = reads[s][i];
        if (r.state == READ_WAITING || r.seen_high() >= cycle)
          count++;
        else if (r.state == READ_DELIVERED || r.state == READ_LOST)
          break;
      end
      return count;
    endfunction

    // All accepts released and their slots freed
    function bit settled(int s);
      return release_next[s] == accepts[s].size() && freed[s] == accepts[s].size();
    endfunction

    function int outstanding(int s);
      return accepts[s].size() - freed[s];
    endfunction

    // Event counts since the last clear, in register order ISSUE_ERRORS, LATE_COUNT, LOST_COUNT, ORPHAN_COUNT,
    // DISCARD_COUNT
    function drb_counter_range counter_events(int s, int index);
      drb_counter_range value = new();
      case (index)
        0: value.add(issue_errors[s], issue_errors[s] + issue_unsure[s]);
        1: value.add(late_seen[s], late_seen[s]);
        2: begin
          for (int i = 0; i < reads[s].size(); i++) begin
            drb_read r = reads[s][i];
            if (r.kind == ISSUE_ERROR)
              continue;
            if (r.state == READ_LOST)
              value.add(r.kind == ISSUE_NORMAL ? 1 : 0, 1);
            if (r.state == READ_LOST_MAYBE)
              value.add(0, 1);
          end
        end
        3: value.add(orphans[s], orphans[s] + (overrun_possible[s] ? 65535 : 0));
        4: begin
          for (int i = 0; i < accepts[s].size(); i++) begin
            drb_accept a = accepts[s][i];
            if (!a.released)
              continue;
            foreach (a.reads[j]) begin
              drb_read r = a.reads[j];
              longint first_discard;
              first_discard = a.release_cycle - DECISION_LEAD + 1;
              if (r.state == READ_DELIVERED && r.kind == ISSUE_NORMAL && r.arrival_low() >= first_discard)
                value.add(1, 1);
              else if ((r.state == READ_DELIVERED || r.state == READ_LOST_MAYBE) && r.arrival_high() >= first_discard)
                value.add(0, 1);
            end
          end
        end
        default: ;
      endcase
      value.low -= counter_base[s][index];
      value.high -= counter_base[s][index];
      if (value.low < 0)
        value.low = 0;
      return value;
    endfunction

    // Counter ranges as the registers show them, saturated
    function drb_counter_range counter(int s, int index);
      drb_counter_range value = counter_events(s, index);
      if (value.low > COUNTER_MAX)
        value.low = COUNTER_MAX;
      if (value.high > COUNTER_MAX)
        value.high = COUNTER_MAX;
      return value;
    endfunction

    // A write that clears a counter, made after its value was read; a value outside the model's range, already
    // reported, is taken at the nearer end so that later checks start clean
    function void counter_cleared(int s, int index, int observed);
      drb_counter_range range = counter_events(s, index);
      if (observed == COUNTER_MAX && range.low >= COUNTER_MAX) begin
        if (range.high != range.low)
          error($sformatf("subchannel %0d: counter %0d cleared while saturated with %0d to %0d events", s, index,
                          range.low, range.high));
        observed = range.low;
      end
      if (observed < range.low)
        observed = range.low;
      if (observed > range.high)
        observed = range.high;
      counter_base[s][index] += observed;
    endfunction

    // Lead of the release over the last DFI phase, for one-issue slots: the smallest lead released valid and the
    // largest released late bound the cut-off as the block applies it
    function void cutoff_leads(int s, output int valid_low, output int late_high, output int valid_count,
                               output int late_count);
      valid_low = 1 << 30;
      late_high = -(1 << 30);
      valid_count = 0;
      late_count = 0;
      for (int i = 0; i < accepts[s].size(); i++) begin
        drb_accept a = accepts[s][i];
        int lead;
        if (!a.released || a.reads.size() != 1 || a.reads[0].state != READ_DELIVERED || a.reads[0].kind != ISSUE_NORMAL)
          continue;
        lead = int'(a.release_cycle - a.reads[0].last_cycle);
        if (a.released_valid) begin
          valid_count++;
          if (lead < valid_low)
            valid_low = lead;
        end else begin
          late_count++;
          if (lead > late_high)
            late_high = lead;
        end
      end
    endfunction

    // Largest sum, over a range of issues in port order, of the hold from the accept to the issue and the DFI
    // backlog right after it, the leaky bucket of the backlog rule. Refused issues fill the bucket but hold no line.
    function real hold_backlog_sum(int s, int first, int last, real line_cycles, output int hold_max,
                                   output real backlog_max);
      real backlog;
      real sum;
      backlog = 0.0;
      sum = 0.0;
      hold_max = 0;
      backlog_max = 0.0;
      for (int i = first; i <= last; i++) begin
        drb_read r = reads[s][i];
        if (i > first)
          backlog = backlog + line_cycles - real'(r.issue_cycle - reads[s][i - 1].issue_cycle);
        if (backlog < 0.0)
          backlog = 0.0;
        if (backlog > backlog_max)
          backlog_max = backlog;
        if (r.kind != ISSUE_NORMAL || r.owner == null)
          continue;
        hold_max = int'(max2(hold_max, r.issue_cycle - r.owner.accept_cycle));
        if (real'(r.issue_cycle - r.owner.accept_cycle) + backlog > sum)
          sum = real'(r.issue_cycle - r.owner.accept_cycle) + backlog;
      end
      return sum;
    endfunction

    // Release latency by the margin rule, L = MAXLAT + K + (S - H_T)
    function int latency_rule(int maxlat, real sum, int hold_trained);
      return maxlat + MARGIN_K + int'($ceil(sum - real'(hold_trained)));
    endfunction

    // Range of MAXLAT for the current training epoch
    function void maxlat_range(int s, output int low, output int high, output int lines);
      longint sure;
      longint maybe;
      sure = -NEVER;
      maybe = -NEVER;
      lines = 0;
      for (int i = 0; i < accepts[s].size(); i++) begin
        drb_accept a = accepts[s][i];
        if (!a.train || a.train_epoch != train_epoch[s])
          continue;
        foreach (a.reads[j]) begin
          drb_read r = a.reads[j];
          longint value;
          if (r.first_cycle == NEVER || r.state == READ_STALE)
            continue;
          value = r.first_cycle - a.accept_cycle - ACCEPT_DELAY;
          if (r.state == READ_DELIVERED && r.kind == ISSUE_NORMAL) begin
            lines++;
            sure = max2(sure, value - STAMP_LAG_MAX);
          end
          maybe = max2(maybe, value - STAMP_LAG_MIN);
        end
      end
      low = (sure == -NEVER) ? 0 : int'(max2(sure, 0));
      high = (maybe == -NEVER) ? 0 : int'(maybe);
    endfunction
  endclass

endpackage
