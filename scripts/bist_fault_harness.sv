// ==============================================================
// bist_fault_harness.sv  BIST with a stuck bit in each macro
// ==============================================================
`timescale 1ns/1ps

module bist_fault_harness;

  // ============================================================
  // Ports
  // ============================================================

  logic         clk         = 0;
  logic         rst_n       = 0;
  logic         pclk        = 0;
  logic         presetn     = 0;
  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic [11:0]  apb_paddr   = 0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         tck         = 0;
  logic         tap_trst_n  = 0;
  logic         tap_tms     = 1;
  logic         tap_tdi     = 0;
  wire          tap_tdo;

  didgeridoo_ru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmp_valid      (1'b0),
    .cmp_data       (230'd0),
    .cmp_credit     (),
    .cmp_error      (),
    .err_valid      (2'b00),
    .rld_valid      (),
    .rld_ready      (1'b0),
    .rld_data       (),
    .rld_line       (),
    .rld_poison     (),
    .rld_last       (),
    .refetch_valid  (),
    .refetch_thread (),
    .refetch_fail   (),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (),
    .tck            (tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  // ============================================================
  // Clocks
  // ============================================================

  // Core clock at speed, pclk at 100 MHz and tck at 50 MHz, with the
  // same phase offsets as the testbench
  initial forever #0.588 clk = ~clk;

  initial begin
    #0.31;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1.13;
    forever #10.0 tck = ~tck;
  end

  // ============================================================
  // Macros in interface numbering
  // ============================================================

  localparam int MACROS = 12;

  string instances [MACROS] = '{
    "u_stage.u_sram_stage_0.u_macro",        "u_stage.u_sram_stage_1.u_macro",
    "u_stage.u_sram_stage_2.u_macro",        "u_stage.u_sram_stage_3.u_macro",
    "g_bank[0].u_bank.u_sram_data.u_macro",  "g_bank[1].u_bank.u_sram_data.u_macro",
    "g_bank[2].u_bank.u_sram_data.u_macro",  "g_bank[3].u_bank.u_sram_data.u_macro",
    "g_bank[0].u_bank.u_sram_check.u_macro", "g_bank[1].u_bank.u_sram_check.u_macro",
    "g_bank[2].u_bank.u_sram_check.u_macro", "g_bank[3].u_bank.u_sram_check.u_macro"
  };
  int widths [MACROS] = '{64, 64, 64, 64, 256, 256, 256, 256, 21, 21, 21, 21};

  // ============================================================
  // TAP
  // ============================================================

  localparam bit [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0011;

  // TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    @(negedge tck);
    tap_trst_n = 0;
    #45.0;
    tap_trst_n = 1;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Scans start and end in Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int width, input bit [31:0] value,
                          output bit [31:0] captured);
    bit unused;
    captured = 0;
    tap_step(1, 0, unused);
    if (instruction) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int index = 0; index < width; index++) tap_step(index == width - 1, value[index], captured[index]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(input bit [3:0] code);
    bit [31:0] captured;
    tap_scan(1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) $display("BIST_ERROR instruction register captured %b, expected 0001", captured[3:0]);
  endtask

  // ============================================================
  // APB read of BIST_RESULT
  // ============================================================

  localparam bit [11:0] BIST_RESULT = 12'h010;

  // Inputs change 1 ns after the edge, as in the testbench, since the APB
  // flops sit behind the clock multiplexer
  task automatic apb_read(input bit [11:0] address, output bit [31:0] value);
    int waits;
    @(posedge pclk);
    #1.0;
    apb_psel    = 1;
    apb_penable = 0;
    apb_paddr   = address;
    @(posedge pclk);
    #1.0;
    apb_penable = 1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (!apb_pready && waits < 40);
    value = apb_prdata;
    if (!apb_pready || apb_pslverr)
      $display("BIST_ERROR APB read of 0x%03h: pready %b pslverr %b after %0d cycles", address, apb_pready, apb_pslverr, waits);
    @(posedge pclk);
    #1.0;
    apb_psel    = 0;
    apb_penable = 0;
  endtask

  // ============================================================
  // One BIST run
  // ============================================================

  int runs = 0;

  // The procedure of the Didgeridoo-RU integration notes, section 7. A TAP
  // reset before each start clears the last results, so a refused start
  // reads as not done rather than as the previous run's flags.
  task automatic bist_run(input string macro, input int bit_index, input bit value);
    bit [31:0] captured;
    bit [31:0] status;
    bit [31:0] result;
    int        polls;

    ru_macro_fault_pkg::stuck_macro = macro;
    ru_macro_fault_pkg::stuck_bit   = bit_index;
    ru_macro_fault_pkg::stuck_value = value;

    tap_reset();
    tap_ir(IR_BIST_CTRL);
    tap_scan(0, 13, {19'd0, 12'hFFF, 1'b1}, captured);
    repeat (1000) @(posedge clk);

    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_scan(0, 13, 0, status);
      polls++;
    end while (!status[0] && polls < 8);
    apb_read(BIST_RESULT, result);

    runs++;
    $display("BIST_RUN %0.1f ns planted %s bit %0d stuck-at %0d status done %b fails %b result done %b fails %b polls %0d",
             $realtime, macro == "" ? "none" : macro, bit_index, value,
             status[0], status[12:1], result[0], result[12:1], polls);
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  // The core reset stays low throughout, so every start is accepted.
  // Each macro gets a stuck-at 1 near its top bit and a stuck-at 0 spread
  // across the word.
  initial begin
    repeat (4) @(posedge pclk);
    #1.0;
    presetn = 1;
    bist_run("", 0, 0);
    for (int macro = 0; macro < MACROS; macro++) begin
      bist_run(instances[macro], widths[macro] - 1 - macro % 4, 1);
      bist_run(instances[macro], (13 * macro + 5) % widths[macro], 0);
    end
    bist_run("", 0, 0);
    $display("BIST_END %0d runs", runs);
    $finish;
  end

  initial begin
    #200000.0;
    $display("BIST_ERROR watchdog: %0d runs after %0.0f ns", runs, $realtime);
    $finish;
  end

endmodule
