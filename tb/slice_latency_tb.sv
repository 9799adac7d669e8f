// ==========================================================================
// slice_latency_tb.sv : latency and datapath bench at the ffu_slice pins
// ==========================================================================

`timescale 1ns / 1ps

module slice_latency_tb;
  import ffu_model_pkg::*;
  import ffu_tb_pkg::*;

  localparam int BEAT_LATENCY  = 10;
  localparam int BEAT_LIMIT    = 13;
  localparam int DRAIN_LATENCY = 6;
  localparam int READ_LATENCY  = 3;
  localparam int HORIZON       = 64;

  real    period_ns = 1.176;
  logic   clk = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  bit     checking = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ========================================================================
  // Slice under test
  // ========================================================================

  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        beat_valid = 1'b0;
  logic [1:0]  beat_num = '0;
  logic        beat_bwd = 1'b0;
  logic [5:0]  pos_index = '0;
  logic [5:0]  time_index = '0;
  logic [5:0]  action_index = '0;
  logic [31:0] in_data = '0;
  logic        tcmd_valid = 1'b0;
  logic [1:0]  tcmd_op = '0;
  logic [1:0]  tcmd_table = '0;
  logic [7:0]  tcmd_addr = '0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [2:0]  reg_index = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_rvalid;
  wire  [31:0] reg_rdata;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         drain_valid;
  wire  [63:0] drain_data;

  ffu_slice dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .beat_valid   (beat_valid),
    .beat_num     (beat_num),
    .beat_bwd     (beat_bwd),
    .pos_index    (pos_index),
    .time_index   (time_index),
    .action_index (action_index),
    .in_data      (in_data),
    .tcmd_valid   (tcmd_valid),
    .tcmd_op      (tcmd_op),
    .tcmd_table   (tcmd_table),
    .tcmd_addr    (tcmd_addr),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data)
  );

  function automatic void fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // ========================================================================
  // Slice model
  // ========================================================================

  bit [31:0] tables [3][256];
  bit [31:0] acc    [3][256][2];
  bit [31:0] gains  [8];
  tb_random  rng = new(64'h511C_E000);
  bit [5:0]  rows_used [3] = '{6'd1, 6'd2, 6'd7};

  function automatic bit [31:0] fused_word(bit [5:0] pos, bit [5:0] tim, bit [5:0] act,
                                           bit [1:0] beat, bit [31:0] data);
    bit [31:0] word;
    bit [7:0]  pa;
    bit [7:0]  ta;
    bit [7:0]  aa;

    pa = {pos, beat};
    ta = {tim, beat};
    aa = {act, beat};
    for (int lane = 0; lane < 2; lane++)
      word[16*lane +: 16] = fused_value(tables[0][pa][16*lane +: 16], tables[1][ta][16*lane +: 16],
                                        tables[2][aa][16*lane +: 16], data[16*lane +: 16],
                                        gains[2*beat + lane]);
    return word;
  endfunction

  function automatic void accumulate(bit [5:0] pos, bit [5:0] tim, bit [5:0] act, bit [1:0] beat,
                                     bit [31:0] data);
    bit [31:0] scaled;
    bit [7:0]  addr [3];

    addr = '{{pos, beat}, {tim, beat}, {act, beat}};
    for (int lane = 0; lane < 2; lane++) begin
      scaled = f32_mul(bf16_widen(data[16*lane +: 16]), gains[2*beat + lane]);
      for (int t = 0; t < 3; t++) acc[t][addr[t]][lane] = f32_add(acc[t][addr[t]][lane], scaled);
    end
  endfunction

  // ========================================================================
  // Expected outputs by the cycle in which they must be at the pins
  // ========================================================================

  bit [32:0] want_out   [HORIZON];
  bit [64:0] want_drain [HORIZON];
  bit [32:0] want_read  [HORIZON];
  longint    first_beat_cycle = -1;
  longint    first_out_cycle = -1;
  int        results = 0;
  int        drained = 0;
  int        reads = 0;

  function automatic int slot(longint at);
    return int'(at % HORIZON);
  endfunction

  // inputs present in this cycle are captured at this edge
  always @(posedge clk) if (checking) begin
    if (beat_valid) begin
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      if (beat_bwd) begin
        accumulate(pos_index, time_index, action_index, beat_num, in_data);
      end else begin
        if (want_out[slot(cycle + BEAT_LATENCY)][32]) fail("bench: two results due in one cycle");
        want_out[slot(cycle + BEAT_LATENCY)] =
          {1'b1, fused_word(pos_index, time_index, action_index, beat_num, in_data)};
      end
    end

    if (tcmd_valid) begin
      case (tcmd_op)
        2'd0: tables[tcmd_table][tcmd_addr] = in_data;
        2'd1: begin
          want_drain[slot(cycle + DRAIN_LATENCY)] =
            {1'b1, acc[tcmd_table][tcmd_addr][1], acc[tcmd_table][tcmd_addr][0]};
          acc[tcmd_table][tcmd_addr] = '{32'd0, 32'd0};
        end
        default:
          for (int t = 0; t < 3; t++)
            if (tcmd_table == 2'd3 || tcmd_table == 2'(t)) acc[t][tcmd_addr] = '{32'd0, 32'd0};
      endcase
    end

    if (reg_valid) begin
      if (reg_write) gains[reg_index] = reg_wdata;
      else           want_read[slot(cycle + READ_LATENCY)] = {1'b1, gains[reg_index]};
    end
  end

  // outputs present in this cycle against what is due now
  always @(posedge clk) if (checking) begin
    bit [32:0] out_due;
    bit [64:0] drain_due;
    bit [32:0] read_due;

    out_due   = want_out[slot(cycle)];
    drain_due = want_drain[slot(cycle)];
    read_due  = want_read[slot(cycle)];
    want_out[slot(cycle)]   = '0;
    want_drain[slot(cycle)] = '0;
    want_read[slot(cycle)]  = '0;

    if (out_valid === 1'b1 && first_out_cycle < 0) begin
      first_out_cycle = cycle;
      $display("first fused result %0d cycles after its beat", cycle - first_beat_cycle);
      if (cycle - first_beat_cycle > BEAT_LIMIT)
        fail($sformatf("fused result later than %0d cycles", BEAT_LIMIT));
    end
    results += int'(out_due[32]);
    drained += int'(drain_due[64]);
    reads   += int'(read_due[32]);
    if ({out_valid, out_data} !== out_due)
      fail($sformatf("out %b %h, expected %b %h", out_valid, out_data, out_due[32], out_due[31:0]));
    if ({drain_valid, drain_data} !== drain_due)
      fail($sformatf("drain %b %h, expected %b %h", drain_valid, drain_data, drain_due[64],
                     drain_due[63:0]));
    if ({reg_rvalid, reg_rdata} !== read_due)
      fail($sformatf("register read %b %h, expected %b %h", reg_rvalid, reg_rdata, read_due[32],
                     read_due[31:0]));
  end

  // ========================================================================
  // Stimulus, changed an eighth of a cycle after each edge
  // ========================================================================

  task automatic step();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic idle();
    beat_valid = 1'b0;
    tcmd_valid = 1'b0;
    reg_valid  = 1'b0;
    in_data    = rng.next();
    tcmd_addr  = 8'(rng.next());
    reg_wdata  = rng.next();
  endtask

  task automatic gain_write(int index, bit [31:0] value);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_index = 3'(index);
    reg_wdata = value;
    step();
    idle();
  endtask

  task automatic gain_read(int index);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_index = 3'(index);
    step();
    idle();
  endtask

  task automatic table_command(int op, int tbl, bit [7:0] addr, bit [31:0] data);
    tcmd_valid = 1'b1;
    tcmd_op    = 2'(op);
    tcmd_table = 2'(tbl);
    tcmd_addr  = addr;
    in_data    = data;
    step();
    idle();
  endtask

  // four beats of one item on consecutive cycles
  task automatic item(bit backward, bit [5:0] pos, bit [5:0] tim, bit [5:0] act);
    for (int b = 0; b < 4; b++) begin
      beat_valid   = 1'b1;
      beat_bwd     = backward;
      beat_num     = 2'(b);
      pos_index    = pos;
      time_index   = tim;
      action_index = act;
      in_data      = {rng.bf16_normal(), rng.bf16_normal()};
      step();
    end
    idle();
  endtask

  task automatic pause(int cycles);
    repeat (cycles) step();
  endtask

  initial begin
    foreach (want_out[i]) begin
      want_out[i]   = '0;
      want_drain[i] = '0;
      want_read[i]  = '0;
    end
    foreach (acc[t, a]) acc[t][a] = '{32'd0, 32'd0};

    // synchronous reset
    idle();
    repeat (12) step();
    rst = 1'b0;
    step();
    checking = 1'b1;
    pause(4);

    // gains, read back 3 cycles after each access
    for (int i = 0; i < 8; i++) gain_write(i, rng.gain_normal());
    for (int i = 0; i < 8; i++) gain_read(i);
    gain_read(3);
    gain_write(5, rng.gain_normal());
    gain_read(5);
    pause(8);

    // table rows 1, 2 and 7
    for (int t = 0; t < 3; t++)
      foreach (rows_used[r])
        for (int b = 0; b < 4; b++)
          table_command(0, t, {rows_used[r], 2'(b)}, {rng.bf16_normal(), rng.bf16_normal()});
    pause(20);

    // one item alone, then items back to back
    item(1'b0, 6'd1, 6'd2, 6'd7);
    pause(20);
    item(1'b0, 6'd2, 6'd7, 6'd1);
    item(1'b0, 6'd7, 6'd1, 6'd2);
    item(1'b0, 6'd7, 6'd7, 6'd7);
    pause(20);

    // clear, conflicting sums, drain
    for (int b = 0; b < 4; b++)
      foreach (rows_used[r]) table_command(2, 3, {rows_used[r], 2'(b)}, rng.next());
    pause(20);
    item(1'b1, 6'd1, 6'd2, 6'd7);
    item(1'b1, 6'd1, 6'd2, 6'd7);
    item(1'b1, 6'd1, 6'd2, 6'd7);
    item(1'b1, 6'd2, 6'd2, 6'd1);
    item(1'b1, 6'd7, 6'd2, 6'd1);
    pause(30);
    for (int t = 0; t < 3; t++)
      foreach (rows_used[r])
        for (int b = 0; b < 4; b++) table_command(1, t, {rows_used[r], 2'(b)}, rng.next());
    pause(20);
    table_command(1, 0, {6'd1, 2'd2}, rng.next());
    pause(20);

    if (first_out_cycle < 0) fail("no fused result");
    else if (first_out_cycle - first_beat_cycle != BEAT_LATENCY)
      fail($sformatf("first fused result after %0d cycles, expected %0d",
                     first_out_cycle - first_beat_cycle, BEAT_LATENCY));
    $display("%0d fused results, %0d drained words, %0d register reads checked", results, drained,
             reads);
    if (results != 16 || drained != 37 || reads != 10) fail("bench: outputs due were not all checked");
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end


  initial begin
    repeat (5000) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
