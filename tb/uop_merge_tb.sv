// ============================================================================
// uop_merge_tb.sv  Self-checking testbench of the micro-op merge unit
// ============================================================================

module uop_merge_tb;

  // ==========================================================================
  // Clocks, resets and run control
  // ==========================================================================
  real         period_ns;
  real         ring_period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  longint      cycle;
  longint      ring_cycle;
  longint      cycle_limit;
  string       test_name;
  bit [63:0]   seed;
  bit [63:0]   rng_state;
  real         traffic_start_ns;
  real         traffic_end_ns;
  longint      trace_from;
  longint      trace_to;

  bit          core_in_reset;
  bit          ring_in_reset;
  bit          junk_on;
  longint      ring_rel_base;
  bit          ring_core_ok;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [1:0]   dec_valid [8];
  logic [127:0] dec_uop   [8];
  logic [27:0]  dec_tag   [8];
  wire  [7:0]   dec_credit;
  wire  [7:0]   ren_valid;
  wire  [511:0] ren_uop;
  wire  [111:0] ren_tag;
  logic [3:0]   ren_credit;
  logic         flush_valid;
  logic [9:0]   flush_seq;
  logic [2:0]   flush_slot;
  logic         ring_si;
  wire          ring_so;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  uop_merge dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec0_valid   (dec_valid[0]),
    .dec0_uop     (dec_uop[0]),
    .dec0_tag     (dec_tag[0]),
    .dec0_credit  (dec_credit[0]),
    .dec1_valid   (dec_valid[1]),
    .dec1_uop     (dec_uop[1]),
    .dec1_tag     (dec_tag[1]),
    .dec1_credit  (dec_credit[1]),
    .dec2_valid   (dec_valid[2]),
    .dec2_uop     (dec_uop[2]),
    .dec2_tag     (dec_tag[2]),
    .dec2_credit  (dec_credit[2]),
    .dec3_valid   (dec_valid[3]),
    .dec3_uop     (dec_uop[3]),
    .dec3_tag     (dec_tag[3]),
    .dec3_credit  (dec_credit[3]),
    .dec4_valid   (dec_valid[4]),
    .dec4_uop     (dec_uop[4]),
    .dec4_tag     (dec_tag[4]),
    .dec4_credit  (dec_credit[4]),
    .dec5_valid   (dec_valid[5]),
    .dec5_uop     (dec_uop[5]),
    .dec5_tag     (dec_tag[5]),
    .dec5_credit  (dec_credit[5]),
    .dec6_valid   (dec_valid[6]),
    .dec6_uop     (dec_uop[6]),
    .dec6_tag     (dec_tag[6]),
    .dec6_credit  (dec_credit[6]),
    .dec7_valid   (dec_valid[7]),
    .dec7_uop     (dec_uop[7]),
    .dec7_tag     (dec_tag[7]),
    .dec7_credit  (dec_credit[7]),
    .ren_valid    (ren_valid),
    .ren_uop      (ren_uop),
    .ren_tag      (ren_tag),
    .ren_credit   (ren_credit),
    .flush_valid  (flush_valid),
    .flush_seq    (flush_seq),
    .flush_slot   (flush_slot),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  merge_model    model;
  rename_model   rename;
  decode_cluster clusters [8];

  // ==========================================================================
  // Steering of blocks to clusters
  // ==========================================================================
  localparam int RR     = 0;
  localparam int RANDOM = 1;
  localparam int PAIRS  = 2;

  bit          steer_on;
  bit          steer_hold;
  int          steer_mode;
  int          steer_set     [$];
  int          steer_pos;
  int          steer_budget;
  int          steer_limit;
  int          queue_depth;
  int          size_min;
  int          size_max;
  int          size_pattern  [$];
  int          size_pos;
  int          next_seq;
  int          nonce;
  int          steer_map     [1024];
  bit          same_partition;

  // ==========================================================================
  // Flushes
  // ==========================================================================
  localparam int FL_EXPLICIT = 0;
  localparam int FL_BACK_CYC = 1;
  localparam int FL_BACK_UOP = 2;
  localparam int FL_RANDOM   = 3;
  localparam int FL_OLDER    = 4;
  localparam int FL_YOUNGER  = 5;
  localparam int FL_SAME     = 6;

  bit          fr_on;
  longint      fr_cyc;
  int          fr_kind;
  int          fr_seq;
  int          fr_slot;
  int          fr_arg;
  bit          fr_unseen;
  bit          fr_applied;
  longint      fr_done_cyc;
  int          fr_done_seq;
  int          fr_done_slot;

  bit          storm_on;
  int          storm_min;
  int          storm_max;
  longint      storm_next;
  bit          wrong_path;
  longint      restart_cyc;
  int          restart_seq;

  // ==========================================================================
  // Directed pins: decode lanes and rename credits by cycle
  // ==========================================================================
  longint      od_cyc     [$];
  int          od_cluster [$];
  bit [1:0]    od_valid   [$];
  bit [27:0]   od_tags    [$];
  bit [127:0]  od_uops    [$];
  longint      or_cyc     [$];
  int          or_count   [$];

  // presentation log
  bit          log_on;
  longint      log_cyc    [$];
  int          log_n      [$];

  // ==========================================================================
  // Ring: queued actions and the expected register
  // ==========================================================================
  bit          ra_shift   [$];
  bit          ra_si      [$];
  bit          ra_capture [$];
  bit          ra_update  [$];
  bit          ring_out   [$];
  bit          ring_junk;

  bit [71:0]   rg_value;
  bit [71:0]   rg_known;
  bit          rg_pending;
  longint      rg_done;
  longint      rg_busy_until;
  bit [71:0]   rg_cap_value;
  bit [71:0]   rg_cap_mask;
  bit [71:0]   rg_load_value;
  bit [71:0]   rg_load_mask;
  bit          rg_follow;
  int          rg_updates;
  int          rg_captures;

  // first command after a core reset, in ring edges counted by ring_cycle
  bit          rg_hunt;
  longint      rg_hunt_edge;
  longint      rg_edge_cycle2;
  longint      rg_edge_cycle3;

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  function automatic int unsigned rnd(int unsigned range);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return range == 0 ? 0 : int'(rng_state[47:16] % range);
  endfunction

  function automatic real rnd_real();
    return real'(rnd(1000000)) / 1000000.0;
  endfunction

  function automatic bit [63:0] rnd64();
    return {rnd(32'hffff_ffff), rnd(32'hffff_ffff)};
  endfunction

  function automatic void error(string text);
    model.cyc = cycle;
    model.error(text);
  endfunction

  function automatic longint rel_now();
    return cycle - model.rel_base;
  endfunction

  function automatic longint ring_rel();
    return ring_cycle - ring_rel_base;
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  initial begin
    clk      = 0;
    ring_clk = 0;
    cycle    = 0;
    ring_cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0714;
    ring_period_ns = 10.0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        // an odd offset keeps the two clocks' edges apart
        #3.333;
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Core domain, once a cycle at the falling edge
  // ==========================================================================
  always @(negedge clk)
    core_step();

  function automatic int count_valid(bit [7:0] valid);
    int n;
    n = 0;
    for (int s = 0; s < 8; s++)
      n += valid[s];
    return n;
  endfunction

  function automatic void core_step();
    int n;
    model.cyc = cycle;

    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      finish_run();
    end
    if (model.errors >= model.error_limit)
      finish_run();
    model.trace = cycle >= trace_from && cycle <= trace_to;

    // outputs
    if (!core_in_reset && model.started && $isunknown({ren_valid, dec_credit}))
      error("unknown value on ren_valid or dec_credit");
    n = count_valid(ren_valid);
    model.present(ren_valid, ren_tag, ren_uop);
    if (!core_in_reset && model.started) begin
      rename.presented(cycle, n);
      if (log_on && n > 0) begin
        log_cyc.push_back(cycle);
        log_n.push_back(n);
      end
    end
    if (!core_in_reset && model.started)
      for (int c = 0; c < 8; c++)
        if (dec_credit[c]) begin
          clusters[c].credit_pulse();
          if (clusters[c].credits > 64)
            error($sformatf("cluster %0d holds %0d credits, more than its 64 rows", c, clusters[c].credits));
        end
    model.credit_pulses(dec_credit);
    model.push_step();

    // inputs for this cycle
    drive_flush();
    steer();
    drive_rename();
    drive_decode();
    model.end_cycle();
  endfunction

  // --------------------------------------------------------------------------
  // Flush pins
  // --------------------------------------------------------------------------
  function automatic bit resolve_flush(int kind, int arg, inout int fseq, inout int fslot);
    int size;
    int at;
    size = model.hist_seq.size();
    case (kind)
      FL_EXPLICIT:
        return 1;
      FL_SAME: begin
        fseq  = fr_done_seq;
        fslot = fr_done_slot;
        return 1;
      end
      FL_BACK_CYC: begin
        for (int k = size - 1; k >= 0; k--)
          if (model.hist_cyc[k] <= cycle - arg) begin
            fseq  = model.hist_seq[k];
            fslot = model.hist_slot[k];
            return 1;
          end
        return 0;
      end
      FL_BACK_UOP, FL_OLDER: begin
        at = size - 1 - arg;
        if (at < 0)
          return 0;
        fseq  = model.hist_seq[at];
        fslot = model.hist_slot[at];
        return 1;
      end
      FL_RANDOM: begin
        if (size == 0)
          return 0;
        at = size - 1 - int'(rnd(arg < size ? arg + 1 : size));
        fseq  = model.hist_seq[at];
        fslot = model.hist_slot[at];
        return 1;
      end
      FL_YOUNGER: begin
        if (arg >= model.cut_seq.size())
          return 0;
        fseq  = model.cut_seq[arg];
        fslot = model.cut_slot[arg];
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic void drive_flush();
    bit go;
    bit unseen;
    int fseq;
    int fslot;
    go     = 0;
    unseen = 0;
    fseq   = rnd(1024);
    fslot  = rnd(8);

    if (fr_on && (fr_cyc == cycle || (fr_cyc < 0 && !core_in_reset && rel_now() >= 3))) begin
      fseq   = fr_seq;
      fslot  = fr_slot;
      go     = resolve_flush(fr_kind, fr_arg, fseq, fslot);
      unseen = fr_unseen;
      fr_on  = 0;
      fr_done_cyc = cycle;
      fr_applied  = 0;
      if (!go)
        $display("NOTE cycle %0d: flush request kind %0d found no flush point", cycle, fr_kind);
    end
    else if (core_in_reset || rel_now() < 3) begin
      flush_valid = junk_on ? rnd(2) : 0;
      flush_seq   = fseq;
      flush_slot  = fslot;
      return;
    end
    else if (storm_on && cycle >= storm_next) begin
      go = resolve_flush(FL_RANDOM, 60, fseq, fslot);
      storm_next = cycle + storm_min + rnd(storm_max - storm_min + 1);
    end

    flush_valid = go;
    flush_seq   = fseq;
    flush_slot  = fslot;
    if (go && model.flush(fseq, fslot, unseen)) begin
      flush_applied(fseq, fslot);
      fr_applied = 1;
    end
  endfunction

  function automatic void flush_applied(int fseq, int fslot);
    // A flush in the cycle in which an earlier flush's restart falls finds
    // the clusters past that restart, with their unfinished blocks dropped.
    if (restart_cyc == cycle)
      for (int k = 0; k < 8; k++)
        clusters[k].restart();
    fr_done_seq    = fseq;
    fr_done_slot   = fslot;
    restart_cyc    = cycle + 2;
    restart_seq    = (fseq + 1) & 1023;
    steer_hold     = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Steering
  // --------------------------------------------------------------------------
  function automatic int next_size();
    int size;
    if (size_pattern.size() > 0) begin
      size = size_pattern[size_pos % size_pattern.size()];
      size_pos++;
      return size;
    end
    return size_min + int'(rnd(size_max - size_min + 1));
  endfunction

  function automatic int pick_cluster();
    if (steer_set.size() == 0)
      return -1;
    if (steer_mode == RANDOM)
      return steer_set[rnd(steer_set.size())];
    if (steer_mode == PAIRS)
      return steer_set[(steer_pos / 2) % steer_set.size()];
    return steer_set[steer_pos % steer_set.size()];
  endfunction

  function automatic void steer();
    int c;
    int size;
    int first;

    if (core_in_reset)
      return;

    // restart after a flush: the first new block carries flush_seq + 1
    if (cycle == restart_cyc) begin
      for (int k = 0; k < 8; k++)
        clusters[k].restart();
      next_seq   = restart_seq;
      steer_hold = 0;
      if (same_partition) begin
        first = steer_map[(restart_seq - 1) & 1023];
        for (int k = 0; k < steer_set.size(); k++)
          if (steer_set[k] == first)
            steer_pos = k;
      end
    end

    // wrong-path blocks in the two cycles after a flush
    if (wrong_path && restart_cyc >= 0 && (cycle == restart_cyc - 2 || cycle == restart_cyc - 1))
      for (int k = 0; k < 8; k++)
        if (!clusters[k].busy && clusters[k].credits > 0 && model.enabled[k] && rnd(2) == 1) begin
          clusters[k].q_seq.push_front((restart_seq + int'(rnd(3))) & 1023);
          clusters[k].q_size.push_front(2 + int'(rnd(7)));
          clusters[k].q_nonce.push_front(nonce++);
        end

    if (!steer_on || steer_hold || rel_now() < 4)
      return;
    while (steer_budget != 0 && model.seq_diff(next_seq, model.head) < steer_limit) begin
      c = pick_cluster();
      if (c < 0 || clusters[c].pending() >= queue_depth)
        break;
      size = next_size();
      clusters[c].assign_block(next_seq, size, nonce++);
      steer_map[next_seq] = c;
      next_seq = (next_seq + 1) & 1023;
      steer_pos++;
      if (steer_budget > 0)
        steer_budget--;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Rename credits
  // --------------------------------------------------------------------------
  function automatic void drive_rename();
    int n;
    n = 0;
    if (core_in_reset) begin
      ren_credit = junk_on ? rnd(16) : 0;
      model.ren_credit(ren_credit);
      return;
    end
    for (int k = 0; k < or_cyc.size(); k++)
      if (or_cyc[k] == cycle) begin
        n = or_count[k];
        if (rel_now() >= 3)
          rename.returned += n;
        ren_credit = n;
        model.ren_credit(n);
        or_cyc.delete(k);
        or_count.delete(k);
        rename.advance(cycle, rel_now());
        return;
      end
    if (rel_now() < 3) begin
      ren_credit = junk_on ? rnd(16) : 0;
      model.ren_credit(ren_credit);
      return;
    end
    n = rename.credit(cycle, rel_now());
    ren_credit = n;
    model.ren_credit(n);
  endfunction

  // --------------------------------------------------------------------------
  // Decode lanes
  // --------------------------------------------------------------------------
  function automatic void drive_decode();
    bit        directed;
    bit [1:0]  valid;
    bit [27:0] tags;
    bit [127:0] uops;
    for (int c = 0; c < 8; c++) begin
      directed = 0;
      for (int k = 0; k < od_cyc.size(); k++)
        if (od_cyc[k] == cycle && od_cluster[k] == c) begin
          directed = 1;
          valid = od_valid[k];
          tags  = od_tags[k];
          uops  = od_uops[k];
          od_cyc.delete(k);
          od_cluster.delete(k);
          od_valid.delete(k);
          od_tags.delete(k);
          od_uops.delete(k);
          break;
        end
      // a directed slot 0 spends the cluster's credit like any other
      if (directed) begin
        for (int l = 0; l < 2; l++)
          if (valid[l] && tags[14*l+1 +: 3] == 0 && !core_in_reset && rel_now() >= 4)
            clusters[c].credits--;
      end
      else if (core_in_reset || rel_now() < 4) begin
        valid = junk_on ? rnd(4) : 0;
        tags  = {rnd(32'hffff_ffff), rnd(32'hffff_ffff)};
        uops  = {rnd64(), rnd64()};
      end
      else begin
        clusters[c].drive();
        valid = clusters[c].valid;
        tags  = clusters[c].tags;
        uops  = clusters[c].uops;
      end
      dec_valid[c] = valid;
      dec_tag[c]   = tags;
      dec_uop[c]   = uops;
      model.decode(c, valid, tags, uops);
    end
  endfunction

  // ==========================================================================
  // Ring domain, once a ring cycle at the falling edge
  // ==========================================================================
  always @(negedge ring_clk)
    ring_step();

  function automatic void ring_step();
    bit sh;
    bit si;
    bit cap;
    bit upd;
    bit accepted;

    // serial output against the expected register
    if (!ring_in_reset && ring_rel() >= 0) begin
      if ($isunknown(ring_so))
        error("unknown value on ring_so");
      else if (rg_known[0] && ring_so !== rg_value[0])
        error($sformatf("ring_so is %b, expected bit 0 of the ring register %b (ring cycle %0d)",
                        ring_so, rg_value[0], ring_rel()));
    end
    if (rg_hunt && ring_so === 1'b1)
      hunt_found();

    sh  = 0;
    si  = rnd(2);
    cap = 0;
    upd = 0;
    if (rg_hunt)
      cap = 1;
    else if (ra_shift.size() > 0) begin
      sh  = ra_shift.pop_front();
      si  = ra_si.pop_front();
      cap = ra_capture.pop_front();
      upd = ra_update.pop_front();
    end
    else if (ring_junk && (ring_in_reset || ring_rel() < 3)) begin
      sh  = rnd(2);
      cap = rnd(4) == 0;
      upd = rnd(4) == 0;
    end
    if (sh)
      ring_out.push_back(ring_so);
    if (model.trace)
      $display("TRACE ring cycle %0d (rel %0d): so %b shift %b si %b capture %b update %b, known %b pending %b",
               ring_cycle, ring_rel(), ring_so, sh, si, cap, upd, rg_known[0], rg_pending);
    ring_shift   = sh;
    ring_si      = si;
    ring_capture = cap;
    ring_update  = upd;

    // expected register after the edge that ends this ring cycle; a
    // command sampled at ring edge k loads at edge k+3 and frees the ring
    // for the cycle that ends at edge k+4
    if (ring_in_reset || ring_rel() < 3)
      return;
    accepted = (cap || upd) && ring_cycle > rg_busy_until && ring_core_ok;
    if (accepted) begin
      rg_busy_until = ring_cycle + 3;
      if (upd) begin
        rg_updates++;
        if (rg_follow) begin
          rg_cap_value[7:0] = rg_value[7:0];
          rg_cap_mask[7:0]  = rg_cap_mask[7:0] & rg_known[7:0];
        end
      end
      else begin
        rg_captures++;
        rg_pending    = 1;
        rg_done       = ring_cycle + 3;
        rg_load_value = rg_cap_value;
        rg_load_mask  = rg_cap_mask;
      end
    end
    if (sh) begin
      rg_value = {si, rg_value[71:1]};
      rg_known = {1'b1, rg_known[71:1]};
    end
    if (rg_pending && ring_cycle >= rg_done) begin
      rg_pending = 0;
      rg_value   = rg_load_value;
      rg_known   = rg_load_mask;
    end
  endfunction

  // The first load after a core reset shows as ring_so rising, since the
  // register was cleared and every enable is set again. Its capture was
  // sampled three edges earlier.
  function automatic void hunt_found();
    rg_hunt      = 0;
    rg_hunt_edge = ring_cycle - 3;
    if (rg_hunt_edge <= rg_edge_cycle2)
      error($sformatf("capture at ring edge %0d taken before the core left reset (its cycle 3 began after ring edge %0d)",
                      rg_hunt_edge, rg_edge_cycle2));
    else if (rg_hunt_edge > rg_edge_cycle3 + 4)
      error($sformatf("first capture after a core reset taken at ring edge %0d, after the fourth edge past core cycle 3 (%0d)",
                      rg_hunt_edge, rg_edge_cycle3 + 4));
    rg_captures++;
    rg_pending    = 0;
    rg_value      = rg_cap_value;
    rg_known      = rg_cap_mask;
    rg_busy_until = ring_cycle - 1;
    ring_core_ok  = 1;
  endfunction

  // ring edges that end core cycles 2 and 3 after a core reset
  always @(posedge clk)
    if (!core_in_reset && model.started) begin
      if (cycle == model.rel_base + 2)
        rg_edge_cycle2 = ring_cycle;
      if (cycle == model.rel_base + 3)
        rg_edge_cycle3 = ring_cycle;
    end

  // ==========================================================================
  // Sequencer steps: time
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Sequencer steps: resets
  // ==========================================================================
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * rnd_real()));
    core_reset_now();
  endtask

  function automatic void core_reset_now();
    rst_n         = 0;
    core_in_reset = 1;
    ring_core_ok  = 0;
    rg_edge_cycle2 = 64'sd1 <<< 40;
    rg_edge_cycle3 = 64'sd1 <<< 40;
    if (rg_pending)
      rg_load_mask = 0;
    model.reset_assert(cycle);
    rename.reset();
    for (int c = 0; c < 8; c++)
      clusters[c].reset();
    fr_on       = 0;
    storm_on    = 0;
    restart_cyc = -1;
    steer_hold  = 0;
    next_seq    = model.initial_head;
    od_cyc.delete();
    od_cluster.delete();
    od_valid.delete();
    od_tags.delete();
    od_uops.delete();
    or_cyc.delete();
    or_count.delete();
  endfunction

  // minimum length: 40 clk edges and 4 ring_clk edges with rst_n low
  task automatic core_reset_hold(int clk_edges, int ring_edges);
    fork
      repeat (clk_edges) @(posedge clk);
      repeat (ring_edges) @(posedge ring_clk);
    join
    #0.001;
    rst_n         = 1;
    core_in_reset = 0;
    model.reset_release(cycle);
  endtask

  task automatic core_reset(int clk_edges = 40);
    core_reset_assert();
    core_reset_hold(clk_edges, 4);
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(ring_period_ns * (0.1 + 0.8 * rnd_real()));
    ring_reset_now();
  endtask

  function automatic void ring_reset_now();
    ring_rst_n    = 0;
    ring_in_reset = 1;
    rg_pending    = 0;
    rg_known      = 0;
    rg_busy_until = -1;
    ra_shift.delete();
    ra_si.delete();
    ra_capture.delete();
    ra_update.delete();
  endfunction

  task automatic ring_reset_hold(int ring_edges);
    repeat (ring_edges) @(posedge ring_clk);
    #0.001;
    ring_rst_n    = 1;
    ring_in_reset = 0;
    ring_rel_base = ring_cycle;
    rg_value      = 0;
    rg_known      = '1;
  endtask

  task automatic ring_reset(int ring_edges = 4);
    ring_reset_assert();
    ring_reset_hold(ring_edges);
  endtask

  // the ring accepts commands again once both sides are out of reset
  task automatic wait_ready();
    while (core_in_reset || rel_now() < 20)
      @(posedge clk);
    while (ring_in_reset || ring_rel() < 3)
      @(posedge ring_clk);
    ring_cycles(6);
    ring_core_ok = 1;
  endtask

  // random inputs from an unreset start, then both resets at minimum length
  task automatic bring_up();
    junk_on   = 1;
    ring_junk = 1;
    cycles(12);
    fork
      core_reset();
      begin
        #(period_ns * 3.3);
        ring_reset();
      end
    join
    wait_ready();
  endtask

  // ==========================================================================
  // Sequencer steps: traffic
  // ==========================================================================
  task automatic traffic(int clusters_mask, int mode = RR);
    steer_set.delete();
    for (int c = 0; c < 8; c++)
      if (clusters_mask[c])
        steer_set.push_back(c);
    steer_mode = mode;
    steer_pos  = 0;
  endtask

  function automatic bit clusters_idle();
    for (int c = 0; c < 8; c++)
      if (clusters[c].pending() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int k;
    k = 0;
    if (steer_on && steer_budget > 0)
      error($sformatf("bench: %0d blocks still to steer when waiting for quiet after %s", steer_budget, what));
    steer_on = 0;
    while (k < limit && !(clusters_idle() && model.quiet() && od_cyc.size() == 0 && cycle > restart_cyc + 2)) begin
      @(posedge clk);
      k++;
    end
    if (k >= limit)
      error($sformatf("time-out: unit not quiet %0d cycles after %s (head %0d, held %0d, credits owed %0d)",
                      limit, what, model.head, model.blocks_held(), model.credits_outstanding()));
    cycles(12);
  endtask

  task automatic check_clusters_full(string what);
    for (int c = 0; c < 8; c++)
      if (clusters[c].credits != 64)
        error($sformatf("cluster %0d holds %0d credits when idle after %s, expected 64", c, clusters[c].credits, what));
  endtask

  // withhold rename credits and count what the unit still presents
  task automatic check_credit_full(string what);
    longint prior;
    int     expected;
    int     k;
    wait_quiet(3000, what);
    expected = rename.at_unit();
    rename.withhold = 1;
    prior   = model.p_total;
    steer_on = 1;
    cycles(40);
    steer_on = 0;
    k = 0;
    while (k < 40) begin
      @(posedge clk);
      k = model.last_present + 30 < cycle ? 40 : 0;
    end
    if (model.p_total - prior != expected)
      error($sformatf("unit presented %0d micro-ops on its credits when idle after %s, rename had given it %0d",
                      model.p_total - prior, what, expected));
    else
      $display("NOTE cycle %0d: rename credit count full after %s (%0d)", cycle, what, expected);
    rename.withhold = 0;
    wait_quiet(3000, what);
    check_clusters_full(what);
  endtask

  function automatic int reserve_seq(int c);
    int seq;
    seq = next_seq;
    steer_map[seq] = c;
    next_seq = (next_seq + 1) & 1023;
    return seq;
  endfunction

  function automatic bit [63:0] directed_uop(int seq, int slot);
    return decode_cluster::mix({32'hd1ec7ed0 ^ seed[31:0], 12'(seq), 4'(slot), 16'(nonce++)});
  endfunction

  // decode lanes of cluster c in cycle at
  function automatic void post_lanes(longint at, int c, bit [1:0] valid, bit [13:0] tag0, bit [13:0] tag1);
    od_cyc.push_back(at);
    od_cluster.push_back(c);
    od_valid.push_back(valid);
    od_tags.push_back({tag1, tag0});
    od_uops.push_back({directed_uop(tag1[13:4], tag1[3:1]), directed_uop(tag0[13:4], tag0[3:1])});
  endfunction

  function automatic void post_credit(longint at, int n);
    or_cyc.push_back(at);
    or_count.push_back(n);
  endfunction

  function automatic void post_flush(longint at, int kind, int seq, int slot, int arg, bit unseen = 0);
    fr_on     = 1;
    fr_cyc    = at;
    fr_kind   = kind;
    fr_seq    = seq;
    fr_slot   = slot;
    fr_arg    = arg;
    fr_unseen = unseen;
  endfunction

  task automatic flush_wait(int kind, int arg, int seq = 0, int slot = 0);
    post_flush(-1, kind, seq, slot, arg);
    while (fr_on)
      @(posedge clk);
  endtask

  // a whole block on lanes 0 and 1, starting in cycle at; returns its eob cycle
  function automatic longint post_block(longint at, int c, int seq, int size);
    longint d;
    int s;
    s = 0;
    d = at;
    while (s < size) begin
      if (s + 1 < size)
        post_lanes(d, c, 2'b11, decode_cluster::tag(seq, s, 0), decode_cluster::tag(seq, s + 1, s + 2 == size));
      else
        post_lanes(d, c, 2'b01, decode_cluster::tag(seq, s, 1), 14'h0);
      s += 2;
      d++;
    end
    return d - 1;
  endfunction

  // V1 on a cluster: lane 1 alone, never a slot 0
  task automatic lone_lane1(int c);
    post_lanes(cycle + 1, c, 2'b10, 14'h0, decode_cluster::tag(5, 3, 0));
    cycles(3);
  endtask

  // ==========================================================================
  // Sequencer steps: ring
  // ==========================================================================
  task automatic ring_act(bit sh, bit si, bit cap, bit upd);
    ra_shift.push_back(sh);
    ra_si.push_back(si);
    ra_capture.push_back(cap);
    ra_update.push_back(upd);
  endtask

  // until the queued actions are done and the ring is free
  task automatic ring_wait();
    while (ra_shift.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    while (ring_core_ok && ring_cycle <= rg_busy_until)
      @(posedge ring_clk);
  endtask

  // shift n bits in, bit 0 of data first; returns the bits shifted out
  task automatic ring_shift_bits(int n, bit [71:0] data, output bit [71:0] out);
    ring_out.delete();
    for (int k = 0; k < n; k++)
      ring_act(1, data[k], 0, 0);
    ring_wait();
    out = 0;
    for (int k = 0; k < n && k < ring_out.size(); k++)
      out[k] = ring_out[k];
  endtask

  task automatic ring_capture_frame(bit [71:0] value, bit [71:0] mask);
    rg_cap_value = value;
    rg_cap_mask  = mask;
    ring_act(0, 0, 1, 0);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
  endtask

  task automatic ring_update_now();
    ring_act(0, 0, 0, 1);
    for (int k = 0; k < 5; k++)
      ring_act(0, 0, 0, 0);
    ring_wait();
  endtask

  // capture and read the first n bits against the model
  task automatic check_frame(int n, bit [71:0] mask, string what);
    bit [71:0] expected;
    bit [71:0] got;
    expected = model.frame();
    ring_capture_frame(expected, mask);
    ring_shift_bits(n, 72'h0, got);
    for (int k = 0; k < n; k++)
      if (mask[k] && got[k] != expected[k]) begin
        error($sformatf("ring frame mismatch %s: got %h, expected %h under mask %h", what,
                        got & mask, expected & mask, mask));
        break;
      end
    $display("NOTE cycle %0d: frame %s: enables %h, sticky bits %h", cycle, what, got[7:0], got[15:8]);
  endtask

  localparam bit [71:0] M_ENABLE = 72'h0000_0000_0000_0000_ff;
  localparam bit [71:0] M_ERROR  = 72'h0000_0000_0000_00ff_00;
  localparam bit [71:0] M_STATUS = 72'h0000_0000_0000_00ff_ff;
  localparam bit [71:0] M_ALL    = '1;

  // new enables through the ring; clusters that change must be idle and out of steering
  task automatic set_enables(bit [7:0] enables);
    bit [71:0] got;
    for (int c = 0; c < 8; c++)
      if (enables[c] != model.enabled[c])
        model.en_known[c] = 0;
    ring_shift_bits(72, {64'h0, enables}, got);
    ring_update_now();
    ring_cycles(3);
    for (int c = 0; c < 8; c++) begin
      model.enabled[c]  = enables[c];
      model.en_known[c] = 1;
    end
    check_frame(16, M_STATUS, $sformatf("after enables %h", enables));
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
  function automatic void report_figure(string name, bit must_meet);
    real value;
    value = model.figure();
    $display("FIGURE %s %0.3f", name, value);
    $display("NOTE %s over %0d take cycles", name, model.fig_cycles);
    if (must_meet && (model.fig_cycles < 100 || value < 8.0))
      error($sformatf("%s is %0.3f over %0d cycles, below 8.0 micro-ops a cycle", name, value, model.fig_cycles));
    model.fig_uops   = 0;
    model.fig_cycles = 0;
  endfunction

  function automatic void finish_run();
    $display("NOTE test %s: %0d cycles, %0d micro-ops checked, takes exact %0d ranged %0d, flushes applied %0d ignored %0d",
             test_name, cycle, model.uops_checked, model.takes_exact, model.takes_range,
             model.flushes_applied, model.flushes_ignored);
    $display("NOTE decode credits matched exact %0d ranged %0d", model.credits_exact, model.credits_range);
    $display("NOTE violations V1..V6: %0d %0d %0d %0d %0d %0d; ring updates %0d captures %0d",
             model.violations[1], model.violations[2], model.violations[3], model.violations[4],
             model.violations[5], model.violations[6], rg_updates, rg_captures);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    $finish;
  endfunction

  `include "uop_merge_tests.svh"

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    rst_n         = 1;
    ring_rst_n    = 1;
    core_in_reset = 1;
    ring_in_reset = 1;
    ring_core_ok  = 0;
    junk_on       = 1;
    ring_junk     = 1;
    scan_en       = 0;
    scan_in       = 0;
    ren_credit    = 0;
    flush_valid   = 0;
    flush_seq     = 0;
    flush_slot    = 0;
    ring_si       = 0;
    ring_shift    = 0;
    ring_capture  = 0;
    ring_update   = 0;
    for (int c = 0; c < 8; c++) begin
      dec_valid[c] = 0;
      dec_tag[c]   = 0;
      dec_uop[c]   = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h2545f4914f6cdd1d ^ (seed * 64'h9e3779b97f4a7c15);
    cycle_limit = 40000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;

    model  = new();
    if ($value$plusargs("error_limit=%d", model.error_limit))
      $display("NOTE error limit %0d", model.error_limit);
    rename = new();
    for (int c = 0; c < 8; c++)
      clusters[c] = new(c, rng_state ^ 64'(c), 32'(seed));

    steer_on      = 0;
    steer_hold    = 0;
    steer_mode    = RR;
    steer_budget  = -1;
    steer_limit   = 400;
    queue_depth   = 3;
    size_min      = 1;
    size_max      = 8;
    size_pos      = 0;
    next_seq      = 0;
    nonce         = 0;
    same_partition = 0;
    fr_on         = 0;
    storm_on      = 0;
    storm_min     = 6;
    storm_max     = 30;
    wrong_path    = 1;
    restart_cyc   = -1;
    log_on        = 0;
    rg_value      = 0;
    rg_known      = 0;
    rg_pending    = 0;
    rg_busy_until = -1;
    rg_done       = 0;
    rg_cap_value  = 0;
    rg_cap_mask   = 0;
    rg_load_value = 0;
    rg_load_mask  = 0;
    rg_follow     = 0;
    rg_hunt       = 0;
    rg_hunt_edge  = -1;
    rg_edge_cycle2 = 64'sd1 <<< 40;
    rg_edge_cycle3 = 64'sd1 <<< 40;
    rg_updates    = 0;
    rg_captures   = 0;
    ring_rel_base = 0;
    fr_cyc        = -1;
    fr_kind       = 0;
    fr_seq        = 0;
    fr_slot       = 0;
    fr_arg        = 0;
    fr_unseen     = 0;
    fr_applied    = 0;
    fr_done_cyc   = -1;
    fr_done_seq   = 0;
    fr_done_slot  = 0;
    storm_next    = 0;
    restart_seq   = 0;
    traffic_start_ns = 0.0;
    traffic_end_ns   = 0.0;
    for (int k = 0; k < 1024; k++)
      steer_map[k] = 0;
    traffic(8'hff);

    $display("NOTE test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":        test_workload();
      "patterns":        test_patterns();
      "pairs":           test_pairs();
      "steering":        test_steering();
      "latency":         test_latency();
      "flush_storm":     test_flush_storm();
      "flush_timing":    test_flush_timing();
      "reset_traffic":   test_reset_traffic();
      "reset_handshake": test_reset_handshake();
      "ring":            test_ring();
      "credits":         test_credits();
      default:           error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
