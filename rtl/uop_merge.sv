// ============================================================================
// uop_merge.sv -- micro-op merge unit, top level
// ============================================================================

module uop_merge #(
  parameter int NUM_CLUSTERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // decode ports
  input  logic [1:0]   dec0_valid,
  input  logic [127:0] dec0_uop,
  input  logic [27:0]  dec0_tag,
  output logic         dec0_credit,
  input  logic [1:0]   dec1_valid,
  input  logic [127:0] dec1_uop,
  input  logic [27:0]  dec1_tag,
  output logic         dec1_credit,
  input  logic [1:0]   dec2_valid,
  input  logic [127:0] dec2_uop,
  input  logic [27:0]  dec2_tag,
  output logic         dec2_credit,
  input  logic [1:0]   dec3_valid,
  input  logic [127:0] dec3_uop,
  input  logic [27:0]  dec3_tag,
  output logic         dec3_credit,
  input  logic [1:0]   dec4_valid,
  input  logic [127:0] dec4_uop,
  input  logic [27:0]  dec4_tag,
  output logic         dec4_credit,
  input  logic [1:0]   dec5_valid,
  input  logic [127:0] dec5_uop,
  input  logic [27:0]  dec5_tag,
  output logic         dec5_credit,
  input  logic [1:0]   dec6_valid,
  input  logic [127:0] dec6_uop,
  input  logic [27:0]  dec6_tag,
  output logic         dec6_credit,
  input  logic [1:0]   dec7_valid,
  input  logic [127:0] dec7_uop,
  input  logic [27:0]  dec7_tag,
  output logic         dec7_credit,

  // rename port
  output logic [7:0]   ren_valid,
  output logic [511:0] ren_uop,
  output logic [111:0] ren_tag,
  input  logic [3:0]   ren_credit,

  // flush
  input  logic         flush_valid,
  input  logic [9:0]   flush_seq,
  input  logic [2:0]   flush_slot,

  // control ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  // scan
  input  logic         scan_en,
  // scan_in[8] enters the top's own chain, which is stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Decode ports by cluster
  // --------------------------------------------------------------------------

  logic [7:0][1:0]   dec_valid;
  logic [7:0][127:0] dec_uop;
  logic [7:0][27:0]  dec_tag;
  logic [7:0]        dec_credit;

  assign dec_valid = {dec7_valid, dec6_valid, dec5_valid, dec4_valid, dec3_valid, dec2_valid, dec1_valid, dec0_valid};
  assign dec_uop = {dec7_uop, dec6_uop, dec5_uop, dec4_uop, dec3_uop, dec2_uop, dec1_uop, dec0_uop};
  assign dec_tag = {dec7_tag, dec6_tag, dec5_tag, dec4_tag, dec3_tag, dec2_tag, dec1_tag, dec0_tag};
  assign {dec7_credit, dec6_credit, dec5_credit, dec4_credit, dec3_credit, dec2_credit, dec1_credit, dec0_credit} = dec_credit;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic                    core_rst_n;
  logic [NUM_CLUSTERS-1:0] part_rst_n;
  logic                    ring_side_rst_n;

  reset_control #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) resets (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .part_rst_n      (part_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [NUM_CLUSTERS-1:0][3:0]   grt_take;
  logic [NUM_CLUSTERS-1:0][2:0]   grt_first;
  logic [NUM_CLUSTERS-1:0][2:0]   grt_out;
  logic [NUM_CLUSTERS-1:0]        grt_fin;
  logic [NUM_CLUSTERS-1:0]        grt_flush;
  logic [NUM_CLUSTERS-1:0][9:0]   hd_seq;
  logic [NUM_CLUSTERS-1:0]        cfg_enable;
  logic [NUM_CLUSTERS-1:0]        blk_valid;
  logic [NUM_CLUSTERS-1:0][4:0]   blk_index;
  logic [NUM_CLUSTERS-1:0][3:0]   blk_count;
  logic [NUM_CLUSTERS-1:0][7:0]   row_valid;
  logic [NUM_CLUSTERS-1:0][511:0] row_uop;
  logic [NUM_CLUSTERS-1:0][111:0] row_tag;
  logic [NUM_CLUSTERS-1:0][6:0]   sts_occupancy;
  logic [NUM_CLUSTERS-1:0]        sts_error;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_part
    uop_queue u_queue (
      .clk           (clk),
      .rst_n         (part_rst_n[c]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[c]),
      .scan_out      (scan_out[c]),
      .dec_valid     (dec_valid[c]),
      .dec_uop       (dec_uop[c]),
      .dec_tag       (dec_tag[c]),
      .dec_credit    (dec_credit[c]),
      .grt_take      (grt_take[c]),
      .grt_first     (grt_first[c]),
      .grt_out       (grt_out[c]),
      .grt_fin       (grt_fin[c]),
      .grt_flush     (grt_flush[c]),
      .hd_seq        (hd_seq[c]),
      .cfg_enable    (cfg_enable[c]),
      .blk_valid     (blk_valid[c]),
      .blk_seq       (blk_index[c]),
      .blk_count     (blk_count[c]),
      .row_valid     (row_valid[c]),
      .row_uop       (row_uop[c]),
      .row_tag       (row_tag[c]),
      .sts_occupancy (sts_occupancy[c]),
      .sts_error     (sts_error[c])
    );
  end

  // clusters left out when fewer than eight are built
  for (genvar c = NUM_CLUSTERS; c < 8; c++) begin : g_absent
    assign dec_credit[c] = 1'b0;
    assign scan_out[c] = 1'b0;
  end

  assign scan_out[8] = 1'b0;

  // --------------------------------------------------------------------------
  // Flush and rename credits, east edge
  // --------------------------------------------------------------------------

  logic       squash;
  logic       flush_apply;
  logic [9:0] flush_head;
  logic       push_ignore;
  logic [7:0] squashed_slots;
  logic [3:0] returned;
  logic [3:0] squashed;

  flush_input flush (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .flush_valid (flush_valid),
    .flush_seq   (flush_seq),
    .flush_slot  (flush_slot),
    .squash      (squash),
    .flush_apply (flush_apply),
    .flush_head  (flush_head),
    .push_ignore (push_ignore)
  );

  rename_credit credits (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ren_credit     (ren_credit),
    .squashed_slots (squashed_slots),
    .returned       (returned),
    .squashed       (squashed)
  );

  // --------------------------------------------------------------------------
  // Order table and take-count loop, spine centre
  // --------------------------------------------------------------------------

  logic [5:0]      ahead_valid;
  logic [5:0][2:0] ahead_part;
  logic [5:0][3:0] ahead_count;
  logic [4:0]      head_index;
  logic [9:0]      head_next;
  logic [1:0]      passed;
  logic [2:0]      entry_grant;
  logic [2:0][2:0] entry_part;
  logic [2:0][3:0] entry_take;
  logic [2:0][2:0] entry_out;
  logic [2:0]      entry_finish;
  logic [2:0]      first_slot;

  order_table #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) table_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .blk_valid   (blk_valid),
    .blk_index   (blk_index),
    .blk_count   (blk_count),
    .push_ignore (push_ignore),
    .flush_apply (flush_apply),
    .head_index  (head_index),
    .passed      (passed),
    .ahead_valid (ahead_valid),
    .ahead_part  (ahead_part),
    .ahead_count (ahead_count)
  );

  scheduler take_loop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ahead_valid   (ahead_valid),
    .ahead_part    (ahead_part),
    .ahead_count   (ahead_count),
    .returned      (returned),
    .squashed      (squashed),
    .flush_apply   (flush_apply),
    .flush_head    (flush_head),
    .head_index    (head_index),
    .head_next     (head_next),
    .passed        (passed),
    .entry_grant   (entry_grant),
    .entry_part    (entry_part),
    .entry_take    (entry_take),
    .entry_out     (entry_out),
    .entry_finish  (entry_finish),
    .first_slot    (first_slot)
  );

  // one grant register a partition, beside the loop
  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_grant
    grant_register #(
      .PARTITION (c)
    ) grant (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .entry_grant  (entry_grant),
      .entry_part   (entry_part),
      .entry_take   (entry_take),
      .entry_out    (entry_out),
      .entry_finish (entry_finish),
      .first_slot   (first_slot),
      .flush_apply  (flush_apply),
      .head_next    (head_next),
      .grt_take     (grt_take[c]),
      .grt_first    (grt_first[c]),
      .grt_out      (grt_out[c]),
      .grt_fin      (grt_fin[c]),
      .grt_flush    (grt_flush[c]),
      .hd_seq       (hd_seq[c])
    );
  end

  // --------------------------------------------------------------------------
  // Merge and rename register
  // --------------------------------------------------------------------------

  merge #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) rows (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .row_valid      (row_valid),
    .row_uop        (row_uop),
    .row_tag        (row_tag),
    .squash         (squash),
    .ren_valid      (ren_valid),
    .ren_uop        (ren_uop),
    .ren_tag        (ren_tag),
    .squashed_slots (squashed_slots)
  );

  // --------------------------------------------------------------------------
  // Enables and control ring
  // --------------------------------------------------------------------------

  logic        update_take;
  logic        capture_take;
  logic [7:0]  update_enable;
  logic        capture_load;
  logic [7:0]  ring_enable;
  logic [71:0] frame;

  cluster_control #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) enables (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sts_occupancy (sts_occupancy),
    .sts_error     (sts_error),
    .update_take   (update_take),
    .capture_take  (capture_take),
    .update_enable (update_enable),
    .cfg_enable    (cfg_enable),
    .frame         (frame)
  );

  ring_handshake crossing (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_side_rst_n),
    .scan_en       (scan_en),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_enable   (ring_enable),
    .capture_load  (capture_load),
    .update_take   (update_take),
    .capture_take  (capture_take),
    .update_enable (update_enable)
  );

  ring_register control_ring (
    .ring_clk     (ring_clk),
    .rst_n        (ring_side_rst_n),
    .scan_en      (scan_en),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .capture_load (capture_load),
    .frame        (frame),
    .ring_enable  (ring_enable),
    .ring_so      (ring_so)
  );

endmodule
