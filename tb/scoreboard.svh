// ============================================================================
// scoreboard.svh: offered records against the decoded trace stream
// ============================================================================

class scoreboard;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  record_t       entries [HARTS][$];
  int            position [HARTS];
  int            missing [HARTS][$];
  int            group_remaining [HARTS][$];
  int            group_consumed [HARTS][$];
  bit            group_saturated [HARTS][$];

  config_event_t events [$];
  live_t         initial_live;
  window_t       windows [$];

  longint        mark_lo [$];
  longint        mark_hi [$];

  longint        loss_cut [$];
  bit            loss_optional [$];
  longint        last_key;
  int            loss_window;

  int            loss_slack [HARTS];
  bit            loss_open [HARTS];
  longint        newest_missing [HARTS];
  int            optional_missing [HARTS];
  longint        overflow_total [HARTS];
  longint        saturated_extra [HARTS];
  int            saturated_messages;

  longint        span_counted [HARTS];
  bit            span_saturated [HARTS];
  bit            span_failed [HARTS];
  int            span_mandatory [HARTS];
  int            span_optional [HARTS];
  int            span_optional_drops [HARTS];
  int            last_found [HARTS];
  int            counts_since [HARTS];

  int            overflow_messages;
  int            sync_messages;
  int            loss_lines;
  longint        decoded_records;

  longint        covered_limit;
  string         covered_by;
  real           covered_at;
  int            covered_claims;
  int            reported_claim;
  longint        late_records;

  bit            collecting;
  bit            verbose;
  message_t      collected [$];

  function new();
    initial_live       = '0;
    last_key           = -1;
    loss_window        = -1;
    overflow_messages  = 0;
    saturated_messages = 0;
    sync_messages      = 0;
    loss_lines         = 0;
    decoded_records    = 0;
    covered_limit      = 0;
    covered_by         = "";
    covered_at         = 0.0;
    covered_claims     = 0;
    reported_claim     = 0;
    late_records       = 0;
    collecting         = 0;
    verbose            = 0;
    foreach (position[h]) position[h] = 0;
    foreach (loss_slack[h]) loss_slack[h] = 0;
    foreach (loss_open[h]) loss_open[h] = 0;
    foreach (newest_missing[h]) newest_missing[h] = -1;
    foreach (optional_missing[h]) optional_missing[h] = 0;
    foreach (overflow_total[h]) overflow_total[h] = 0;
    foreach (saturated_extra[h]) saturated_extra[h] = 0;
    foreach (span_counted[h]) restart_span(h);
    foreach (last_found[h]) last_found[h] = -1;
    foreach (counts_since[h]) counts_since[h] = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Offers and windows
  // --------------------------------------------------------------------------

  function void offer(record_t r);
    entries[r.hart].push_back(r);
  endfunction

  function void add_config_event(longint lo, longint hi, live_t after);
    config_event_t e;
    e.lo    = lo;
    e.hi    = hi;
    e.after = after;
    events.push_back(e);
    if (verbose) $display("TRACE %0.3f ns setting changes for cycles %0d to %0d: harts %h", $realtime, lo, hi, after.hart_enable);
  endfunction

  function int add_window(longint lo, longint hi, int outcome);
    window_t w;
    w.lo      = lo;
    w.hi      = hi;
    w.outcome = outcome;
    windows.push_back(w);
    if (verbose) $display("TRACE %0.3f ns window from cycle %0d, outcome %0d", $realtime, lo, outcome);
    return windows.size() - 1;
  endfunction

  function void close_window(int number, longint hi);
    windows[number].hi = hi;
  endfunction

  // A flush or stop mark is set in one cycle from lo to hi, and may move a
  // count in a cycle with drops.
  function int add_mark(longint lo, longint hi);
    mark_lo.push_back(lo);
    mark_hi.push_back(hi);
    return mark_lo.size() - 1;
  endfunction

  function void close_mark(int number, longint hi);
    if (number < mark_hi.size()) mark_hi[number] = hi;
  endfunction

  function void expect_loss(longint cut, bit optional);
    loss_cut.push_back(cut);
    loss_optional.push_back(optional);
  endfunction

  function void clear_overflow_totals();
    foreach (overflow_total[h]) overflow_total[h] = 0;
    foreach (saturated_extra[h]) saturated_extra[h] = 0;
  endfunction

  // Drops accounted so far, which the DROPS registers must equal
  function longint drops(int h);
    return overflow_total[h] + saturated_extra[h];
  endfunction

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  function int judge(record_t r);
    bit    optional;
    bit    old_admits;
    bit    new_admits;
    bit    in_window;
    live_t previous;

    if (r.access_type == 3) return FILTERED;

    optional = 0;
    foreach (windows[i]) begin
      if (r.cycle >= windows[i].lo && r.cycle <= windows[i].hi) begin
        if (windows[i].outcome == FILTERED) return FILTERED;
        optional = 1;
      end
    end

    // A record sampled inside a register write's window may see either setting
    previous = initial_live;
    in_window = 0;
    foreach (events[i]) begin
      if (!in_window) begin
        if (r.cycle < events[i].lo) break;
        if (r.cycle <= events[i].hi) begin
          in_window     = 1;
          old_admits = admits(previous, r);
          new_admits = admits(events[i].after, r);
        end else begin
          previous = events[i].after;
        end
      end
    end
    if (!in_window) begin
      old_admits = admits(previous, r);
      new_admits = old_admits;
    end

    if (!old_admits && !new_admits) return FILTERED;
    if (old_admits != new_admits || optional) return OPTIONAL;
    return MANDATORY;
  endfunction

  function string describe(record_t r);
    return $sformatf("hart %0d slot %0d cycle %0d index %04h type %0d size %0d address %012h value %016h",
                     r.hart, r.slot % 2, r.cycle, r.index, r.access_type, r.size, r.address, r.value);
  endfunction

  // --------------------------------------------------------------------------
  // Accounting of records that did not arrive
  // --------------------------------------------------------------------------

  // Each overflow message opens a group of drops that it still has to cover
  function void open_group(int h, int remaining, int consumed, bit saturated);
    group_remaining[h].push_back(remaining);
    group_consumed[h].push_back(consumed);
    group_saturated[h].push_back(saturated);
  endfunction

  function void close_group(int h);
    void'(group_remaining[h].pop_front());
    void'(group_consumed[h].pop_front());
    void'(group_saturated[h].pop_front());
  endfunction

  // Entries from position up to stop are passed over; each mandatory one is a
  // drop, covered by the oldest overflow count still open or left missing.
  // An optional one may have been filtered or dropped.
  function void pass_over(int h, int stop);
    for (int i = position[h]; i < stop; i++) begin
      int outcome;
      outcome = judge(entries[h][i]);
      if (outcome != FILTERED) newest_missing[h] = entries[h][i].cycle;
      if (outcome == MANDATORY) span_mandatory[h]++;
      if (outcome == OPTIONAL) span_optional[h]++;

      // Until the counts after a loss sync line are settled, an optional
      // record may also have been lost with the discarded lines.
      if (outcome == OPTIONAL && loss_open[h]) begin
        loss_slack[h]++;
        continue;
      end
      if (outcome == OPTIONAL && group_remaining[h].size() == 0) optional_missing[h]++;
      if (outcome == MANDATORY || (outcome == OPTIONAL && group_remaining[h].size() > 0)) begin
        if (group_remaining[h].size() > 0) begin
          // A saturated count covers every drop of its hart beyond its 65535
          // up to the next record, unless a later count follows it.
          if (group_remaining[h][0] == 0 && group_remaining[h].size() > 1) close_group(h);
          if (group_remaining[h][0] > 0) group_remaining[h][0]--;
          else saturated_extra[h]++;
          group_consumed[h][0]++;
          if (group_remaining[h][0] == 0 && !group_saturated[h][0]) close_group(h);
        end else if (outcome == MANDATORY) begin
          missing[h].push_back(i);
        end
      end
    end
    if (stop > position[h]) position[h] = stop;
  endfunction

  // A record decoded in a cycle in which its hart dropped nothing shows that
  // every earlier count of that hart has been moved, and so has arrived.
  function bit drop_free(int h, int found);
    record_t e;
    e = entries[h][found];
    if (e.cycle <= newest_missing[h]) return 0;
    if (e.slot % 2 == 1) return 1;
    if (found + 1 < entries[h].size() && entries[h][found + 1].cycle == e.cycle
        && judge(entries[h][found + 1]) != FILTERED) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Drop spans
  // --------------------------------------------------------------------------

  // A span of a hart runs from a record decoded in a cycle without a drop to
  // the next such record, or from a loss sync line. Its drops are counted by
  // the overflow messages that arrive within it, and by no other. Of the
  // optional records passed over, only the number dropped is unknown, and
  // span_optional_drops holds the fewest that the counts so far require.
  // After an error the rest of the span is not judged.
  function void restart_span(int h);
    span_counted[h]        = 0;
    span_saturated[h]      = 0;
    span_failed[h]         = 0;
    span_mandatory[h]      = 0;
    span_optional[h]       = 0;
    span_optional_drops[h] = 0;
  endfunction

  // Counts that arrive ahead of a record cover only records older than it
  function void check_surplus(int h, record_t e);
    longint excess;
    excess = span_counted[h] - span_mandatory[h];
    if (span_failed[h] || excess <= span_optional[h]) return;
    fail($sformatf("hart %0d: overflow counts exceed by %0d the records dropped before %s",
                   h, excess - span_optional[h], describe(e)));
    span_failed[h] = 1;
    while (group_remaining[h].size() > 0) close_group(h);
  endfunction

  // At a record of a cycle without a drop every older drop has been counted.
  // A saturated count may stand for more drops than it carries.
  function void close_span(int h, record_t e);
    longint excess;
    excess = span_counted[h] - span_mandatory[h];
    if (!span_failed[h] && !span_saturated[h] && excess < span_optional_drops[h])
      fail($sformatf("hart %0d: overflow counts fall %0d short of the records dropped before %s",
                     h, span_optional_drops[h] - excess, describe(e)));
    missing[h].delete();
    while (group_remaining[h].size() > 0) close_group(h);
    restart_span(h);
  endfunction

  // The last count ahead of a record was moved after the hart's previous
  // record, at the latest in the record's own cycle: in a cycle without a
  // drop, or from a mark on, since a mark can also find the lane waiting
  // behind an earlier overflow message. The counts so far must equal the
  // drops before one such cycle, within what the optional records allow.
  function void check_move(int h, int start, int found);
    record_t e;
    longint  previous;
    longint  mark_from;
    longint  candidate;
    longint  fewest;
    longint  most;
    longint  first_fewest;
    longint  first_cycle;
    int      base_mandatory;
    int      base_optional;
    int      mandatory;
    int      optional;
    int      outcome;
    int      i;
    bit      dropped;

    e        = entries[h][found];
    previous = entries[h][last_found[h]].cycle;
    if (previous >= e.cycle) return;

    mark_from = NEVER;
    foreach (mark_lo[m]) begin
      candidate = (mark_lo[m] > previous) ? mark_lo[m] : previous + 1;
      if (mark_hi[m] > previous && candidate < mark_from) mark_from = candidate;
    end

    // Records passed over before this pass. span_optional_drops still
    // holds the fewest optional drops among them.
    base_mandatory = span_mandatory[h];
    base_optional  = span_optional[h];
    for (int j = start; j < found; j++) begin
      outcome = judge(entries[h][j]);
      if (outcome == MANDATORY) base_mandatory--;
      if (outcome == OPTIONAL) base_optional--;
    end

    // Each possible move cycle, oldest first
    mandatory    = 0;
    optional     = 0;
    i            = start;
    first_fewest = -1;
    for (longint c = previous + 1; c <= e.cycle; c++) begin
      while (i < found && entries[h][i].cycle < c) begin
        outcome = judge(entries[h][i]);
        if (outcome == MANDATORY) mandatory++;
        if (outcome == OPTIONAL) optional++;
        i++;
      end
      dropped = 0;
      for (int j = i; j < found && entries[h][j].cycle == c; j++)
        if (judge(entries[h][j]) == MANDATORY) dropped = 1;
      if (dropped && c < mark_from && c < e.cycle) continue;

      fewest = base_mandatory + mandatory + span_optional_drops[h];
      most   = base_mandatory + mandatory + base_optional + optional;
      if (span_counted[h] >= fewest && span_counted[h] <= most) return;
      if (first_fewest < 0) begin
        first_fewest = fewest;
        first_cycle  = c;
      end
    end

    if (span_counted[h] < first_fewest)
      fail($sformatf("hart %0d: overflow counts fall %0d short of the records dropped before cycle %0d, ahead of %s",
                     h, first_fewest - span_counted[h], first_cycle, describe(e)));
    else
      fail($sformatf("hart %0d: no cycle from %0d in which the last count can have been moved has %0d drops before it, ahead of %s",
                     h, previous + 1, span_counted[h], describe(e)));
    span_failed[h] = 1;
    missing[h].delete();
  endfunction

  function int open_drops(int h);
    int open;
    open = 0;
    foreach (group_remaining[h][i]) open += group_remaining[h][i];
    return open;
  endfunction

  function void pop_optional_losses();
    while (loss_optional.size() > 0 && loss_optional[0]) begin
      void'(loss_cut.pop_front());
      void'(loss_optional.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Decoded messages
  // --------------------------------------------------------------------------

  function void on_record(message_t m);
    int      h;
    int      found;
    record_t e;
    longint  key;
    bit      clean;
    int      start;

    if (collecting) collected.push_back(m);
    if (verbose) $display("TRACE %0.3f ns record hart %0d index %04h", $realtime, m.hart, m.index);
    pop_optional_losses();
    h     = m.hart;
    found = -1;
    for (int i = position[h]; i < entries[h].size(); i++) begin
      if (entries[h][i].index == m.index) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record not offered, filtered or out of order: hart %0d index %04h type %0d size %0d address %012h value %016h",
                     m.hart, m.index, m.access_type, m.size, m.address, m.value));
      return;
    end

    e = entries[h][found];
    if (e.access_type != m.access_type || e.size != m.size || e.address != m.address || e.value != m.value)
      fail($sformatf("record decoded wrongly: expected %s, seen type %0d size %0d address %012h value %016h",
                     describe(e), m.access_type, m.size, m.address, m.value));
    if (judge(e) == FILTERED)
      fail($sformatf("filtered record admitted: %s", describe(e)));

    // Only the first late record after each completion is reported
    if (e.cycle < covered_limit) begin
      late_records++;
      if (reported_claim != covered_claims) begin
        reported_claim = covered_claims;
        fail($sformatf("record sent after the %s that covers it had completed at %0.3f ns (records before edge %0d): %s",
                       covered_by, covered_at, covered_limit, describe(e)));
      end
    end

    // The loss sync acted no later than the first record after its line, so
    // younger records of the reset's window cannot have been lost.
    if (loss_window >= 0) begin
      if (windows[loss_window].hi >= e.cycle) windows[loss_window].hi = e.cycle - 1;
      loss_window = -1;
    end

    key = e.cycle * SLOTS + e.slot;
    if (key <= last_key)
      fail($sformatf("record out of age order: %s", describe(e)));
    last_key = key;

    // Optional records passed over earlier may only be drops counted by an
    // overflow message that arrives before the first record of a cycle
    // without a drop. Records admitted beside drops of the same run come
    // ahead of the count.
    start = position[h];
    pass_over(h, found);
    clean = drop_free(h, found);
    if (clean) optional_missing[h] = 0;

    // What the counts after a loss sync line leave uncovered at the next
    // record may be drops of records that the loss allows to be missing.
    if (loss_open[h] && (clean || group_remaining[h].size() > 0)) begin
      if (open_drops(h) <= loss_slack[h])
        while (group_remaining[h].size() > 0) close_group(h);
      loss_open[h]  = 0;
      loss_slack[h] = 0;
    end
    if (group_remaining[h].size() > 1 || (group_remaining[h].size() == 1 && group_consumed[h][0] == 0))
      fail($sformatf("overflow message of hart %0d sent ahead of a record older than its drops: %s", h, describe(e)));
    if (group_remaining[h].size() == 1 && group_remaining[h][0] == 0) close_group(h);

    // Span accounting
    check_surplus(h, e);
    if (clean) begin
      close_span(h, e);
    end else begin
      if (counts_since[h] > 0 && last_found[h] >= 0 && start == last_found[h] + 1 && !span_saturated[h] && !span_failed[h])
        check_move(h, start, found);
      if (span_counted[h] - span_mandatory[h] > span_optional_drops[h])
        span_optional_drops[h] = span_counted[h] - span_mandatory[h];
    end
    last_found[h]   = found;
    counts_since[h] = 0;
    position[h]     = found + 1;
    entries[h][found].decoded = 1;
    decoded_records++;
  endfunction

  function void on_overflow(int h, int count);
    message_t m;
    int       known;
    int       consumed;

    if (collecting) begin
      m       = '{default: 0};
      m.kind  = KIND_OVERFLOW;
      m.hart  = h;
      m.value = 64'(count);
      collected.push_back(m);
    end
    overflow_messages++;
    if (verbose) $display("TRACE %0.3f ns overflow hart %0d count %0d", $realtime, h, count);
    overflow_total[h] += count;
    span_counted[h]   += count;
    counts_since[h]++;
    if (count == 0) fail($sformatf("overflow message of hart %0d with count 0", h));
    if (count == 65535) begin
      saturated_messages++;
      span_saturated[h] = 1;
    end

    // A count that kept growing while an older overflow message waited can
    // be moved after a loss sync, so it may include drops from before the
    // loss cut as well as drops after it that are passed over only at the
    // next record. Its group is settled there against loss_slack.
    if (group_remaining[h].size() > 0) begin
      open_group(h, count, 0, count == 65535);
      return;
    end
    known = missing[h].size();
    if (count == 65535) begin
      consumed = known + optional_missing[h];
      if (known > count) saturated_extra[h] += known - count;
      missing[h].delete();
      open_group(h, (consumed >= count) ? 0 : count - consumed, consumed, 1);
      optional_missing[h] = 0;
      return;
    end
    if (known >= count) begin
      fail($sformatf("hart %0d: overflow count %0d arrives after %0d records that it cannot cover, first %s",
                     h, count, known, describe(entries[h][missing[h][0]])));
      missing[h].delete();
      return;
    end
    missing[h].delete();
    if (count - known <= optional_missing[h]) begin
      optional_missing[h] = 0;
      return;
    end
    open_group(h, count - known - optional_missing[h], known + optional_missing[h], 0);
    optional_missing[h] = 0;
  endfunction

  function void on_sync();
    message_t m;
    if (collecting) begin
      m      = '{default: 0};
      m.kind = KIND_SYNC;
      collected.push_back(m);
    end
    sync_messages++;
  endfunction

  function void on_loss();
    longint   cut;
    message_t m;

    if (collecting) begin
      m      = '{default: 0};
      m.kind = KIND_LOSS;
      collected.push_back(m);
    end
    loss_lines++;
    if (verbose) $display("TRACE %0.3f ns loss sync line", $realtime);
    if (loss_cut.size() == 0) begin
      fail("loss sync line with no reset before it");
      return;
    end
    cut = loss_cut.pop_front();
    void'(loss_optional.pop_front());
    loss_window = -1;
    foreach (windows[i])
      if (windows[i].outcome == OPTIONAL && windows[i].lo == cut) loss_window = i;
    for (int h = 0; h < HARTS; h++) begin
      int p;
      p             = position[h];
      loss_slack[h] = missing[h].size();
      while (p < entries[h].size() && entries[h][p].cycle < cut) begin
        if (!entries[h][p].decoded && judge(entries[h][p]) != FILTERED) loss_slack[h]++;
        p++;
      end
      position[h]         = p;
      restart_span(h);
      span_optional[h]    = loss_slack[h] + optional_missing[h];
      last_found[h]       = -1;
      optional_missing[h] = 0;
      newest_missing[h]   = cut - 1;
      loss_open[h]        = 1;
      missing[h].delete();
      group_remaining[h].delete();
      group_consumed[h].delete();
      group_saturated[h].delete();
    end
    last_key = -1;
  endfunction

  // --------------------------------------------------------------------------
  // Coverage of flush, stop and end of test
  // --------------------------------------------------------------------------

  // A flush or stop that completes covers every record sampled before limit:
  // none of them may arrive later. Those not yet decoded must be drops,
  // whose overflow message may still follow.
  function void check_covered(longint limit, string what);
    if (verbose) $display("TRACE %0.3f ns %s covers cycles before %0d", $realtime, what, limit);
    if (limit > covered_limit) begin
      covered_limit = limit;
      covered_by    = what;
      covered_at    = $realtime;
      covered_claims++;
    end
  endfunction

  // Every mandatory record sampled before limit must have been decoded or
  // counted by an overflow message that has already arrived.
  function void settle(longint limit, string what);
    for (int h = 0; h < HARTS; h++) begin
      int p;
      p = position[h];
      while (p < entries[h].size() && entries[h][p].cycle < limit) p++;
      pass_over(h, p);
      for (int i = missing[h].size() - 1; i >= 0; i--) begin
        if (entries[h][missing[h][i]].cycle < limit) begin
          fail($sformatf("%s: record neither sent nor counted: %s", what, describe(entries[h][missing[h][i]])));
          missing[h].delete(i);
        end
      end
    end
  endfunction

  function void check_final();
    settle(NEVER, "end of test");
    pop_optional_losses();
    if (loss_cut.size() > 0) fail($sformatf("%0d resets without a loss sync line", loss_cut.size()));
    for (int h = 0; h < HARTS; h++) begin
      int open;
      open = open_drops(h);
      if (loss_open[h] && open <= loss_slack[h]) open = 0;
      if (open > 0) fail($sformatf("hart %0d: overflow counts exceed the missing records by %0d", h, open));
    end
  endfunction

  function longint count_decoded(longint lo, longint hi);
    longint n;
    n = 0;
    for (int h = 0; h < HARTS; h++)
      foreach (entries[h][i])
        if (entries[h][i].decoded && entries[h][i].cycle >= lo && entries[h][i].cycle <= hi) n++;
    return n;
  endfunction

endclass
