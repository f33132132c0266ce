// ============================================================================
// merge_model.sv  Reference model and scoreboard of the merge unit
// ============================================================================

class merge_model;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int CLUSTERS    = 8;
  localparam int ROWS        = 64;
  localparam int SEQS        = 1024;
  localparam int TABLE       = 32;
  localparam int HISTORY     = 64;
  localparam int QUIET       = 8;
  localparam int BACK_LIMIT  = 520;

  // A freed row is owed in the cycle that frees it and reaches the pin two
  // cycles later, through the owed-credit counter and the credit register.
  localparam int CREDIT_LATENCY = 2;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  int          errors;
  int          error_limit;
  longint      cyc;
  longint      rel_base;
  longint      assert_cyc;
  bit          in_reset;
  bit          started;
  int          initial_head;

  // --------------------------------------------------------------------------
  // Blocks, indexed by sequence number
  // --------------------------------------------------------------------------
  bit          b_valid    [SEQS];
  bit          b_complete [SEQS];
  int          b_cluster  [SEQS];
  int          b_count    [SEQS];
  int          b_taken    [SEQS];
  bit [63:0]   b_uop      [SEQS][8];
  longint      b_done     [SEQS];
  longint      b_push_hi  [SEQS];
  longint      b_push_lo  [SEQS];
  longint      b_first    [SEQS];
  int          head;

  // finished blocks, for latency checks
  int          done_seq   [$];
  longint      done_eob   [$];
  longint      done_first [$];
  longint      done_last  [$];

  // --------------------------------------------------------------------------
  // Decode side, per cluster
  // --------------------------------------------------------------------------
  bit          open       [CLUSTERS];
  int          open_seq   [CLUSTERS];
  int          next_slot  [CLUSTERS];
  int          rows       [CLUSTERS];
  bit          enabled    [CLUSTERS];
  bit          en_known   [CLUSTERS];
  bit          err_bit    [CLUSTERS];
  int          hi_queue   [CLUSTERS][$];
  int          lo_queue   [CLUSTERS][$];
  longint      hi_last    [CLUSTERS];
  longint      lo_last    [CLUSTERS];

  // owed decode credits, by the earliest and latest cycle in which the
  // partition can owe each one
  longint      owe_lo     [CLUSTERS][$];
  longint      owe_hi     [CLUSTERS][$];
  bit          pulse_hold [CLUSTERS][8];

  // partition full at the start of the cycle after a flush, for a slot 0
  // at the pins in the flush's cycle
  bit          flush_full [CLUSTERS];
  longint      replay_finish [int];

  // --------------------------------------------------------------------------
  // Rename credits: cumulative counts since release, by cycle
  // --------------------------------------------------------------------------
  longint      r_cum      [HISTORY];
  longint      r_total;
  longint      p_total;
  int          head_hist  [HISTORY];

  // --------------------------------------------------------------------------
  // Flushes
  // --------------------------------------------------------------------------
  longint      fl_cyc     [$];
  int          fl_seq     [$];
  int          fl_slot    [$];
  longint      drop_lo;
  longint      drop_hi;
  longint      blank_until;
  int          flushes_applied;
  int          flushes_ignored;

  // presented micro-ops on the current path, oldest first
  int          hist_seq   [$];
  int          hist_slot  [$];
  longint      hist_cyc   [$];

  // micro-ops cut from the history by the last flush
  int          cut_seq    [$];
  int          cut_slot   [$];

  // --------------------------------------------------------------------------
  // Statistics and throughput figure
  // --------------------------------------------------------------------------
  bit          fig_on;
  longint      fig_uops;
  longint      fig_cycles;
  longint      takes_exact;
  longint      takes_range;
  longint      credits_exact;
  longint      credits_range;
  longint      uops_checked;
  longint      last_present;
  longint      violations    [7];
  bit          trace;

  function new();
    errors       = 0;
    error_limit  = 12;
    cyc          = 0;
    rel_base     = 0;
    assert_cyc   = 0;
    head         = 0;
    r_total      = 0;
    p_total      = 0;
    drop_lo      = -100;
    drop_hi      = -100;
    blank_until  = -100;
    flushes_applied = 0;
    flushes_ignored = 0;
    fig_on       = 0;
    fig_uops     = 0;
    fig_cycles   = 0;
    takes_exact  = 0;
    takes_range  = 0;
    credits_exact = 0;
    credits_range = 0;
    uops_checked = 0;
    last_present = 0;
    trace        = 0;
    for (int k = 0; k < 7; k++)
      violations[k] = 0;
    for (int s = 0; s < SEQS; s++) begin
      b_valid[s]    = 0;
      b_complete[s] = 0;
    end
    in_reset    = 1;
    started     = 0;

    // the first block after a core reset is taken to carry sequence number 0
    initial_head = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      enabled[c]    = 1;
      en_known[c]   = 1;
      err_bit[c]    = 0;
      open[c]       = 0;
      rows[c]       = 0;
      hi_last[c]    = -100;
      lo_last[c]    = -100;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Utilities
  // --------------------------------------------------------------------------
  function void error(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR cycle %0d (rel %0d): %s", cyc, cyc - rel_base, text);
  endfunction

  function longint rel();
    return cyc - rel_base;
  endfunction

  static function int seq_diff(int a, int b);
    return (a - b) & (SEQS - 1);
  endfunction

  // flush point a older than flush point b, both behind the head
  static function bit older(int a_seq, int a_slot, int b_seq, int b_slot);
    if (a_seq == b_seq)
      return a_slot < b_slot;
    return seq_diff(b_seq, a_seq) < 512;
  endfunction

  function int head_at(longint y);
    if (y < rel_base)
      return initial_head;
    return head_hist[int'(y % HISTORY)];
  endfunction

  function longint r_sum(longint y);
    if (y < rel_base)
      return 0;
    return r_cum[int'(y % HISTORY)];
  endfunction

  // Nothing is returned before cycle 16 after release, so a credit owed
  // earlier waits for that cycle.
  function void owe(int c, longint lo, longint hi);
    int     at;
    longint first;
    first = rel_base + 16 - CREDIT_LATENCY;
    if (lo < first)
      lo = first;
    if (hi < first)
      hi = first;
    at = owe_lo[c].size();
    while (at > 0 && owe_lo[c][at-1] > lo)
      at--;
    owe_lo[c].insert(at, lo);
    owe_hi[c].insert(at, hi);
  endfunction

  function int blocks_held();
    int n;
    n = 0;
    for (int c = 0; c < CLUSTERS; c++)
      n += rows[c];
    return n;
  endfunction

  function int credits_outstanding();
    int n;
    n = 0;
    for (int c = 0; c < CLUSTERS; c++)
      n += owe_lo[c].size();
    return n;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  function void reset_assert(longint now);
    cyc        = now;
    in_reset   = 1;
    assert_cyc = now;
    for (int s = 0; s < SEQS; s++) begin
      b_valid[s]    = 0;
      b_complete[s] = 0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      open[c]     = 0;
      rows[c]     = 0;
      hi_queue[c].delete();
      lo_queue[c].delete();
      owe_lo[c].delete();
      owe_hi[c].delete();
      flush_full[c] = 0;
      for (int k = 0; k < 8; k++)
        pulse_hold[c][k] = 0;
    end
    hist_seq.delete();
    hist_slot.delete();
    hist_cyc.delete();
    cut_seq.delete();
    cut_slot.delete();
    fl_cyc.delete();
    fl_seq.delete();
    fl_slot.delete();
  endfunction

  function void reset_release(longint now);
    cyc      = now;
    rel_base = now;
    in_reset = 0;
    started  = 1;
    head     = initial_head;
    r_total  = 0;
    p_total  = 0;
    drop_lo  = -100;
    drop_hi  = -100;
    blank_until = -100;
    for (int k = 0; k < HISTORY; k++) begin
      r_cum[k]     = 0;
      head_hist[k] = initial_head;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      enabled[c]    = 1;
      en_known[c]   = 1;
      err_bit[c]    = 0;
      hi_last[c]    = -100;
      lo_last[c]    = -100;
      for (int k = 0; k < ROWS; k++)
        owe(c, now + 16 - CREDIT_LATENCY, now + 16 - CREDIT_LATENCY);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Take bounds for take cycle t, from what the scheduler can see
  // --------------------------------------------------------------------------
  function void bounds(longint t, output int lo, output int hi, output int seen, output longint credits);
    int      s_lo;
    int      s_hi;
    bit      go_lo;
    bit      go_hi;
    bit      go_seen;
    int      cap;
    int      seq;
    int      rest;
    bit      same;
    bit      vis_lo;
    bit      vis_hi;

    credits = r_sum(t - 2) - p_total;
    cap     = credits > 8 ? 8 : (credits < 0 ? 0 : int'(credits));
    s_lo    = 0;
    s_hi    = 0;
    seen    = 0;
    go_lo   = 1;
    go_hi   = 1;
    go_seen = 1;
    for (int i = 0; i < 3; i++) begin
      seq = (head + i) & (SEQS - 1);
      if (!b_valid[seq] || !b_complete[seq])
        break;
      same = 0;
      for (int j = 0; j < i; j++)
        if (b_cluster[(head + j) & (SEQS - 1)] == b_cluster[seq])
          same = 1;
      rest   = b_count[seq] - b_taken[seq];
      vis_hi = b_push_hi[seq] >= 0 && b_push_hi[seq] + 3 <= t;
      vis_lo = b_push_lo[seq] >= 0 && b_push_lo[seq] + 3 <= t;
      if (go_seen && vis_lo)
        seen += rest;
      else
        go_seen = 0;
      if (same) begin
        go_lo = 0;
        go_hi = 0;
      end
      if (go_hi && vis_hi)
        s_hi += rest;
      else
        go_hi = 0;
      if (go_lo && vis_lo)
        s_lo += rest;
      else
        go_lo = 0;
    end
    lo = s_lo < cap ? s_lo : cap;
    hi = s_hi < cap ? s_hi : cap;
  endfunction

  // --------------------------------------------------------------------------
  // Rename port, sampled in cycle cyc: the take of cycle cyc - 3
  // --------------------------------------------------------------------------
  function void present(bit [7:0] valid, bit [111:0] tags, bit [511:0] uops);
    int      n;
    bit      prefix;
    longint  t;
    int      lo;
    int      hi;
    int      seen;
    longint  credits;
    int      seq;
    int      slot;
    bit [13:0] want_tag;
    bit [13:0] got_tag;
    bit [63:0] got_uop;

    n      = 0;
    prefix = 1;
    for (int s = 0; s < 8; s++)
      if (valid[s]) begin
        if (s != n)
          prefix = 0;
        n++;
      end

    if (in_reset) begin
      if (started && cyc >= assert_cyc + QUIET && valid != 0)
        error($sformatf("ren_valid %b while the core is in reset", valid));
      return;
    end
    if (!prefix)
      error($sformatf("ren_valid %b is not a prefix", valid));

    if (cyc <= blank_until) begin
      if (valid != 0)
        error($sformatf("ren_valid %b within three cycles of a flush", valid));
      head_hist[int'((cyc - 2) % HISTORY)] = head;
      return;
    end

    t = cyc - 3;
    bounds(t, lo, hi, seen, credits);
    if (n < lo || n > hi) begin
      if (b_valid[head] && b_complete[head] && b_push_hi[head] >= 0)
        error($sformatf("take of cycle %0d presented %0d micro-ops, model allows %0d to %0d (credits %0d; head block %0d, eob at the pins in cycle %0d, first possible take %0d)",
                        t, n, lo, hi, credits, head, b_done[head], b_push_hi[head] + 3));
      else
        error($sformatf("take of cycle %0d presented %0d micro-ops, model allows %0d to %0d (credits %0d, head %0d)",
                        t, n, lo, hi, credits, head));
    end
    if (lo == hi)
      takes_exact++;
    else
      takes_range++;
    if (fig_on && credits >= 8 && seen >= 8) begin
      fig_uops   += n;
      fig_cycles += 1;
    end
    if (trace && (n != 0 || hi != 0))
      $display("TRACE cycle %0d take %0d: n %0d lo %0d hi %0d credits %0d head %0d", cyc, t, n, lo, hi, credits, head);

    for (int s = 0; s < n; s++) begin
      seq = head;
      if (!b_valid[seq] || !b_complete[seq] || b_taken[seq] >= b_count[seq]) begin
        error($sformatf("slot %0d presents tag %h but block %0d is not ready", s, tags[14*s +: 14], seq));
        break;
      end
      slot     = b_taken[seq];
      want_tag = {seq[9:0], slot[2:0], slot == b_count[seq] - 1};
      got_tag  = tags[14*s +: 14];
      got_uop  = uops[64*s +: 64];
      if (got_tag != want_tag)
        error($sformatf("slot %0d tag mismatch: got seq %0d slot %0d eob %0d, expected seq %0d slot %0d eob %0d",
                        s, got_tag[13:4], got_tag[3:1], got_tag[0], want_tag[13:4], want_tag[3:1], want_tag[0]));
      else if (got_uop != b_uop[seq][slot])
        error($sformatf("slot %0d micro-op mismatch for seq %0d slot %0d: got %h, expected %h",
                        s, seq, slot, got_uop, b_uop[seq][slot]));
      uops_checked++;
      if (slot == 0)
        b_first[seq] = cyc;
      hist_seq.push_back(seq);
      hist_slot.push_back(slot);
      hist_cyc.push_back(cyc);
      b_taken[seq]++;
      if (b_taken[seq] == b_count[seq]) begin
        done_seq.push_back(seq);
        done_eob.push_back(b_done[seq]);
        done_first.push_back(b_first[seq]);
        done_last.push_back(cyc);
        rows[b_cluster[seq]]--;
        owe(b_cluster[seq], t + 1, t + 1);
        b_valid[seq] = 0;
        head = (head + 1) & (SEQS - 1);
      end
    end
    if (n > 0)
      last_present = cyc;
    p_total += n;
    while (hist_seq.size() > 0 && seq_diff(head, hist_seq[0]) > BACK_LIMIT) begin
      void'(hist_seq.pop_front());
      void'(hist_slot.pop_front());
      void'(hist_cyc.pop_front());
    end
    head_hist[int'((cyc - 2) % HISTORY)] = head;
  endfunction

  // --------------------------------------------------------------------------
  // Decode credit pulses; matched against owed credits three cycles late,
  // once every take that could have freed a row is known
  // --------------------------------------------------------------------------
  function void credit_pulses(bit [7:0] pulse);
    longint x;
    int     k;
    int     pick;
    if (in_reset) begin
      if (started && cyc >= assert_cyc + QUIET && pulse != 0)
        error($sformatf("dec credit %b while the core is in reset", pulse));
      return;
    end
    for (int c = 0; c < CLUSTERS; c++)
      if (pulse[c] && rel() < 16)
        error($sformatf("dec%0d_credit in cycle %0d after release, before cycle 16", c, rel()));
    k = int'(cyc % 8);
    for (int c = 0; c < CLUSTERS; c++)
      pulse_hold[c][k] = pulse[c];

    x = cyc - 3;
    if (x < rel_base)
      return;
    k = int'(x % 8);
    for (int c = 0; c < CLUSTERS; c++) begin
      // A pulse is matched to the owed credit with the earliest latest cycle.
      // Only rows held at a flush are known to a range of cycles, because
      // the takes squashed by the flush never reach the pins.
      pick = -1;
      for (int i = 0; i < owe_lo[c].size() && owe_lo[c][i] + CREDIT_LATENCY <= x; i++)
        if (pick < 0 || owe_hi[c][i] < owe_hi[c][pick])
          pick = i;
      if (pulse_hold[c][k]) begin
        if (pick < 0)
          error($sformatf("dec%0d_credit in cycle %0d with no credit owed by cycle %0d",
                          c, x, x - CREDIT_LATENCY));
        else begin
          if (owe_lo[c][pick] == owe_hi[c][pick])
            credits_exact++;
          else
            credits_range++;
          owe_lo[c].delete(pick);
          owe_hi[c].delete(pick);
        end
      end
      else if (pick >= 0 && owe_hi[c][pick] + CREDIT_LATENCY <= x) begin
        error($sformatf("dec%0d_credit low in cycle %0d, with a credit owed in cycle %0d",
                        c, x, owe_hi[c][pick]));
        owe_lo[c].delete(pick);
        owe_hi[c].delete(pick);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Block pushes: earliest (hi) and latest (lo) push cycle of each block
  // --------------------------------------------------------------------------
  // The partition sees the head through a register whose delay is not given
  // at the pins, so the 32-block window is judged with the head one cycle
  // ahead for the earliest push and four cycles behind for the latest. The
  // two agree unless the window holds a block back.
  function void push_step();
    longint x;
    int     seq;
    x = cyc - 3;
    if (in_reset || x < rel_base)
      return;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (hi_queue[c].size() > 0) begin
        seq = hi_queue[c][0];
        if (b_done[seq] + 3 <= x && x > hi_last[c] && seq_diff(seq, head_at(x + 1)) < TABLE) begin
          b_push_hi[seq] = x;
          hi_last[c]     = x;
          if (trace)
            $display("TRACE cycle %0d: block %0d earliest push in cycle %0d", cyc, seq, x);
          void'(hi_queue[c].pop_front());
        end
      end
      if (lo_queue[c].size() > 0) begin
        seq = lo_queue[c][0];
        if (b_done[seq] + 3 <= x && x > lo_last[c] &&
            seq_diff(seq, head_at(x - 4)) < TABLE) begin
          b_push_lo[seq] = x;
          lo_last[c]     = x;
          if (trace)
            $display("TRACE cycle %0d: block %0d latest push in cycle %0d", cyc, seq, x);
          void'(lo_queue[c].pop_front());
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Takes of cycles f-2 to f, which a flush in cycle f squashes. The pins
  // never show them, so they are replayed from the take bounds, with the
  // largest or the smallest take each cycle, and the cycle in which each
  // finished block's row is freed is left in replay_finish.
  // --------------------------------------------------------------------------
  function void squashed_takes(longint f, bit largest);
    int      saved_head;
    longint  saved_total;
    int      touched     [$];
    int      saved_taken [$];
    int      lo;
    int      hi;
    int      seen;
    longint  credits;
    int      n;
    int      seq;
    int      part;
    saved_head  = head;
    saved_total = p_total;
    replay_finish.delete();
    for (longint t = f - 2; t <= f; t++) begin
      bounds(t, lo, hi, seen, credits);
      n = largest ? hi : lo;
      p_total += n;
      while (n > 0 && b_valid[head]) begin
        seq  = head;
        part = b_count[seq] - b_taken[seq];
        if (part > n)
          part = n;
        touched.push_back(seq);
        saved_taken.push_back(b_taken[seq]);
        b_taken[seq] += part;
        n -= part;
        if (b_taken[seq] < b_count[seq])
          break;
        replay_finish[seq] = t + 1;
        head = (head + 1) & (SEQS - 1);
      end
    end

    // state as presented
    for (int i = touched.size() - 1; i >= 0; i--)
      b_taken[touched[i]] = saved_taken[i];
    head    = saved_head;
    p_total = saved_total;
  endfunction

  // --------------------------------------------------------------------------
  // Flush at the pins in cycle cyc; returns 1 when the unit applies it
  // --------------------------------------------------------------------------
  function bit flush(int fseq, int fslot, bit unseen = 0);
    int     at;
    longint fin_large [int];
    longint fin_small [int];
    longint by_large;
    longint by_small;
    int     freed [CLUSTERS];
    if (in_reset || rel() < 3)
      return 0;
    if (fl_cyc.size() > 0 && cyc - fl_cyc[$] <= 2 &&
        !older(fseq, fslot, fl_seq[$], fl_slot[$])) begin
      flushes_ignored++;
      return 0;
    end
    flushes_applied++;

    // Each held row is freed by a squashed take that finishes its block, in
    // the cycle after that take, or else by grt_flush in cycle f+2.
    squashed_takes(cyc, 1);
    fin_large = replay_finish;
    squashed_takes(cyc, 0);
    fin_small = replay_finish;
    for (int c = 0; c < CLUSTERS; c++)
      freed[c] = 0;
    for (int s = 0; s < SEQS; s++)
      if (b_valid[s]) begin
        by_large = fin_large.exists(s) ? fin_large[s] : cyc + 2;
        by_small = fin_small.exists(s) ? fin_small[s] : cyc + 2;
        if (by_large <= by_small)
          owe(b_cluster[s], by_large, by_small);
        else
          owe(b_cluster[s], by_small, by_large);
        if (by_large <= cyc)
          freed[b_cluster[s]]++;
      end

    // every held block is younger than the flush point
    for (int c = 0; c < CLUSTERS; c++) begin
      flush_full[c] = rows[c] - freed[c] >= ROWS;
      rows[c] = 0;
      open[c] = 0;
      hi_queue[c].delete();
      lo_queue[c].delete();
    end
    for (int s = 0; s < SEQS; s++) begin
      b_valid[s]    = 0;
      b_complete[s] = 0;
    end
    head        = (fseq + 1) & (SEQS - 1);
    blank_until = cyc + 3;
    if (cyc <= drop_hi + 1)
      drop_hi = cyc + 1;
    else begin
      drop_lo = cyc;
      drop_hi = cyc + 1;
    end
    fl_cyc.push_back(cyc);
    fl_seq.push_back(fseq);
    fl_slot.push_back(fslot);
    if (fl_cyc.size() > 4) begin
      void'(fl_cyc.pop_front());
      void'(fl_seq.pop_front());
      void'(fl_slot.pop_front());
    end

    // cut the history back to the flush point
    at = -1;
    for (int k = hist_seq.size() - 1; k >= 0; k--)
      if (hist_seq[k] == fseq && hist_slot[k] == fslot) begin
        at = k + 1;
        break;
      end
    if (at < 0 && !unseen)
      error($sformatf("bench flush point seq %0d slot %0d is not on the presented path", fseq, fslot));
    if (at < 0)
      at = hist_seq.size();
    cut_seq.delete();
    cut_slot.delete();
    while (hist_seq.size() > at) begin
      cut_seq.push_front(hist_seq.pop_back());
      cut_slot.push_front(hist_slot.pop_back());
      void'(hist_cyc.pop_back());
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Rename credits at the pins
  // --------------------------------------------------------------------------
  function void ren_credit(int n);
    if (!in_reset && rel() >= 3)
      r_total += n;
  endfunction

  // --------------------------------------------------------------------------
  // Decode port acceptance rules
  // --------------------------------------------------------------------------
  function void close_block(int c);
    complete_block(open_seq[c]);
    open[c] = 0;
  endfunction

  function void complete_block(int seq);
    int c;
    c = b_cluster[seq];
    if (trace)
      $display("TRACE cycle %0d: block %0d of cluster %0d complete, %0d micro-ops", cyc, seq, c, b_count[seq]);
    b_complete[seq] = 1;
    b_done[seq]     = cyc;
    b_push_hi[seq]  = -1;
    b_push_lo[seq]  = -1;
    hi_queue[c].push_back(seq);
    lo_queue[c].push_back(seq);
  endfunction

  function void violate(int c, int kind, bit dropped_slot0);
    err_bit[c] = 1;
    violations[kind]++;
    if (dropped_slot0)
      owe(c, cyc + 1, cyc + 1);
  endfunction

  function void lane(int c, bit [13:0] tag, bit [63:0] uop);
    int seq;
    int slot;
    seq  = tag[13:4];
    slot = tag[3:1];
    if (!en_known[c])
      error($sformatf("bench drove cluster %0d while its enable is unsettled", c));
    if (!enabled[c]) begin
      violate(c, 3, slot == 0);
      return;
    end
    if (slot == 0) begin
      if (open[c]) begin
        close_block(c);
        violate(c, 5, 0);
      end
      if (rows[c] >= ROWS) begin
        violate(c, 2, 1);
        return;
      end
      if (b_valid[seq])
        error($sformatf("bench reused seq %0d while it is held", seq));
      b_valid[seq]    = 1;
      b_complete[seq] = 0;
      b_cluster[seq]  = c;
      b_count[seq]    = 1;
      b_taken[seq]    = 0;
      b_uop[seq][0]   = uop;
      b_first[seq]    = -1;
      rows[c]++;
      if (tag[0])
        complete_block(seq);
      else begin
        open[c]      = 1;
        open_seq[c]  = seq;
        next_slot[c] = 1;
      end
      return;
    end
    if (!open[c] || seq != open_seq[c] || slot != next_slot[c]) begin
      if (open[c])
        close_block(c);
      violate(c, 4, 0);
      return;
    end
    b_uop[seq][slot] = uop;
    b_count[seq]++;
    next_slot[c]++;
    if (tag[0]) begin
      complete_block(seq);
      open[c] = 0;
    end
    else if (slot == 7) begin
      complete_block(seq);
      open[c] = 0;
      violate(c, 6, 0);
    end
  endfunction

  function void decode(int c, bit [1:0] valid, bit [27:0] tags, bit [127:0] uops);
    bit     after_flush;
    bit     kept;
    longint owed;
    if (in_reset || rel() < 4 || valid == 0)
      return;

    // Lanes at the pins in cycle f+1 meet grt_flush in f+2, which owes every
    // slot 0 among them. Those in cycle f are handled as usual in f+1, and a
    // slot 0 that gets a row is then owed with the row in f+2.
    if (cyc >= drop_lo && cyc <= drop_hi) begin
      after_flush = 0;
      foreach (fl_cyc[i])
        if (fl_cyc[i] == cyc - 1)
          after_flush = 1;
      for (int k = 0; k < 2; k++)
        if (valid[k] && tags[14*k+1 +: 3] == 0) begin
          kept = enabled[c] && !flush_full[c] && (k == 0 || (valid[0] && tags[17:15] != tags[3:1]));
          owed = kept && !after_flush ? cyc + 2 : cyc + 1;
          owe(c, owed, owed);
        end
      open[c] = 0;
      return;
    end
    if (valid[0])
      lane(c, tags[13:0], uops[63:0]);
    if (valid[1]) begin
      if (!valid[0] || tags[17:15] == tags[3:1])
        violate(c, 1, tags[17:15] == 0);
      else
        lane(c, tags[27:14], uops[127:64]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // End of a cycle: cumulative rename credits
  // --------------------------------------------------------------------------
  function void end_cycle();
    if (!in_reset)
      r_cum[int'(cyc % HISTORY)] = r_total;
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the sequencer
  // --------------------------------------------------------------------------
  function bit quiet();
    for (int s = 0; s < SEQS; s++)
      if (b_valid[s])
        return 0;
    for (int c = 0; c < CLUSTERS; c++)
      if (owe_lo[c].size() > 0 || open[c])
        return 0;
    return 1;
  endfunction

  function bit [71:0] frame();
    bit [71:0] f;
    f = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      f[c]            = enabled[c];
      f[8 + c]        = err_bit[c];
      f[16 + 7*c +: 7] = rows[c][6:0];
    end
    return f;
  endfunction

  function real figure();
    return fig_cycles == 0 ? 0.0 : real'(fig_uops) / real'(fig_cycles);
  endfunction

endclass
