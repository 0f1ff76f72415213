// ============================================================================
// scan_shift_tb.sv : scan flush, capture and group clocks on a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // chains of the netlist under test, written by scan_shift_sim.sh
  `include "scan_chains.svh"

  localparam real TOLERANCE = 0.01;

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

  always #0.625 test_clk = ~test_clk;
  always #0.4715 core_clk = ~core_clk;

  wire [3:0] group_clk = {dut.\u_test_clocks.u_group_mux3.u_select .Y,
                          dut.\u_test_clocks.u_group_mux2.u_select .Y,
                          dut.\u_test_clocks.u_group_mux1.u_select .Y,
                          dut.\u_test_clocks.u_group_mux0.u_select .Y};
  wire       test_se   = dut.\u_test_clocks.u_se_gate .Y;

  // ---------------------------------------------------------------- state
  // model[c][p] is the expected QN of flop p of chain c, x where unknown.
  logic [MAX_LENGTH-1:0] model [CHAINS];
  logic [FLOPS-1:0]      d_at_rise;
  logic [FLOPS-1:0]      qn_at_rise;
  logic [FLOPS-1:0]      clk_at_rise;
  logic [FLOPS-1:0]      d_in_pulse;
  logic [FLOPS-1:0]      qn_in_pulse;
  logic [FLOPS-1:0]      clk_in_pulse;

  int      seed = 1;
  int      rounds = 1;
  int      progress = 0;
  bit      checking = 1'b0;
  bit      stop_shift = 1'b0;

  int      shift_errors = 0;
  int      shift_compared = 0;
  int      load_errors = 0;
  int      load_compared = 0;
  int      capture_errors = 0;
  int      capture_clocked = 0;
  int      capture_held = 0;
  int      capture_unknown = 0;
  int      clock_errors = 0;
  int      shift_cycles = 0;
  int      capture_pulses = 0;
  int      shift_starts = 0;
  int      enable_switches = 0;
  int      printed = 0;

  realtime rise_time [4];
  realtime fall_time [4];
  realtime last_event = -100.0;
  bit      last_was_capture = 1'b0;
  int      last_group = -1;
  realtime last_enable_change = -100.0;

  event    shift_done;
  event    shift_checked;
  event    capture_seen;
  event    capture_checked;

  function automatic void report(input string text);
    if (printed < 20) begin
      $display("%0.3f ns  %s", $realtime, text);
    end
    printed++;
  endfunction

  function automatic bit near(input realtime value, input realtime target);
    return (value > target - TOLERANCE) && (value < target + TOLERANCE);
  endfunction

  // ---------------------------------------------------------------- group clocks
  for (genvar group = 0; group < 4; group++) begin : g_edges
    always @(posedge group_clk[group]) begin
      if (checking && $realtime - fall_time[group] < 2.5 - TOLERANCE) begin
        report($sformatf("group %0d low for only %0.3f ns", group, $realtime - fall_time[group]));
        clock_errors++;
      end
      rise_time[group] = $realtime;
    end

    always @(negedge group_clk[group]) begin
      if (checking && $realtime - rise_time[group] < 2.5 - TOLERANCE) begin
        report($sformatf("group %0d high for only %0.3f ns", group, $realtime - rise_time[group]));
        clock_errors++;
      end
      fall_time[group] = $realtime;
    end
  end

  // Flop pins are read only around a capture, which keeps the simulation
  // fast.
  always @(posedge group_clk[0]) begin
    if (!scan_en) begin
      sample_flops(qn_at_rise, d_at_rise, clk_at_rise);
    end
  end

  // Every edge time is classified once, after all groups rising with it.
  always @(posedge group_clk[0] or posedge group_clk[1] or posedge group_clk[2] or posedge group_clk[3]) begin
    realtime now;
    realtime gap;
    logic [3:0] risen;
    now = $realtime;
    #0.1;
    if (checking) begin
      for (int group = 0; group < 4; group++) begin
        risen[group] = (rise_time[group] == now);
      end
      gap = now - last_event;
      if (now - last_enable_change < 2.5 - TOLERANCE) begin
        report($sformatf("test_se changed %0.3f ns before a group clock rose", now - last_enable_change));
        clock_errors++;
      end
      if (risen == 4'b1111) begin
        if (test_se !== 1'b0) begin
          report("capture pulse with test_se high");
          clock_errors++;
        end
        if (!(last_was_capture && near(gap, 5.0)) && gap < (last_was_capture ? 10.0 : 6.25) - TOLERANCE) begin
          report($sformatf("capture pulse %0.3f ns after the last group edge", gap));
          clock_errors++;
        end
        capture_pulses++;
        last_was_capture = 1'b1;
        last_group = -1;
        -> capture_seen;
      end else if ($countones(risen) == 1) begin
        int group;
        for (int index = 0; index < 4; index++) begin
          if (risen[index]) group = index;
        end
        if (test_se !== 1'b1) begin
          report($sformatf("group %0d shift edge with test_se low", group));
          clock_errors++;
        end
        if (group == 0) begin
          if (last_was_capture ? gap < 10.0 - TOLERANCE
                               : !((last_group == 3 && near(gap, 1.25)) || gap > 6.25 - TOLERANCE)) begin
            report($sformatf("group 0 rose %0.3f ns after group %0d", gap, last_group));
            clock_errors++;
          end
          if (!near(gap, 1.25)) begin
            shift_starts++;
          end
        end else if (last_was_capture || last_group != group - 1 || !near(gap, 1.25)) begin
          report($sformatf("group %0d rose %0.3f ns after group %0d", group, gap, last_group));
          clock_errors++;
        end
        last_was_capture = 1'b0;
        last_group = group;
        if (group == 3) begin
          -> shift_done;
        end
      end else begin
        report($sformatf("groups %b rose together", risen));
        clock_errors++;
      end
      last_event = now;
    end
  end

  // test_se must switch inside the dead period
  always @(test_se) begin
    if (checking) begin
      realtime last_fall;
      last_fall = fall_time[0];
      for (int group = 1; group < 4; group++) begin
        if (fall_time[group] > last_fall) last_fall = fall_time[group];
      end
      if (group_clk !== 4'b0000 || $realtime - last_fall < 1.25 - TOLERANCE) begin
        report($sformatf("test_se changed %0.3f ns after the last falling edge", $realtime - last_fall));
        clock_errors++;
      end
      last_enable_change = $realtime;
      enable_switches++;
    end
  end

  // ---------------------------------------------------------------- shift
  // Outputs are read and inputs changed 0.6 ns after group 3 rises, so
  // scan_in is steady across every group edge of the next cycle.
  always @(shift_done) begin
    #0.5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      model[chain] = ~{model[chain][MAX_LENGTH-2:0], scan_in[chain]};
      expected = model[chain][chain_length(chain) - 1];
      if (expected !== 1'bx) begin
        shift_compared++;
        if (scan_out[chain] !== expected) begin
          report($sformatf("chain %0d shift %0d: scan_out %b, expected %b", chain, shift_cycles, scan_out[chain], expected));
          shift_errors++;
        end
      end
    end
    shift_cycles++;
    if (progress > 0 && shift_cycles % progress == 0) begin
      $display("%0.1f ns  %0d shift cycles", $realtime, shift_cycles);
      $fflush;
    end
    scan_in = $urandom;
    if (stop_shift) begin
      scan_en = 1'b0;
      stop_shift = 1'b0;
    end
    -> shift_checked;
  end

  // ---------------------------------------------------------------- capture
  always @(capture_seen) begin
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        int flop;
        flop = chain_first(chain) + position;
        if (model[chain][position] !== 1'bx) begin
          load_compared++;
          if (qn_at_rise[flop] !== model[chain][position]) begin
            report($sformatf("chain %0d flop %0d held %b after load, expected %b", chain, position, qn_at_rise[flop], model[chain][position]));
            load_errors++;
          end
        end
      end
    end

    // gated flops keep their value
    #0.9;
    sample_flops(qn_in_pulse, d_in_pulse, clk_in_pulse);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        int flop;
        flop = chain_first(chain) + position;
        if (clk_in_pulse[flop] === 1'b1) begin
          model[chain][position] = ~d_at_rise[flop];
          capture_clocked++;
        end else if (clk_in_pulse[flop] === 1'b0) begin
          capture_held++;
        end else begin
          model[chain][position] = 1'bx;
        end
        if (model[chain][position] === 1'bx) begin
          capture_unknown++;
        end
      end
    end

    #1.0;
    sample_flops(qn_in_pulse, d_in_pulse, clk_in_pulse);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        int flop;
        flop = chain_first(chain) + position;
        if (model[chain][position] !== 1'bx && qn_in_pulse[flop] !== model[chain][position]) begin
          report($sformatf("chain %0d flop %0d captured %b, expected %b", chain, position, qn_in_pulse[flop], model[chain][position]));
          capture_errors++;
        end
      end
    end
    -> capture_checked;
  end

  // ---------------------------------------------------------------- sequence
  task automatic shift(input int cycles);
    repeat (cycles) @(shift_checked);
  endtask

  initial begin
    int lockups;
    int shortest;
    int longest;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
    if (!$value$plusargs("progress=%d", progress)) progress = 0;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = 'x;
    end
    for (int group = 0; group < 4; group++) begin
      rise_time[group] = -100.0;
      fall_time[group] = -100.0;
    end
    in_valid = $urandom;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    out_ready = $urandom;

    lockups = 0;
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lockups += chain_lockups(chain);
      if (chain_length(chain) < shortest) shortest = chain_length(chain);
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    $display("%0d chains, %0d flops, %0d to %0d flops a chain, %0d lockup latches", CHAINS, FLOPS, shortest, longest, lockups);

    // controller reset, then shift starts after one dead period
    repeat (6) @(posedge test_clk);
    test_rst_n = 1'b1;
    checking = 1'b1;

    // flush
    shift(2 * MAX_LENGTH + 8);

    // load, capture, then unload while the next flush pattern goes in
    for (int round = 0; round < rounds; round++) begin
      in_data = {$urandom, $urandom, $urandom, $urandom};
      stop_shift = 1'b1;
      @(capture_checked);
      shift(2 * MAX_LENGTH + 8);
    end

    checking = 1'b0;
    $display("flush:   %0d bits compared, %0d errors", shift_compared, shift_errors);
    $display("load:    %0d flops compared, %0d errors", load_compared, load_errors);
    $display("capture: %0d clocked, %0d held by their gate, %0d unknown, %0d errors",
             capture_clocked, capture_held, capture_unknown, capture_errors);
    $display("clocks:  %0d shift cycles, %0d shift starts, %0d capture pulses, %0d test_se switches, %0d errors",
             shift_cycles, shift_starts, capture_pulses, enable_switches, clock_errors);

    if (capture_pulses != rounds || shift_starts != rounds + 1 || enable_switches != 2 * rounds) begin
      $display("expected %0d capture pulses, %0d shift starts and %0d test_se switches", rounds, rounds + 1, 2 * rounds);
      clock_errors++;
    end
    // A flop that captured an unknown value is unloaded as x and not compared.
    if (shift_compared < CHAINS * (2 * rounds + 1) * shortest - capture_unknown) begin
      $display("too few scan bits compared");
      shift_errors++;
    end
    if (shift_errors + load_errors + capture_errors + clock_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d shift, %0d load, %0d capture, %0d clock errors",
               shift_errors, load_errors, capture_errors, clock_errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(6.0 * (2 * MAX_LENGTH + 20) * (rounds + 2));
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
