// ============================================================================
// queue_push.sv -- complete blocks to the order table
// ============================================================================

module queue_push (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic [6:0] tail,
  input  logic       open_block,
  input  logic [5:0] open_row,
  input  logic       grt_flush,
  input  logic [9:0] hd_seq,

  output logic [5:0] push_row,
  input  logic [9:0] push_seq,
  input  logic [2:0] push_last,

  output logic       blk_valid,
  output logic [4:0] blk_seq,
  output logic [3:0] blk_count
);

  // The pointer carries a wrap bit, so that a full partition with every
  // block pushed is told apart from one with none pushed.
  logic [6:0] push_pointer;
  logic       waiting;
  logic       complete;
  logic       high_equal;
  logic       high_next;
  logic       low_above;
  logic       in_window;
  logic       push;
  logic       push_clk;

  assign push_row = push_pointer[5:0];
  assign waiting = push_pointer != tail;
  assign complete = ~(open_block & (open_row == push_row));
  // (push_seq - hd_seq) mod 1024 below 32, split at bit 5 so that no carry
  // runs through all ten bits behind the late head sequence number
  assign high_equal = push_seq[9:5] == hd_seq[9:5];
  assign high_next = push_seq[9:5] == hd_seq[9:5] + 5'd1;
  assign low_above = push_seq[4:0] >= hd_seq[4:0];
  assign in_window = low_above ? high_equal : high_next;
  assign push = waiting & complete & in_window & ~grt_flush;

  always_ff @(posedge clk) begin
    if (!reset_n)
      push_pointer <= 7'd0;
    else if (grt_flush)
      push_pointer <= tail;
    else
      push_pointer <= push_pointer + {6'd0, push};
  end

  // push register
  always_ff @(posedge clk) begin
    if (!reset_n)
      blk_valid <= 1'b0;
    else
      blk_valid <= push;
  end

  clock_gate push_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge push_clk) begin
    blk_seq <= push_seq[4:0];
    blk_count <= {1'b0, push_last} + 4'd1;
  end

endmodule
