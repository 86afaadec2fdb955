// ==============================================================
// ru_bank.v  Bank lane: queue, read, correct, merge, write
// ==============================================================

`default_nettype none

module ru_bank #(
  parameter BANK      = 0,
  parameter NUM_BANKS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         init_write,
  input  wire [5:0]   init_row,
  input  wire [2:0]   enq_valid,
  input  wire [23:0]  enq_line,
  input  wire [5:0]   enq_word,
  input  wire [191:0] enq_data,
  output wire [2:0]   queue_free,
  input  wire         scrub_load,
  input  wire [7:0]   scrub_line,
  input  wire [1:0]   scrub_place,
  output wire         scrub_empty,
  output wire         reload_write,
  output wire [1:0]   reload_place,
  output wire [255:0] reload_data,
  output wire [1:0]   reload_poison,
  output wire [1:0]   thread_busy,
  output wire [1:0]   ce_event,
  output wire [1:0]   ue_event,
  output wire [7:0]   event_line,
  output wire [17:0]  event_syndrome,
  input  wire         inj_armed,
  input  wire [7:0]   inj_line,
  input  wire [7:0]   inj_bit0,
  input  wire [7:0]   inj_bit1,
  input  wire         inj_double,
  output wire         inj_done,
  input  wire         bist_active_data,
  input  wire         bist_active_check,
  input  wire         bist_write,
  input  wire         bist_read,
  input  wire [5:0]   bist_addr,
  input  wire         bist_data,
  input  wire         bist_compare,
  input  wire         bist_expect,
  output wire         bist_fail_data,
  output wire         bist_fail_check
);

  // ============================================================
  // Line and row mapping
  // ============================================================

  localparam [7:0] BANK_COUNT = NUM_BANKS[7:0];
  localparam [7:0] BANK_INDEX = BANK[7:0];

  // Every line reaching this lane has line mod NUM_BANKS = BANK, so the
  // queue and pipeline carry the 6-bit row and rebuild the line on output.
  // The quotient stays below 64 because NUM_BANKS is at least 4.
  /* verilator lint_off UNUSEDSIGNAL */
  function [5:0] row_of;
    input [7:0] line;
    reg   [7:0] quotient;
    begin
      quotient = line / BANK_COUNT;
      row_of = quotient[5:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function [7:0] line_of;
    input [5:0] row;
    begin
      line_of = {2'b00, row} * BANK_COUNT + BANK_INDEX;
    end
  endfunction

  function thread_of;
    input [5:0] row;
    begin
      thread_of = (line_of(row) > 8'd127);
    end
  endfunction

  // ============================================================
  // Port phase
  // ============================================================

  reg read_phase;

  always @(posedge clk) begin
    if (!rst_n)
      read_phase <= 1'b1;
    else
      read_phase <= ~read_phase;
  end

  // ============================================================
  // Queue state
  // ============================================================

  reg  [1:0]    head;
  reg  [1:0]    tail;
  reg  [2:0]    free_count;

  wire [3:0]    entry_valid;
  wire [3:0]    entry_thread;
  wire [23:0]   entry_row;
  wire [15:0]   entry_mask;
  wire [1023:0] entry_data;

  // ============================================================
  // Write register
  // ============================================================

  reg         wr_valid;
  reg         wr_init;
  reg [5:0]   wr_row;
  reg [255:0] wr_data;
  reg [1:0]   wr_poison;

  // ============================================================
  // Scrub slot
  // ============================================================

  reg       scrub_valid;
  reg [5:0] scrub_row;
  reg [1:0] scrub_slot_place;

  // ============================================================
  // Issue (C0 RD)
  // ============================================================

  wire       queue_empty = (free_count == 3'd4);
  wire       issue_scrub = read_phase & ~wr_init & scrub_valid;
  wire       issue_queue = read_phase & ~wr_init & ~scrub_valid & ~queue_empty;
  wire       issue       = issue_scrub | issue_queue;
  wire [5:0] head_row    = entry_row[6*head +: 6];
  wire [5:0] issue_row   = issue_scrub ? scrub_row : head_row;

  always @(posedge clk) begin
    if (!rst_n)
      scrub_valid <= 1'b0;
    else
      scrub_valid <= scrub_load | (scrub_valid & ~issue_scrub);
  end

  always @(posedge clk) begin
    if (scrub_load) begin
      scrub_row        <= row_of(scrub_line);
      scrub_slot_place <= scrub_place;
    end
  end

  // ============================================================
  // Slot matching
  // ============================================================

  // A slot merges into the queued entry of its line, including the entry
  // issued in this cycle. The issued entry's data and mask are picked up
  // one cycle later in SYN, so that merge still reaches this update. Its
  // place in the ring is the last to be reallocated, so with allocations
  // held to queue_free it is written again at the end of SYN at the
  // earliest, when SYN has already taken it.

  // Slot rows
  wire [5:0] slot_row_0 = row_of(enq_line[7:0]);
  wire [5:0] slot_row_1 = row_of(enq_line[15:8]);
  wire [5:0] slot_row_2 = row_of(enq_line[23:16]);

  wire [3:0] hit_0;
  wire [3:0] hit_1;
  wire [3:0] hit_2;

  // Two slots for one new line in one cycle share the entry that the
  // first of them allocates.
  wire same_1_0 = enq_valid[1] & enq_valid[0] & (slot_row_1 == slot_row_0);
  wire same_2_0 = enq_valid[2] & enq_valid[0] & (slot_row_2 == slot_row_0);
  wire same_2_1 = enq_valid[2] & enq_valid[1] & (slot_row_2 == slot_row_1);

  wire new_line_0 = enq_valid[0] & ~(|hit_0);
  wire new_line_1 = enq_valid[1] & ~(|hit_1) & ~same_1_0;
  wire new_line_2 = enq_valid[2] & ~(|hit_2) & ~same_2_0 & ~same_2_1;

  wire [1:0] new_line_count = {1'b0, new_line_0} + {1'b0, new_line_1} + {1'b0, new_line_2};

  // Allocation order
  wire [1:0] alloc_index_0 = tail;
  wire [1:0] alloc_index_1 = tail + {1'b0, new_line_0};
  wire [1:0] alloc_index_2 = tail + {1'b0, new_line_0} + {1'b0, new_line_1};

  wire [3:0] alloc_0 = {4{new_line_0}} & (4'b0001 << alloc_index_0);
  wire [3:0] alloc_1 = {4{new_line_1}} & (4'b0001 << alloc_index_1);
  wire [3:0] alloc_2 = {4{new_line_2}} & (4'b0001 << alloc_index_2);

  // Entry written by each slot
  wire [3:0] target_0 = hit_0 | alloc_0;
  wire [3:0] target_1 = same_1_0 ? target_0 : (hit_1 | alloc_1);
  wire [3:0] target_2 = same_2_0 ? target_0 : (same_2_1 ? target_1 : (hit_2 | alloc_2));

  // Slot words
  wire [3:0] slot_words_0 = 4'b0001 << enq_word[1:0];
  wire [3:0] slot_words_1 = 4'b0001 << enq_word[3:2];
  wire [3:0] slot_words_2 = 4'b0001 << enq_word[5:4];

  // ============================================================
  // Queue entries
  // ============================================================

  genvar entry;
  genvar word;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      reg         valid;
      reg [5:0]   row;
      reg [3:0]   mask;
      reg [255:0] data;

      wire       allocated = alloc_0[entry] | alloc_1[entry] | alloc_2[entry];
      wire       issued    = issue_queue & (head == entry);
      wire [3:0] write_0   = {4{target_0[entry]}} & slot_words_0;
      wire [3:0] write_1   = {4{target_1[entry]}} & slot_words_1;
      wire [3:0] write_2   = {4{target_2[entry]}} & slot_words_2;

      assign hit_0[entry] = enq_valid[0] & valid & (row == slot_row_0);
      assign hit_1[entry] = enq_valid[1] & valid & (row == slot_row_1);
      assign hit_2[entry] = enq_valid[2] & valid & (row == slot_row_2);

      always @(posedge clk) begin
        if (!rst_n)
          valid <= 1'b0;
        else
          valid <= (valid & ~issued) | allocated;
      end

      // Row of a new entry
      always @(posedge clk) begin
        if (alloc_0[entry])
          row <= slot_row_0;
        else if (alloc_1[entry])
          row <= slot_row_1;
        else if (alloc_2[entry])
          row <= slot_row_2;
      end

      // The mask is kept after issue because SYN reads it a cycle later
      always @(posedge clk) begin
        if (allocated)
          mask <= write_0 | write_1 | write_2;
        else
          mask <= mask | write_0 | write_1 | write_2;
      end

      // Later slot wins on one word
      for (word = 0; word < 4; word = word + 1) begin : g_word
        wire take_2 = write_2[word];
        wire take_1 = write_1[word] & ~write_2[word];
        wire take_0 = write_0[word] & ~write_1[word] & ~write_2[word];
        wire load   = write_0[word] | write_1[word] | write_2[word];

        always @(posedge clk) begin
          if (load)
            data[64*word +: 64] <= ({64{take_2}} & enq_data[191:128])
                                 | ({64{take_1}} & enq_data[127:64])
                                 | ({64{take_0}} & enq_data[63:0]);
        end
      end

      assign entry_valid[entry]          = valid;
      assign entry_thread[entry]         = thread_of(row);
      assign entry_row[6*entry +: 6]     = row;
      assign entry_mask[4*entry +: 4]    = mask;
      assign entry_data[256*entry +: 256] = data;
    end
  endgenerate

  // Ring pointers and free count
  always @(posedge clk) begin
    if (!rst_n) begin
      head       <= 2'd0;
      tail       <= 2'd0;
      free_count <= 3'd4;
    end else begin
      head       <= head + {1'b0, issue_queue};
      tail       <= tail + new_line_count;
      free_count <= free_count - {1'b0, new_line_count} + {2'b00, issue_queue};
    end
  end

  // ============================================================
  // Macro wrappers
  // ============================================================

  wire         data_ce;
  wire         data_we;
  wire [5:0]   data_addr;
  wire [255:0] data_wdata;
  wire [255:0] data_rdata;
  wire [20:0]  check_wdata;
  // Bit 20 of the check word is written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0]  check_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Data and check macros
  ru_sram_data u_sram_data (
    .clk          (clk),
    .ce           (data_ce),
    .we           (data_we),
    .addr         (data_addr),
    .wdata        (data_wdata),
    .rdata        (data_rdata),
    .bist_active  (bist_active_data),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail_data)
  );

  ru_sram_check u_sram_check (
    .clk          (clk),
    .ce           (data_ce),
    .we           (data_we),
    .addr         (data_addr),
    .wdata        (check_wdata),
    .rdata        (check_rdata),
    .bist_active  (bist_active_check),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail_check)
  );

  // ============================================================
  // RD to SYN registers
  // ============================================================

  reg       syn_valid;
  reg       syn_scrub;
  reg [5:0] syn_row;
  reg [3:0] syn_pick;
  reg [1:0] syn_place;

  always @(posedge clk) begin
    if (!rst_n)
      syn_valid <= 1'b0;
    else
      syn_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      syn_scrub <= issue_scrub;
      syn_row   <= issue_row;
      syn_pick  <= {4{issue_queue}} & (4'b0001 << head);
      syn_place <= scrub_slot_place;
    end
  end

  // ============================================================
  // SYN (C1): syndromes, early merge, forward compare
  // ============================================================

  wire [15:0]  syn_take;
  wire [3:0]   syn_mask;
  wire [255:0] syn_merged;
  wire [8:0]   syn_syndrome_low;
  wire [8:0]   syn_syndrome_high;

  // New words replace the read words here. The syndrome still covers the
  // read, and a flip that lands in a replaced word is dropped in CME.
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_take
      assign syn_take[4*entry +: 4] = {4{syn_pick[entry]}} & entry_mask[4*entry +: 4];
    end

    for (word = 0; word < 4; word = word + 1) begin : g_merge
      assign syn_mask[word] = syn_take[word] | syn_take[4+word] | syn_take[8+word] | syn_take[12+word];

      assign syn_merged[64*word +: 64] = ({64{syn_take[word]}}    & entry_data[64*word +: 64])
                                       | ({64{syn_take[4+word]}}  & entry_data[256+64*word +: 64])
                                       | ({64{syn_take[8+word]}}  & entry_data[512+64*word +: 64])
                                       | ({64{syn_take[12+word]}} & entry_data[768+64*word +: 64])
                                       | ({64{~syn_mask[word]}}   & data_rdata[64*word +: 64]);
    end
  endgenerate

  // Syndromes of the read
  ru_secded_syn u_syn_low (
    .data     ({check_rdata[18], data_rdata[127:0]}),
    .check    (check_rdata[8:0]),
    .syndrome (syn_syndrome_low)
  );

  ru_secded_syn u_syn_high (
    .data     ({check_rdata[19], data_rdata[255:128]}),
    .check    (check_rdata[17:9]),
    .syndrome (syn_syndrome_high)
  );

  // The previous update of this bank read one cycle before it wrote, so
  // an update of the same line right behind it reads stale data. The
  // line compare is made here, one cycle ahead of CME, against the write
  // register, and CME then takes the write register in place of the read.
  // A scrub loaded right behind an update of its line is handled the same
  // way, so its reload carries that update.
  wire syn_forward = wr_valid & (syn_row == wr_row);

  // ============================================================
  // SYN to CME registers
  // ============================================================

  reg         cme_valid;
  reg         cme_scrub;
  reg [5:0]   cme_row;
  reg [1:0]   cme_place;
  reg [255:0] cme_data;
  reg [1:0]   cme_poison;
  reg [17:0]  cme_syndrome;
  reg [1:0]   cme_both_written;
  reg         cme_forward;
  reg [1:0]   cme_forward_poison;

  // Word selects for CME, one copy per 32-bit slice. Each drives 32 bits
  // of the merge so that no select net carries the whole line. The copies
  // are logically equal in pairs, so their process carries keep to stop
  // synthesis from merging them.
  reg [7:0] cme_use_new;
  reg [7:0] cme_use_forward;
  reg [7:0] cme_use_read;

  always @(posedge clk) begin
    if (!rst_n)
      cme_valid <= 1'b0;
    else
      cme_valid <= syn_valid;
  end

  // Loaded every cycle and qualified by cme_valid, to save a hold
  // multiplexer on each of the wide registers
  always @(posedge clk) begin
    cme_scrub          <= syn_scrub;
    cme_row            <= syn_row;
    cme_place          <= syn_place;
    cme_data           <= syn_merged;
    cme_poison         <= check_rdata[19:18];
    cme_syndrome       <= {syn_syndrome_high, syn_syndrome_low};
    cme_both_written   <= {syn_mask[3] & syn_mask[2], syn_mask[1] & syn_mask[0]};
    cme_forward        <= syn_forward;
    cme_forward_poison <= {2{syn_forward}};
  end

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_select
      (* keep = 1 *)
      always @(posedge clk) begin
        cme_use_new[slice]     <= syn_mask[slice / 2];
        cme_use_forward[slice] <= ~syn_mask[slice / 2] & syn_forward;
        cme_use_read[slice]    <= ~syn_mask[slice / 2] & ~syn_forward;
      end
    end
  endgenerate

  // ============================================================
  // CME (C2): correct, merge, forward, encode
  // ============================================================

  wire [128:0] corrected_low;
  wire [128:0] corrected_high;
  wire         single_low;
  wire         single_high;
  wire         double_low;
  wire         double_high;

  // Correction
  ru_secded_dec u_dec_low (
    .data         ({cme_poison[0], cme_data[127:0]}),
    .syndrome     (cme_syndrome[8:0]),
    .corrected    (corrected_low),
    .single_error (single_low),
    .double_error (double_low)
  );

  ru_secded_dec u_dec_high (
    .data         ({cme_poison[1], cme_data[255:128]}),
    .syndrome     (cme_syndrome[17:9]),
    .corrected    (corrected_high),
    .single_error (single_high),
    .double_error (double_high)
  );

  // Merge and forward select
  wire [255:0] corrected_data = {corrected_high[127:0], corrected_low[127:0]};
  wire [255:0] line_next;

  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_line
      assign line_next[32*slice +: 32] = ({32{cme_use_new[slice]}}     & cme_data[32*slice +: 32])
                                       | ({32{cme_use_forward[slice]}} & wr_data[32*slice +: 32])
                                       | ({32{cme_use_read[slice]}}    & corrected_data[32*slice +: 32]);
    end
  endgenerate

  // Poison of a half is set by an uncorrectable read, kept from the read
  // or the forwarded line, and cleared when this update writes both words
  wire [1:0] read_poison = {corrected_high[128] | double_high, corrected_low[128] | double_low};
  wire [1:0] base_poison = (cme_forward_poison & wr_poison) | (~cme_forward_poison & read_poison);
  wire [1:0] poison_next = ~cme_both_written & base_poison;

  // Check bits of the new line
  wire [8:0] check_low;
  wire [8:0] check_high;

  ru_secded_enc u_enc_low (
    .data  ({poison_next[0], line_next[127:0]}),
    .check (check_low)
  );

  ru_secded_enc u_enc_high (
    .data  ({poison_next[1], line_next[255:128]}),
    .check (check_high)
  );

  // ============================================================
  // CME to WR registers
  // ============================================================

  reg        wr_scrub;
  reg [1:0]  wr_place;
  reg [17:0] wr_check;
  reg [17:0] wr_syndrome;
  reg [1:0]  wr_corrected;
  reg [1:0]  wr_uncorrectable;
  reg        wr_inject;
  reg [7:0]  wr_inject_bit0;
  reg [7:0]  wr_inject_bit1;
  reg        wr_inject_double;

  // Errors of a forwarded update come from a stale read and are dropped
  wire count_errors = cme_valid & ~cme_forward;
  wire inject_here  = cme_valid & inj_armed & (inj_line == line_of(cme_row));

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid         <= 1'b0;
      wr_init          <= 1'b0;
      wr_scrub         <= 1'b0;
      wr_corrected     <= 2'b00;
      wr_uncorrectable <= 2'b00;
      wr_inject        <= 1'b0;
    end else begin
      wr_valid         <= cme_valid;
      wr_init          <= init_write;
      wr_scrub         <= cme_valid & cme_scrub;
      wr_corrected     <= {2{count_errors}} & {single_high, single_low};
      wr_uncorrectable <= {2{count_errors}} & {double_high, double_low};
      wr_inject        <= inject_here;
    end
  end

  // The write register holds until the next CME, because the update
  // behind it may still forward from it. An initialization row passes
  // through it as an all-zero line, which has all-zero check bits.
  // The zeros are an AND under the load, not a reset, so that the line
  // keeps its clock gate.
  wire wr_load = init_write | cme_valid;
  wire wr_take = cme_valid & ~init_write;

  always @(posedge clk) begin
    if (wr_load) begin
      wr_row           <= init_write ? init_row : cme_row;
      wr_data          <= {256{~init_write}} & line_next;
      wr_poison        <= {2{~init_write}} & poison_next;
      wr_check         <= {18{~init_write}} & {check_high, check_low};
    end
  end

  always @(posedge clk) begin
    if (wr_take) begin
      wr_place         <= cme_place;
      wr_syndrome      <= cme_syndrome;
      wr_inject_bit0   <= inj_bit0;
      wr_inject_bit1   <= inj_bit1;
      wr_inject_double <= inj_double;
    end
  end

  // ============================================================
  // WR (C3): injection and macro pins
  // ============================================================

  // Injected bits are flipped after encoding and only on the way to the
  // macro, so the forward and the reload see the line as computed.
  // Bit position predecode
  wire [15:0]  first_upper;
  wire [15:0]  first_lower;
  wire [15:0]  second_upper;
  wire [15:0]  second_lower;
  wire [255:0] inject_flip;

  genvar code;
  generate
    for (code = 0; code < 16; code = code + 1) begin : g_inject_code
      localparam [3:0] CODE = code;
      assign first_upper[code]  = wr_inject & (wr_inject_bit0[7:4] == CODE);
      assign first_lower[code]  = (wr_inject_bit0[3:0] == CODE);
      assign second_upper[code] = wr_inject & wr_inject_double & (wr_inject_bit1[7:4] == CODE);
      assign second_lower[code] = (wr_inject_bit1[3:0] == CODE);
    end
  endgenerate

  // Flip vector
  genvar position;
  generate
    for (position = 0; position < 256; position = position + 1) begin : g_inject
      assign inject_flip[position] = (first_upper[position / 16] & first_lower[position % 16])
                                   | (second_upper[position / 16] & second_lower[position % 16]);
    end
  endgenerate

  // Initialization rows are written whatever the phase. The recovery
  // sequencer runs them only while the lane is idle.
  wire write_back = wr_valid | wr_init;

  assign data_ce     = write_back | issue;
  assign data_we     = write_back;
  assign data_addr   = write_back ? wr_row : issue_row;
  assign data_wdata  = wr_data ^ inject_flip;
  assign check_wdata = {1'b0, wr_poison, wr_check};

  // ============================================================
  // Outputs
  // ============================================================

  // Drain status per thread
  wire busy_high = (|(entry_valid & entry_thread))
                 | (syn_valid & ~syn_scrub & thread_of(syn_row))
                 | (cme_valid & ~cme_scrub & thread_of(cme_row))
                 | (wr_valid & ~wr_scrub & thread_of(wr_row));

  wire busy_low  = (|(entry_valid & ~entry_thread))
                 | (syn_valid & ~syn_scrub & ~thread_of(syn_row))
                 | (cme_valid & ~cme_scrub & ~thread_of(cme_row))
                 | (wr_valid & ~wr_scrub & ~thread_of(wr_row));

  assign queue_free     = free_count;
  assign scrub_empty    = ~scrub_valid | issue_scrub;
  assign reload_write   = wr_scrub;
  assign reload_place   = wr_place;
  assign reload_data    = wr_data;
  assign reload_poison  = wr_poison;
  assign thread_busy    = {busy_high, busy_low};
  assign ce_event       = wr_corrected;
  assign ue_event       = wr_uncorrectable;
  assign event_line     = line_of(wr_row);
  assign event_syndrome = wr_syndrome;
  assign inj_done       = wr_inject;

endmodule

`default_nettype wire
