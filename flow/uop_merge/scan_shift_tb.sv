// ============================================================================
// scan_shift_tb.sv -- scan shift through every chain of the top
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int Period = 10;
  localparam int Chains = 9;

  // Bits checked on each chain after the longest chain has filled. Every
  // checked bit has passed through every flop of its chain, and a window as
  // long as the chain would double the run time of the full netlist.
  localparam int Window = 256;

  // Chain lengths and polarities from the stitch reports, as plusargs. A
  // chain without a length fails.
  int length [Chains];
  int inverted [Chains];
  bit known [Chains];

  // The ring clock lags the core clock by more than the two trees can differ,
  // so chain 8 shifts right only through its lockup latch.
  localparam real RingLag = 1.0;

  logic       clk = 1'b0;
  logic       ring_clk;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  assign #(RingLag) ring_clk = clk;

  uop_merge dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .dec0_valid   ('0),
    .dec0_uop     ('0),
    .dec0_tag     ('0),
    .dec0_credit  (),
    .dec1_valid   ('0),
    .dec1_uop     ('0),
    .dec1_tag     ('0),
    .dec1_credit  (),
    .dec2_valid   ('0),
    .dec2_uop     ('0),
    .dec2_tag     ('0),
    .dec2_credit  (),
    .dec3_valid   ('0),
    .dec3_uop     ('0),
    .dec3_tag     ('0),
    .dec3_credit  (),
    .dec4_valid   ('0),
    .dec4_uop     ('0),
    .dec4_tag     ('0),
    .dec4_credit  (),
    .dec5_valid   ('0),
    .dec5_uop     ('0),
    .dec5_tag     ('0),
    .dec5_credit  (),
    .dec6_valid   ('0),
    .dec6_uop     ('0),
    .dec6_tag     ('0),
    .dec6_credit  (),
    .dec7_valid   ('0),
    .dec7_uop     ('0),
    .dec7_tag     ('0),
    .dec7_credit  (),
    .ren_valid    (),
    .ren_uop      (),
    .ren_tag      (),
    .ren_credit   ('0),
    .flush_valid  (1'b0),
    .flush_seq    ('0),
    .flush_slot   ('0),
    .ring_clk     (ring_clk),
    .ring_rst_n   (1'b1),
    .ring_si      (1'b0),
    .ring_so      (),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(Period / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Every chain shifts its own random stream for the longest chain's length
  // plus the window. From cycle length(c) on, scan_out[c] must give the bit
  // shifted in length(c) cycles before, inverted if the report says so.
  logic [8:0] sent [$];
  int errors [Chains];
  int checked [Chains];
  int ones [Chains];
  int zeros [Chains];
  int chain_length;
  int chain_inverted;
  int longest = 0;
  int failed = 0;
  logic [8:0] earlier;
  bit expected;

  initial begin
    for (int c = 0; c < Chains; c++) begin
      known[c] = 1'b0;
      length[c] = 0;
      inverted[c] = 0;
      errors[c] = 0;
      checked[c] = 0;
      ones[c] = 0;
      zeros[c] = 0;
    end
    for (int c = 0; c < Chains; c++) begin
      if ($value$plusargs($sformatf("length%0d=%%d", c), chain_length) &&
          $value$plusargs($sformatf("inverted%0d=%%d", c), chain_inverted) && chain_length > 0) begin
        known[c] = 1'b1;
        length[c] = chain_length;
        inverted[c] = chain_inverted;
        if (length[c] > longest) begin
          longest = length[c];
        end
      end
    end

    @(negedge clk);
    for (int cycle = 0; cycle < longest + Window; cycle++) begin
      scan_in = $urandom_range(511);
      sent.push_back(scan_in);
      @(posedge clk);
      #(Period / 4);
      for (int c = 0; c < Chains; c++) begin
        if (known[c] && cycle >= length[c]) begin
          earlier = sent[cycle - length[c] + 1];
          expected = earlier[c] ^ inverted[c][0];
          checked[c]++;
          if (scan_out[c] === 1'b1) begin
            ones[c]++;
          end
          if (scan_out[c] === 1'b0) begin
            zeros[c]++;
          end
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3) begin
              $display("chain %0d mismatch at cycle %0d: scan_out %b, expected %b", c, cycle,
                       scan_out[c], expected);
            end
          end
        end
      end
      @(negedge clk);
    end

    // --------------------------------------------------------------------------
    // Verdict by chain
    // --------------------------------------------------------------------------

    for (int c = 0; c < Chains; c++) begin
      if (!known[c]) begin
        failed++;
        $display("FAIL chain %0d: no chain length", c);
      end else if (ones[c] == 0 || zeros[c] == 0) begin
        failed++;
        $display("FAIL chain %0d: scan_out never toggles (%0d flops, %0d of %0d bits wrong)", c,
                 length[c], errors[c], checked[c]);
      end else if (errors[c] != 0 || checked[c] < Window) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], errors[c],
                 checked[c]);
      end else begin
        $display("PASS chain %0d: %0d flops, inverted %0d, %0d bits checked", c, length[c],
                 inverted[c], checked[c]);
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift");
    end else begin
      $display("FAIL scan shift: %0d of %0d chains failed", failed, Chains);
    end
    $finish;
  end

endmodule
