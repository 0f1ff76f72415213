// ============================================================================
// reset_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic         test_clk = 1'b0;
  logic         test_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int           errors = 0;
  int           ready_seen = 0;

  ime_array dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.4715 core_clk = ~core_clk;
  always #0.625 test_clk = ~test_clk;

  // Both resets at their minimum length of four edges, from an unknown start.
  // +no_reset leaves core_rst_n high, a start that the check must reject
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    test_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge core_clk);
      // Once the chains are stitched, each scan output shows the last flop of
      // its chain, a data register that reset does not clear, so only the
      // handshake outputs are judged.
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        $display("cycle %0d after release: in_ready=%b out_valid=%b scan_out=%h", cycle, in_ready, out_valid, scan_out);
        errors++;
      end
      if (in_ready === 1'b1) begin
        ready_seen++;
      end
      if (out_valid === 1'b1) begin
        $display("cycle %0d after release: out_valid high with no input", cycle);
        errors++;
      end
    end
    if (ready_seen == 0) begin
      $display("in_ready never rose after reset");
      errors++;
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
