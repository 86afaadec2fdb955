// ==============================================================
// loc_tb.sv  Launch-on-capture through the scan chains
// ==============================================================
`timescale 1ns/1ps

module loc_tb;

  localparam int  CHAINS      = 16;
  localparam real CLK_PERIOD  = 1.176;
  localparam real TCK_PERIOD  = 20.0;

  // ============================================================
  // Ports
  // ============================================================

  // Functional inputs hold these values through the whole run
  logic         clk            = 0;
  logic         rst_n          = 1;
  logic         cmp_valid      = 1;
  logic [229:0] cmp_data       = {7{32'h9E37_79B9}};
  logic [1:0]   err_valid      = 2'b00;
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

  always #(CLK_PERIOD / 2) clk = ~clk;

  // ============================================================
  // Clock pins
  // ============================================================

  // loc_clock_nets.svh holds one monitor for each net that reaches a
  // clock pin of a flop, clock gate or macro, written from the netlist.
  int record = 0;
  bit window = 0;

  `include "loc_clock_nets.svh"

  `include "dut_instance.svh"

  // ============================================================
  // Test clock cycles
  // ============================================================

  // Inputs change and outputs are read half a period before the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, input logic [15:0] scan,
                           output logic tdo, output logic [15:0] scan_seen);
    tap_tms   = tms;
    tap_tdi   = tdi;
    scan_in   = scan;
    #(TCK_PERIOD / 4);
    tdo       = tap_tdo;
    scan_seen = scan_out;
    #(TCK_PERIOD / 4);
    tck = 1;
    #(TCK_PERIOD / 2);
    tck = 0;
  endtask

  task automatic tap_moves(input string moves);
    logic        tdo;
    logic [15:0] seen;
    for (int index = 0; index < moves.len(); index++) begin
      tck_cycle(moves[index] == "1", 1'b0, '0, tdo, seen);
    end
  endtask

  // Shift from Run-Test/Idle and back, LSB first, bits read from tap_tdo
  task automatic tap_scan(input bit instruction, input int width, input logic [31:0] data,
                          output logic [31:0] read);
    logic        tdo;
    logic [15:0] seen;
    tap_moves(instruction ? "1100" : "100");
    read = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tck_cycle(bit_index == width - 1, data[bit_index], '0, tdo, seen);
      read[bit_index] = tdo;
    end
    tap_moves("10");
  endtask

  // ============================================================
  // Load pattern
  // ============================================================
  int          chain_cycles = 635;
  int unsigned seed         = 32'h1D1D_0001;
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // ============================================================
  // Session
  // ============================================================
  initial begin
    string       record_name;
    int          one_pulse;
    int          settle_cycles;
    logic [31:0] read;
    logic        tdo;
    logic [15:0] seen;
    string       loaded   [CHAINS];
    string       unloaded [CHAINS];
    logic [15:0] bits;
    realtime     fall_time;
    realtime     rise_time;

    record_name   = "loc_record.txt";
    one_pulse     = 0;
    settle_cycles = 5;
    void'($value$plusargs("record=%s", record_name));
    void'($value$plusargs("one_pulse=%d", one_pulse));
    void'($value$plusargs("seed=%h", seed));
    void'($value$plusargs("chain_cycles=%d", chain_cycles));

    record = $fopen(record_name, "w");
    if (record == 0) begin
      $display("LOC FAIL: cannot write %s", record_name);
      $finish;
    end
    $fdisplay(record, "# loc record: chains %0d cycles %0d seed %08h one_pulse %0d clk %0.3f",
              CHAINS, chain_cycles, seed, one_pulse, CLK_PERIOD);

    // TAP reset, then SCAN_CTRL (0100) with bit 0 = one pulse
    #(TCK_PERIOD);
    tap_trst_n = 1;
    #(TCK_PERIOD);
    tap_moves("111110");
    tap_scan(1'b1, 4, 32'b0100, read);
    tap_scan(1'b0, 3, one_pulse, read);
    $fdisplay(record, "scan_ctrl_before %0d", read[2:1]);

    // Load
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]   = seed ^ (32'h9E37_79B9 * (chain + 1));
      loaded[chain] = "";
    end
    for (int cycle = 0; cycle < chain_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain]   = lfsr[chain][31];
        lfsr[chain]   = lfsr_step(lfsr[chain]);
        loaded[chain] = {loaded[chain], bits[chain] ? "1" : "0"};
      end
      tck_cycle(1'b0, 1'b0, bits, tdo, seen);
    end
    scan_in = '0;

    // Capture. scan_en changes at a falling edge of clk with tck low for
    // settle_cycles clk cycles either side, and the window takes in the
    // scan_en edges so that a glitch of the clock switch is counted.
    repeat (settle_cycles) @(posedge clk);
    @(negedge clk);
    window    = 1;
    scan_en   = 0;
    fall_time = $realtime;
    repeat (16) @(posedge clk);

    // Pulse count while scan_en is still low, because shift clears it
    tap_scan(1'b0, 3, one_pulse, read);
    $fdisplay(record, "scan_ctrl_after %0d", read[2:1]);

    repeat (settle_cycles) @(posedge clk);
    @(negedge clk);
    scan_en   = 1;
    rise_time = $realtime;
    repeat (settle_cycles) @(posedge clk);
    window    = 0;
    $fdisplay(record, "scan_en fall %0.3f rise %0.3f", fall_time, rise_time);
    #(TCK_PERIOD / 2);

    // Unload
    for (int chain = 0; chain < CHAINS; chain++) unloaded[chain] = "";
    for (int cycle = 0; cycle < chain_cycles; cycle++) begin
      tck_cycle(1'b0, 1'b0, '0, tdo, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain] = {unloaded[chain], seen[chain] ? "1" : "0"};
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(record, "load %0d %s", chain, loaded[chain]);
      $fdisplay(record, "unload %0d %s", chain, unloaded[chain]);
    end
    $fdisplay(record, "# end");
    $fclose(record);
    record = 0;
    $display("LOC DONE: %0d load and unload cycles, %0.1f ns", chain_cycles, $realtime);
    $finish;
  end

endmodule
