// ==============================================================
// reset_x_tb.v  Control outputs known after each reset
// ==============================================================
`timescale 1ns/1ps

module reset_x_tb;

  // ============================================================
  // Ports
  // ============================================================
  reg          clk            = 0;
  reg          rst_n          = 1;
  reg          cmp_valid      = 0;
  reg  [229:0] cmp_data       = 0;
  reg  [1:0]   err_valid      = 0;
  reg          rld_ready      = 1;
  reg          pclk           = 0;
  reg          presetn        = 1;
  reg          apb_psel       = 0;
  reg          apb_penable    = 0;
  reg          apb_pwrite     = 0;
  reg  [11:0]  apb_paddr      = 0;
  reg  [31:0]  apb_pwdata     = 0;
  reg          tck            = 0;
  reg          tap_trst_n     = 1;
  reg          tap_tms        = 1;
  reg          tap_tdi        = 0;
  reg          test_mode      = 0;
  reg          scan_en        = 0;
  reg  [15:0]  scan_in        = 0;

  always #0.588 clk  = ~clk;
  always #5.0   pclk = ~pclk;
  always #10.0  tck  = ~tck;

  `include "dut_instance.svh"

  // ============================================================
  // Watch
  // ============================================================

  // First unknown value of each output, on the edge of its clock where it
  // is stable, from the time its own reset has acted to the end of the run
  localparam OUTPUTS = 9;

  reg  [OUTPUTS-1:0] watched = 0;
  real               first_x   [0:OUTPUTS-1];
  real               watch_from[0:OUTPUTS-1];
  integer            index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      first_x[index]    = -1.0;
      watch_from[index] = -1.0;
    end
  end

  function [8*14-1:0] output_name(input integer which);
    case (which)
      0: output_name = "cmp_credit    ";
      1: output_name = "cmp_error     ";
      2: output_name = "rld_valid     ";
      3: output_name = "rld_last      ";
      4: output_name = "refetch_valid ";
      5: output_name = "apb_pready    ";
      6: output_name = "apb_pslverr   ";
      7: output_name = "apb_irq       ";
      default: output_name = "tap_tdo       ";
    endcase
  endfunction

  task note_x(input integer which, input value);
    if (watched[which] && value !== 1'b0 && value !== 1'b1 && first_x[which] < 0.0) first_x[which] = $realtime;
  endtask

  always @(negedge clk) begin
    note_x(0, cmp_credit);
    note_x(1, ^cmp_error);
    note_x(2, rld_valid);
    note_x(3, rld_last);
    note_x(4, refetch_valid);
  end

  always @(negedge pclk) begin
    note_x(5, apb_pready);
    note_x(6, apb_pslverr);
    note_x(7, apb_irq);
  end

  // tap_tdo changes on the falling edge of tck
  always @(posedge tck) note_x(8, tap_tdo);

  task watch(input integer first, input integer last);
    for (index = first; index <= last; index = index + 1) begin
      watched[index]    = 1'b1;
      watch_from[index] = $realtime;
    end
  endtask

  // ============================================================
  // Resets, one at a time
  // ============================================================

  // Every flop starts unknown. Each reset is asserted alone with all
  // clocks running, and its outputs are watched from three cycles later.
  reg [31:0] idcode;
  integer    bit_index;
  integer    failures;

  initial begin
    #21.0;
    $display("INFO %0d of %0d control outputs unknown before any reset", $countbits({cmp_credit, cmp_error,
             rld_valid, rld_last, refetch_valid, apb_pready, apb_pslverr, apb_irq, tap_tdo}, 1'bx, 1'bz), OUTPUTS + 1);
    #0.3;
    rst_n = 0;
    repeat (3) @(posedge clk);
    watch(0, 4);
    repeat (17) @(posedge clk);
    #0.3;
    rst_n = 1;
    repeat (160) @(posedge clk);

    #2.1;
    presetn = 0;
    repeat (3) @(posedge pclk);
    watch(5, 7);
    repeat (5) @(posedge pclk);
    #1.7;
    presetn = 1;
    repeat (8) @(posedge pclk);

    @(negedge tck);
    tap_trst_n = 0;
    repeat (3) @(posedge tck);
    watch(8, 8);
    @(negedge tck);
    tap_trst_n = 1;

    // Run-Test/Idle, Select-DR, Capture-DR, Shift-DR, then IDCODE out
    tap_tms = 1;
    @(negedge tck) tap_tms = 0;
    @(negedge tck) tap_tms = 1;
    @(negedge tck) tap_tms = 0;
    @(negedge tck) tap_tms = 0;
    @(posedge tck);
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
      @(negedge tck) tap_tms = (bit_index == 31);
      @(posedge tck) idcode[bit_index] = tap_tdo;
    end
    @(negedge tck) tap_tms = 1;
    repeat (4) @(negedge tck);
    $display("INFO IDCODE shifted out as %h", idcode);

    failures = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (first_x[index] >= 0.0) begin
        $display("FAIL %0s unknown at %0.1f ns, watched from %0.1f ns", output_name(index), first_x[index], watch_from[index]);
        failures = failures + 1;
      end else begin
        $display("PASS %0s known from %0.1f ns to %0.1f ns", output_name(index), watch_from[index], $realtime);
      end
    end
    if (failures != 0) $fatal(1, "%0d item(s) failed", failures);
    $display("All items passed");
    $finish;
  end

endmodule
