// ==========================================================================
// ffu_bank_table_tb.sv : self-checking testbench of the banked segment table
// ==========================================================================

`timescale 1ns / 1ps

module ffu_bank_table_tb;

  // ========================================================================
  // Table shape and run length
  // ========================================================================

  localparam int ENTRIES    = 2048;
  localparam int BANKS      = 8;
  localparam int ROWS       = 256;
  localparam int WIDTH      = 39;
  localparam int MAX_ERRORS = 20;

  localparam int RANDOM_READS  = 3000;
  localparam int DIRECT_READS  = 63;
  localparam int PLANNED_READS = 3 * ENTRIES + DIRECT_READS + RANDOM_READS;

  localparam bit [WIDTH-1:0] ONES  = '1;
  localparam bit [WIDTH-1:0] ZEROS = '0;

  // ========================================================================
  // Clock and run options
  // ========================================================================

  real         period_ns = 1.176;
  int unsigned seed = 1;

  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ========================================================================
  // Table under test
  // ========================================================================

  logic              scan_en = 1'b0;
  logic              ce_in   = 1'b0;
  logic              we_in   = 1'b0;
  logic [10:0]       addr_in = '0;
  logic [WIDTH-1:0]  wd_in   = '0;
  wire  [WIDTH-1:0]  rd_out;

  ffu_sram_2048x39 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  // ========================================================================
  // Reference table and read pipeline
  // ========================================================================

  bit [WIDTH-1:0] reference [ENTRIES];
  bit             known     [ENTRIES];

  // slot 0 holds the read of this cycle, slot 1 the one due now
  bit             read_due     [2];
  bit             read_defined [2];
  bit [10:0]      read_addr    [2];
  bit [WIDTH-1:0] read_word    [2];

  bit               held_known = 1'b0;
  bit [10:0]        held_addr;
  logic [WIDTH-1:0] held_word;

  int issued_reads   = 0;
  int unjudged_reads = 0;
  int checked_reads  = 0;
  int held_cycles    = 0;
  int read_errors    = 0;
  int hold_errors    = 0;
  int errors         = 0;

  function automatic string entry_name(bit [10:0] addr);
    return $sformatf("entry %0d (bank %0d, row %0d)", addr, addr[10:8], addr[7:0]);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // ========================================================================
  // Monitor, at mid-cycle where inputs and rd_out are settled
  // ========================================================================

  always @(negedge clk) begin

    // Data of the read two cycles back, or else the word last shown. A
    // wrong read is counted once, and the hold is judged on what was shown.
    if (read_due[1]) begin
      held_known = read_defined[1];
      held_addr  = read_addr[1];
      held_word  = rd_out;
      if (held_known) begin
        checked_reads++;
        if (rd_out !== read_word[1]) begin
          read_errors++;
          fail($sformatf("read of %s gave %h, expected %h", entry_name(held_addr), rd_out, read_word[1]));
        end
      end
    end else if (held_known) begin
      held_cycles++;
      if (rd_out !== held_word) begin
        hold_errors++;
        fail($sformatf("rd_out changed from %h to %h without read data, after the read of %s",
                       held_word, rd_out, entry_name(held_addr)));
        held_word = rd_out;
      end
    end

    // Access of this cycle
    read_due[1]     = read_due[0];
    read_defined[1] = read_defined[0];
    read_addr[1]    = read_addr[0];
    read_word[1]    = read_word[0];

    read_due[0] = 1'b0;
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      read_due[0]     = 1'b1;
      read_defined[0] = known[addr_in];
      read_addr[0]    = addr_in;
      read_word[0]    = reference[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      reference[addr_in] = wd_in;
      known[addr_in]     = 1'b1;
    end
  end

  // ========================================================================
  // Stimulus, changed an eighth of a cycle after each edge
  // ========================================================================

  task automatic step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  // noise on every input that ce_in does not qualify
  task automatic idle();
    step();
    ce_in   = 1'b0;
    we_in   = 1'($urandom);
    addr_in = 11'($urandom);
    wd_in   = random_word();
  endtask

  task automatic write(bit [10:0] addr, bit [WIDTH-1:0] word);
    step();
    ce_in   = 1'b1;
    we_in   = 1'b1;
    addr_in = addr;
    wd_in   = word;
  endtask

  task automatic read(bit [10:0] addr);
    step();
    ce_in   = 1'b1;
    we_in   = 1'b0;
    addr_in = addr;
    wd_in   = random_word();
    if (known[addr]) issued_reads++;
    else             unjudged_reads++;
  endtask

  function automatic bit [10:0] entry(int bank, int row);
    return {3'(bank), 8'(row)};
  endfunction

  // The entry's own address sits in the low bits, so that every word of one
  // fill is distinct and an aliased read can be traced to its source.
  function automatic bit [WIDTH-1:0] fill_word(int fill, bit [10:0] addr);
    return {4'(fill), 24'($urandom), addr};
  endfunction

  function automatic bit [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom});
  endfunction

  // ========================================================================
  // Test sequence
  // ========================================================================

  int order [ENTRIES];
  int reads_left;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (known[a]) known[a] = 1'b0;
    read_due = '{default: 1'b0};

    repeat (4) idle();

    // Undefined entry, not judged
    read(11'd1000);
    idle();

    // First fill, bank by bank in row order
    foreach (order[a]) write(11'(a), fill_word(1, 11'(a)));

    // Every entry in address order, back to back
    foreach (order[a]) read(11'(a));
    idle();

    // Same row of every bank in turn, bank order changing by row
    for (int row = 0; row < ROWS; row++)
      for (int k = 0; k < BANKS; k++)
        read(entry(k ^ (row % BANKS), row));
    idle();

    // Second fill from the top down, read back in random order with gaps
    for (int a = ENTRIES - 1; a >= 0; a--) write(11'(a), fill_word(2, 11'(a)));
    foreach (order[a]) order[a] = a;
    order.shuffle();
    foreach (order[i]) begin
      read(11'(order[i]));
      if ($urandom_range(7) == 0) idle();
    end
    idle();

    // Ones and zeros in neighbouring entries
    write(11'd254,  ZEROS);
    write(11'd255,  ONES);
    write(11'd256,  ZEROS);
    write(11'd257,  ONES);
    write(11'd0,    ONES);
    write(11'd1,    ZEROS);
    write(11'd2046, ONES);
    write(11'd2047, ZEROS);
    write(entry(5, 127), ONES);
    write(entry(5, 128), ZEROS);
    write(entry(2, 0),   ZEROS);
    write(entry(3, 0),   ONES);
    idle();
    read(11'd255);
    read(11'd256);
    read(11'd255);
    read(11'd256);
    read(11'd2047);
    read(11'd0);
    read(11'd2047);
    read(11'd0);
    read(11'd254);
    read(11'd257);
    read(11'd1);
    read(11'd2046);
    read(entry(5, 127));
    read(entry(5, 128));
    read(entry(2, 0));
    read(entry(3, 0));
    read(entry(2, 255));
    read(entry(3, 0));
    idle();

    // Read right after a write of the same entry, in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      write(entry(bank, 255), random_word());
      read(entry(bank, 255));
      write(entry(bank, 0), random_word());
      read(entry(bank, 0));
      read(entry(bank, 255));
    end
    idle();

    // Write between two reads, with rd_out held across it
    for (int bank = 0; bank < BANKS; bank++) begin
      read(entry(bank, 17));
      write(entry(bank ^ 1, 17), random_word());
      read(entry(bank ^ 1, 17));
    end
    idle();

    // A write to the entry just read does not reach the read in flight
    read(11'd256);
    write(11'd256, random_word());
    idle();
    idle();
    read(11'd256);
    read(11'd255);
    write(11'd255, random_word());
    write(11'd256, random_word());
    read(11'd255);
    read(11'd256);
    idle();

    // Random traffic over the whole table
    reads_left = RANDOM_READS;
    while (reads_left > 0) begin
      case ($urandom_range(9))
        0, 1:    idle();
        2, 3, 4: write(11'($urandom), random_word());
        default: begin
          read(11'($urandom));
          reads_left--;
        end
      endcase
    end

    repeat (4) idle();
    @(negedge clk);

    if (errors != 0)
      $error("BANK TABLE FAIL: %0d of %0d reads wrong, rd_out moved in %0d of %0d held cycles",
             read_errors, checked_reads, hold_errors, held_cycles);
    else if (issued_reads != PLANNED_READS || checked_reads != PLANNED_READS)
      $error("BANK TABLE FAIL: %0d reads checked and %0d issued, %0d planned",
             checked_reads, issued_reads, PLANNED_READS);
    else
      $display("BANK TABLE PASS: %0d reads checked and %0d left unjudged, rd_out held in %0d cycles without read data",
               checked_reads, unjudged_reads, held_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 40_000);
    $error("BANK TABLE FAIL: watchdog at cycle %0d, %0d reads checked", cycle, checked_reads);
    $finish;
  end

endmodule
