// ============================================================================
// scan_unknowns.sv : flops capturing an unknown in the scan testbench
// ============================================================================

`timescale 1ns/1ps

module scan_unknowns;

  // chain sizes only, without the flop sampling task
  `include "scan_unknowns.svh"

  int captures = 0;
  int listed = 0;
  int failures = 0;
  int counted_before = 0;

  // The testbench samples the flop pins 0.9 ns and again 1.9 ns after
  // capture_seen. Reading at 1.4 ns sees clk_in_pulse from the first sample,
  // which is the one that decided between clocked and held.
  always @(scan_shift_tb.capture_seen) begin
    int by_clock;
    int by_data;
    int found;
    int counted;
    #1.4;
    by_clock = 0;
    by_data = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain); position++) begin
        int flop;
        logic clock;
        logic data;
        flop = chain_first(chain) + position;
        clock = scan_shift_tb.clk_in_pulse[flop];
        data = scan_shift_tb.d_at_rise[flop];
        if ($isunknown(clock)) begin
          $display("unknown %0d %0d %0d %0d clock %b %b", captures, chain, position, flop, clock, data);
          by_clock++;
        end else if (clock === 1'b1 && $isunknown(data)) begin
          $display("unknown %0d %0d %0d %0d data %b %b", captures, chain, position, flop, clock, data);
          by_data++;
        end else if (scan_shift_tb.model[chain][position] === 1'bx) begin
          $display("unexplained %0d %0d %0d %0d held %b %b", captures, chain, position, flop, clock, data);
        end
      end
    end

    found = by_clock + by_data;
    counted = scan_shift_tb.capture_unknown - counted_before;
    counted_before = scan_shift_tb.capture_unknown;
    $display("probe capture %0d: %0d unknown (%0d by clock, %0d by data), testbench %0d",
             captures, found, by_clock, by_data, counted);
    if (found != counted) begin
      failures++;
    end
    listed += found;
    captures++;
  end

  final begin
    if (captures == 0) begin
      $display("SCAN UNKNOWNS FAIL: no capture pulse seen");
    end else if (failures > 0) begin
      $display("SCAN UNKNOWNS FAIL: %0d of %0d captures disagree with the testbench", failures, captures);
    end else begin
      $display("SCAN UNKNOWNS PASS: %0d unknown in %0d captures", listed, captures);
    end
  end

endmodule
