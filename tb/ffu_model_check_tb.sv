// ==========================================================================
// ffu_model_check_tb.sv : checks the reference model against fixed vectors
// ==========================================================================

module ffu_model_check_tb;
  import ffu_model_pkg::*;

  localparam int VECTORS = 8192;

  bit [103:0] vectors [VECTORS];
  int         errors = 0;
  int         checked = 0;

  task automatic expect_equal(string what, longint got, longint want);
    checked++;
    if (got != want) begin
      errors++;
      $display("ERROR %s: got %0h, expected %0h", what, got, want);
    end
  endtask

  // ========================================================================
  // Arithmetic against the exact-arithmetic vectors
  // ========================================================================

  task automatic check_arithmetic();
    bit [7:0]  op;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] want;
    int        used = 0;

    foreach (vectors[i]) vectors[i] = '0;
    $readmemh("tests/cases/fp_vectors.hex", vectors);
    foreach (vectors[i]) begin
      {op, a, b, want} = vectors[i];
      case (op)
        8'd1: expect_equal($sformatf("add %h %h", a, b), f32_add(a, b), want);
        8'd2: expect_equal($sformatf("mul %h %h", a, b), f32_mul(a, b), want);
        8'd3: expect_equal($sformatf("bf16 %h", a), f32_to_bf16(a), want[15:0]);
        default: continue;
      endcase
      used++;
    end
    if (used < 1000) begin
      errors++;
      $display("ERROR only %0d vectors read from tests/cases/fp_vectors.hex", used);
    end
    $display("arithmetic: %0d vectors", used);
  endtask

  // ========================================================================
  // Segment table and walker on a worked example
  // ========================================================================

  task automatic check_walker();
    ffu_model  model = new();
    bit [63:0] words[$];
    bit [63:0] none[$];
    bit [5:0]  pos;
    bit [5:0]  tim;
    bit [5:0]  act;

    // lengths 3, 0, 2, 70 with query times 100, 0, 50, 1000
    words = '{{17'h1ABCD, 15'd3, 32'd100}, {17'd0, 15'd0, 32'd7}, {17'd0, 15'd2, 32'd50},
              {17'd5, 15'd70, 32'd1000}};
    foreach (model.bound[i]) model.bound[i] = 32'd1 << (i / 2);
    model.table_op({4'd1, 40'd0, 8'd0, 12'd4}, words, none);
    expect_equal("seq_count", model.seq_count, 3);
    expect_equal("item_total", model.item_total, 75);
    expect_equal("start 2", model.seg_start[2], 5);

    model.pass_begin();
    // offset 1 in the first sequence, delta 100 - 90 = 10 passes bounds 1,1,2,2,4,4,8,8
    model.walk({2'b11, 24'd1, 6'd9, 32'd90}, pos, tim, act);
    expect_equal("pos a", pos, 1);
    expect_equal("time a", tim, 8);
    expect_equal("action a", act, 9);
    // offset 3 steps to entry 1 (start 3, length 2), timestamp after the query
    model.walk({2'b00, 24'd3, 6'd0, 32'd60}, pos, tim, act);
    expect_equal("pos b", pos, 1);
    expect_equal("time b", tim, 0);
    expect_equal("seq_err b", model.seq_err, 0);
    // offset 5 steps to entry 2, 69 from its end, delta 1000 passes 20 bounds
    model.walk({2'b00, 24'd5, 6'd63, 32'd0}, pos, tim, act);
    expect_equal("pos c", pos, 63);
    expect_equal("time c", tim, 20);
    // offset 80 lies beyond the last entry
    model.walk({2'b00, 24'd80, 6'd1, 32'd0}, pos, tim, act);
    expect_equal("pos d", pos, 0);
    expect_equal("seq_err d", model.seq_err, 1);

    // an item that skips a whole sequence is processed with the next entry
    model.seq_err = 1'b0;
    model.pass_begin();
    model.walk({2'b00, 24'd6, 6'd0, 32'd0}, pos, tim, act);
    expect_equal("pos e", pos, 0);
    expect_equal("seq_err e", model.seq_err, 1);
  endtask

  // ========================================================================
  // Table operations and registers
  // ========================================================================

  task automatic check_tables();
    ffu_model  model = new();
    bit [63:0] words[$];
    bit [63:0] drained[$];
    bit [31:0] data;
    bit        start;

    // load rows 63 and 0 of the time table
    for (int i = 0; i < 16; i++) words.push_back({16'(4*i+3), 16'(4*i+2), 16'(4*i+1), 16'(4*i)});
    model.table_op({4'd2, 2'd0, 2'd1, 34'd0, 6'd63, 4'd0, 12'h082}, words, drained);
    expect_equal("load row 63 dim 5", model.emb[1][63][5], 5);
    expect_equal("load row 0 dim 31", model.emb[1][0][31], 63);
    expect_equal("load known", model.emb_known[1][0], 1);

    // drain of one row in words of two dimensions, then zero
    for (int k = 0; k < DIMS; k++) model.acc[2][7][k] = 32'(k + 1);
    model.acc_known[2][7] = 1'b1;
    drained.delete();
    model.table_op({4'd3, 2'd0, 2'd2, 34'd0, 6'd7, 16'd1}, words, drained);
    expect_equal("drain words", drained.size(), 16);
    expect_equal("drain word 3", drained[3], {32'd8, 32'd7});
    expect_equal("drained zero", model.acc[2][7][4], 0);

    // table 3 in a load and an unknown op code
    model.table_op({4'd2, 2'd0, 2'd3, 56'd1}, words, drained);
    expect_equal("hdr_err load 3", model.hdr_err, 1);
    model.hdr_err = 1'b0;
    model.table_op({4'd9, 60'd0}, words, drained);
    expect_equal("hdr_err op 9", model.hdr_err, 1);

    // registers
    expect_equal("gain reset", model.reg_read(A_GAIN + 12'd8, data), RESP_OKAY);
    expect_equal("gain reset value", data, F32_ONE);
    expect_equal("hole", model.reg_read(12'h1FC, data), RESP_SLVERR);
    expect_equal("partial strobe", model.reg_write(A_BOUND, 32'd5, 4'h7, start), RESP_SLVERR);
    expect_equal("bound kept", model.bound[0], 0);
    expect_equal("w1c", model.reg_write(A_STATUS, 32'h8, 4'hF, start), RESP_OKAY);
    expect_equal("hdr_err cleared", model.hdr_err, 0);
    expect_equal("start", model.reg_write(A_CTRL + 12'd3, 32'h3, 4'hF, start), RESP_OKAY);
    expect_equal("start flag", start, 1);
    expect_equal("ctrl read", model.reg_read(A_CTRL, data), RESP_OKAY);
    expect_equal("ctrl value", data, 2);
  endtask

  initial begin
    check_arithmetic();
    check_walker();
    check_tables();
    $display("%0d checks, %0d errors", checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
