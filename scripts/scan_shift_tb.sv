// ==============================================================
// scan_shift_tb.sv  Flush and pattern through every scan chain
// ==============================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ============================================================
  // Ports held for shift
  // ============================================================
  logic         clk            = 0;
  logic         rst_n          = 1;
  logic         cmp_valid      = 0;
  logic [229:0] cmp_data       = '0;
  logic [1:0]   err_valid      = '0;
  logic         rld_ready      = 1;
  logic         pclk           = 0;
  logic         presetn        = 1;
  logic         apb_psel       = 0;
  logic         apb_penable    = 0;
  logic         apb_pwrite     = 0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic         tck            = 0;
  logic         tap_trst_n     = 0;
  logic         tap_tms        = 1;
  logic         tap_tdi        = 0;
  logic         test_mode      = 1;
  logic         scan_en        = 1;
  logic [15:0]  scan_in        = '0;

  // Free-running clocks
  always #0.588 clk  = ~clk;
  always #5.0   pclk = ~pclk;
  always #10.0  tck  = ~tck;

  `include "dut_instance.svh"

  // ============================================================
  // Stimulus
  // ============================================================

  // Flush, pattern and drain lengths
  int flush_cycles   = 1024;
  int pattern_cycles = 1024;
  int drain_cycles   = 1024;

  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Alternating flush, then a pseudo-random stream per chain, then zeros
  function automatic logic [15:0] stimulus(input int cycle);
    logic [15:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < flush_cycles) begin
        bits[chain] = cycle[0];
      end else if (cycle < flush_cycles + pattern_cycles) begin
        bits[chain] = lfsr[chain][31];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end else begin
        bits[chain] = 1'b0;
      end
    end
    return bits;
  endfunction

  // ============================================================
  // Shift and trace
  // ============================================================

  // Each trace line holds the bits applied before a rising edge of tck
  // and scan_out read at the following falling edge.
  initial begin
    string       trace_name;
    int          trace;
    int          total;
    logic [15:0] applied;

    trace_name = "scan_trace.txt";
    void'($value$plusargs("trace=%s", trace_name));
    void'($value$plusargs("flush=%d", flush_cycles));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    void'($value$plusargs("drain=%d", drain_cycles));
    total = flush_cycles + pattern_cycles + drain_cycles;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D1D_0001 ^ (32'h9E37_79B9 * (chain + 1));
    end

    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SCAN FAIL: cannot write %s", trace_name);
      $finish;
    end
    $fdisplay(trace, "# chains %0d flush %0d pattern %0d drain %0d", CHAINS, flush_cycles, pattern_cycles, drain_cycles);

    applied = stimulus(0);
    scan_in = applied;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge tck);
      $fdisplay(trace, "%0d %b %b", cycle, applied, scan_out);
      applied = stimulus(cycle + 1);
      scan_in = applied;
    end
    $fclose(trace);
    $display("SCAN DONE: %0d shift cycles at %0.1f ns", total, $realtime);
    $finish;
  end

endmodule
