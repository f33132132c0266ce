// ============================================================================
// uop_queue.sv -- queue partition of one decode cluster
// ============================================================================

module uop_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic [1:0]   dec_valid,
  input  logic [127:0] dec_uop,
  input  logic [27:0]  dec_tag,
  output logic         dec_credit,

  input  logic [3:0]   grt_take,
  input  logic [2:0]   grt_first,
  input  logic [2:0]   grt_out,
  input  logic         grt_fin,
  input  logic         grt_flush,
  input  logic [9:0]   hd_seq,
  input  logic         cfg_enable,

  output logic         blk_valid,
  output logic [4:0]   blk_seq,
  output logic [3:0]   blk_count,

  output logic [7:0]   row_valid,
  output logic [511:0] row_uop,
  output logic [111:0] row_tag,

  output logic [6:0]   sts_occupancy,
  output logic         sts_error
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 1'b0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Write and tag store
  // --------------------------------------------------------------------------

  logic [7:0]       bank_write_enable;
  logic [7:0][5:0]  bank_write_address;
  logic [7:0][63:0] bank_write_data;
  logic [5:0]       bank_read_address;
  logic [7:0][63:0] bank_read_data;

  logic       new_enable;
  logic [5:0] new_row;
  logic [9:0] new_seq;
  logic [2:0] new_last;
  logic       close_enable;
  logic [5:0] close_row;
  logic [2:0] close_last;

  logic [6:0] tail;
  logic       open_block;
  logic [5:0] open_row;
  logic [6:0] occupancy;
  logic [1:0] refund;
  logic [1:0] lane_start;

  logic [5:0] push_row;
  logic [9:0] push_seq;
  logic [2:0] push_last;
  logic [5:0] head_row;
  logic [9:0] head_seq;
  logic [2:0] head_last;

  queue_write write_stage (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .dec_valid          (dec_valid),
    .dec_uop            (dec_uop),
    .dec_tag            (dec_tag),
    .cfg_enable         (cfg_enable),
    .grt_fin            (grt_fin),
    .grt_flush          (grt_flush),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .new_enable         (new_enable),
    .new_row            (new_row),
    .new_seq            (new_seq),
    .new_last           (new_last),
    .close_enable       (close_enable),
    .close_row          (close_row),
    .close_last         (close_last),
    .tail               (tail),
    .open_block         (open_block),
    .open_row           (open_row),
    .occupancy          (occupancy),
    .refund             (refund),
    .lane_start         (lane_start),
    .error              (sts_error)
  );

  queue_tags tag_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .new_enable   (new_enable),
    .new_row      (new_row),
    .new_seq      (new_seq),
    .new_last     (new_last),
    .close_enable (close_enable),
    .close_row    (close_row),
    .close_last   (close_last),
    .push_row     (push_row),
    .push_seq     (push_seq),
    .push_last    (push_last),
    .head_row     (head_row),
    .head_seq     (head_seq),
    .head_last    (head_last)
  );

  assign sts_occupancy = occupancy;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // Bank k holds slot k of every row.
  for (genvar bank = 0; bank < 8; bank++) begin : banks
    bank_ram ram (
      .clk           (clk),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Push, read and credits
  // --------------------------------------------------------------------------

  queue_push push_stage (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .tail       (tail),
    .open_block (open_block),
    .open_row   (open_row),
    .grt_flush  (grt_flush),
    .hd_seq     (hd_seq),
    .push_row   (push_row),
    .push_seq   (push_seq),
    .push_last  (push_last),
    .blk_valid  (blk_valid),
    .blk_seq    (blk_seq),
    .blk_count  (blk_count)
  );

  queue_read read_stage (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .grt_take          (grt_take),
    .grt_first         (grt_first),
    .grt_out           (grt_out),
    .grt_fin           (grt_fin),
    .grt_flush         (grt_flush),
    .tail_row          (tail[5:0]),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .head_row          (head_row),
    .head_seq          (head_seq),
    .head_last         (head_last),
    .row_valid         (row_valid),
    .row_uop           (row_uop),
    .row_tag           (row_tag)
  );

  queue_credit credit_counter (
    .clk        (clk),
    .reset_n    (reset_n),
    .grt_fin    (grt_fin),
    .grt_flush  (grt_flush),
    .occupancy  (occupancy),
    .refund     (refund),
    .lane_start (lane_start),
    .dec_credit (dec_credit)
  );

endmodule
