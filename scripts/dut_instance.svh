// ==============================================================
// dut_instance.svh  Design outputs and instance for gate-level benches
// ==============================================================
// The including bench declares the inputs, each with its own start value.

  wire          cmp_credit;
  wire  [1:0]   cmp_error;
  wire          rld_valid;
  wire  [255:0] rld_data;
  wire  [7:0]   rld_line;
  wire  [1:0]   rld_poison;
  wire          rld_last;
  wire          refetch_valid;
  wire          refetch_thread;
  wire          refetch_fail;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  wire          tap_tdo;
  wire  [15:0]  scan_out;

  didgeridoo_ru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .cmp_credit     (cmp_credit),
    .cmp_error      (cmp_error),
    .err_valid      (err_valid),
    .rld_valid      (rld_valid),
    .rld_ready      (rld_ready),
    .rld_data       (rld_data),
    .rld_line       (rld_line),
    .rld_poison     (rld_poison),
    .rld_last       (rld_last),
    .refetch_valid  (refetch_valid),
    .refetch_thread (refetch_thread),
    .refetch_fail   (refetch_fail),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .tck            (tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
