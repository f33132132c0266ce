// ============================================================================
// uop_merge_tests.svh  Test sequences of the merge unit testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================
  task automatic wait_no_present(int idle, int limit, string what);
    int k;
    k = 0;
    while (model.last_present + idle >= cycle && k < limit) begin
      @(posedge clk);
      k++;
    end
    if (k >= limit)
      error($sformatf("time-out: rename port still busy %0d cycles after %s", limit, what));
  endtask

  task automatic wait_head(int seq, int limit, string what);
    int k;
    k = 0;
    while (model.head != seq && k < limit) begin
      @(posedge clk);
      k++;
    end
    if (k >= limit)
      error($sformatf("time-out: head at %0d, not %0d, %0d cycles after %s", model.head, seq, limit, what));
  endtask

  // the next ring cycle to act in is ring cycle n after the ring reset
  task automatic ring_align(int n);
    #0.001;
    while (ring_rel() < n) begin
      @(posedge ring_clk);
      #0.001;
    end
  endtask

  task automatic clear_enables_known(bit [7:0] enables);
    for (int c = 0; c < 8; c++)
      if (!enables[c])
        model.en_known[c] = 0;
  endtask

  // ==========================================================================
  // Workload: round-robin steering over eight clusters, no flush
  // ==========================================================================
  task automatic test_workload();
    cycle_limit = 12000;
    bring_up();
    traffic(8'hff);
    wrong_path = 0;
    steer_on   = 1;
    cycles(60);
    traffic_start_ns = $realtime;
    model.fig_on = 1;
    cycles(3000);
    model.fig_on = 0;
    traffic_end_ns = $realtime;
    $display("FIGURE workload_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE workload_end_ns %0.1f", traffic_end_ns);
    report_figure("uops_per_cycle", 1);
    check_credit_full("workload");
  endtask

  // ==========================================================================
  // Pairs: blocks 2n and 2n+1 to cluster n mod 8, no flush
  // ==========================================================================
  // The rate is printed and not judged. A partition reads one row a cycle,
  // so a take stops at the second block of a pair.
  task automatic test_pairs();
    cycle_limit = 12000;
    bring_up();
    traffic(8'hff, PAIRS);
    size_min   = 4;
    size_max   = 8;
    wrong_path = 0;
    steer_on   = 1;
    cycles(60);
    model.fig_on = 1;
    cycles(2000);
    model.fig_on = 0;
    report_figure("pairs_uops_per_cycle", 0);
    check_credit_full("pairs");
  endtask

  // ==========================================================================
  // Block patterns that finish up to three blocks a cycle
  // ==========================================================================
  task automatic test_patterns();
    cycle_limit = 12000;
    bring_up();
    traffic(8'hff);
    for (int p = 0; p < 3; p++) begin
      size_pattern.delete();
      case (p)
        0: size_pattern = '{1, 1, 6};
        1: size_pattern = '{3, 3, 2};
        default: size_pattern = '{2, 7, 5, 1};
      endcase
      size_pos = 0;
      steer_on = 1;
      cycles(40);
      model.fig_on = 1;
      cycles(500);
      model.fig_on = 0;
      wait_quiet(2000, "block pattern");
      case (p)
        0: report_figure("pattern_116_uops_per_cycle", 1);
        1: report_figure("pattern_332_uops_per_cycle", 1);
        default: report_figure("pattern_2751_uops_per_cycle", 1);
      endcase
    end
    size_pattern.delete();
    check_credit_full("patterns");
  endtask

  // ==========================================================================
  // Takes that must stop: stalled cluster, one and two clusters, flush into
  // the flushed block's partition
  // ==========================================================================
  task automatic test_steering();
    cycle_limit = 25000;
    bring_up();

    // stalled cluster, with rule violations mixed into the traffic
    traffic(8'hff);
    for (int c = 0; c < 8; c++) begin
      clusters[c].gap_percent     = 10;
      clusters[c].violate_percent = 3;
    end
    queue_depth = 6;
    steer_on = 1;
    cycles(200);
    clusters[1].stall = 1;
    cycles(150);
    clusters[1].stall = 0;
    cycles(200);
    wait_quiet(3000, "stalled cluster");
    queue_depth = 3;

    // one cluster enabled
    set_enables(8'h01);
    traffic(8'h01);
    steer_on = 1;
    cycles(300);
    wait_quiet(3000, "one cluster");

    // two clusters in one column, then in one row
    set_enables(8'h11);
    traffic(8'h11, RANDOM);
    steer_on = 1;
    cycles(300);
    wait_quiet(3000, "clusters 0 and 4");
    set_enables(8'h0c);
    traffic(8'h0c, RANDOM);
    steer_on = 1;
    cycles(300);
    wait_quiet(3000, "clusters 2 and 3");

    // flushes whose next block lands in the flushed block's partition
    set_enables(8'hff);
    traffic(8'hff);
    same_partition = 1;
    steer_on = 1;
    cycles(60);
    for (int k = 0; k < 10; k++) begin
      flush_wait(FL_RANDOM, 40);
      cycles(30 + rnd(40));
    end
    same_partition = 0;
    for (int c = 0; c < 8; c++) begin
      clusters[c].gap_percent     = 0;
      clusters[c].violate_percent = 0;
    end
    check_credit_full("steering");
  endtask

  // ==========================================================================
  // Latencies of an otherwise idle unit
  // ==========================================================================
  task automatic test_latency();
    int      sizes [4];
    int      seq;
    longint  eob;
    longint  prior;
    longint  at;
    int      expected;
    int      ks [5];
    sizes = '{1, 2, 5, 8};
    ks    = '{1, 3, 8, 5, 2};
    cycle_limit = 15000;
    bring_up();
    cycles(80);

    // eob at the decode pins to presentation
    for (int c = 0; c < 8; c++)
      for (int s = 0; s < 4; s++) begin
        seq = reserve_seq(c);
        eob = post_block(cycle + 2, c, seq, sizes[s]);
        wait_quiet(300, "single block");
        if (model.done_seq.size() == 0 || model.done_seq[$] != seq)
          error($sformatf("block %0d of cluster %0d was not delivered", seq, c));
        else if (model.done_first[$] != eob + 9 || model.done_last[$] != eob + 9)
          error($sformatf("block %0d of %0d micro-ops from cluster %0d: eob in cycle %0d, presented in cycles %0d to %0d, expected all in %0d",
                          seq, sizes[s], c, eob, model.done_first[$], model.done_last[$], eob + 9));
      end
    $display("NOTE cycle %0d: eob to presentation checked for 32 blocks", cycle);

    // ren_credit at the pins to presentation
    rename.withhold = 1;
    expected = rename.at_unit();
    prior   = model.p_total;
    size_min = 8;
    size_max = 8;
    steer_budget = 12;
    traffic(8'hff);
    steer_on = 1;
    cycles(30);
    wait_no_present(30, 500, "withholding rename credits");
    steer_on = 0;
    if (model.p_total - prior != expected)
      error($sformatf("unit presented %0d micro-ops on %0d credits", model.p_total - prior, expected));
    for (int k = 0; k < 5; k++) begin
      log_cyc.delete();
      log_n.delete();
      log_on = 1;
      at = cycle + 2;
      post_credit(at, ks[k]);
      cycles(14);
      log_on = 0;
      if (log_cyc.size() != 1 || log_cyc[0] != at + 5 || log_n[0] != ks[k])
        error($sformatf("%0d credits at the pins in cycle %0d: expected %0d micro-ops in cycle %0d, saw %0d presentations (first %0d in cycle %0d)",
                        ks[k], at, ks[k], at + 5, log_cyc.size(), log_n.size() > 0 ? log_n[0] : 0,
                        log_cyc.size() > 0 ? log_cyc[0] : 0));
    end
    rename.withhold = 0;
    steer_budget = -1;
    size_min = 1;
    size_max = 8;
    check_credit_full("latency");
  endtask

  // ==========================================================================
  // Flush storm, then recovery of throughput and of the credit count
  // ==========================================================================
  task automatic test_flush_storm();
    cycle_limit = 12000;
    bring_up();
    traffic(8'hff);
    wrong_path = 1;
    steer_on   = 1;
    cycles(100);
    storm_min  = 6;
    storm_max  = 30;
    storm_next = cycle + 10;
    storm_on   = 1;
    cycles(1500);
    storm_on   = 0;
    cycles(40);
    model.fig_on = 1;
    cycles(600);
    model.fig_on = 0;
    report_figure("storm_recovery_uops_per_cycle", 1);
    check_credit_full("flush storm");

    // flushed micro-ops, and the blocks after each flush, set no error bit
    check_frame(72, M_ALL, "after the flush storm");
  endtask

  // ==========================================================================
  // Flush timing against takes, pushes and a second flush
  // ==========================================================================

  // Two partitions push a block in the cycle of the flush. The table's clear
  // at the end of f+1 must win over both writes.
  task automatic push_at_flush();
    int        first;
    int        second;
    int        fresh;
    int        point_seq;
    int        lost_seq;
    int        queued;
    int        done_before;
    int        early_pulses [2];
    int        late_pulses  [2];
    int        cluster_of   [2];
    longint    eob;
    longint    f;
    longint    resumed;
    bit [13:0] resumed_tag;
    bit [63:0] resumed_uop;
    bit [63:0] restart_uop;
    bit [63:0] lost_uop [$];

    first  = rnd(8);
    second = (first + 1 + rnd(7)) % 8;
    fresh  = (second + 1 + rnd(7)) % 8;
    if (fresh == first)
      fresh = (fresh + 1) % 8 == second ? (fresh + 2) % 8 : (fresh + 1) % 8;
    cluster_of = '{first, second};
    wrong_path = 0;

    // reference block, which also gives the flush point
    point_seq = reserve_seq(first);
    eob = post_block(cycle + 2, first, point_seq, 4);
    wait_quiet(300, "reference block");
    if (model.done_seq.size() == 0 || model.done_seq[$] != point_seq || model.done_first[$] != eob + 9)
      error($sformatf("reference block %0d of cluster %0d not presented in cycle %0d, so its push is not known to fall in eob + 3",
                      point_seq, first, eob + 9));

    // both pushes in cycle f, each of them dropped
    lost_seq = reserve_seq(first);
    queued = od_uops.size();
    eob = post_block(cycle + 2, first, lost_seq, 3);
    void'(post_block(cycle + 2, second, reserve_seq(second), 3));
    for (int k = queued; k < od_uops.size(); k++)
      for (int l = 0; l < 2; l++)
        if (od_valid[k][l])
          lost_uop.push_back(od_uops[k][64*l +: 64]);
    f = eob + 3;
    post_flush(f, FL_EXPLICIT, point_seq, 3, 0);

    // flush_seq + 1 from another cluster in f+2, then both partitions again
    void'(post_block(f + 2, fresh, lost_seq, 2));
    restart_uop = od_uops[$][63:0];
    void'(post_block(f + 10, first, (lost_seq + 1) & 1023, 1));
    void'(post_block(f + 10, second, (lost_seq + 2) & 1023, 5));
    done_before = model.done_seq.size();

    early_pulses = '{0, 0};
    late_pulses  = '{0, 0};
    resumed      = -1;
    while (cycle < f + 60) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++)
        if (dec_credit[cluster_of[p]] === 1'b1) begin
          if (cycle >= f && cycle <= f + 2)
            early_pulses[p]++;
          else if (cycle > f + 2 && cycle < f + 10)
            late_pulses[p]++;
        end
      if (resumed < 0 && cycle > f && ren_valid[0] === 1'b1) begin
        resumed     = cycle;
        resumed_tag = ren_tag[13:0];
        resumed_uop = ren_uop[63:0];
      end
      for (int s = 0; s < 8; s++)
        if (ren_valid[s] === 1'b1)
          foreach (lost_uop[k])
            if (ren_uop[64*s +: 64] == lost_uop[k])
              error($sformatf("micro-op %h of a block pushed in flush cycle %0d presented in slot %0d",
                              lost_uop[k], f, s));
    end
    if (!fr_applied || fr_done_cyc != f)
      error($sformatf("bench: flush in push cycle %0d was not applied", f));
    next_seq = (lost_seq + 3) & 1023;

    // the restart block, sent in f+2, is presented as from an idle unit
    if (resumed != f + 11 || resumed_tag != decode_cluster::tag(lost_seq, 0, 0) || resumed_uop != restart_uop)
      error($sformatf("first presentation after flush cycle %0d: cycle %0d, tag %h, micro-op %h; expected cycle %0d, slot 0 of block %0d from cluster %0d",
                      f, resumed, resumed_tag, resumed_uop, f + 11, lost_seq, fresh));

    // one credit each, owed when the rows are freed in f+2
    for (int p = 0; p < 2; p++)
      if (early_pulses[p] != 0 || late_pulses[p] != 1)
        error($sformatf("dec%0d_credit: %0d pulses in cycles f to f+2 and %0d in f+3 to f+9 of flush cycle %0d, expected 0 and 1",
                        cluster_of[p], early_pulses[p], late_pulses[p], f));

    wait_quiet(400, $sformatf("flush in push cycle %0d", f));
    if (model.done_seq.size() != done_before + 3 || model.done_seq[done_before] != lost_seq ||
        model.done_seq[done_before + 1] != ((lost_seq + 1) & 1023) ||
        model.done_seq[done_before + 2] != ((lost_seq + 2) & 1023))
      error($sformatf("blocks %0d to %0d after the flush in push cycle %0d were not delivered once each, in order",
                      lost_seq, (lost_seq + 2) & 1023, f));
    check_clusters_full($sformatf("flush in push cycle %0d", f));
    wrong_path = 1;
  endtask

  task automatic younger_push(int j);
    int     a;
    int     b;
    int     fresh;
    int     x_seq;
    int     y_seq;
    longint d;
    a     = rnd(8);
    b     = (a + 1 + rnd(7)) % 8;
    fresh = (b + 1 + rnd(7)) % 8;
    if (fresh == a)
      fresh = (fresh + 1) % 8 == b ? (fresh + 2) % 8 : (fresh + 1) % 8;
    x_seq = reserve_seq(a);
    void'(post_block(cycle + 2, a, x_seq, 3));
    wait_quiet(300, "older block");

    // y carries x + 1, as will the first block after the flush
    y_seq = reserve_seq(b);
    d = post_block(cycle + 4, b, y_seq, 2);
    post_flush(d + j, FL_EXPLICIT, x_seq, 2, 0);
    while (fr_on)
      @(posedge clk);
    if (!fr_applied)
      error($sformatf("bench: flush at eob offset %0d was not applied", j));
    traffic(8'h01 << fresh);
    steer_budget = 1;
    steer_on = 1;
    while (steer_budget != 0)
      @(posedge clk);
    wait_quiet(400, $sformatf("flush %0d cycles after a younger eob", j));
    if (model.done_seq.size() == 0 || model.done_seq[$] != y_seq)
      error($sformatf("block %0d after the flush was not delivered", y_seq));
    steer_budget = -1;
    traffic(8'hff);
  endtask

  task automatic double_flush(int delta, int kind);
    longint first;
    bit     want;
    cycles(40 + rnd(20));
    flush_wait(FL_BACK_UOP, 10 + rnd(10));
    first = fr_done_cyc;
    if (!fr_applied)
      return;
    post_flush(first + delta, kind, 0, 0, kind == FL_YOUNGER ? rnd(5) : 1 + rnd(6));
    while (fr_on)
      @(posedge clk);
    want = kind == FL_OLDER || delta > 2;
    if (fr_applied != want)
      error($sformatf("bench: second flush %0d cycles later, kind %0d, applied %0d", delta, kind, fr_applied));
    $display("NOTE cycle %0d: second flush %0d cycles after the first, kind %0d, %s", cycle, delta, kind,
             fr_applied ? "applied" : "ignored");
  endtask

  task automatic trailing_flush();
    int h;
    wait_quiet(2000, "flush sweeps");
    size_min = 1;
    size_max = 1;
    steer_budget = 530;
    steer_on = 1;
    while (steer_budget > 0)
      @(posedge clk);
    wait_quiet(2000, "one-micro-op blocks");
    h = model.head;
    post_flush(-1, FL_EXPLICIT, (h - 511) & 1023, 0, 0);
    while (fr_on)
      @(posedge clk);
    if (!fr_applied)
      error("bench: flush 511 blocks behind the head was not applied");
    post_flush(fr_done_cyc + 1, FL_EXPLICIT, (h - 510) & 1023, 0, 0, 1);
    while (fr_on)
      @(posedge clk);
    size_min = 1;
    size_max = 8;
    steer_budget = -1;
    steer_on = 1;
    cycles(150);
    wait_quiet(2000, "flush 511 blocks behind the head");
  endtask

  task automatic test_flush_timing();
    cycle_limit = 30000;
    bring_up();
    traffic(8'hff);
    wrong_path = 1;

    // flush point presented k cycles before the flush, with takes in flight
    for (int g = 0; g < 2; g++)
      for (int t = 0; t < 2; t++) begin
        for (int c = 0; c < 8; c++)
          clusters[c].gap_percent = g * 40;
        rename.turnaround = t == 0 ? 1 : 6;
        steer_on = 1;
        for (int k = 0; k < 5; k++) begin
          cycles(25 + rnd(20));
          flush_wait(FL_BACK_CYC, k);
        end
      end
    wait_quiet(2000, "flushes against takes");
    rename.turnaround = 1;
    for (int c = 0; c < 8; c++)
      clusters[c].gap_percent = 0;

    // flush in the cycle of a push
    for (int k = 0; k < 3; k++)
      push_at_flush();

    // flush against the push of a younger block
    for (int j = -1; j <= 9; j++)
      younger_push(j);

    // a second flush one, two or three cycles later
    steer_on = 1;
    double_flush(1, FL_OLDER);
    double_flush(1, FL_YOUNGER);
    double_flush(1, FL_SAME);
    double_flush(2, FL_OLDER);
    double_flush(2, FL_YOUNGER);
    double_flush(2, FL_SAME);
    double_flush(3, FL_OLDER);
    double_flush(1, FL_OLDER);
    double_flush(2, FL_OLDER);

    // flush point 511 blocks behind the head
    trailing_flush();
    check_credit_full("flush timing");

    // flushed micro-ops, and the blocks after each flush, set no error bit
    check_frame(72, M_ALL, "after the flush timing sweeps");
  endtask

  // ==========================================================================
  // Resets in mid-traffic, at minimum length, and the first accesses
  // ==========================================================================
  task automatic test_reset_traffic();
    bit [71:0] pattern;
    bit [71:0] got;
    longint    base;
    int        seq;
    cycle_limit = 30000;

    // both resets from a random start; decode in cycle 3 ignored and in
    // cycle 4 taken, ren_credit in cycle 2 ignored and in cycle 3 counted
    junk_on   = 1;
    ring_junk = 1;
    cycles(12);
    fork
      begin
        core_reset_assert();
        core_reset_hold(40, 4);
        base = model.rel_base;
        post_lanes(base + 3, 0, 2'b11, decode_cluster::tag(0, 0, 0), decode_cluster::tag(0, 1, 1));
        seq = reserve_seq(0);
        void'(post_block(base + 4, 0, seq, 8));
        post_credit(base + 2, 5);
        post_credit(base + 3, 3);
      end
      begin
        #(period_ns * 5.7);
        ring_reset();
      end
    join
    wait_ready();
    traffic(8'hff);
    for (int c = 0; c < 8; c++)
      clusters[c].violate_percent = 2;
    steer_on = 1;
    cycles(200);

    // disabled cluster, error bit and ring pattern, all for the core reset to act on
    wait_quiet(2000, "first traffic");
    set_enables(8'h7f);
    traffic(8'h7f);
    steer_on = 1;
    lone_lane1(2);
    pattern = {rnd64(), 8'h3c};
    ring_shift_bits(72, pattern, got);
    cycles(50);

    // core reset alone, mid-traffic; a flush in cycle 2 is ignored
    core_reset_assert();
    core_reset_hold(40, 4);
    post_flush(model.rel_base + 2, FL_EXPLICIT, 900, 0, 0, 1);
    wait_ready();
    ring_shift_bits(72, 72'h0, got);
    if (got != pattern)
      error($sformatf("ring register %h after a core reset, expected it kept as %h", got, pattern));
    check_frame(16, M_STATUS, "after core reset");
    traffic(8'hff);
    cycles(200);

    // core reset alone; a flush in cycle 3 is applied, decode in cycle 3 is
    // ignored, in cycle 4 dropped by the flush, in cycle 5 kept
    core_reset_assert();
    steer_on = 0;
    core_reset_hold(40, 4);
    base = model.rel_base;
    post_flush(base + 3, FL_EXPLICIT, 700, 2, 0, 1);
    post_lanes(base + 3, 3, 2'b01, decode_cluster::tag(701, 0, 1), 14'h0);
    post_lanes(base + 4, 3, 2'b01, decode_cluster::tag(701, 0, 1), 14'h0);
    void'(post_block(base + 5, 4, 701, 2));
    while (cycle <= base + 5)
      @(posedge clk);
    next_seq = 702;
    steer_map[701] = 4;
    if (!fr_applied)
      error("bench: flush in cycle 3 after the reset was not applied");
    wait_ready();
    steer_on = 1;
    cycles(200);

    // ring reset alone, mid-traffic: enables, error bits and traffic kept;
    // an update in ring cycle 2 is ignored, a capture in ring cycle 3 taken
    wait_quiet(2000, "traffic before the ring reset");
    set_enables(8'hbf);
    traffic(8'hbf);
    steer_on = 1;
    lone_lane1(5);
    cycles(30);
    ring_junk = 1;
    ring_reset_assert();
    ring_reset_hold(4);
    ring_align(2);
    rg_cap_value = model.frame();
    rg_cap_mask  = M_STATUS;
    ring_act(0, 0, 0, 1);
    ring_act(0, 0, 1, 0);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
    ring_shift_bits(16, 72'h0, got);
    if ((got[15:0] ^ rg_cap_value[15:0]) != 0)
      error($sformatf("capture in ring cycle 3 after a ring reset read %h, expected %h", got[15:0], rg_cap_value[15:0]));
    cycles(100);

    // both resets together, mid-traffic; a shift in ring cycle 2 is ignored
    pattern = {rnd64(), rnd(256)};
    fork
      begin
        core_reset_assert();
        core_reset_hold(40, 4);
      end
      begin
        #(period_ns * 2.2);
        ring_reset_assert();
        ring_reset_hold(4);
        ring_align(2);
        ring_act(1, 1, 0, 0);
        for (int k = 0; k < 72; k++)
          ring_act(1, pattern[k], 0, 0);
        ring_wait();
      end
    join
    wait_ready();
    ring_shift_bits(72, 72'h0, got);
    if (got != pattern)
      error($sformatf("ring register %h after shifting from ring cycle 2, expected %h", got, pattern));
    check_frame(16, M_STATUS, "after both resets");
    traffic(8'hff);
    cycles(200);

    // a long core reset: ring commands during it are ignored, shifts taken
    pattern = {rnd64(), 8'h3c};
    ring_shift_bits(72, pattern, got);
    core_reset_assert();
    fork
      core_reset_hold(300, 4);
      begin
        ring_cycles(8);
        ring_capture_frame(72'h0, 72'h0);
        ring_update_now();
        ring_shift_bits(8, 72'h0, got);
      end
    join
    wait_ready();
    ring_shift_bits(64, 72'h0, got);
    if (got[63:0] != pattern[71:8])
      error($sformatf("ring register %h after commands during a core reset, expected %h", got[63:0], pattern[71:8]));
    check_frame(16, M_STATUS, "after ring commands during a core reset");
    cycles(200);
    for (int c = 0; c < 8; c++)
      clusters[c].violate_percent = 0;
    check_credit_full("reset traffic");
  endtask

  // ==========================================================================
  // Resets in each cycle of a ring handshake
  // ==========================================================================
  // ring command, then the core reset k clk cycles after the command's edge
  task automatic command_then_reset(bit capture, int k);
    @(posedge ring_clk);
    #0.001;
    rg_cap_value = 0;
    rg_cap_mask  = 0;
    ring_act(0, 0, capture, !capture);
    #(ring_period_ns + k * period_ns + period_ns * (0.1 + 0.8 * rnd_real()) - 0.001);
    core_reset_now();
    core_reset_hold(40, 4);
  endtask

  task automatic test_reset_handshake();
    bit [71:0] got;
    bit [71:0] prior;
    bit [7:0]  enables;
    int        loads;
    cycle_limit = 90000;
    bring_up();
    ring_junk = 0;
    enables = 8'h5a;

    // an update cut by the core reset in each clk cycle of its handshake,
    // from nine cycles before the update's edge to well after its end
    ring_shift_bits(72, {64'h0, enables}, got);
    for (int k = -9; k < 42; k++) begin
      clear_enables_known(enables);
      command_then_reset(0, k);
      wait_ready();
      steer_budget = 8;
      traffic(8'hff);
      steer_on = 1;
      while (steer_budget != 0)
        @(posedge clk);
      wait_quiet(600, $sformatf("update cut by a core reset %0d cycles in", k));
    end
    steer_budget = -1;
    check_frame(16, M_STATUS, "after updates cut by core resets");

    // a capture cut by the core reset in each clk cycle of its handshake;
    // it loads the frame from before the reset or nothing
    ring_shift_bits(72, 72'h0, got);
    loads = 0;
    for (int k = -9; k < 42; k++) begin
      lone_lane1((k + 9) % 8);
      cycles(10);
      prior    = model.frame();
      rg_known = 0;
      command_then_reset(1, k);
      wait_ready();
      ring_shift_bits(16, 72'h0, got);
      if (got[15:0] == prior[15:0])
        loads++;
      else if (got[15:0] != 0)
        error($sformatf("capture cut by a core reset %0d cycles in loaded %h, expected nothing or %h",
                        k, got[15:0], prior[15:0]));
      rg_value = 0;
      rg_known = '1;
    end
    $display("NOTE cycle %0d: %0d of 51 captures cut by a core reset completed", cycle, loads);

    // an update cut by the ring reset in each ring cycle of its handshake;
    // the register is zero, so a whole update disables every cluster
    for (int j = 0; j < 10; j++) begin
      clear_enables_known(8'h00);
      ring_act(0, 0, 0, 1);
      ring_wait();
      #(ring_period_ns * j / 2.0 + 1.0);
      ring_reset_now();
      ring_reset_hold(4);
      ring_align(3);
      ring_capture_frame(72'h0, 72'h0);
      ring_shift_bits(8, 72'h0, got);
      if (got[7:0] != 8'h00 && got[7:0] != 8'hff)
        error($sformatf("update cut by a ring reset %0d half cycles in left enables %h, expected 00 or ff", j, got[7:0]));
      rg_value = 0;
      rg_known = '1;
      core_reset();
      wait_ready();
    end

    // a capture cut by the ring reset loads nothing
    for (int j = 0; j < 10; j++) begin
      lone_lane1(j % 8);
      cycles(10);
      rg_cap_value = 0;
      rg_cap_mask  = 0;
      ring_act(0, 0, 1, 0);
      ring_wait();
      #(ring_period_ns * j / 2.0 + 1.0);
      ring_reset_now();
      ring_reset_hold(4);
      ring_align(3);
      ring_cycles(3);
      ring_shift_bits(16, 72'h0, got);
      if (got[15:0] != 0)
        error($sformatf("capture cut by a ring reset %0d half cycles in loaded %h", j, got[15:0]));
    end
    core_reset();
    wait_ready();

    // both resets together across an update
    for (int k = 0; k < 8; k++) begin
      clear_enables_known(8'h00);
      ring_act(0, 0, 0, 1);
      ring_wait();
      repeat (k * 5) @(posedge clk);
      fork
        begin
          #(period_ns * 0.3);
          core_reset_now();
          core_reset_hold(40, 4);
        end
        begin
          #(period_ns * 0.7);
          ring_reset_now();
          ring_reset_hold(4);
        end
      join
      wait_ready();
      check_frame(16, M_STATUS, "after both resets across an update");
    end

    traffic(8'hff);
    steer_on = 1;
    cycles(200);
    check_credit_full("reset handshake");
  endtask

  // ==========================================================================
  // Control ring: frame, rule violations, disable, commands
  // ==========================================================================
  localparam int V1_LANE  = 0;
  localparam int V4_SLOTS = 1;
  localparam int V5_OPEN  = 2;
  localparam int V6_SLOT7 = 3;
  localparam int V1_SLOT0 = 4;
  localparam int V4_SKIP  = 5;
  localparam int V4_DONE  = 6;
  localparam int V4_SEQ   = 7;

  // one rule violation on cluster c of a quiet unit
  task automatic violation(int kind, int c);
    int     seq;
    int     next;
    longint t;
    t = cycle + 2;
    case (kind)
      V1_LANE: begin
        // lane 1 alone, then both lanes on slot 3; the block goes on
        seq = reserve_seq(c);
        post_lanes(t,     c, 2'b01, decode_cluster::tag(seq, 0, 0), 14'h0);
        post_lanes(t + 1, c, 2'b10, 14'h0, decode_cluster::tag(seq, 1, 0));
        post_lanes(t + 2, c, 2'b11, decode_cluster::tag(seq, 1, 0), decode_cluster::tag(seq, 2, 0));
        post_lanes(t + 3, c, 2'b11, decode_cluster::tag(seq, 3, 1), decode_cluster::tag(seq, 3, 1));
      end
      V4_SLOTS: begin
        // skipped slot, then no open block, then another sequence number
        seq = reserve_seq(c);
        post_lanes(t,     c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 0));
        post_lanes(t + 1, c, 2'b11, decode_cluster::tag(seq, 2, 0), decode_cluster::tag(seq, 4, 0));
        post_lanes(t + 2, c, 2'b01, decode_cluster::tag(seq, 5, 1), 14'h0);
        seq = reserve_seq(c);
        post_lanes(t + 3, c, 2'b01, decode_cluster::tag(seq, 0, 0), 14'h0);
        post_lanes(t + 4, c, 2'b01, decode_cluster::tag(seq + 5, 1, 1), 14'h0);
        seq = reserve_seq(c);
        post_lanes(t + 5, c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 1));
      end
      V5_OPEN: begin
        seq  = reserve_seq(c);
        next = reserve_seq(c);
        post_lanes(t,     c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 0));
        post_lanes(t + 1, c, 2'b11, decode_cluster::tag(next, 0, 0), decode_cluster::tag(next, 1, 0));
        post_lanes(t + 2, c, 2'b01, decode_cluster::tag(next, 2, 1), 14'h0);
      end
      V6_SLOT7: begin
        // slot 7 in lane 1, then in lane 0; each block must close alone
        seq = reserve_seq(c);
        for (int k = 0; k < 4; k++)
          post_lanes(t + k, c, 2'b11, decode_cluster::tag(seq, 2 * k, 0), decode_cluster::tag(seq, 2 * k + 1, 0));
        wait_quiet(300, "slot 7 in lane 1 without eob");
        seq = reserve_seq(c);
        t = cycle + 2;
        post_lanes(t, c, 2'b01, decode_cluster::tag(seq, 0, 0), 14'h0);
        for (int k = 0; k < 3; k++)
          post_lanes(t + 1 + k, c, 2'b11, decode_cluster::tag(seq, 2 * k + 1, 0), decode_cluster::tag(seq, 2 * k + 2, 0));
        post_lanes(t + 4, c, 2'b01, decode_cluster::tag(seq, 7, 0), 14'h0);
        wait_quiet(300, "slot 7 in lane 0 without eob");
        seq = reserve_seq(c);
        post_lanes(cycle + 2, c, 2'b01, decode_cluster::tag(seq, 0, 1), 14'h0);
      end
      V4_SKIP: begin
        // lane 0 alone skips slot 2; the block ends at slot 1
        seq = reserve_seq(c);
        post_lanes(t,     c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 0));
        post_lanes(t + 1, c, 2'b01, decode_cluster::tag(seq, 3, 1), 14'h0);
      end
      V4_DONE: begin
        // lane 0 alone after the block's eob
        seq = reserve_seq(c);
        post_lanes(t,     c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 1));
        post_lanes(t + 1, c, 2'b01, decode_cluster::tag(seq, 2, 1), 14'h0);
      end
      V4_SEQ: begin
        // lane 0 alone on the next slot of another sequence number
        seq = reserve_seq(c);
        post_lanes(t,     c, 2'b11, decode_cluster::tag(seq, 0, 0), decode_cluster::tag(seq, 1, 0));
        post_lanes(t + 1, c, 2'b01, decode_cluster::tag(seq ^ 10'h040, 2, 1), 14'h0);
      end
      V1_SLOT0: begin
        // lane 1 on slot 0 behind a one-micro-op block: its number is lost
        seq  = reserve_seq(c);
        next = reserve_seq(c);
        post_lanes(t, c, 2'b11, decode_cluster::tag(seq, 0, 1), decode_cluster::tag(next, 0, 1));
        traffic(8'hff & ~(8'h01 << c));
        steer_budget = 2;
        steer_on = 1;
        wait_head(next, 1000, "V1 on slot 0");
        cycles(40);
        if (model.head != next)
          error($sformatf("head at %0d after a dropped slot 0, expected the unit stopped at %0d", model.head, next));
        flush_wait(FL_BACK_UOP, 0);
        steer_budget = -1;
        traffic(8'hff);
      end
    endcase
    wait_quiet(2000, $sformatf("violation %0d on cluster %0d", kind, c));
  endtask

  // rows held in every partition, read through the frame; the clusters
  // pause between blocks, so each closed block waits with no block open
  task automatic fill_rows(int counts [8], string what);
    int t;
    for (int c = 0; c < 8; c++)
      clusters[c].gap_percent = 60;
    for (int i = 0; i < 64; i++)
      for (int c = 0; c < 8; c++)
        if (model.rows[c] + clusters[c].pending() < counts[c]) begin
          t = reserve_seq(c);
          clusters[c].assign_block(t, 1 + rnd(8), nonce++);
        end
    t = 0;
    while (!clusters_idle() && t < 2000) begin
      @(posedge clk);
      t++;
    end
    for (int c = 0; c < 8; c++)
      clusters[c].gap_percent = 0;
    cycles(30);
    check_frame(72, M_ALL, what);
  endtask

  // two commands four ring cycles apart, then a capture four cycles later,
  // with a shift in every cycle
  task automatic ring_back_to_back(bit first_update, bit second_update);
    for (int k = 0; k < 12; k++)
      ring_act(1, rnd(2), k == 8 || (k == 0 && !first_update) || (k == 4 && !second_update),
               (k == 0 && first_update) || (k == 4 && second_update));
    for (int k = 0; k < 16; k++)
      ring_act(1, rnd(2), 0, 0);
    ring_wait();
  endtask

  task automatic test_ring();
    int        counts [8];
    int        seq;
    int        first;
    longint    t;
    bit [71:0] got;
    bit [71:0] frame_value;
    bit [71:0] pattern;
    int        loads;
    int        r;
    cycle_limit = 60000;

    // rename credits held back from the start, so blocks stay in their partitions
    junk_on   = 1;
    ring_junk = 1;
    cycles(12);
    fork
      core_reset();
      ring_reset();
    join
    rename.withhold = 1;
    wait_ready();
    ring_junk = 0;
    check_frame(72, M_ALL, "after reset");

    // occupancy fields: mixed counts, then 63 and 64 rows everywhere
    counts = '{1, 5, 9, 17, 33, 2, 0, 42};
    fill_rows(counts, "with mixed rows held");
    counts = '{63, 63, 63, 63, 63, 63, 63, 63};
    fill_rows(counts, "with 63 rows held");
    counts = '{64, 64, 64, 64, 64, 64, 64, 64};
    fill_rows(counts, "with 64 rows held");

    // V2 on every cluster: dropped, credit returned, error bit set
    first = next_seq;
    for (int c = 0; c < 8; c++) begin
      seq = reserve_seq(c);
      post_lanes(cycle + 1 + c, c, 2'b01, decode_cluster::tag(seq, 0, 1), 14'h0);
    end
    cycles(40);
    for (int c = 0; c < 8; c++)
      if (clusters[c].credits != 0)
        error($sformatf("cluster %0d holds %0d credits after V2, expected 0", c, clusters[c].credits));
    check_frame(72, M_ALL, "after V2 on every cluster");
    rename.withhold = 0;
    wait_head(first, 6000, "V2");
    cycles(40);
    if (model.head != first)
      error($sformatf("head at %0d, expected the unit stopped at %0d", model.head, first));
    flush_wait(FL_BACK_UOP, 0);
    wait_quiet(3000, "V2 on every cluster");
    core_reset();
    wait_ready();

    // V1, V4, V5, V6, V1 on slot 0 and three lane 0 cases of V4, each on
    // every cluster in turn; one case a cluster, so each sets its bit alone
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++)
        violation(k, (k + r) % 8);
      check_frame(72, M_ALL, $sformatf("violation round %0d", r));
      core_reset();
      wait_ready();
    end

    // V3 on every cluster: all disabled, each sends once
    traffic(8'hff);
    steer_budget = 16;
    steer_on = 1;
    while (steer_budget != 0)
      @(posedge clk);
    wait_quiet(1000, "traffic before V3");
    steer_budget = -1;
    set_enables(8'h00);
    first = next_seq;
    for (int c = 0; c < 8; c++)
      if (c == 3)
        post_lanes(cycle + 1 + c, c, 2'b01, decode_cluster::tag(next_seq, 3, 0), 14'h0);
      else begin
        seq = reserve_seq(c);
        post_lanes(cycle + 1 + c, c, 2'b01, decode_cluster::tag(seq, 0, c % 2 == 0), 14'h0);
      end
    cycles(40);
    check_frame(72, M_ALL, "after V3 on every cluster");
    if (model.head != first)
      error($sformatf("head at %0d after blocks to disabled clusters, expected %0d", model.head, first));
    flush_wait(FL_BACK_UOP, 0);
    wait_quiet(1000, "V3 on every cluster");
    set_enables(8'hff);

    // disable cluster 5 while its block is open and rows are held
    rename.withhold = 1;
    traffic(8'hdf);
    steer_on = 1;
    cycles(40);
    wait_no_present(30, 1000, "withholding rename credits");
    seq = reserve_seq(5);
    post_lanes(cycle + 1, 5, 2'b01, decode_cluster::tag(seq, 0, 0), 14'h0);
    cycles(5);
    ring_shift_bits(72, {64'h0, 8'hdf}, got);
    ring_update_now();
    ring_cycles(3);
    check_frame(16, M_STATUS, "disable written with a block open");
    t = cycle + 2;
    for (int k = 0; k < 3; k++)
      post_lanes(t + k, 5, 2'b11, decode_cluster::tag(seq, 2 * k + 1, 0), decode_cluster::tag(seq, 2 * k + 2, 0));
    post_lanes(t + 3, 5, 2'b01, decode_cluster::tag(seq, 7, 1), 14'h0);
    cycles(10);
    model.en_known[5] = 0;
    check_frame(16, M_STATUS, "disable written, rows still held");
    rename.withhold = 0;
    t = 0;
    while ((model.rows[5] != 0 || model.open[5]) && t < 3000) begin
      @(posedge clk);
      t++;
    end
    cycles(20);
    model.enabled[5]  = 0;
    model.en_known[5] = 1;
    check_frame(16, M_STATUS, "cluster 5 drained");

    // a block to the disabled cluster is dropped and stalls the unit
    seq = reserve_seq(5);
    post_lanes(cycle + 1, 5, 2'b01, decode_cluster::tag(seq, 0, 1), 14'h0);
    wait_head(seq, 4000, "V3 under traffic");
    cycles(60);
    if (model.head != seq)
      error($sformatf("head at %0d after a block to a disabled cluster, expected the unit stopped at %0d", model.head, seq));
    flush_wait(FL_BACK_UOP, 0);
    cycles(100);
    wait_quiet(3000, "V3 under traffic");
    check_frame(72, M_ALL, "after V3 under traffic");

    // update and capture in one cycle: the update alone
    pattern = {64'h0, 8'h5f};
    pattern[15:8] = 8'ha5;
    ring_shift_bits(72, pattern, got);
    model.en_known[7] = 0;
    ring_act(0, 0, 1, 1);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
    ring_cycles(2);
    model.enabled[7]  = 0;
    model.en_known[7] = 1;
    ring_shift_bits(16, 72'h0, got);
    if (got[15:0] != pattern[15:0])
      error($sformatf("update with capture loaded the register: read %h, expected %h", got[15:0], pattern[15:0]));
    check_frame(16, M_STATUS, "after update with capture");

    // a command while the ring is busy is ignored; bits 7:0 are zero here
    frame_value  = model.frame();
    rg_cap_value = frame_value;
    rg_cap_mask  = M_ALL;
    ring_act(0, 0, 1, 0);
    ring_act(0, 0, 0, 1);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
    ring_shift_bits(16, 72'h0, got);
    if (got[15:0] != frame_value[15:0])
      error($sformatf("capture followed by a busy update read %h, expected %h", got[15:0], frame_value[15:0]));
    ring_cycles(4);
    check_frame(16, M_STATUS, "after an update while busy");

    // shifts in the six cycles after a capture: the load at the third edge
    // overrides that edge's shift, so the frame moves by three
    frame_value  = model.frame();
    rg_cap_value = frame_value;
    rg_cap_mask  = M_ALL;
    ring_act(0, 0, 1, 0);
    for (int k = 0; k < 6; k++)
      ring_act(1, 1, 0, 0);
    ring_wait();
    ring_cycles(2);
    ring_shift_bits(16, 72'h0, got);
    if (got[15:0] != frame_value[3 +: 16])
      error($sformatf("shifts during a capture read %h, expected the frame %h shifted by three", got[15:0], frame_value[31:0]));

    // commands five ring cycles apart: update 3f, four shifts bring f3
    // into bits 7:0, update f3, capture
    set_enables(8'hff);
    ring_shift_bits(72, {60'h0, 12'hf3f}, got);
    clear_enables_known(8'h33);
    ring_act(0, 0, 0, 1);
    for (int k = 0; k < 4; k++)
      ring_act(1, 0, 0, 0);
    ring_act(0, 0, 0, 1);
    for (int k = 0; k < 4; k++)
      ring_act(0, 0, 0, 0);
    rg_cap_value = 0;
    rg_cap_mask  = 0;
    ring_act(0, 0, 1, 0);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
    ring_shift_bits(16, 72'h0, got);
    if (got[7:0] != 8'hf3 || got[15:8] != 8'hff)
      error($sformatf("commands five ring cycles apart read enables %h and error bits %h, expected f3 and ff",
                      got[7:0], got[15:8]));
    for (int c = 0; c < 8; c++) begin
      model.enabled[c]  = c != 2 && c != 3;
      model.en_known[c] = 1;
    end
    set_enables(8'hff);

    // a ring reset keeps the error bits, a core reset clears them
    ring_reset();
    ring_align(3);
    ring_cycles(1);
    check_frame(72, M_ALL, "after a ring reset");
    core_reset();
    wait_ready();
    check_frame(72, M_ALL, "after a core reset");

    // a capture four to nine ring cycles after another must load fresh status
    for (int gap = 4; gap <= 9; gap++) begin
      rg_cap_value = model.frame();
      rg_cap_mask  = M_STATUS;
      ring_act(0, 0, 1, 0);
      for (int k = 1; k < gap; k++)
        ring_act(0, 0, 0, 0);
      ring_act(0, 0, 1, 0);
      for (int k = 0; k < 5; k++)
        ring_act(0, 0, 0, 0);
      ring_cycles(2);
      lone_lane1(gap - 4);
      rg_cap_value = model.frame();
      ring_wait();
      ring_shift_bits(16, 72'h0, got);
      if (got[15:0] != rg_cap_value[15:0])
        error($sformatf("capture %0d ring cycles after another read %h, expected %h", gap, got[15:0], rg_cap_value[15:0]));
    end

    // a capture four ring cycles after an update, the first cycle the ring
    // is free, is taken and loads the new enables
    ring_shift_bits(72, {56'h0, 8'ha5, 8'h7e}, got);
    clear_enables_known(8'h7e);
    rg_cap_value = model.frame();
    rg_cap_mask  = M_STATUS;
    rg_follow    = 1;
    ring_act(0, 0, 0, 1);
    for (int k = 0; k < 3; k++)
      ring_act(0, 0, 0, 0);
    ring_act(0, 0, 1, 0);
    for (int k = 0; k < 6; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
    rg_follow = 0;
    ring_shift_bits(16, 72'h0, got);
    for (int c = 0; c < 8; c++) begin
      model.enabled[c]  = c != 0 && c != 7;
      model.en_known[c] = 1;
    end
    frame_value = model.frame();
    if (got[15:0] != frame_value[15:0])
      error($sformatf("capture four ring cycles after an update read %h, expected %h", got[15:0], frame_value[15:0]));

    // captures in every ring cycle while shifting: one is taken every four
    // cycles and loads at its third edge; enables 33 make the four bits seen
    // between loads differ
    set_enables(8'h33);
    ring_shift_bits(72, {rnd64(), 8'(rnd(256))}, got);
    rg_cap_value = model.frame();
    rg_cap_mask  = M_ALL;
    loads        = rg_captures;
    for (int k = 0; k < 40; k++)
      ring_act(1, rnd(2), 1, 0);
    ring_wait();
    if (rg_captures - loads != 10)
      error($sformatf("bench: %0d of 40 captures in a row expected taken, not 10", rg_captures - loads));

    // two commands four ring cycles apart, then a capture four cycles later
    rg_follow = 1;
    for (int k = 0; k < 4; k++)
      ring_back_to_back(k[0], k[1]);

    // commands in random cycles with random shifts
    for (int k = 0; k < 400; k++) begin
      r = rnd(10);
      ring_act(rnd(2), rnd(2), r < 6, r >= 4 && r < 8);
    end
    ring_wait();
    rg_follow = 0;
    for (int c = 0; c < 8; c++) begin
      model.enabled[c]  = rg_cap_value[c];
      model.en_known[c] = 1;
    end
    check_frame(72, M_ALL, "after commands in random cycles");
    $display("NOTE cycle %0d: ring commands taken: %0d updates, %0d captures", cycle, rg_updates, rg_captures);
    set_enables(8'hff);

    // the first capture after a core reset, hunted by a capture in every
    // ring cycle, then a capture in the first cycle the ring is free
    for (int j = 0; j < 3; j++) begin
      ring_shift_bits(72, 72'h0, got);
      rg_cap_value = {64'h0, 8'hff};
      rg_cap_mask  = M_ALL;
      core_reset_assert();
      fork
        core_reset_hold(40, 4);
        begin
          ring_cycles(3);
          rg_known = 0;
          rg_hunt  = 1;
          ring_act(1, rnd(2), 1, 0);
          for (int k = 0; k < 23; k++)
            ring_act(1, rnd(2), 0, 0);
        end
      join
      t = 0;
      while (rg_hunt && t < 100) begin
        @(posedge ring_clk);
        t++;
      end
      if (rg_hunt) begin
        error("no capture taken in 100 ring cycles after a core reset");
        rg_hunt = 0;
        ra_shift.delete();
        ra_si.delete();
        ra_capture.delete();
        ra_update.delete();
      end
      else
        $display("NOTE cycle %0d: first capture after a core reset at ring edge %0d, core cycles 2 and 3 end after edges %0d and %0d",
                 cycle, rg_hunt_edge, rg_edge_cycle2, rg_edge_cycle3);
      ring_wait();
      wait_ready();
      check_frame(72, M_ALL, "after the first capture after a core reset");
    end
    traffic(8'hff);
    steer_on = 1;
    cycles(150);
    check_credit_full("ring");
  endtask

  // ==========================================================================
  // Credits exhausted on both ports
  // ==========================================================================
  task automatic test_credits();
    longint prior;
    int     expected;
    int     lost;
    int     t;
    bit [71:0] got;
    cycle_limit = 30000;
    bring_up();
    cycles(80);

    // rename credits withheld: the unit presents what it holds and stops
    rename.withhold = 1;
    expected = rename.at_unit();
    prior   = model.p_total;
    traffic(8'hff);
    steer_on = 1;
    cycles(40);
    wait_no_present(30, 1000, "withholding rename credits");
    if (model.p_total - prior != expected)
      error($sformatf("unit presented %0d micro-ops on %0d credits", model.p_total - prior, expected));

    // cluster 6 spends all 64 of its credits, pausing between blocks
    traffic(8'h40);
    queue_depth = 4;
    clusters[6].gap_percent = 60;
    t = 0;
    while ((clusters[6].credits != 0 || model.rows[6] != 64) && t < 3000) begin
      @(posedge clk);
      t++;
    end
    if (t >= 3000)
      error($sformatf("cluster 6 holds %0d credits and %0d rows, expected 0 and 64", clusters[6].credits, model.rows[6]));
    steer_on = 0;
    clusters[6].gap_percent = 0;
    cycles(40);
    check_frame(72, M_ALL, "cluster 6 full");

    // V2: slot 0 with all rows held is dropped and returns its credit
    lost = reserve_seq(6);
    post_lanes(cycle + 1, 6, 2'b01, decode_cluster::tag(lost, 0, 1), 14'h0);
    cycles(30);
    if (clusters[6].credits != 0)
      error($sformatf("cluster 6 holds %0d credits after V2, expected 0", clusters[6].credits));
    check_frame(72, M_ALL, "after V2");

    // the unit drains up to the lost block and stops there
    rename.withhold = 0;
    queue_depth = 3;
    wait_head(lost, 4000, "V2");
    cycles(40);
    if (model.head != lost)
      error($sformatf("head at %0d, expected the unit stopped at %0d", model.head, lost));
    flush_wait(FL_BACK_UOP, 0);
    traffic(8'hff);
    steer_on = 1;
    cycles(200);
    check_credit_full("credits");

    // cluster 0 held full while its blocks are taken one at a time, so the
    // head and tail of a full partition step through all 64 rows
    rename.withhold = 1;
    traffic(8'h01);
    size_min = 3;
    size_max = 3;
    steer_on = 1;
    t = 0;
    while (model.rows[0] != 64 && t < 3000) begin
      @(posedge clk);
      t++;
    end
    wait_no_present(30, 1000, "filling cluster 0");
    for (int k = 0; k < 66; k++) begin
      // three of rename's own credits, so its pool stays at 64
      rename.ready -= 3;
      post_credit(cycle + 2, 3);
      cycles(6);
      t = 0;
      while (model.rows[0] != 64 && t < 200) begin
        @(posedge clk);
        t++;
      end
      if (t >= 200) begin
        error($sformatf("cluster 0 holds %0d rows after one block was taken, expected 64 again", model.rows[0]));
        break;
      end
      cycles(2);
    end
    rename.withhold = 0;
    size_min = 1;
    size_max = 8;
    check_credit_full("cluster 0 held full");

    // the largest rename pool with a slow rename
    core_reset();
    rename.pool = 127;
    rename.turnaround = 4;
    wait_ready();
    traffic(8'hff);
    steer_on = 1;
    cycles(400);
    check_credit_full("rename pool of 127");
  endtask
