// ==========================================================================
// ffu_slice_tb.sv : self-checking testbench of ffu_slice at its pins
// ==========================================================================

`timescale 1ns / 1ps

module ffu_slice_tb;
  import ffu_model_pkg::*;
  import ffu_tb_pkg::*;
`ifdef FFU_MEMORY_CHECK
  import ffu_slice_memory_pkg::*;
`endif

  // ========================================================================
  // Latencies and input spacing
  // ========================================================================

  localparam int OUT_LATENCY   = 10;
  localparam int DRAIN_LATENCY = 6;
  localparam int READ_LATENCY  = 3;
  localparam int HORIZON       = 32;
  localparam int MAX_ERRORS    = 25;

  // Least distance in cycles from an input of one kind to the next of
  // another. A pass or a table command must have left the slice pipeline
  // (10 cycles to the fused result, at most 16 to the accumulator write,
  // 6 to the drained word) before the other kind enters it.
  localparam int FWD_TO_TCMD  = OUT_LATENCY + 1;
  localparam int BWD_TO_TCMD  = 17;
  localparam int FWD_TO_BWD   = OUT_LATENCY + 1;
  localparam int BWD_TO_FWD   = 17;
  localparam int TCMD_TO_BEAT = DRAIN_LATENCY + 1;
  localparam int ACC_REUSE    = 4;

  // A forward beat may use the old or the new gain when the write lands
  // from GAIN_EARLY cycles before the beat to GAIN_LATE after it. Gain
  // writes stay clear of backward beats, whose sums could not be predicted.
  localparam int GAIN_EARLY  = 4;
  localparam int GAIN_LATE   = OUT_LATENCY + 2;
  localparam int GAIN_REUSE  = 20;
  localparam int GAIN_TO_BWD = GAIN_EARLY + 1;
  localparam int BWD_TO_GAIN = 17;

  // Outputs are judged from RESET_ACT cycles after rst rises. Inputs stay
  // idle from two cycles before rst falls to RESET_READY cycles after.
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACT    = 4;
  localparam int RESET_READY  = 2;

  localparam bit [1:0] TCMD_WRITE = 2'd0;
  localparam bit [1:0] TCMD_DRAIN = 2'd1;
  localparam bit [1:0] TCMD_CLEAR = 2'd2;
  localparam bit [1:0] ALL_TABLES = 2'd3;

  // ========================================================================
  // Clock and run options
  // ========================================================================

  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed = 1;
  longint max_cycles = 200_000;

  logic   clk = 1'b0;
  longint cycle = 0;
  int     errors = 0;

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
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // ========================================================================
  // Slice state as the model sees it
  // ========================================================================

  // table words {row, beat}, lane 0 in bits 15:0
  bit [31:0] table_word  [3][256];
  bit        table_known [3][256];
  longint    table_written [3][256];

  // accumulators {index, beat}, one FP32 value a lane
  bit [31:0] acc_lane0 [3][256];
  bit [31:0] acc_lane1 [3][256];
  bit        acc_known [3][256];
  bit        acc_dirty [3][256];
  longint    acc_touched [3][256];

  // local gains {beat, lane}, with the value before the last write
  bit [31:0] gain        [8];
  bit [31:0] gain_before [8];
  longint    gain_written [8];
  longint    gain_written_prior [8];

  longint    last_fwd;
  longint    last_bwd;
  longint    last_tcmd;
  longint    last_gain_write;

  function automatic void forget_history();
    last_fwd        = -1000;
    last_bwd        = -1000;
    last_tcmd       = -1000;
    last_gain_write = -1000;
    foreach (acc_touched[t, a]) acc_touched[t][a] = -1000;
    foreach (table_written[t, a]) table_written[t][a] = -1000;
    foreach (gain_written[i]) begin
      gain_written[i]       = -1000;
      gain_written_prior[i] = -1000;
    end
  endfunction

  function automatic void reset_gains();
    foreach (gain[i]) begin
      gain[i]        = F32_ONE;
      gain_before[i] = F32_ONE;
    end
  endfunction

  function automatic bit [15:0] lane_of(bit [31:0] word, int lane);
    return lane == 0 ? word[15:0] : word[31:16];
  endfunction

  function automatic bit [15:0] fused_lane(bit [5:0] pos, bit [5:0] tim, bit [5:0] act,
                                           bit [1:0] beat, bit [31:0] data, int lane,
                                           bit [31:0] lane_gain);
    return fused_value(lane_of(table_word[0][{pos, beat}], lane), lane_of(table_word[1][{tim, beat}], lane),
                       lane_of(table_word[2][{act, beat}], lane), lane_of(data, lane), lane_gain);
  endfunction

  // ========================================================================
  // Expected outputs by the cycle in which they are due
  // ========================================================================

  bit        out_due     [HORIZON];
  bit [31:0] out_word    [HORIZON];
  bit [1:0]  out_alt_on  [HORIZON];
  bit [31:0] out_alt     [HORIZON];
  longint    out_from    [HORIZON];
  bit [5:0]  out_pos     [HORIZON];
  bit [5:0]  out_tim     [HORIZON];
  bit [5:0]  out_act     [HORIZON];
  bit [1:0]  out_beat    [HORIZON];
  bit [31:0] out_in      [HORIZON];
  bit        drain_due   [HORIZON];
  bit        drain_any   [HORIZON];
  bit [63:0] drain_word  [HORIZON];
  bit        read_due    [HORIZON];
  bit [31:0] read_word   [HORIZON];

  longint    judge_from = 64'h7FFF_FFFF_FFFF_FFFF;
  bit        in_reset = 1'b0;
  longint    reset_began = 0;
  longint    reset_ended = -1000;
  longint    last_input_in_reset = -1000;

  longint    results_expected = 0;
  longint    results_checked = 0;
  longint    drains_expected = 0;
  longint    drains_checked = 0;
  longint    reads_expected = 0;
  longint    reads_checked = 0;
  longint    updates = 0;
  longint    alt_results = 0;

  // throughput of the sustained run
  bit        measuring = 1'b0;
  longint    fwd_items = 0;
  longint    bwd_items = 0;
  longint    first_fwd_beat = -1;
  longint    final_fwd_beat = -1;
  longint    first_bwd_beat = -1;
  longint    final_bwd_beat = -1;
  longint    first_result = -1;
  longint    final_result = -1;

  function automatic int slot(longint at);
    return int'(at % HORIZON);
  endfunction

  function automatic void clear_slot(int s);
    out_due[s]    = 1'b0;
    out_word[s]   = '0;
    out_alt_on[s] = '0;
    out_alt[s]    = '0;
    drain_due[s]  = 1'b0;
    drain_any[s]  = 1'b0;
    drain_word[s] = '0;
    read_due[s]   = 1'b0;
    read_word[s]  = '0;
  endfunction

  function automatic void clear_expected();
    for (int s = 0; s < HORIZON; s++) clear_slot(s);
  endfunction

  // a reset drops every output still in flight
  function automatic void drop_expected();
    for (int s = 0; s < HORIZON; s++) begin
      results_expected -= longint'(out_due[s]);
      drains_expected  -= longint'(drain_due[s]);
      reads_expected   -= longint'(read_due[s]);
      clear_slot(s);
    end
  endfunction

  // outputs at the pins in this cycle against what is due now
  function automatic void compare(longint now);
    int        s;
    bit [15:0] got;
    bit        lane_ok;

    s = slot(now);

    if (out_due[s]) begin
      results_checked++;
      if (measuring) begin
        if (first_result < 0) first_result = now;
        final_result = now;
      end
      if (out_valid !== 1'b1) begin
        fail($sformatf("out_valid %b, expected a result of beat %0d from cycle %0d", out_valid,
                       out_beat[s], out_from[s]));
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          got     = lane_of(out_data, lane);
          lane_ok = got === lane_of(out_word[s], lane) ||
                    (out_alt_on[s][lane] && got === lane_of(out_alt[s], lane));
          if (!lane_ok)
            fail($sformatf("out lane %0d %h, expected %h%s (beat %0d from cycle %0d, indices %0d %0d %0d, data %h)",
                           lane, got, lane_of(out_word[s], lane),
                           out_alt_on[s][lane] ? $sformatf(" or %h", lane_of(out_alt[s], lane)) : "",
                           out_beat[s], out_from[s], out_pos[s], out_tim[s], out_act[s], out_in[s]));
        end
      end
    end else if (out_valid !== 1'b0 || out_data !== '0) begin
      fail($sformatf("out %b %h when no result is due", out_valid, out_data));
    end

    if (drain_due[s]) begin
      drains_checked++;
      if (drain_valid !== 1'b1 || (!drain_any[s] && drain_data !== drain_word[s]))
        fail($sformatf("drain %b %h, expected 1 %h", drain_valid, drain_data, drain_word[s]));
    end else if (drain_valid !== 1'b0 || drain_data !== '0) begin
      fail($sformatf("drain %b %h when no word is due", drain_valid, drain_data));
    end

    if (read_due[s]) begin
      reads_checked++;
      if (reg_rvalid !== 1'b1 || reg_rdata !== read_word[s])
        fail($sformatf("register read %b %h, expected 1 %h", reg_rvalid, reg_rdata, read_word[s]));
    end else if (reg_rvalid !== 1'b0 || reg_rdata !== '0) begin
      fail($sformatf("register read %b %h when no read is due", reg_rvalid, reg_rdata));
    end
  endfunction

  // ========================================================================
  // Inputs at the pins in this cycle
  // ========================================================================

  function automatic void take_beat(longint now);
    bit [1:0]  beat;
    bit [7:0]  addr [3];
    bit [31:0] scaled;
    bit [31:0] lane_gain;
    int        s;
    int        index;

    beat = beat_num;
    addr = '{{pos_index, beat}, {time_index, beat}, {action_index, beat}};
    if (now - last_tcmd < TCMD_TO_BEAT) fail("bench: beat too close to a table command");

    if (beat_bwd) begin
      if (now - last_fwd < FWD_TO_BWD) fail("bench: backward beat too close to a forward beat");
      if (now - last_gain_write < GAIN_TO_BWD) fail("bench: backward beat too close to a gain write");
      last_bwd = now;
      updates++;
      if (measuring) begin
        if (first_bwd_beat < 0) first_bwd_beat = now;
        final_bwd_beat = now;
      end
      for (int t = 0; t < 3; t++) begin
        if (now - acc_touched[t][addr[t]] < ACC_REUSE)
          fail($sformatf("bench: accumulator %0d word %h reused within %0d cycles", t, addr[t], ACC_REUSE));
        if (!acc_known[t][addr[t]]) fail($sformatf("bench: update of unknown accumulator %0d word %h", t, addr[t]));
        acc_touched[t][addr[t]] = now;
        acc_dirty[t][addr[t]]   = 1'b1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        scaled = f32_mul(bf16_widen(lane_of(in_data, lane)), gain[2 * beat + lane]);
        for (int t = 0; t < 3; t++)
          if (lane == 0) acc_lane0[t][addr[t]] = f32_add(acc_lane0[t][addr[t]], scaled);
          else           acc_lane1[t][addr[t]] = f32_add(acc_lane1[t][addr[t]], scaled);
      end
    end else begin
      if (now - last_bwd < BWD_TO_FWD) fail("bench: forward beat too close to a backward beat");
      last_fwd = now;
      if (measuring) begin
        if (first_fwd_beat < 0) first_fwd_beat = now;
        final_fwd_beat = now;
      end
      for (int t = 0; t < 3; t++)
        if (!table_known[t][addr[t]]) fail($sformatf("bench: read of unknown table %0d word %h", t, addr[t]));

      s = slot(now + OUT_LATENCY);
      if (out_due[s]) fail("bench: two results due in one cycle");
      out_due[s]    = 1'b1;
      out_from[s]   = now;
      out_pos[s]    = pos_index;
      out_tim[s]    = time_index;
      out_act[s]    = action_index;
      out_beat[s]   = beat;
      out_in[s]     = in_data;
      out_alt_on[s] = '0;
      out_alt[s]    = '0;
      for (int lane = 0; lane < 2; lane++) begin
        index     = 2 * beat + lane;
        lane_gain = gain[index];
        out_word[s][16 * lane +: 16] = fused_lane(pos_index, time_index, action_index, beat, in_data, lane,
                                                  lane_gain);
        // a write that landed just before may not have reached this beat
        if (now - gain_written[index] <= GAIN_EARLY) begin
          if (now - gain_written_prior[index] <= GAIN_EARLY + GAIN_LATE)
            fail($sformatf("bench: gain %0d written twice around one beat", index));
          out_alt_on[s][lane]         = 1'b1;
          out_alt[s][16 * lane +: 16] = fused_lane(pos_index, time_index, action_index, beat, in_data, lane,
                                                   gain_before[index]);
        end
      end
      if (out_alt_on[s] != '0) alt_results++;
      results_expected++;
    end
  endfunction

  function automatic void take_table_command(longint now);
    bit [7:0] addr;
    int       tbl;
    int       s;

    addr = tcmd_addr;
    tbl  = int'(tcmd_table);
    if (now - last_fwd < FWD_TO_TCMD) fail("bench: table command too close to a forward beat");
    if (now - last_bwd < BWD_TO_TCMD) fail("bench: table command too close to a backward beat");
    last_tcmd = now;

    case (tcmd_op)
      TCMD_WRITE: begin
        if (tbl == 3) fail("bench: table write names all tables");
        else begin
          table_word[tbl][addr]    = in_data;
          table_known[tbl][addr]   = 1'b1;
          table_written[tbl][addr] = now;
        end
      end

      TCMD_DRAIN: begin
        if (tbl == 3) begin
          fail("bench: drain names all tables");
        end else begin
          if (now - acc_touched[tbl][addr] < ACC_REUSE)
            fail($sformatf("bench: accumulator %0d word %h reused within %0d cycles", tbl, addr, ACC_REUSE));
          s = slot(now + DRAIN_LATENCY);
          drain_due[s]  = 1'b1;
          drain_any[s]  = !acc_known[tbl][addr];
          drain_word[s] = {acc_lane1[tbl][addr], acc_lane0[tbl][addr]};
          if (!acc_known[tbl][addr]) fail($sformatf("bench: drain of unknown accumulator %0d word %h", tbl, addr));
          drains_expected++;
          acc_lane0[tbl][addr]   = 32'd0;
          acc_lane1[tbl][addr]   = 32'd0;
          acc_known[tbl][addr]   = 1'b1;
          acc_dirty[tbl][addr]   = 1'b0;
          acc_touched[tbl][addr] = now;
        end
      end

      TCMD_CLEAR: begin
        for (int t = 0; t < 3; t++)
          if (tbl == 3 || tbl == t) begin
            if (now - acc_touched[t][addr] < ACC_REUSE)
              fail($sformatf("bench: accumulator %0d word %h reused within %0d cycles", t, addr, ACC_REUSE));
            acc_lane0[t][addr]   = 32'd0;
            acc_lane1[t][addr]   = 32'd0;
            acc_known[t][addr]   = 1'b1;
            acc_dirty[t][addr]   = 1'b0;
            acc_touched[t][addr] = now;
          end
      end

      default: fail("bench: table command with op 3");
    endcase
  endfunction

  function automatic void take_register_access(longint now);
    int        index;
    int        s;
    int        lane;
    bit [31:0] value;

    index = int'(reg_index);
    if (!reg_write) begin
      s = slot(now + READ_LATENCY);
      read_due[s]  = 1'b1;
      read_word[s] = gain[index];
      reads_expected++;
      return;
    end

    value = reg_wdata;
    if (now - last_bwd < BWD_TO_GAIN) fail("bench: gain write too close to a backward beat");
    last_gain_write           = now;
    gain_written_prior[index] = gain_written[index];
    gain_written[index]       = now;
    gain_before[index]        = gain[index];
    gain[index]               = value;

    // forward beats still ahead of the write may take the new gain
    lane = index % 2;
    for (int due = 0; due < HORIZON; due++)
      if (out_due[due] && out_beat[due] == 2'(index / 2) && now - out_from[due] <= GAIN_LATE) begin
        if (out_alt_on[due][lane]) fail($sformatf("bench: gain %0d written twice around one beat", index));
        if (out_alt_on[due] == '0) alt_results++;
        out_alt_on[due][lane]         = 1'b1;
        out_alt[due][16 * lane +: 16] = fused_lane(out_pos[due], out_tim[due], out_act[due], out_beat[due],
                                                   out_in[due], lane, value);
      end
  endfunction

  // Inputs taken just before rst rose may still have reached a memory.
  function automatic void forget_in_flight(longint now);
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++) begin
        if (now - acc_touched[t][a] <= BWD_TO_TCMD + RESET_ACT) acc_known[t][a] = 1'b0;
        if (now - table_written[t][a] <= TCMD_TO_BEAT + RESET_ACT) table_known[t][a] = 1'b0;
      end
  endfunction

  // Inputs in the first cycles of a reset may or may not act.
  function automatic void take_input_in_reset(longint now);
    bit [7:0] addr;

    if (beat_valid || tcmd_valid || reg_valid) last_input_in_reset = now;
    if (now - reset_began >= RESET_ACT) return;
    addr = tcmd_addr;
    if (tcmd_valid) begin
      if (tcmd_op == TCMD_WRITE && tcmd_table != ALL_TABLES) table_known[tcmd_table][addr] = 1'b0;
      if (tcmd_op != TCMD_WRITE)
        for (int t = 0; t < 3; t++)
          if (tcmd_table == ALL_TABLES || tcmd_table == 2'(t)) acc_known[t][addr] = 1'b0;
    end
    if (beat_valid && beat_bwd) begin
      acc_known[0][{pos_index, beat_num}]    = 1'b0;
      acc_known[1][{time_index, beat_num}]   = 1'b0;
      acc_known[2][{action_index, beat_num}] = 1'b0;
    end
  endfunction

`ifdef FFU_MEMORY_CHECK
  // ========================================================================
  // Memory accesses against those the inputs give
  // ========================================================================

  // Every macro access of an input falls within ACC_LATENCY cycles of it,
  // and a reset stops every macro from its second cycle.
  localparam int ACC_LATENCY   = 16;
  localparam int MEMORY_EMPTY  = ACC_LATENCY + 2;
  localparam int MEMORY_SETTLE = 2;

  // Counts run from a base taken when the first reset has stopped the
  // macros, and are taken again after each reset.
  bit     memory_judged = 1'b0;
  longint memory_settle_at = -1;
  longint last_memory_input = -1000;
  longint memory_checks = 0;
  longint memory_base     [KINDS];
  longint memory_expected [KINDS];
  longint memory_cut      [KINDS];
  longint memory_seen     [KINDS];
  bit     memory_over     [KINDS];
  longint memory_unknown_seen = 0;
  longint memory_run      [KINDS];

  // accesses still to come, by the cycle of their input
  int     memory_inputs [HORIZON][KINDS];

  function automatic void clear_memory_inputs();
    foreach (memory_inputs[s, k]) memory_inputs[s][k] = 0;
  endfunction

  // accesses that the inputs at the pins in this cycle give
  function automatic void expect_accesses(longint now, bit may_be_cut);
    int count [KINDS];
    int total;
    int at;

    foreach (count[k]) count[k] = 0;
    if (beat_valid) begin
      if (beat_bwd) begin
        count[ACC_READS]  = 3;
        count[ACC_WRITES] = 3;
      end else begin
        count[TABLE_READS] = 3;
      end
    end
    if (tcmd_valid) begin
      if (tcmd_table != ALL_TABLES) begin
        case (tcmd_op)
          TCMD_WRITE: count[TABLE_WRITES] = 1;
          TCMD_DRAIN: begin
            count[ACC_READS]  = 1;
            count[ACC_WRITES] = 1;
          end
          TCMD_CLEAR: count[ACC_WRITES] = 1;
          default: ;
        endcase
      end else if (tcmd_op == TCMD_CLEAR) begin
        count[ACC_WRITES] = 3;
      end
    end

    at    = slot(now);
    total = 0;
    foreach (count[k]) begin
      memory_expected[k]            += count[k];
      memory_inputs[at][k]          += count[k];
      if (may_be_cut) memory_cut[k] += count[k];
      total                         += count[k];
    end
    if (total != 0) last_memory_input = now;
  endfunction

  // Counts seen now hold every enable up to the previous cycle.
  function automatic void watch_memories(longint now);
    longint enabled_in;
    longint observed;
    bit     in_flight;

    enabled_in = now - 1;
    in_flight  = 1'b0;
    for (longint from = enabled_in - ACC_LATENCY; from < enabled_in; from++)
      if (from >= 0)
        for (int k = 0; k < KINDS; k++) if (memory_inputs[slot(from)][k] != 0) in_flight = 1'b1;

    for (int k = 0; k < KINDS; k++) begin
      observed = accesses[k] - memory_base[k];
      if (memory_judged) begin
        if (accesses[k] != memory_seen[k] && !in_flight)
          fail($sformatf("%s: %0d in cycle %0d with no input in flight", kind_name(k),
                         accesses[k] - memory_seen[k], enabled_in));
        if (observed > memory_expected[k] && !memory_over[k]) begin
          memory_over[k] = 1'b1;
          fail($sformatf("%s: expected at most %0d, observed %0d", kind_name(k), memory_expected[k], observed));
        end
      end
      memory_seen[k] = accesses[k];
    end

    if (memory_judged && unknown_enables != memory_unknown_seen)
      fail($sformatf("macro enable unknown in cycle %0d", enabled_in));
    memory_unknown_seen = unknown_enables;

    for (int k = 0; k < KINDS; k++) memory_inputs[slot(now)][k] = 0;
  endfunction

  function automatic void check_memory_counts(string moment);
    longint observed;

    for (int k = 0; k < KINDS; k++) begin
      observed = accesses[k] - memory_base[k];
      if (observed != memory_expected[k])
        fail($sformatf("%s %s: expected %0d, observed %0d", kind_name(k), moment, memory_expected[k], observed));
    end
    memory_checks++;
  endfunction

  // Inputs up to ACC_LATENCY cycles before the reset may have lost their
  // accesses, and none may follow from here on.
  function automatic void reset_memories(longint now);
    foreach (memory_cut[k]) memory_cut[k] = 0;
    for (longint from = now - ACC_LATENCY; from < now; from++)
      if (from >= 0)
        foreach (memory_cut[k]) memory_cut[k] += memory_inputs[slot(from)][k];
    memory_settle_at = now + MEMORY_SETTLE;
  endfunction

  function automatic void settle_memories();
    longint observed;

    if (memory_judged) begin
      for (int k = 0; k < KINDS; k++) begin
        observed = accesses[k] - memory_base[k];
        if (observed > memory_expected[k] || observed < memory_expected[k] - memory_cut[k])
          fail($sformatf("%s across the reset: expected %0d to %0d, observed %0d", kind_name(k),
                         memory_expected[k] - memory_cut[k], memory_expected[k], observed));
      end
      memory_checks++;
      foreach (memory_run[k]) memory_run[k] += accesses[k] - memory_base[k];
    end
    memory_judged     = 1'b1;
    last_memory_input = -1000;
    for (int k = 0; k < KINDS; k++) begin
      memory_base[k]     = accesses[k];
      memory_expected[k] = 0;
      memory_cut[k]      = 0;
      memory_over[k]     = 1'b0;
    end
    clear_memory_inputs();
  endfunction

