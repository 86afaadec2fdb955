// ==============================================================
// stil_shift_tb.sv  Plays STIL events on the netlist
// ==============================================================
`timescale 1ns/1ps

module stil_shift_tb;

  // ============================================================
  // Ports
  // ============================================================

  // The resets start high, so that the first vector's low level reaches
  // the flop models as a falling edge. Models of asynchronous resets act
  // on the edge and would miss a level held from time zero.
  logic         clk            = 0;
  logic         rst_n          = 1;
  logic         cmp_valid      = 0;
  logic [229:0] cmp_data       = '0;
  logic [1:0]   err_valid      = '0;
  logic         rld_ready      = 0;
  logic         pclk           = 0;
  logic         presetn        = 1;
  logic         apb_psel       = 0;
  logic         apb_penable    = 0;
  logic         apb_pwrite     = 0;
  logic [11:0]  apb_paddr      = '0;
  logic [31:0]  apb_pwdata     = '0;
  logic         tck            = 0;
  logic         tap_trst_n     = 1;
  logic         tap_tms        = 0;
  logic         tap_tdi        = 0;
  logic         test_mode      = 0;
  logic         scan_en        = 0;
  logic [15:0]  scan_in        = '0;

  `include "dut_instance.svh"

  // ============================================================
  // Port access by name
  // ============================================================
  bit unknown_port = 0;

  task automatic drive(input string port, input int bit_index, input logic value);
    case (port)
      "clk":         clk = value;
      "rst_n":       rst_n = value;
      "cmp_valid":   cmp_valid = value;
      "cmp_data":    cmp_data[bit_index] = value;
      "err_valid":   err_valid[bit_index] = value;
      "rld_ready":   rld_ready = value;
      "pclk":        pclk = value;
      "presetn":     presetn = value;
      "apb_psel":    apb_psel = value;
      "apb_penable": apb_penable = value;
      "apb_pwrite":  apb_pwrite = value;
      "apb_paddr":   apb_paddr[bit_index] = value;
      "apb_pwdata":  apb_pwdata[bit_index] = value;
      "tck":         tck = value;
      "tap_trst_n":  tap_trst_n = value;
      "tap_tms":     tap_tms = value;
      "tap_tdi":     tap_tdi = value;
      "test_mode":   test_mode = value;
      "scan_en":     scan_en = value;
      "scan_in":     scan_in[bit_index] = value;
      default:       unknown_port = 1;
    endcase
  endtask

  function automatic logic sample(input string port, input int bit_index);
    case (port)
      "cmp_credit":     return cmp_credit;
      "cmp_error":      return cmp_error[bit_index];
      "rld_valid":      return rld_valid;
      "rld_data":       return rld_data[bit_index];
      "rld_line":       return rld_line[bit_index];
      "rld_poison":     return rld_poison[bit_index];
      "rld_last":       return rld_last;
      "refetch_valid":  return refetch_valid;
      "refetch_thread": return refetch_thread;
      "refetch_fail":   return refetch_fail;
      "apb_prdata":     return apb_prdata[bit_index];
      "apb_pready":     return apb_pready;
      "apb_pslverr":    return apb_pslverr;
      "apb_irq":        return apb_irq;
      "tap_tdo":        return tap_tdo;
      "scan_out":       return scan_out[bit_index];
      default: begin
        unknown_port = 1;
        return 1'bx;
      end
    endcase
  endfunction

  // ============================================================
  // Event player
  // ============================================================

  // Each line is "TIME D PORT BIT VALUE", "TIME S PORT BIT EXPECT CYCLE"
  // or "TIME E", with TIME in ps from the start of the first vector, which
  // begins 1 ns into the run.
  initial begin
    string  vector_name;
    string  trace_name;
    string  line;
    string  kind;
    string  port;
    string  expect_char;
    int     vectors;
    int     trace;
    int     bit_index;
    int     value;
    int     cycle;
    int     count;
    longint time_ps;
    longint now_ps;

    vector_name = "vectors.txt";
    trace_name  = "trace.txt";
    void'($value$plusargs("vectors=%s", vector_name));
    void'($value$plusargs("trace=%s", trace_name));
    vectors = $fopen(vector_name, "r");
    trace   = $fopen(trace_name, "w");
    if (vectors == 0 || trace == 0) $fatal(1, "STIL FAIL: cannot open %s or %s", vector_name, trace_name);

    // $sscanf gives -1 when a line has fewer fields than its format
    #1;
    now_ps = 0;
    count  = 0;
    while ($fgets(line, vectors) > 0) begin
      count++;
      if ($sscanf(line, "%d %s", time_ps, kind) != 2 || time_ps < now_ps)
        $fatal(1, "STIL FAIL: unreadable event line %0d: %s", count, line);
      if (time_ps > now_ps) begin
        #(real'(time_ps - now_ps) / 1000.0);
        now_ps = time_ps;
      end
      if (kind == "E") begin
        $fclose(trace);
        $display("STIL DONE: %0d events, %0.1f ns", count, $realtime);
        $finish;
        break;
      end else if (kind == "D" && $sscanf(line, "%d %s %s %d %d", time_ps, kind, port, bit_index, value) == 5) begin
        drive(port, bit_index, value[0]);
      end else if (kind == "S" && $sscanf(line, "%d %s %s %d %s %d", time_ps, kind, port, bit_index, expect_char, cycle) == 6) begin
        $fdisplay(trace, "%0d %s %0d %s %b", cycle, port, bit_index, expect_char, sample(port, bit_index));
      end else begin
        $fatal(1, "STIL FAIL: unreadable event line %0d: %s", count, line);
      end
      if (unknown_port) $fatal(1, "STIL FAIL: no port %s in the testbench", port);
    end
    if (kind != "E") $fatal(1, "STIL FAIL: %s ends without its end event", vector_name);
  end

endmodule
