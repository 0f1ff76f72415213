// ============================================================================
// shift_activity_tb.sv : random-fill scan shift activity dump
// ============================================================================

`timescale 1ns/1ps

module shift_activity_tb;

  // Scan flops of the netlist under test and their fill values, written by
  // shift_ir.sh.
  `include "shift_flops.svh"

  logic           core_clk = 1'b0;
  logic           test_clk = 1'b0;
  logic           core_rst_n = 1'b1;
  logic           test_rst_n = 1'b0;
  logic           test_mode = 1'b1;
  logic           scan_en = 1'b1;
  logic [15:0]    scan_in = '0;
  logic           in_valid;
  logic [127:0]   in_data;
  logic           out_ready;
  wire            in_ready;
  wire            out_valid;
  wire  [63:0]    out_data;
  wire  [15:0]    scan_out;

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

  // The tester drives test_clk only, so core_clk stays low.
  always #0.625 test_clk = ~test_clk;

  wire [3:0] group_clk = {dut.\u_test_clocks.u_group_mux3.u_select .Y,
                          dut.\u_test_clocks.u_group_mux2.u_select .Y,
                          dut.\u_test_clocks.u_group_mux1.u_select .Y,
                          dut.\u_test_clocks.u_group_mux0.u_select .Y};
  wire       test_se   = dut.\u_test_clocks.u_se_gate .Y;

  int               seed = 1;
  int               settle = 8;
  int               window = 40;
  string            dump_file = "shift.vcd";

  logic [FLOPS-1:0] previous;
  logic [FLOPS-1:0] current;
  bit               dumping = 1'b0;
  int               edges [4] = '{0, 0, 0, 0};
  int               enable_low = 0;
  int               fill_errors = 0;
  longint           toggles = 0;
  longint           unknown = 0;
  realtime          start_time;
  realtime          end_time;

  // ---------------------------------------------------------------- monitors
  for (genvar group = 0; group < 4; group++) begin : g_edges
    always @(posedge group_clk[group]) begin
      if (dumping) edges[group]++;
    end
  end

  always @(test_se) begin
    if (dumping && test_se !== 1'b1) enable_low++;
  end

  // ---------------------------------------------------------------- shift
  // A cycle ends 0.5 ns after group 3 rises, where scan_in can change clear
  // of every group edge.
  task automatic next_cycle();
    @(posedge group_clk[3]);
    #0.5;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("settle=%d", settle)) settle = 8;
    if (!$value$plusargs("window=%d", window)) window = 40;
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "shift.vcd";
    void'($urandom(seed));

    // Functional inputs hold one random value for the whole shift.
    in_valid = $urandom;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    out_ready = $urandom;
    for (int flop = 0; flop < FLOPS; flop++) begin
      fill[flop] = $urandom;
    end

    // controller reset
    repeat (6) @(posedge test_clk);
    test_rst_n = 1'b1;

    // Random fill in one shift cycle: every scan input is forced for a full
    // cycle, so all four groups load it, then released. This replaces the
    // 880 cycles that a fill through scan_in would take.
    next_cycle();
    force_flops();
    next_cycle();
    release_flops();
    #0.05;
    sample_flops(current);
    fill_errors = $countbits(current ^ ~fill, 1'b1, 1'bx, 1'bz);

    repeat (settle) begin
      scan_in = $urandom;
      next_cycle();
    end

    // ---------------------------------------------------------------- window
    sample_flops(previous);
    unknown = $countbits(previous, 1'bx, 1'bz);
    start_time = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    dumping = 1'b1;
    repeat (window) begin
      scan_in = $urandom;
      next_cycle();
      sample_flops(current);
      toggles += $countones(current ^ previous);
      unknown += $countbits(current, 1'bx, 1'bz);
      previous = current;
    end
    dumping = 1'b0;
    end_time = $realtime;

    $display("window:  %0.3f ns to %0.3f ns, %0d shift cycles", start_time, end_time, window);
    $display("fill:    %0d scan flops, %0d not holding their fill value", FLOPS, fill_errors);
    $display("flops:   %0d scan flops, %0d unknown samples", FLOPS, unknown);
    $display("toggles: %0.4f a flop a shift cycle", real'(toggles) / (real'(FLOPS) * window));
    $display("edges:   %0d %0d %0d %0d group clock edges, %0d shift enable drops",
             edges[0], edges[1], edges[2], edges[3], enable_low);
    $display("SHIFT ACTIVITY DONE");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(5.0 * (window + settle + 20) + 100.0);
    $display("SHIFT ACTIVITY FAIL: watchdog");
    $finish;
  end

endmodule