`endif
  // ========================================================================
  // Monitor, at mid-cycle where inputs and outputs are both settled
  // ========================================================================

  always @(negedge clk) begin
    longint now;

    now = cycle;
    if (now >= judge_from) compare(now);
    clear_slot(slot(now));
`ifdef FFU_MEMORY_CHECK
    watch_memories(now);
    if (now == memory_settle_at) settle_memories();
`endif

    if (rst === 1'b1) begin
      if (!in_reset) begin
        in_reset    = 1'b1;
        reset_began = now;
        judge_from  = now + RESET_ACT;
        drop_expected();
        forget_in_flight(now);
`ifdef FFU_MEMORY_CHECK
        reset_memories(now);
`endif
        reset_gains();
      end
      take_input_in_reset(now);
`ifdef FFU_MEMORY_CHECK
      if (now == reset_began) expect_accesses(now, 1'b1);
`endif
    end else begin
      if (in_reset) begin
        in_reset    = 1'b0;
        reset_ended = now;
        if (now - last_input_in_reset <= 2) fail("bench: input valid just before rst fell");
        forget_history();
      end
      if (beat_valid || tcmd_valid || reg_valid) begin
        if (now - reset_ended < RESET_READY) fail("bench: input valid just after rst fell");
        if (beat_valid && tcmd_valid) fail("bench: beat and table command in one cycle");
      end
      if (beat_valid) take_beat(now);
      if (tcmd_valid) take_table_command(now);
      if (reg_valid) take_register_access(now);
`ifdef FFU_MEMORY_CHECK
      expect_accesses(now, 1'b0);
      if (memory_judged && now == last_memory_input + MEMORY_EMPTY) check_memory_counts("with the pipeline empty");
`endif
    end
  end

  // ========================================================================
  // Stimulus, changed an eighth of a cycle after each edge
  // ========================================================================

  tb_random rng = new(64'd1);
  tb_random rng_reg = new(64'd2);

  // noise on every input whose valid is low
  task automatic idle_inputs();
    beat_valid   = 1'b0;
    tcmd_valid   = 1'b0;
    beat_num     = 2'(rng.next());
    beat_bwd     = rng.next() % 2 == 1;
    pos_index    = 6'(rng.next());
    time_index   = 6'(rng.next());
    action_index = 6'(rng.next());
    in_data      = rng.next();
    tcmd_op      = 2'(rng.next());
    tcmd_table   = 2'(rng.next());
    tcmd_addr    = 8'(rng.next());
    scan_in      = 8'(rng.next());
  endtask

  task automatic step();
    @(posedge clk);
    #(period_ns / 8.0);
    idle_inputs();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit beat_allowed(bit backward, bit [1:0] beat, bit [5:0] pos, bit [5:0] tim,
                                      bit [5:0] act);
    if (cycle - last_tcmd < TCMD_TO_BEAT) return 1'b0;
    if (!backward) return cycle - last_bwd >= BWD_TO_FWD;
    if (cycle - last_fwd < FWD_TO_BWD || cycle - last_gain_write < GAIN_TO_BWD) return 1'b0;
    return cycle - acc_touched[0][{pos, beat}] >= ACC_REUSE && cycle - acc_touched[1][{tim, beat}] >= ACC_REUSE &&
           cycle - acc_touched[2][{act, beat}] >= ACC_REUSE;
  endfunction

  function automatic bit command_allowed(bit [1:0] op, bit [1:0] tbl, bit [7:0] addr);
    if (cycle - last_fwd < FWD_TO_TCMD || cycle - last_bwd < BWD_TO_TCMD) return 1'b0;
    if (op == TCMD_WRITE) return 1'b1;
    for (int t = 0; t < 3; t++)
      if ((tbl == ALL_TABLES || tbl == 2'(t)) && cycle - acc_touched[t][addr] < ACC_REUSE) return 1'b0;
    return 1'b1;
  endfunction

  // Gain writes are held off from a backward burst until it has left the
  // pipeline.
  bit bwd_hold = 1'b0;

  task automatic enter_backward();
    if (!bwd_hold) begin
      bwd_hold = 1'b1;
      idle(GAIN_TO_BWD + 1);
    end
  endtask

  task automatic leave_backward();
    bwd_hold = 1'b0;
  endtask

  task automatic beat(bit backward, bit [1:0] number, bit [5:0] pos, bit [5:0] tim, bit [5:0] act,
                      bit [31:0] data);
    if (backward) enter_backward();
    while (!beat_allowed(backward, number, pos, tim, act)) step();
    beat_valid   = 1'b1;
    beat_bwd     = backward;
    beat_num     = number;
    pos_index    = pos;
    time_index   = tim;
    action_index = act;
    in_data      = data;
    step();
  endtask

  task automatic command(bit [1:0] op, bit [1:0] tbl, bit [7:0] addr, bit [31:0] data);
    while (!command_allowed(op, tbl, addr)) step();
    tcmd_valid = 1'b1;
    tcmd_op    = op;
    tcmd_table = tbl;
    tcmd_addr  = addr;
    in_data    = data;
    step();
  endtask

  task automatic table_write(int tbl, bit [7:0] addr, bit [31:0] data);
    command(TCMD_WRITE, 2'(tbl), addr, data);
  endtask

  task automatic drain(int tbl, bit [7:0] addr);
    command(TCMD_DRAIN, 2'(tbl), addr, rng.next());
  endtask

  task automatic clear(int tbl, bit [7:0] addr);
    command(TCMD_CLEAR, 2'(tbl), addr, rng.next());
  endtask

  // ========================================================================
  // Values
  // ========================================================================

  // BF16 with zeros, subnormals, infinities, NaNs and range ends mixed in
  function automatic bit [15:0] bf16_any();
    bit [31:0] bits;
    int        pick;

    bits = rng.next();
    pick = rng.range(0, 99);
    if (pick < 70) return rng.bf16_normal();
    if (pick < 75) return {bits[15], 15'd0};
    if (pick < 80) return {bits[15], 8'h00, bits[6:0] | 7'd1};
    if (pick < 84) return {bits[15], 8'hFF, 7'd0};
    if (pick < 87) return {bits[15], 8'hFF, bits[6:0] | 7'd1};
    if (pick < 93) return {bits[15], 8'(rng.range(240, 254)), bits[6:0]};
    return {bits[15], 8'(rng.range(1, 12)), bits[6:0]};
  endfunction

  // few mantissa bits, so that sums and products often end in exact ties
  function automatic bit [15:0] bf16_sparse();
    bit [6:0] mantissa;

    mantissa = '0;
    repeat (rng.range(0, 2)) mantissa[rng.range(0, 6)] = 1'b1;
    return {rng.chance(30), 8'(127 + rng.range(-9, 9)), mantissa};
  endfunction

  // near the bottom of the normal range, where sums underflow
  function automatic bit [15:0] bf16_tiny();
    return {rng.chance(50), 8'(rng.range(1, 3)), 7'(rng.next())};
  endfunction

  function automatic bit [31:0] gain_sparse();
    bit [22:0] mantissa;

    mantissa = '0;
    repeat (rng_reg.range(0, 3)) mantissa[rng_reg.range(0, 22)] = 1'b1;
    return {rng_reg.chance(20), 8'(127 + rng_reg.range(-2, 2)), mantissa};
  endfunction

  function automatic bit [31:0] gain_any();
    bit [31:0] bits;
    int        pick;

    bits = rng_reg.next();
    pick = rng_reg.range(0, 99);
    if (pick < 80) return rng_reg.gain_normal();
    if (pick < 84) return {bits[31], 31'd0};
    if (pick < 87) return {bits[31], 8'h00, bits[22:0] | 23'd1};
    if (pick < 90) return {bits[31], 8'hFF, 23'd0};
    if (pick < 92) return {bits[31], 8'hFF, bits[22:0] | 23'd1};
    if (pick < 96) return {bits[31], 8'(rng_reg.range(200, 254)), bits[22:0]};
    return {bits[31], 8'(rng_reg.range(1, 40)), bits[22:0]};
  endfunction

  // Lane patterns: 0 both, 1 lane 0 alone, 2 lane 1 alone, 3 both zero,
  // 4 any values, 5 sparse mantissas, 6 tiny values
  function automatic bit [31:0] lanes(int pattern);
    case (pattern)
      0:       return {rng.bf16_normal(), rng.bf16_normal()};
      1:       return {16'h0000, rng.bf16_normal()};
      2:       return {rng.bf16_normal(), 16'h0000};
      3:       return rng.chance(50) ? 32'h0000_0000 : 32'h8000_8000;
      5:       return {bf16_sparse(), bf16_sparse()};
      6:       return {bf16_tiny(), bf16_tiny()};
      default: return {bf16_any(), bf16_any()};
    endcase
  endfunction

  function automatic int lanes_mixed();
    int pick;

    pick = rng.range(0, 99);
    if (pick < 45) return 0;
    if (pick < 57) return 1;
    if (pick < 69) return 2;
    if (pick < 73) return 3;
    if (pick < 85) return 5;
    if (pick < 88) return 6;
    return 4;
  endfunction

  // ========================================================================
  // Register bus, driven by its own process
  // ========================================================================

  typedef struct packed {
    bit        valid;
    bit        write;
    bit [2:0]  index;
    bit [31:0] data;
  } reg_access_t;

  reg_access_t reg_script [$];
  int          reg_read_percent = 0;
  int          reg_write_percent = 0;
  bit          inputs_quiet = 1'b0;
  bit          reg_started = 1'b0;

  function automatic bit gain_write_allowed(int index);
    if (bwd_hold || cycle - last_bwd < BWD_TO_GAIN) return 1'b0;
    return cycle - gain_written[index] >= GAIN_REUSE;
  endfunction

  initial begin : register_bus
    reg_access_t access;
    int          index;

    wait (reg_started);
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);
      reg_valid = 1'b0;
      reg_write = rng_reg.next() % 2 == 1;
      reg_index = 3'(rng_reg.next());
      reg_wdata = rng_reg.next();
      if (inputs_quiet) continue;
      if (reg_script.size() != 0) begin
        access    = reg_script.pop_front();
        reg_valid = access.valid;
        if (access.valid) begin
          reg_write = access.write;
          reg_index = access.index;
          reg_wdata = access.data;
        end
      end else if (rng_reg.range(0, 99) < reg_read_percent) begin
        reg_valid = 1'b1;
        reg_write = 1'b0;
      end else if (rng_reg.range(0, 99) < reg_write_percent) begin
        index = rng_reg.range(0, 7);
        if (gain_write_allowed(index)) begin
          reg_valid = 1'b1;
          reg_write = 1'b1;
          reg_index = 3'(index);
          reg_wdata = gain_any();
        end
      end
    end
  end

  function automatic void reg_read(int index);
    reg_script.push_back('{1'b1, 1'b0, 3'(index), 32'd0});
  endfunction

  function automatic void reg_write_gain(int index, bit [31:0] value);
    reg_script.push_back('{1'b1, 1'b1, 3'(index), value});
  endfunction

  function automatic void reg_gap(int cycles);
    repeat (cycles) reg_script.push_back('{1'b0, 1'b0, 3'd0, 32'd0});
  endfunction

  task automatic reg_finish();
    while (reg_script.size() != 0) step();
    idle(READ_LATENCY + 1);
  endtask

  // ========================================================================
  // Sequences
  // ========================================================================

  // rst raised at a given cycle, whatever the test is driving then
  longint reset_at = -1;

  initial begin : reset_timer
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);
      if (cycle == reset_at) rst = 1'b1;
    end
  end

  task automatic apply_reset(int cycles);
    rst = 1'b1;
    idle(cycles - 2);
    inputs_quiet = 1'b1;
    idle(2);
    rst = 1'b0;
    idle(RESET_READY);
    inputs_quiet = 1'b0;
  endtask

  task automatic load_tables();
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++) table_write(t, 8'(a), lanes(rng.chance(85) ? 0 : 4));
  endtask

  task automatic clear_all();
    for (int a = 0; a < 256; a++) clear(3, 8'(a));
  endtask

  // new gains, read back
  task automatic set_gains();
    for (int i = 0; i < 8; i++) reg_write_gain(i, rng_reg.gain_normal());
    for (int i = 0; i < 8; i++) reg_read(i);
    reg_finish();
  endtask

  task automatic drain_all();
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++) drain(t, 8'(a));
  endtask

  task automatic drain_dirty();
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++)
        if (acc_dirty[t][a]) drain(t, 8'(a));
  endtask

  // Clear what a reset left unknown, then write the lost table words again.
  task automatic restore_unknown();
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++) begin
        if (!acc_known[t][a]) clear(t, 8'(a));
        if (!table_known[t][a]) table_write(t, 8'(a), lanes(0));
      end
  endtask

  task automatic bench_init();
    apply_reset(RESET_CYCLES);
    reg_started = 1'b1;
    load_tables();
    clear_all();
  endtask

  // Beat orders: 0 in order, 1 shuffled, 2 in order with gaps, 3 one beat
  task automatic item(bit backward, bit [5:0] pos, bit [5:0] tim, bit [5:0] act, int order, int pattern);
    bit [1:0] beats [4];
    bit [1:0] swap;
    int       other;
    int       count;

    beats = '{2'd0, 2'd1, 2'd2, 2'd3};
    count = 4;
    if (order == 1)
      for (int i = 3; i > 0; i--) begin
        other        = rng.range(0, i);
        swap         = beats[i];
        beats[i]     = beats[other];
        beats[other] = swap;
      end
    if (order == 3) begin
      beats[0] = 2'(rng.next());
      count    = 1;
    end
    for (int i = 0; i < count; i++) begin
      beat(backward, beats[i], pos, tim, act, lanes(pattern));
      if (order == 2) idle(rng.range(0, 3));
    end
  endtask

  task automatic items(bit backward, int count, int pattern);
    for (int i = 0; i < count; i++)
      item(backward, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, pattern);
  endtask

  // ========================================================================
  // Run workload, items at the full rate for throughput and power
  // ========================================================================

  task automatic test_workload();
    int       run_left;
    bit [5:0] held [3];
    real      fwd_rate;
    real      bwd_rate;
    real      fwd_beats;

    bench_init();
    set_gains();
    reg_read_percent = 5;

    measuring = 1'b1;
    run_left  = 0;
    for (int i = 0; i < 600; i++) begin
      if (run_left == 0) begin
        held     = '{6'(rng.next()), 6'(rng.next()), 6'(rng.next())};
        run_left = rng.chance(30) ? rng.range(2, 12) : 1;
      end
      item(1'b0, held[0], held[1], held[2], 0, rng.chance(90) ? 0 : 4);
      if (rng.chance(70)) held = '{6'(rng.next()), 6'(rng.next()), 6'(rng.next())};
      run_left--;
      fwd_items++;
    end

    // backward with runs that hit one accumulator every item
    run_left = 0;
    for (int i = 0; i < 600; i++) begin
      if (run_left == 0) begin
        held     = '{6'(rng.next()), 6'(rng.next()), 6'(rng.next())};
        run_left = rng.chance(40) ? rng.range(2, 16) : 1;
      end
      if (rng.chance(50)) held[0] = 6'(rng.next());
      item(1'b1, held[0], held[1], held[2], 0, 0);
      run_left--;
      bwd_items++;
    end
    leave_backward();
    idle(OUT_LATENCY + 2);
    measuring = 1'b0;

    reg_read_percent = 0;
    drain_dirty();

    fwd_rate  = real'(final_result - first_result + 1) / real'(fwd_items);
    fwd_beats = real'(final_fwd_beat - first_fwd_beat + 1) / real'(fwd_items);
    bwd_rate  = real'(final_bwd_beat - first_bwd_beat + 1) / real'(bwd_items);
    $display("forward: %0d items, results from cycle %0d to %0d", fwd_items, first_result, final_result);
    $display("backward: %0d items, beats from cycle %0d to %0d", bwd_items, first_bwd_beat, final_bwd_beat);
    $display("FIGURE fwd_cycles_per_item %0.3f", fwd_rate);
    $display("FIGURE bwd_cycles_per_item %0.3f", bwd_rate);
    $display("FIGURE fwd_beat_cycles_per_item %0.3f", fwd_beats);
    $display("FIGURE bwd_beat_cycles_per_item %0.3f", bwd_rate);
    if (fwd_rate > 4.0 || bwd_rate > 4.0 || fwd_beats > 4.0)
      fail($sformatf("below one item every four cycles: %0.3f, %0.3f, %0.3f", fwd_rate, bwd_rate, fwd_beats));
  endtask

  // ========================================================================
  // Run regs, the gain registers over the register bus
  // ========================================================================

  task automatic test_regs();
    bit [31:0] value;

    bench_init();

    // reset values, then every index written and read back to back
    for (int i = 0; i < 8; i++) reg_read(i);
    for (int i = 0; i < 8; i++) reg_write_gain(i, rng_reg.next());
    for (int i = 7; i >= 0; i--) reg_read(i);
    reg_finish();

    // a walking one and a walking zero through every bit of every gain
    for (int i = 0; i < 8; i++)
      for (int b = 0; b < 32; b++) begin
        reg_write_gain(i, 32'd1 << b);
        reg_read(i);
        reg_write_gain(i, ~(32'd1 << b));
        reg_read(i);
      end
    reg_finish();

    // read straight after write, reads repeated, writes one after another
    for (int i = 0; i < 8; i++) begin
      value = rng_reg.next();
      reg_write_gain(i, value);
      reg_read(i);
      reg_read(i);
      reg_read(i ^ 1);
      reg_write_gain(i, ~value);
      reg_write_gain(i, value ^ 32'h5A5A_A5A5);
      reg_read(i);
      reg_gap(rng_reg.range(0, 2));
    end
    reg_finish();

    // idle cycles with write noise must change nothing
    reg_gap(200);
    reg_finish();
    for (int i = 0; i < 8; i++) reg_read(i);
    reg_finish();

    // gains in use, reads during beats of both passes
    set_gains();
    reg_read_percent = 60;
    items(1'b0, 40, 0);
    items(1'b1, 40, 0);
    leave_backward();
    reg_read_percent = 0;
    idle(BWD_TO_TCMD);
    drain_dirty();

    // gain writes while forward beats are in flight
    reg_read_percent  = 30;
    reg_write_percent = 40;
    items(1'b0, 200, 0);
    reg_write_percent = 0;
    reg_read_percent  = 0;
    idle(OUT_LATENCY + 2);
    for (int i = 0; i < 8; i++) reg_read(i);
    reg_finish();

    // a reset returns every gain to one
    for (int i = 0; i < 8; i++) reg_write_gain(i, rng_reg.gain_normal());
    reg_finish();
    apply_reset(RESET_CYCLES);
    for (int i = 0; i < 8; i++) reg_read(i);
    reg_finish();
    items(1'b0, 8, 0);
    items(1'b1, 8, 0);
    leave_backward();
    idle(BWD_TO_TCMD);
    drain_dirty();
  endtask

  // ========================================================================
  // Run lanes, data on one lane alone
  // ========================================================================

  task automatic test_lanes();
    bench_init();
    set_gains();

    for (int round = 0; round < 3; round++) begin
      // one lane of the tables alone
      for (int t = 0; t < 3; t++)
        for (int a = 0; a < 256; a++)
          if (rng.chance(30)) table_write(t, 8'(a), lanes(round == 0 ? 1 : round == 1 ? 2 : 0));

      for (int pattern = 0; pattern < 4; pattern++) begin
        items(1'b0, 12, pattern == 0 ? 1 : pattern == 1 ? 2 : pattern == 2 ? 0 : 3);
        for (int i = 0; i < 6; i++)
          item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), rng.range(0, 3), rng.range(1, 2));
      end

      // backward on one lane, then the other, drained at the earliest
      for (int pattern = 1; pattern <= 2; pattern++) begin
        items(1'b1, 10, pattern);
        for (int i = 0; i < 10; i++) item(1'b1, 6'd9, 6'd9, 6'd9, 0, pattern);
        for (int i = 0; i < 6; i++) item(1'b1, 6'd9, 6'd10, 6'd11, 1, 3 - pattern);
        leave_backward();
        drain_dirty();
      end

      // alternate lanes beat by beat
      for (int i = 0; i < 16; i++) begin
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 1 + i % 2);
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 2, 2 - i % 2);
      end
      for (int i = 0; i < 16; i++) item(1'b1, 6'(i % 3), 6'(i % 2), 6'd5, 0, 1 + i % 2);
      leave_backward();
      drain_dirty();

      // per-lane gains apart
      for (int i = 0; i < 8; i++) reg_write_gain(i, i % 2 == round % 2 ? 32'h0000_0000 : rng_reg.gain_normal());
      reg_finish();
    end
  endtask

  // ========================================================================
  // Run table, embedding writes, drains and clears
  // ========================================================================

  task automatic test_table();
    bit [7:0] addr;
    int       tbl;

    bench_init();
    set_gains();

    // every word of every table read through beats, indices apart
    for (int i = 0; i < 64; i++) item(1'b0, 6'(i), 6'(63 - i), 6'(i ^ 6'h15), 0, 0);

    // one table rewritten, the other two read unchanged
    for (int t = 0; t < 3; t++) begin
      for (int a = 0; a < 256; a++) table_write(t, 8'(a), lanes(rng.range(0, 2)));
      for (int i = 0; i < 64; i++) item(1'b0, 6'(i), 6'(i + 21), 6'(i + 42), 0, 0);
    end

    // a write read back at the earliest beat, and rewritten at once
    for (int i = 0; i < 24; i++) begin
      addr = 8'(rng.next());
      tbl  = rng.range(0, 2);
      table_write(tbl, addr, lanes(4));
      table_write(tbl, addr, lanes(rng.range(0, 2)));
      if (rng.chance(50)) table_write((tbl + 1) % 3, addr, lanes(0));
      beat(1'b0, addr[1:0], tbl == 0 ? addr[7:2] : 6'(rng.next()), tbl == 1 ? addr[7:2] : 6'(rng.next()),
           tbl == 2 ? addr[7:2] : 6'(rng.next()), lanes(0));
    end

    // accumulate, then clear one table and drain all three
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++) item(1'b1, 6'(round + 1), 6'(round + 1), 6'(round + 1), 0, 0);
      for (int i = 0; i < 4; i++) item(1'b1, 6'(round + 1), 6'(round + 2), 6'(round), 0, 0);
      leave_backward();
      for (int b = 0; b < 4; b++) clear(round, {6'(round + 1), 2'(b)});
      for (int b = 0; b < 4; b++) begin
        drain(0, {6'(round + 1), 2'(b)});
        drain(1, {6'(round + 1), 2'(b)});
        drain(2, {6'(round + 1), 2'(b)});
      end
      drain_dirty();
    end

    // write, drain, clear and drain of one word back to back
    for (int i = 0; i < 40; i++) begin
      items(1'b1, 3, 0);
      leave_backward();
      for (int j = 0; j < 6; j++) begin
        addr = 8'(rng.next());
        case (rng.range(0, 4))
          0: table_write(rng.range(0, 2), addr, lanes(4));
          1: drain(rng.range(0, 2), addr);
          2: clear(rng.range(0, 3), addr);
          3: begin
            tbl = rng.range(0, 2);
            drain(tbl, addr);
            drain(tbl, addr);
          end
          default: begin
            tbl = rng.range(0, 2);
            clear(tbl, addr);
            drain(tbl, addr);
            drain((tbl + 1) % 3, addr);
          end
        endcase
      end
      drain_dirty();
      item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 0);
    end

    drain_all();
  endtask

  // ========================================================================
  // Run scatter, accumulator address patterns
  // ========================================================================

  task automatic test_scatter();
    bit [5:0] base;
    bit [5:0] near;
    bit [1:0] number;

    bench_init();
    set_gains();

    // every item on one index, at the full rate
    for (int i = 0; i < 48; i++) item(1'b1, 6'd17, 6'd17, 6'd17, 0, 4);
    for (int i = 0; i < 48; i++) item(1'b1, 6'd33, 6'd34, 6'd35, 0, 0);
    leave_backward();
    drain_dirty();

    // one word again after 4 to 12 cycles, in each macro and half
    for (int b = 0; b < 4; b++)
      for (int gap = ACC_REUSE; gap <= 12; gap++) begin
        base = 6'(rng.next());
        for (int i = 0; i < 4; i++) begin
          beat(1'b1, 2'(b), base, base ^ 6'd1, ~base, lanes(0));
          idle(gap - 1);
        end
        leave_backward();
        drain_dirty();
      end

    // neighbours in every address bit, while the first is in flight
    for (int bit_index = 0; bit_index < 8; bit_index++)
      for (int gap = 1; gap <= 7; gap++) begin
        base   = 6'(rng.next());
        number = 2'(rng.next());
        near   = bit_index < 6 ? base ^ 6'(1 << bit_index) : base;
        beat(1'b1, number, base, base, base, lanes(0));
        idle(gap - 1);
        beat(1'b1, bit_index == 6 ? number ^ 2'd1 : bit_index == 7 ? number ^ 2'd2 : number,
             rng.chance(50) ? near : base, near, rng.chance(50) ? near : 6'(rng.next()), lanes(0));
        idle(rng.range(0, 4));
        beat(1'b1, number, base, base, base, lanes(0));
        leave_backward();
        drain_dirty();
      end

    // a few words in turn, beats shuffled and spaced
    for (int round = 0; round < 30; round++) begin
      base = 6'(rng.next());
      for (int i = 0; i < 12; i++)
        item(1'b1, base ^ 6'(rng.range(0, 1)), base ^ 6'(rng.range(0, 2)), base, rng.range(0, 3), lanes_mixed());
      leave_backward();
      drain_dirty();
    end

    // cancellation to zero and sums running to infinity
    for (int i = 0; i < 8; i++) reg_write_gain(i, F32_ONE);
    reg_finish();
    for (int i = 0; i < 8; i++) begin
      beat(1'b1, 2'd1, 6'd5, 6'd6, 6'd7, 32'h3F80_BF80);
      beat(1'b1, 2'd2, 6'd5, 6'd6, 6'd7, 32'h7F00_7F00);
      idle(2);
      beat(1'b1, 2'd1, 6'd5, 6'd6, 6'd7, 32'hBF80_3F80);
      beat(1'b1, 2'd2, 6'd5, 6'd6, 6'd7, 32'h7F00_FF00);
    end
    leave_backward();
    drain_dirty();
  endtask

  // ========================================================================
  // Run order, every kind of input straight after every other
  // ========================================================================

  task automatic test_order();
    bit [7:0] addr;
    bit [5:0] index;

    bench_init();
    set_gains();
    reg_read_percent = 40;

    for (int round = 0; round < 30; round++) begin
      index = 6'(rng.next());
      addr  = {index, 2'(rng.next())};

      // forward, backward, forward
      items(1'b0, rng.range(1, 3), 0);
      items(1'b1, rng.range(1, 3), 0);
      leave_backward();
      items(1'b0, 1, 0);

      // write then a beat that reads it
      table_write(0, addr, lanes(0));
      beat(1'b0, addr[1:0], addr[7:2], 6'(rng.next()), 6'(rng.next()), lanes(0));

      // drain, then a backward beat on the drained word
      drain(1, addr);
      beat(1'b1, addr[1:0], 6'(rng.next()), addr[7:2], 6'(rng.next()), lanes(0));
      item(1'b1, index, index, index, 0, 0);
      leave_backward();

      // clear, drain, write and clear in consecutive cycles
      clear(3, addr);
      drain(2, addr ^ 8'h04);
      table_write(1, addr, lanes(0));
      clear(2, addr ^ 8'h01);
      drain(0, addr ^ 8'h02);
      drain(2, addr);
      drain(0, addr);
      drain(1, addr);
      item(1'b0, index, addr[7:2], index, 0, 0);
      item(1'b1, index, 6'(rng.next()), index, 1, 0);
      leave_backward();
      drain_dirty();

      // single beats of a pass, odd counts
      for (int i = 0; i < 2 * rng.range(0, 2) + 1; i++)
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 3, 0);
      for (int i = 0; i < 2 * rng.range(0, 2) + 1; i++)
        item(1'b1, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 3, 0);
      leave_backward();
      drain_dirty();
    end
    reg_read_percent = 0;
  endtask

  // ========================================================================
  // Run fp, special values through both passes
  // ========================================================================

  task automatic test_fp();
    bench_init();

    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < 3; t++)
        for (int a = 0; a < 256; a++) table_write(t, 8'(a), lanes(4));
      for (int i = 0; i < 8; i++) reg_write_gain(i, gain_any());
      for (int i = 0; i < 8; i++) reg_read(i);
      reg_finish();
      for (int i = 0; i < 60; i++)
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 4);
      for (int i = 0; i < 40; i++)
        item(1'b1, 6'(rng.range(0, 7)), 6'(rng.range(0, 7)), 6'(rng.next()), 0, 4);
      leave_backward();
      drain_dirty();
    end

    // sparse mantissas for ties in every adder and in the gain multiply
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 3; t++)
        for (int a = 0; a < 256; a++) table_write(t, 8'(a), lanes(5));
      for (int i = 0; i < 8; i++) reg_write_gain(i, gain_sparse());
      reg_finish();
      for (int i = 0; i < 150; i++)
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 5);
      for (int i = 0; i < 150; i++)
        item(1'b1, 6'(rng.range(0, 3)), 6'(rng.range(0, 3)), 6'(rng.range(0, 3)), 0, 5);
      leave_backward();
      drain_dirty();
    end

    // tiny values whose sums and products underflow to zero
    for (int t = 0; t < 3; t++)
      for (int a = 0; a < 256; a++) table_write(t, 8'(a), lanes(6));
    for (int i = 0; i < 8; i++) reg_write_gain(i, i < 4 ? F32_ONE : {1'b0, 8'(127 - rng_reg.range(0, 3)), 23'(rng_reg.next())});
    reg_finish();
    for (int i = 0; i < 100; i++) item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 6);
    for (int i = 0; i < 100; i++) item(1'b1, 6'(rng.range(0, 1)), 6'(rng.range(0, 1)), 6'(rng.range(0, 1)), 0, 6);
    leave_backward();
    drain_dirty();

    // exact cancellation in the fused sum
    for (int i = 0; i < 8; i++) reg_write_gain(i, F32_ONE);
    reg_finish();
    table_write(0, {6'd1, 2'd0}, 32'h3F80_4000);
    table_write(1, {6'd1, 2'd0}, 32'hBF80_C000);
    table_write(2, {6'd1, 2'd0}, 32'h4040_0001);
    for (int i = 0; i < 4; i++) beat(1'b0, 2'd0, 6'd1, 6'd1, 6'd1, 32'hC040_8001);
  endtask

  // ========================================================================
  // Run reset, a reset in the middle of each kind of traffic
  // ========================================================================

  task automatic test_reset();
    longint   began;
    bit [7:0] written [4];

    bench_init();
    set_gains();
    reg_read_percent = 30;

    for (int round = 0; round < 4; round++) begin
      // kept memories, a few words in the accumulators
      items(1'b1, 12, 0);
      leave_backward();
      idle(BWD_TO_TCMD);

      // reset lands on forward beats, on table commands or on updates
      case (round)
        0: begin
          reset_at = cycle + 13;
          items(1'b0, 8, 0);
        end
        1: begin
          reset_at = cycle + 7;
          for (int i = 0; i < 12; i++) drain(rng.range(0, 2), 8'(rng.next()));
        end
        2: begin
          reset_at = cycle + 17;
          items(1'b1, 6, 0);
        end
        default: begin
          reset_at = cycle + 5;
          for (int i = 0; i < 12; i++) table_write(rng.range(0, 2), 8'(rng.next()), lanes(0));
        end
      endcase
      leave_backward();
      while (rst !== 1'b1) step();
      began = cycle;

      // inputs while rst is high take no effect
      idle(RESET_ACT + 2);
      for (int i = 0; i < 4; i++) begin
        written[i] = 8'(rng.next());
        item(1'b0, 6'(rng.next()), 6'(rng.next()), 6'(rng.next()), 0, 0);
        table_write(i % 3, written[i], lanes(0));
        for (int t = 0; t < 3; t++)
          for (int a = 0; a < 256; a++)
            if (acc_dirty[t][a] && rng.chance(2)) drain(t, 8'(a));
        item(1'b1, written[i][7:2], written[i][7:2], written[i][7:2], 0, 0);
        clear(3, written[i]);
      end
      leave_backward();
      while (cycle - began < RESET_CYCLES - 2) step();
      inputs_quiet = 1'b1;
      idle(2);
      rst = 1'b0;
      idle(RESET_READY);
      inputs_quiet = 1'b0;

      // gains back to one, memories as they were
      for (int i = 0; i < 8; i++) reg_read(i);
      reg_finish();
      restore_unknown();
      for (int i = 0; i < 4; i++)
        beat(1'b0, written[i][1:0], written[i][7:2], written[i][7:2], written[i][7:2], lanes(0));
      items(1'b0, 4, 0);
      drain_dirty();
      set_gains();
    end
    reg_read_percent = 0;
  endtask

  // ========================================================================
  // Run random, every kind of traffic mixed
  // ========================================================================

  function automatic bit [5:0] index_from(int mode, bit [5:0] base);
    case (mode)
      0:       return 6'(rng.next());
      1:       return base ^ 6'(rng.range(0, 3));
      2:       return base ^ 6'(1 << rng.range(0, 5));
      default: return base;
    endcase
  endfunction

  task automatic test_random();
    int       count;
    int       mode;
    int       order;
    bit [5:0] base;
    bit [7:0] addr;

    bench_init();
    set_gains();

    for (int burst = 0; burst < 90; burst++) begin
      if (burst % 30 == 15) begin
        reg_write_percent = 0;
        leave_backward();
        idle(GAIN_REUSE);
        for (int i = 0; i < 8; i++) reg_write_gain(i, rng_reg.chance(50) ? gain_sparse() : rng_reg.gain_normal());
        reg_finish();
      end
      reg_read_percent  = rng.range(0, 2) * 20;
      reg_write_percent = rng.chance(30) ? 20 : 0;
      base  = 6'(rng.next());
      mode  = rng.range(0, 3);
      order = rng.chance(60) ? 0 : rng.range(1, 3);
      count = rng.range(1, 10);

      case (rng.range(0, 5))
        0, 1:
          for (int i = 0; i < count; i++)
            item(1'b0, index_from(mode, base), index_from(mode, base), index_from(mode, base),
                 rng.chance(70) ? order : rng.range(0, 3), lanes_mixed());
        2, 3: begin
          reg_write_percent = 0;
          for (int i = 0; i < count; i++)
            item(1'b1, index_from(mode, base), index_from(mode, base), index_from(mode, base),
                 rng.chance(70) ? order : rng.range(0, 3), lanes_mixed());
          leave_backward();
        end
        4:
          for (int i = 0; i < count; i++) begin
            addr = {index_from(mode, base), 2'(rng.next())};
            case (rng.range(0, 3))
              0:       table_write(rng.range(0, 2), addr, lanes(lanes_mixed()));
              1:       clear(rng.range(0, 3), addr);
              default: drain(rng.range(0, 2), addr);
            endcase
          end
        default: begin
          idle(rng.range(0, 20));
          if (rng.chance(50)) drain_dirty();
        end
      endcase
    end
    reg_write_percent = 0;
    reg_read_percent  = 0;
    drain_all();
  endtask

  // ========================================================================
  // Run selection, end of run and watchdog
  // ========================================================================

  initial begin
    foreach (table_word[t, a]) begin
      table_word[t][a]  = '0;
      table_known[t][a] = 1'b0;
      acc_lane0[t][a]   = '0;
      acc_lane1[t][a]   = '0;
      acc_known[t][a]   = 1'b0;
      acc_dirty[t][a]   = 1'b0;
    end
    reset_gains();
    forget_history();
    clear_expected();
`ifdef FFU_MEMORY_CHECK
    clear_memory_inputs();
    for (int k = 0; k < KINDS; k++) begin
      memory_base[k]     = 0;
      memory_expected[k] = 0;
      memory_cut[k]      = 0;
      memory_seen[k]     = 0;
      memory_over[k]     = 1'b0;
      memory_run[k]      = 0;
    end
`endif

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    rng     = new(64'h51CE_0000 + 64'(seed) * 64'h1_0001);
    rng_reg = new(64'hA5A5_0000 + 64'(seed));

    idle_inputs();
    case (test_name)
      "workload": test_workload();
      "regs":     test_regs();
      "lanes":    test_lanes();
      "table":    test_table();
      "scatter":  test_scatter();
      "order":    test_order();
      "fp":       test_fp();
      "reset":    test_reset();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    reg_finish();
    idle(HORIZON);
    if (results_checked != results_expected || drains_checked != drains_expected ||
        reads_checked != reads_expected)
      fail($sformatf("bench: outputs due were not all checked (%0d of %0d, %0d of %0d, %0d of %0d)",
                     results_checked, results_expected, drains_checked, drains_expected, reads_checked,
                     reads_expected));
    if (results_checked + drains_checked == 0) fail("bench: no output was checked");
`ifdef FFU_MEMORY_CHECK
    if (!memory_judged) fail("bench: memory accesses were never judged");
    else check_memory_counts("at the end of the run");
    foreach (memory_run[k]) memory_run[k] += accesses[k] - memory_base[k];
    $display("%0d table reads, %0d table writes, %0d accumulator reads, %0d accumulator writes, %0d count checks",
             memory_run[TABLE_READS], memory_run[TABLE_WRITES], memory_run[ACC_READS], memory_run[ACC_WRITES],
             memory_checks);
`endif
    $display("%0d fused results (%0d with either gain), %0d updates, %0d drained words, %0d register reads",
             results_checked, alt_results, updates, drains_checked, reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1;
    while (cycle < max_cycles) @(posedge clk);
    fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
