// ==========================================================================
// ffu_tb.sv : self-checking testbench of ffu_top
// ==========================================================================

`timescale 1ns / 1ps

module ffu_tb;
  import ffu_model_pkg::*;
  import ffu_tb_pkg::*;

  localparam int ROUND_TRIP     = 40;
  localparam int CORE_RESET_MIN = 16;
  localparam int AXIL_RESET_MIN = 8;
  localparam int CORE_READY_MAX = 16;
  localparam int AXI_READY_MAX  = 24;
  localparam int AXI_KNOWN      = 8;
  localparam int AXI_WAIT       = 300;
  localparam int MAX_ERRORS     = 25;

  // ========================================================================
  // Clock, resets and run options
  // ========================================================================

  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed = 1;
  longint max_cycles = 0;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   axil_aresetn = 1'b0;
  longint cycle = 0;
  bit     checking = 1'b0;
  bit     axi_checking = 1'b0;
  int     errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [43:0]  scan_in = '0;
  wire  [43:0]  scan_out;
  wire          meta_valid;
  wire          meta_ready;
  wire  [63:0]  meta_data;
  wire          emb_valid;
  wire          emb_ready;
  wire  [127:0] emb_data;
  wire          fused_valid;
  logic         fused_ready = 1'b0;
  wire  [127:0] fused_data;
  wire          grad_valid;
  wire          grad_ready;
  wire  [127:0] grad_data;
  wire          tbl_in_valid;
  wire          tbl_in_ready;
  wire  [63:0]  tbl_in_data;
  wire          tbl_out_valid;
  logic         tbl_out_ready = 1'b0;
  wire  [63:0]  tbl_out_data;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_phase;

  ffu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_aresetn  (axil_aresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .meta_valid    (meta_valid),
    .meta_ready    (meta_ready),
    .meta_data     (meta_data),
    .emb_valid     (emb_valid),
    .emb_ready     (emb_ready),
    .emb_data      (emb_data),
    .fused_valid   (fused_valid),
    .fused_ready   (fused_ready),
    .fused_data    (fused_data),
    .grad_valid    (grad_valid),
    .grad_ready    (grad_ready),
    .grad_data     (grad_data),
    .tbl_in_valid  (tbl_in_valid),
    .tbl_in_ready  (tbl_in_ready),
    .tbl_in_data   (tbl_in_data),
    .tbl_out_valid (tbl_out_valid),
    .tbl_out_ready (tbl_out_ready),
    .tbl_out_data  (tbl_out_data),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_phase    (axil_phase)
  );

  // ========================================================================
  // Stream sources
  // ========================================================================

  ffu_tb_source #(.WIDTH(64))  u_meta (.clk(clk), .ready(meta_ready),   .valid(meta_valid),   .data(meta_data));
  ffu_tb_source #(.WIDTH(128)) u_emb  (.clk(clk), .ready(emb_ready),    .valid(emb_valid),    .data(emb_data));
  ffu_tb_source #(.WIDTH(128)) u_grad (.clk(clk), .ready(grad_ready),   .valid(grad_valid),   .data(grad_data));
  ffu_tb_source #(.WIDTH(64))  u_tbl  (.clk(clk), .ready(tbl_in_ready), .valid(tbl_in_valid), .data(tbl_in_data));

  // ready patterns (0 always high, 1 "1010", 2 "1100", 3 random)
  int       fused_ready_mode = 0;
  int       fused_ready_percent = 50;
  int       tbl_out_ready_mode = 0;
  int       tbl_out_ready_percent = 50;
  int       ready_step = 0;
  tb_random rng_ready = new(64'd2);

  always @(posedge clk) begin
    ready_step <= ready_step + 1;
    case (fused_ready_mode)
      0:       fused_ready <= 1'b1;
      1:       fused_ready <= ready_step % 2 == 1;
      2:       fused_ready <= ready_step % 4 >= 2;
      default: fused_ready <= rng_ready.chance(fused_ready_percent);
    endcase
    case (tbl_out_ready_mode)
      0:       tbl_out_ready <= 1'b1;
      1:       tbl_out_ready <= ready_step % 2 == 1;
      2:       tbl_out_ready <= ready_step % 4 >= 2;
      default: tbl_out_ready <= rng_ready.chance(tbl_out_ready_percent);
    endcase
  end

  // ========================================================================
  // Reference model and shared state
  // ========================================================================

  ffu_model model = new();
  tb_random rng = new(64'd1);
  tb_random rng_axi = new(64'd3);

  typedef struct packed {
    bit [127:0] data;
    bit [127:0] alt;
    bit [7:0]   alt_ok;
    bit [31:0]  tag;
  } beat_exp_t;

  beat_exp_t fused_exp[$];
  bit [63:0] drain_exp[$];

  // transfers left to the requested pass
  int        meta_budget = 0;
  int        emb_budget = 0;
  int        grad_budget = 0;

  // A pass queued behind table words takes no metadata before their round trip
  // ends, and a drain queued behind a pass returns nothing before the pass's.
  // A pass takes nothing before the round trip of the pass before it ends.
  longint    tbl_hs_count = 0;
  longint    previous_pass_end = -ROUND_TRIP;
  bit        pass_opened = 1'b1;
  longint    meta_wait_count = -1;
  longint    meta_wait_cycle = 0;
  bit        drain_after_pass = 1'b0;

  // per-pass measurements
  longint    first_meta_cycle = 0;
  longint    last_meta_cycle = 0;
  int        pass_meta_count = 0;
  longint    last_beat_cycle = -ROUND_TRIP;
  longint    last_tbl_cycle = 0;
  int        passes_started = 0;
  longint    fused_seen = 0;
  longint    drained_seen = 0;
  longint    beat_cycles[$];

  // No operation in flight once the round trip after idle_cycle has passed.
  // STATUS shows a pass idle before its round trip ends.
  bit        known_idle = 1'b1;
  longint    idle_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // ========================================================================
  // Reset tracking
  // ========================================================================

  // Counts of edges that sampled each reset low, up to the previous edge.
  int core_low = 0;
  int axil_low = 0;
  int both_high = 0;

  // Pin samples at the last six clk edges and the last three axil_clk
  // edges, newest in bit 0 (1 for high).
  bit [5:0] core_pin_seen = '1;
  bit [2:0] axil_pin_seen = '1;

  always @(posedge clk) begin
    core_low  <= (rst_n === 1'b1) ? 0 : core_low + 1;
    axil_low  <= (axil_aresetn === 1'b1) ? 0 : axil_low + 1;
    both_high <= (rst_n === 1'b1 && axil_aresetn === 1'b1) ? both_high + 1 : 0;

    core_pin_seen <= {core_pin_seen[4:0], rst_n === 1'b1};
    if (rst_n !== 1'b1) axil_pin_seen <= '1;
    else if (axil_phase === 1'b1) axil_pin_seen <= {axil_pin_seen[1:0], axil_aresetn === 1'b1};
  end

  // Edges that saw each pin low in the pulse that just ended. A test that
  // asks for a length sets the want, and no pulse may be shorter than the
  // minimum.
  int core_pulse_want = 0;
  int axil_pulse_want = 0;
  int core_pulses_min = 0;
  int core_pulses_long = 0;
  int axil_pulses_min = 0;
  int axil_pulses_long = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_low != 0) begin
      if (core_low < CORE_RESET_MIN)
        fail($sformatf("bench: rst_n low for %0d edges, under its minimum", core_low));
      else if (core_pulse_want != 0 && core_low != core_pulse_want)
        fail($sformatf("bench: rst_n low for %0d edges, %0d asked for", core_low, core_pulse_want));
      if (core_low == CORE_RESET_MIN) core_pulses_min++;
      else                            core_pulses_long++;
      core_pulse_want = 0;
    end
    if (axil_aresetn === 1'b1 && axil_low != 0) begin
      if (axil_low < AXIL_RESET_MIN)
        fail($sformatf("bench: axil_aresetn low for %0d edges, under its minimum", axil_low));
      else if (axil_pulse_want != 0 && axil_low != axil_pulse_want)
        fail($sformatf("bench: axil_aresetn low for %0d edges, %0d asked for", axil_low,
                       axil_pulse_want));
      if (axil_low == AXIL_RESET_MIN) axil_pulses_min++;
      else                            axil_pulses_long++;
      axil_pulse_want = 0;
    end
  end

  // Ports closed at this edge. Counted from the first edge that sees a pin
  // low, rst_n closes the core ports from the 4th clk edge and the AXI ports
  // from the 6th, and axil_aresetn the AXI ports from the 4th axil_clk edge.
  // Every port stays closed until the second edge after the pin rises, the
  // earliest release through two synchronizer stages. axil_phase is held low
  // in a core reset, so from the 7th clk edge on the AXI ports are judged at
  // every edge.
  function automatic bit core_closed();
    return !core_pin_seen[2] && !core_pin_seen[1];
  endfunction

  function automatic bit axil_closed();
    if (!core_pin_seen[1] && (!core_pin_seen[5] || (axil_phase === 1'b1 && !core_pin_seen[4])))
      return 1'b1;
    return axil_phase === 1'b1 && !axil_pin_seen[2] && !axil_pin_seen[1];
  endfunction

  function automatic bit core_live();
    return checking && rst_n === 1'b1;
  endfunction

  function automatic bit axil_live();
    return checking && rst_n === 1'b1 && axil_aresetn === 1'b1;
  endfunction

  // ========================================================================
  // Output checks in every cycle
  // ========================================================================

  function automatic void check_idle_data(string name, logic valid, logic [127:0] data);
    if ($isunknown(valid)) fail($sformatf("%s valid is unknown", name));
    else if (valid !== 1'b1 && data !== '0) fail($sformatf("%s data %h while valid is low", name, data));
  endfunction

  function automatic void check_low(string name, logic value);
    if (value !== 1'b0) fail($sformatf("%s is %b while in reset", name, value));
  endfunction

  logic         fused_stalled = 1'b0;
  logic [127:0] fused_held = '0;
  logic         drain_stalled = 1'b0;
  logic [63:0]  drain_held = '0;
  logic         phase_before = 1'b0;

  always @(posedge clk) if (checking) begin
    check_idle_data("fused", fused_valid, fused_data);
    check_idle_data("tbl_out", tbl_out_valid, {64'd0, tbl_out_data});
    if ($isunknown({meta_ready, emb_ready, grad_ready, tbl_in_ready}))
      fail("a core ready output is unknown");
    if (axi_checking) begin
      check_idle_data("axil_r", axil_rvalid, {94'd0, axil_rresp, axil_rdata});
      check_idle_data("axil_b", axil_bvalid, {126'd0, axil_bresp});
      if ($isunknown({axil_awready, axil_wready, axil_arready}))
        fail("an AXI ready output is unknown");
    end
    if (both_high >= AXI_READY_MAX && $isunknown(axil_phase))
      fail("axil_phase is unknown");

    // quiet while in reset
    if (core_closed()) begin
      check_low("meta_ready", meta_ready);
      check_low("emb_ready", emb_ready);
      check_low("grad_ready", grad_ready);
      check_low("tbl_in_ready", tbl_in_ready);
      check_low("fused_valid", fused_valid);
      check_low("tbl_out_valid", tbl_out_valid);
    end
    if (axi_checking && axil_closed()) begin
      check_low("axil_awready", axil_awready);
      check_low("axil_wready", axil_wready);
      check_low("axil_arready", axil_arready);
      check_low("axil_bvalid", axil_bvalid);
      check_low("axil_rvalid", axil_rvalid);
    end

    // stalled outputs held
    if (core_low == 0 && rst_n === 1'b1) begin
      if (fused_stalled && (fused_valid !== 1'b1 || fused_data !== fused_held))
        fail("fused beat withdrawn or changed while fused_ready was low");
      if (drain_stalled && (tbl_out_valid !== 1'b1 || tbl_out_data !== drain_held))
        fail("tbl_out word withdrawn or changed while tbl_out_ready was low");
    end
    fused_stalled <= rst_n === 1'b1 && fused_valid === 1'b1 && fused_ready !== 1'b1;
    fused_held    <= fused_data;
    drain_stalled <= rst_n === 1'b1 && tbl_out_valid === 1'b1 && tbl_out_ready !== 1'b1;
    drain_held    <= tbl_out_data;

    // divide-by-2 phase
    if (both_high >= 8 && axil_phase === phase_before)
      fail("axil_phase did not alternate");
    phase_before <= axil_phase;
  end

  // ========================================================================
  // Input handshakes
  // ========================================================================

  always @(posedge clk) if (core_live()) begin
    if (!pass_opened && ((meta_valid && meta_ready === 1'b1) || (emb_valid && emb_ready === 1'b1) ||
                         (grad_valid && grad_ready === 1'b1))) begin
      if (cycle < previous_pass_end + ROUND_TRIP)
        fail($sformatf("pass started %0d cycles after the last beat of the pass before",
                       cycle - previous_pass_end));
      pass_opened = 1'b1;
    end

    if (meta_valid && meta_ready === 1'b1) begin
      if (meta_budget <= 0) fail("metadata word taken with no pass waiting for it");
      else meta_budget--;
      if (meta_wait_count >= 0) begin
        if (tbl_hs_count < meta_wait_count)
          fail("metadata taken while an earlier table operation still had words to take");
        else if (cycle < meta_wait_cycle + ROUND_TRIP)
          fail($sformatf("pass started %0d cycles after the last table word",
                         cycle - meta_wait_cycle));
        meta_wait_count = -1;
      end
      if (pass_meta_count == 0) first_meta_cycle = cycle;
      last_meta_cycle = cycle;
      pass_meta_count++;
    end

    if (emb_valid && emb_ready === 1'b1) begin
      if (emb_budget <= 0) fail("embedding beat taken outside a forward pass");
      else emb_budget--;
      last_beat_cycle = cycle;
      beat_cycles.push_back(cycle);
    end

    if (grad_valid && grad_ready === 1'b1) begin
      if (grad_budget <= 0) fail("gradient beat taken outside a backward pass");
      else grad_budget--;
      last_beat_cycle = cycle;
      beat_cycles.push_back(cycle);
    end

    if (tbl_in_valid && tbl_in_ready === 1'b1) begin
      if (tbl_hs_count == tbl_mark_count) tbl_mark_cycle = cycle;
      last_tbl_cycle = cycle;
      tbl_hs_count++;
      if (tbl_hs_count == meta_wait_count) meta_wait_cycle = cycle;
    end
  end

  // ========================================================================
  // Output scoreboards
  // ========================================================================

  always @(posedge clk) if (core_live()) begin
    beat_exp_t want;
    bit [63:0] word;

    if (fused_valid === 1'b1 && fused_ready === 1'b1) begin
      fused_seen++;
      if (fused_exp.size() == 0) begin
        fail($sformatf("fused beat %h with none expected", fused_data));
      end else begin
        want = fused_exp.pop_front();
        for (int j = 0; j < 8; j++)
          if (fused_data[16*j +: 16] !== want.data[16*j +: 16] &&
              !(want.alt_ok[j] && fused_data[16*j +: 16] === want.alt[16*j +: 16]))
            fail($sformatf("item %0d beat %0d dim %0d: fused %h, expected %h (beat %h, expected %h)",
                           want.tag >> 2, want.tag & 3, 8 * (want.tag & 3) + j,
                           fused_data[16*j +: 16], want.data[16*j +: 16], fused_data, want.data));
      end
    end

    if (tbl_out_valid === 1'b1 && drain_after_pass) begin
      if (emb_budget != 0 || grad_budget != 0)
        fail("drained word before the pass had taken all its beats");
      else if (cycle < last_beat_cycle + ROUND_TRIP)
        fail($sformatf("drained word %0d cycles after the last beat of the pass",
                       cycle - last_beat_cycle));
      drain_after_pass = 1'b0;
    end
    if (tbl_out_valid === 1'b1 && tbl_out_ready === 1'b1) begin
      drained_seen++;
      if (drain_exp.size() == 0) begin
        fail($sformatf("drained word %h with none expected", tbl_out_data));
      end else begin
        word = drain_exp.pop_front();
        if (tbl_out_data !== word)
          fail($sformatf("drained word %0d: %h, expected %h", drained_seen, tbl_out_data, word));
      end
    end
  end

  // ========================================================================
  // AXI4-Lite monitor
  // ========================================================================

  typedef enum int {AXI_NONE, AXI_WRITE, AXI_READ} axi_kind_t;

  axi_kind_t axi_pending = AXI_NONE;
  bit [1:0]  axi_want_resp;
  bit [31:0] axi_want_data;
  bit [31:0] axi_want_mask;
  bit [11:0] axi_pending_addr;
  longint    axi_addr_cycle = 0;
  longint    axi_aw_count = 0;
  longint    axi_ar_count = 0;

  // STATUS fields under test control
  bit        status_exact = 1'b1;
  bit [1:0]  status_busy_mask = 2'b00;
  bit [1:0]  status_busy_value = 2'b00;

  // write left open by a reset
  bit        maybe_valid = 1'b0;
  bit [11:0] maybe_addr = '0;
  bit [31:0] maybe_data = '0;

  // read with a given value
  bit        read_override = 1'b0;
  bit [31:0] read_override_data;

  function automatic void begin_pass_request();
    if (model.pass_busy) return;
    model.pass_busy = 1'b1;
    passes_started++;
    pass_meta_count   = 0;
    previous_pass_end = last_beat_cycle;
    pass_opened       = 1'b0;
    beat_cycles.delete();
    meta_budget += int'(model.item_total);
    if (model.backward) grad_budget += 4 * int'(model.item_total);
    else                emb_budget  += 4 * int'(model.item_total);
  endfunction

  always @(posedge clk) if (checking && axil_phase === 1'b1) begin
    bit        aw;
    bit        w;
    bit        ar;
    bit        start;
    bit [31:0] data;

    if (!axil_live()) begin
      // A write taken at the edge after a reset fell may or may not have
      // reached the registers before the reset acted on the AXI logic.
      if (checking && axil_awvalid && axil_awready === 1'b1 && axil_wvalid &&
          axil_wready === 1'b1 && axil_wstrb == 4'hF && rst_n === 1'b1) begin
        maybe_valid = 1'b1;
        maybe_addr  = {axil_awaddr[11:2], 2'b00};
        maybe_data  = axil_wdata;
      end
      axi_pending = AXI_NONE;
    end else begin
      aw = axil_awvalid && axil_awready === 1'b1;
      w  = axil_wvalid && axil_wready === 1'b1;
      ar = axil_arvalid && axil_arready === 1'b1;

      // responses
      if (axil_bvalid === 1'b1 && axi_pending != AXI_WRITE)
        fail("write response with no write outstanding");
      if (axil_rvalid === 1'b1 && axi_pending != AXI_READ)
        fail("read response with no read outstanding");
      if (axil_bvalid === 1'b1 && axil_bready && axi_pending == AXI_WRITE) begin
        if (axil_bresp !== axi_want_resp)
          fail($sformatf("write to %h: response %0d, expected %0d", axi_pending_addr, axil_bresp,
                         axi_want_resp));
        axi_pending = AXI_NONE;
      end
      if (axil_rvalid === 1'b1 && axil_rready && axi_pending == AXI_READ) begin
        if (axil_rresp !== axi_want_resp)
          fail($sformatf("read of %h: response %0d, expected %0d", axi_pending_addr, axil_rresp,
                         axi_want_resp));
        if (maybe_valid && {axi_pending_addr[11:2], 2'b00} == maybe_addr) begin
          if (axil_rdata === maybe_data) void'(model.reg_write(maybe_addr, maybe_data, 4'hF, start));
          else if (axil_rdata !== axi_want_data)
            fail($sformatf("read of %h: %h, expected %h or %h", axi_pending_addr, axil_rdata,
                           axi_want_data, maybe_data));
          maybe_valid = 1'b0;
        end else if ((axil_rdata & axi_want_mask) !== (axi_want_data & axi_want_mask)) begin
          fail($sformatf("read of %h: %h, expected %h under mask %h", axi_pending_addr, axil_rdata,
                         axi_want_data, axi_want_mask));
        end
        axi_pending = AXI_NONE;
      end

      // requests
      if (aw != w) fail("AW and W handshakes in different axil_clk cycles");
      if ((aw || ar) && axi_pending != AXI_NONE) fail("address taken before the previous response");
      if (aw && ar) fail("a write and a read taken in the same cycle");
      if (aw && w) begin
        if ({axil_awaddr[11:2], 2'b00} == maybe_addr) maybe_valid = 1'b0;
        axi_want_resp    = model.reg_write(axil_awaddr, axil_wdata, axil_wstrb, start);
        axi_pending      = AXI_WRITE;
        axi_pending_addr = axil_awaddr;
        axi_addr_cycle   = cycle;
        axi_aw_count++;
        if (start) begin_pass_request();
      end else if (ar) begin
        axi_want_resp = model.reg_read(axil_araddr, data);
        axi_want_mask = '1;
        if ({axil_araddr[11:2], 2'b00} == A_STATUS && axi_want_resp == RESP_OKAY) begin
          axi_want_mask[3:2] = status_exact ? 2'b11 : 2'b00;
          axi_want_mask[1:0] = status_busy_mask;
          data[1:0]          = status_busy_value;
        end
        if (read_override) begin
          data          = read_override_data;
          read_override = 1'b0;
        end
        axi_want_data    = data;
        axi_pending      = AXI_READ;
        axi_pending_addr = axil_araddr;
        axi_addr_cycle   = cycle;
        axi_ar_count++;
      end
    end
  end

  // held responses
  logic        b_stalled = 1'b0;
  logic [1:0]  b_held = '0;
  logic        r_stalled = 1'b0;
  logic [33:0] r_held = '0;

  always @(posedge clk) if (checking && axil_phase === 1'b1) begin
    if (axil_live() && core_low == 0 && axil_low == 0) begin
      if (b_stalled && (axil_bvalid !== 1'b1 || axil_bresp !== b_held))
        fail("write response withdrawn or changed before it was taken");
      if (r_stalled && (axil_rvalid !== 1'b1 || {axil_rresp, axil_rdata} !== r_held))
        fail("read response withdrawn or changed before it was taken");
    end
    b_stalled <= axil_live() && axil_bvalid === 1'b1 && !axil_bready;
    b_held    <= axil_bresp;
    r_stalled <= axil_live() && axil_rvalid === 1'b1 && !axil_rready;
    r_held    <= {axil_rresp, axil_rdata};
  end

  // ========================================================================
  // AXI4-Lite master on clk, aligned to axil_phase
  // ========================================================================

  int axi_epoch = 0;

  task automatic axi_edge();
    @(posedge clk);
    while (axil_phase !== 1'b1) @(posedge clk);
  endtask

  // Inputs driven from tasks change an eighth of a cycle after the edge, where
  // every simulator keeps them clear of the flops that sample at it. Resets
  // move a quarter of a cycle after the edge, after any master drive.
  task automatic drive_point();
    #(period_ns / 8.0);
  endtask

  task automatic reset_point();
    #(period_ns / 4.0);
  endtask

  // Done is 0 when a reset dropped the transaction.
  task automatic axi_write_raw(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                               input int epoch, output bit [1:0] resp,
                               output bit done);
    int waited;

    done = 1'b0;
    resp = '0;
    axi_edge();
    drive_point();
    if (epoch != axi_epoch) return;
    axil_awvalid = 1'b1;
    axil_awaddr  = addr;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = strb;

    waited = 0;
    do begin
      axi_edge();
      if (epoch != axi_epoch) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("write to %h not taken", addr));
        drive_point();
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        return;
      end
    end while (axil_awready !== 1'b1 && axil_wready !== 1'b1);
    drive_point();
    if (epoch != axi_epoch) return;
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    axil_awaddr  = 12'(rng_axi.next());
    axil_wdata   = rng_axi.next();

    axil_bready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (epoch != axi_epoch) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("no response to the write to %h", addr));
        drive_point();
        axil_bready = 1'b0;
        return;
      end
    end while (axil_bvalid !== 1'b1);
    resp = axil_bresp;
    done = 1'b1;
    drive_point();
    if (epoch == axi_epoch) axil_bready = 1'b0;
  endtask

  task automatic axi_read_raw(input bit [11:0] addr, input int epoch,
                              output bit [31:0] data, output bit [1:0] resp, output bit done);
    int waited;

    done = 1'b0;
    data = '0;
    resp = '0;
    axi_edge();
    drive_point();
    if (epoch != axi_epoch) return;
    axil_arvalid = 1'b1;
    axil_araddr  = addr;

    waited = 0;
    do begin
      axi_edge();
      if (epoch != axi_epoch) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("read of %h not taken", addr));
        drive_point();
        axil_arvalid = 1'b0;
        return;
      end
    end while (axil_arready !== 1'b1);
    drive_point();
    if (epoch != axi_epoch) return;
    axil_arvalid = 1'b0;
    axil_araddr  = 12'(rng_axi.next());

    axil_rready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (epoch != axi_epoch) return;
      if (++waited > AXI_WAIT) begin
        fail($sformatf("no response to the read of %h", addr));
        drive_point();
        axil_rready = 1'b0;
        return;
      end
    end while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    resp = axil_rresp;
    done = 1'b1;
    drive_point();
    if (epoch == axi_epoch) axil_rready = 1'b0;
  endtask

  // noise in address bits 1:0
  function automatic bit [11:0] noisy(bit [11:0] addr);
    return {addr[11:2], 2'(rng_axi.next())};
  endfunction

  // Tests queue their transactions to one server process, which keeps the
  // simulator's code small. A reset after the request was queued drops it.
  typedef struct packed {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    bit [31:0] epoch;
  } axi_request_t;

  axi_request_t axi_requests[$];
  longint       axi_tickets = 0;
  longint       axi_served = 0;
  bit [34:0]    axi_results[$];

  initial begin : axi_server
    axi_request_t request;
    bit [31:0]    data;
    bit [1:0]     resp;
    bit           done;

    forever begin
      @(posedge clk);
      if (axi_requests.size() != 0) begin
        request = axi_requests[0];
        data    = '0;
        if (request.write)
          axi_write_raw(request.addr, request.data, request.strb, int'(request.epoch), resp, done);
        else
          axi_read_raw(request.addr, int'(request.epoch), data, resp, done);
        axi_results.push_back({done, resp, data});
        void'(axi_requests.pop_front());
        axi_served++;
      end
    end
  end

  function automatic longint axi_submit(bit write, bit [11:0] addr, bit [31:0] wdata,
                                        bit [3:0] strb);
    axi_requests.push_back({write, addr, wdata, strb, 32'(axi_epoch)});
    return axi_tickets++;
  endfunction

  task automatic axi_collect(input longint ticket, output bit [31:0] rdata, output bit [1:0] resp,
                             output bit done);
    while (axi_served <= ticket) @(posedge clk);
    {done, resp, rdata} = axi_results.pop_front();
  endtask

  task automatic axi_call(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          input bit [3:0] strb, output bit [31:0] rdata, output bit [1:0] resp,
                          output bit done);
    axi_collect(axi_submit(write, addr, wdata, strb), rdata, resp, done);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit [1:0]  resp;
    bit        done;

    axi_call(1'b1, noisy(addr), data, 4'hF, unused, resp, done);
    if (!done) fail($sformatf("write to %h dropped", addr));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit       done;

    axi_call(1'b0, noisy(addr), 32'd0, 4'h0, data, resp, done);
    if (!done) fail($sformatf("read of %h dropped", addr));
  endtask

  // read against a given value
  task automatic reg_expect(bit [11:0] addr, bit [31:0] value);
    bit [31:0] data;

    read_override      = 1'b1;
    read_override_data = value;
    reg_read(addr, data);
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  longint release_cycle = 0;

  // The master sees the reset at once, but its inputs change only after the
  // next axil_clk edge like every other change, or after the second clk edge
  // when axil_phase is held low in reset.
  bit axi_drop_armed = 1'b0;
  int axi_drop_edges = 0;

  task automatic drop_axi_master();
    axi_epoch++;
    if (!axi_drop_armed) axi_drop_edges = 0;
    axi_drop_armed = 1'b1;
  endtask

  initial begin : axi_dropper
    forever begin
      @(posedge clk);
      if (axi_drop_armed) begin
        axi_drop_edges++;
        if (axil_phase === 1'b1 || axi_drop_edges >= 2) begin
          axi_drop_armed = 1'b0;
          drive_point();
          axil_awvalid = 1'b0;
          axil_wvalid  = 1'b0;
          axil_arvalid = 1'b0;
          axil_bready  = 1'b0;
          axil_rready  = 1'b0;
        end
      end
    end
  end

  task automatic drop_core_traffic();
    u_meta.flush();
    u_emb.flush();
    u_grad.flush();
    u_tbl.flush();
  endtask

  // Runs one edge after rst_n falls, so that a transfer at that edge still counts.
  task automatic forget_core_state();
    fused_exp.delete();
    drain_exp.delete();
    meta_budget      = 0;
    emb_budget       = 0;
    grad_budget      = 0;
    meta_wait_count  = -1;
    drain_after_pass = 1'b0;
    maybe_valid      = 1'b0;
    last_beat_cycle  = -ROUND_TRIP;
    pass_opened      = 1'b1;
    if (!known_idle || cycle < idle_cycle + ROUND_TRIP) begin
      model.forget_tables();
      model.forget_accumulators();
    end
    model.core_reset();
    known_idle = 1'b1;
  endtask

  // Words and an AXI transaction offered from inside a reset, held until the
  // block takes them, so that each port is offered in the first cycle after
  // the release. Under a core reset the segment table is written first and
  // the accumulators are drained. Under an AXI reset alone a clear header
  // goes in at once and the START write waits for the AXI ports.
  bit        offer_backward = 1'b0;
  int        offer_rows = 64;
  longint    offer_ticket = -1;
  longint    tbl_mark_count = -1;
  longint    tbl_mark_cycle = -1;

  task automatic offer_in_reset(bit core);
    tbl_mark_count = tbl_hs_count;
    tbl_mark_cycle = -1;
    if (core) begin
      op_seg_now();
      for (int t = 0; t < TABLES; t++) op_drain(t, rng.range(0, 63), offer_rows);
    end else begin
      op_clear(rng.range(0, 3), rng.range(0, 63), 1);
    end
    if (offer_backward) expect_backward_now();
    else                expect_forward_now();
    feed_now(offer_backward);
    if (core) offer_ticket = axi_submit(1'b0, A_BOUND + 12'd12, 32'd0, 4'h0);
    else      offer_ticket = axi_submit(1'b1, A_CTRL, {30'd0, offer_backward, 1'b1}, 4'hF);
  endtask

  // Resets at edges counted from now (-1 leaves that reset alone), each pin
  // moving a quarter cycle after its edge, or on the falling edge. A pin held
  // from step a to step b is seen low by exactly b - a rising edges. Returns
  // just after the later release.
  task automatic reset_schedule(int core_on, int core_off, int axil_on, int axil_off,
                                bit at_negedge = 1'b0, bit offer = 1'b0);
    int last;
    int offer_at;

    last     = (core_off > axil_off) ? core_off : axil_off;
    offer_at = ((core_on > axil_on) ? core_on : axil_on) + 3;
    for (int t = 0; t <= last; t++) begin
      if (at_negedge) begin
        @(negedge clk);
      end else begin
        @(posedge clk);
        reset_point();
      end
      if (t == core_on) begin
        rst_n = 1'b0;
        core_pulse_want = core_off - core_on;
        drop_axi_master();
        drop_core_traffic();
      end
      if (t == axil_on) begin
        axil_aresetn = 1'b0;
        axil_pulse_want = axil_off - axil_on;
        drop_axi_master();
      end
      if (core_on >= 0 && t == core_on + 1) forget_core_state();
      if (offer && t == offer_at) offer_in_reset(core_on >= 0);
      if (t == core_off) rst_n = 1'b1;
      if (t == axil_off) axil_aresetn = 1'b1;
    end

    // the last rising edge before the release, as the monitors count it
    release_cycle = cycle - 1;
  endtask

  // Pulse of one or both resets, falling together. It may also start and end
  // on a falling edge, since both resets are asynchronous.
  task automatic reset_pulse(bit core, bit axil, int core_cycles, int axil_cycles, bit at_negedge);
    reset_schedule(core ? 0 : -1, core ? core_cycles : -1, axil ? 0 : -1, axil ? axil_cycles : -1,
                   at_negedge);
  endtask

  // ========================================================================
  // Table port operations
  // ========================================================================

  function automatic bit [63:0] header(bit [3:0] op, int tbl, int row, int count);
    bit [63:0] word;

    word          = rng.next64();
    word[63:60]   = op;
    word[57:56]   = 2'(tbl);
    word[21:16]   = 6'(row);
    word[11:0]    = 12'(count);
    return word;
  endfunction

  task automatic table_op(bit [63:0] hdr, bit [63:0] data[$]);
    bit [63:0] drained[$];

    known_idle = 1'b0;
    model.table_op(hdr, data, drained);
    foreach (drained[i]) drain_exp.push_back(drained[i]);
    u_tbl.push(hdr);
    foreach (data[i]) u_tbl.push(data[i]);
  endtask

  task automatic op_load(int tbl, int row, int rows, int kind = 0);
    bit [63:0] data[$];
    bit [15:0] value;

    for (int i = 0; i < 8 * (rows % 128); i++) begin
      data.push_back('0);
      for (int d = 0; d < 4; d++) begin
        case (kind)
          1:       value = fp_bf16();
          2:       value = 16'h0000;
          default: value = rng.bf16_normal();
        endcase
        data[i][16*d +: 16] = value;
      end
    end
    table_op(header(OP_LOAD, tbl, row, rows), data);
  endtask

  task automatic op_drain(int tbl, int row, int rows);
    bit [63:0] none[$];

    table_op(header(OP_DRAIN, tbl, row, rows), none);
  endtask

  task automatic op_clear(int tbl, int row, int rows);
    bit [63:0] none[$];

    table_op(header(OP_CLEAR, tbl, row, rows), none);
  endtask

  // ========================================================================
  // Batches
  // ========================================================================

  // next batch and its items
  item_t     items[$];
  int        seq_len[$];
  bit [31:0] seq_query[$];
  int        seq_delta[$];
  int        seq_action[$];

  task automatic seq_clear();
    seq_len.delete();
    seq_query.delete();
    seq_delta.delete();
    seq_action.delete();
  endtask

  // A delta or action of -1 is drawn for each item.
  task automatic seq_add(int length, int delta = -1, int action = -1);
    seq_len.push_back(length);
    seq_query.push_back(32'h8000_0000 | rng.next());
    seq_delta.push_back(delta);
    seq_action.push_back(action);
  endtask

  task automatic seq_add_empty(int count);
    repeat (count) seq_add(0);
  endtask

  function automatic int seq_items();
    int total = 0;

    foreach (seq_len[i]) total += seq_len[i];
    return total;
  endfunction

  task automatic op_seg_words(bit [63:0] words[$]);
    table_op(header(OP_SEG, rng.range(0, 3), rng.range(0, 63), words.size()), words);
  endtask

  task automatic op_seg_now();
    bit [63:0] words[$];

    foreach (seq_len[i]) words.push_back({17'(rng.next()), 15'(seq_len[i]), seq_query[i]});
    op_seg_words(words);
  endtask

  // log-spread time delta
  function automatic bit [31:0] random_delta();
    return rng.next() >> rng.range(1, 32);
  endfunction

  function automatic bit [63:0] make_meta(int offset, bit [31:0] stamp, int action);
    return {2'(rng.next()), 24'(offset), 6'(action), stamp};
  endfunction

  function automatic bit [511:0] random_beats();
    bit [511:0] beats;

    for (int k = 0; k < DIMS; k++) beats[16*k +: 16] = rng.bf16_normal();
    return beats;
  endfunction

  // items in batch order
  task automatic build_items_now();
    int        offset;
    bit [31:0] delta;
    item_t     item;

    items.delete();
    offset = 0;
    foreach (seq_len[s])
      for (int i = 0; i < seq_len[s]; i++) begin
        delta      = (seq_delta[s] >= 0) ? 32'(seq_delta[s]) : random_delta();
        item.meta  = make_meta(offset, seq_query[s] - delta,
                               (seq_action[s] >= 0) ? seq_action[s] : rng.range(0, 63));
        item.beats = random_beats();
        items.push_back(item);
        offset++;
      end
  endtask

  // ========================================================================
  // Passes
  // ========================================================================

  int item_tag = 0;

  task automatic push_fused(bit [511:0] fused, bit [511:0] alt, bit [31:0] alt_dims);
    beat_exp_t want;

    for (int b = 0; b < 4; b++) begin
      want.data   = fused[128*b +: 128];
      want.alt    = alt[128*b +: 128];
      want.alt_ok = alt_dims[8*b +: 8];
      want.tag    = 32'(4 * item_tag + b);
      fused_exp.push_back(want);
    end
    item_tag++;
  endtask

  // Tests model each pass and operation in the order the block runs them.
  task automatic expect_forward_now();
    model.pass_begin();
    foreach (items[i]) push_fused(model.forward_item(items[i].meta, items[i].beats), '0, '0);
  endtask

  task automatic expect_backward_now();
    model.pass_begin();
    foreach (items[i]) model.backward_item(items[i].meta, items[i].beats);
  endtask

  task automatic feed_now(bit backward);
    known_idle = 1'b0;
    foreach (items[i]) begin
      u_meta.push(items[i].meta);
      for (int b = 0; b < 4; b++)
        if (backward) u_grad.push(items[i].beats[128*b +: 128]);
        else          u_emb.push(items[i].beats[128*b +: 128]);
    end
  endtask

  task automatic start_pass(bit backward);
    known_idle = 1'b0;
    reg_write(A_CTRL, {30'd0, backward, 1'b1});
  endtask

  task automatic wait_outputs(int limit = 40000);
    int waited = 0;

    while (u_meta.pending() != 0 || u_emb.pending() != 0 || u_grad.pending() != 0 ||
           u_tbl.pending() != 0 || fused_exp.size() != 0 || drain_exp.size() != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("stalled with %0d meta, %0d emb, %0d grad, %0d table words left, %0d %s",
                       u_meta.pending(), u_emb.pending(), u_grad.pending(), u_tbl.pending(),
                       fused_exp.size() + drain_exp.size(), "fused beats and drained words due"));
        drop_core_traffic();
        fused_exp.delete();
        drain_exp.delete();
        return;
      end
    end
  endtask

  // poll STATUS until idle
  task automatic wait_idle(int polls = 400);
    bit [31:0] status;

    status_exact     = 1'b0;
    status_busy_mask = 2'b00;
    status = 32'd3;
    for (int i = 0; i < polls && status[1:0] != 2'b00; i++) reg_read(A_STATUS, status);
    if (status[1:0] != 2'b00) fail($sformatf("STATUS still busy: %h", status));
    model.pass_busy   = 1'b0;
    status_exact      = 1'b1;
    status_busy_mask  = 2'b11;
    status_busy_value = 2'b00;
    reg_read(A_STATUS, status);
    status_busy_mask  = 2'b00;
    meta_wait_count   = -1;
    drain_after_pass  = 1'b0;
    if (meta_budget != 0 || emb_budget != 0 || grad_budget != 0)
      fail($sformatf("pass ended with %0d metadata words and %0d beats not taken", meta_budget,
                     emb_budget + grad_budget));
    meta_budget = 0;
    emb_budget  = 0;
    grad_budget = 0;
    known_idle  = 1'b1;
    idle_cycle  = cycle;
  endtask

  task automatic settle_now();
    wait_outputs();
    wait_idle();
  endtask

  task automatic run_forward_now();
    expect_forward_now();
    feed_now(1'b0);
    start_pass(1'b0);
    settle_now();
  endtask

  task automatic run_backward_now();
    expect_backward_now();
    feed_now(1'b1);
    start_pass(1'b1);
    settle_now();
  endtask

  task automatic drain_all_now();
    for (int t = 0; t < TABLES; t++) op_drain(t, 0, 64);
    settle_now();
  endtask

  // ========================================================================
  // Set-up
  // ========================================================================

  // log-spaced ascending bounds
  task automatic set_bounds_log_now();
    for (int i = 0; i < BOUNDS; i++)
      reg_write(A_BOUND + 12'(4 * i), (i < 2) ? 32'(i) : (32'(2 | (i & 1)) << (i / 2 - 1)));
  endtask

  task automatic load_tables(int kind = 0);
    for (int t = 0; t < TABLES; t++) op_load(t, 0, 64, kind);
  endtask

  task automatic bench_init_now();
    set_bounds_log_now();
    load_tables();
    op_clear(3, 0, 64);
    settle_now();
  endtask

  // reload rows a reset left unknown
  task automatic restore_memories();
    bit lost;

    for (int t = 0; t < TABLES; t++) begin
      lost = 1'b0;
      for (int r = 0; r < ROWS; r++) lost |= !model.emb_known[t][r];
      if (lost) op_load(t, 0, 64);
    end
    lost = 1'b0;
    for (int t = 0; t < TABLES; t++)
      for (int r = 0; r < ROWS; r++) lost |= !model.acc_known[t][r];
    if (lost) op_clear(3, 0, 64);
    settle_now();
  endtask

  task automatic random_batch_now(int items_min, int length_max, int empty_percent);
    seq_clear();
    while (seq_items() < items_min) begin
      if (rng.chance(empty_percent)) seq_add_empty(rng.range(1, 8));
      seq_add(rng.range(1, length_max));
    end
  endtask

  // ========================================================================
  // Shared test steps
  // ========================================================================

  task automatic wait_cycles_until_meta(int count, int limit = 30000);
    int waited = 0;

    while (pass_meta_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pass_meta_count < count) fail($sformatf("pass took only %0d metadata words", pass_meta_count));
  endtask

  task automatic wait_source_empty(int which, int limit = 30000);
    int waited = 0;

    while (waited < limit) begin
      case (which)
        0:       if (u_meta.pending() == 0) break;
        1:       if (u_emb.pending() == 0) break;
        2:       if (u_grad.pending() == 0) break;
        default: if (u_tbl.pending() == 0) break;
      endcase
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("source %0d did not empty", which));
  endtask

  // pass gated on queued table words
  task automatic gate_pass_on_table();
    @(negedge clk);
    meta_wait_count = tbl_hs_count + u_tbl.pending();
  endtask

  // known busy bits
  task automatic expect_busy(bit [1:0] busy);
    bit [31:0] data;

    status_exact      = 1'b0;
    status_busy_mask  = 2'b11;
    status_busy_value = busy;
    reg_read(A_STATUS, data);
    status_busy_mask  = 2'b00;
    status_exact      = 1'b1;
  endtask

  task automatic check_all_registers_now();
    bit [31:0] data;

    reg_read(A_CTRL, data);
    status_exact      = 1'b1;
    status_busy_mask  = 2'b11;
    status_busy_value = 2'b00;
    reg_read(A_STATUS, data);
    status_busy_mask  = 2'b00;
    reg_read(A_SEQ_COUNT, data);
    reg_read(A_ITEM_TOTAL, data);
    for (int i = 0; i < BOUNDS; i++) reg_read(A_BOUND + 12'(4 * i), data);
    for (int k = 0; k < DIMS; k++) reg_read(A_GAIN + 12'(4 * k), data);
  endtask

  function automatic item_t make_item(int offset, bit [31:0] stamp, int action);
    item_t item;

    item.meta  = make_meta(offset, stamp, action);
    item.beats = random_beats();
    return item;
  endfunction

  // cycles per item at metadata port
  function automatic real meta_rate();
    if (pass_meta_count < 2) return 0.0;
    return real'(last_meta_cycle - first_meta_cycle) / real'(pass_meta_count - 1);
  endfunction

  // Cycles per item at the beat port. Sixteen items at each end of the pass
  // are left out.
  function automatic real beat_rate();
    int count;

    count = beat_cycles.size() / 4;
    if (count < 48) return 0.0;
    return real'(beat_cycles[4 * (count - 16)] - beat_cycles[4 * 16]) / real'(count - 32);
  endfunction

  // ========================================================================
  // Step server
  // ========================================================================

  // Each call of a task is compiled inline, so the longer steps run in this
  // one process and the tests queue them. Without it the bench takes most of
  // an hour to compile.
  typedef enum int {
    STEP_SETTLE, STEP_WAIT_IDLE, STEP_BUILD_ITEMS, STEP_EXPECT_FORWARD, STEP_EXPECT_BACKWARD,
    STEP_FEED, STEP_RUN_FORWARD, STEP_RUN_BACKWARD, STEP_DRAIN_ALL, STEP_CHECK_REGISTERS,
    STEP_BENCH_INIT, STEP_OP_SEG, STEP_RANDOM_BATCH, STEP_SET_BOUNDS, STEP_RESTORE
  } step_t;

  typedef struct packed {
    bit [31:0] step;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
  } step_request_t;

  step_request_t step_queue[$];
  longint        step_tickets = 0;
  longint        steps_done = 0;

  initial begin : step_server
    step_request_t request;

    forever begin
      @(posedge clk);
      if (step_queue.size() != 0) begin
        request = step_queue[0];
        case (step_t'(request.step))
          STEP_SETTLE:          settle_now();
          STEP_WAIT_IDLE:       wait_idle();
          STEP_BUILD_ITEMS:     build_items_now();
          STEP_EXPECT_FORWARD:  expect_forward_now();
          STEP_EXPECT_BACKWARD: expect_backward_now();
          STEP_FEED:            feed_now(request.first[0]);
          STEP_RUN_FORWARD:     run_forward_now();
          STEP_RUN_BACKWARD:    run_backward_now();
          STEP_DRAIN_ALL:       drain_all_now();
          STEP_CHECK_REGISTERS: check_all_registers_now();
          STEP_BENCH_INIT:      bench_init_now();
          STEP_OP_SEG:          op_seg_now();
          STEP_RANDOM_BATCH:    random_batch_now(int'(request.first), int'(request.second),
                                                 int'(request.third));
          STEP_SET_BOUNDS:      set_bounds_log_now();
          default:              restore_after_core_reset_now();
        endcase
        void'(step_queue.pop_front());
        steps_done++;
      end
    end
  end

  task automatic run_step(step_t step, int first = 0, int second = 0, int third = 0);
    longint ticket;

    ticket = step_tickets++;
    step_queue.push_back({32'(step), 32'(first), 32'(second), 32'(third)});
    while (steps_done <= ticket) @(posedge clk);
  endtask

  task automatic settle();
    run_step(STEP_SETTLE);
  endtask

  task automatic wait_until_idle();
    run_step(STEP_WAIT_IDLE);
  endtask

  task automatic build_items();
    run_step(STEP_BUILD_ITEMS);
  endtask

  task automatic expect_forward();
    run_step(STEP_EXPECT_FORWARD);
  endtask

  task automatic expect_backward();
    run_step(STEP_EXPECT_BACKWARD);
  endtask

  task automatic feed(bit backward);
    run_step(STEP_FEED, backward);
  endtask

  task automatic run_forward();
    run_step(STEP_RUN_FORWARD);
  endtask

  task automatic run_backward();
    run_step(STEP_RUN_BACKWARD);
  endtask

  task automatic drain_all();
    run_step(STEP_DRAIN_ALL);
  endtask

  task automatic check_all_registers();
    run_step(STEP_CHECK_REGISTERS);
  endtask

  task automatic bench_init();
    run_step(STEP_BENCH_INIT);
  endtask

  task automatic op_seg();
    run_step(STEP_OP_SEG);
  endtask

  task automatic random_batch(int items_min, int length_max, int empty_percent);
    run_step(STEP_RANDOM_BATCH, items_min, length_max, empty_percent);
  endtask

  task automatic set_bounds_log();
    run_step(STEP_SET_BOUNDS);
  endtask

  task automatic restore_after_core_reset();
    run_step(STEP_RESTORE);
  endtask

  // ========================================================================
  // Run workload
  // ========================================================================

  task automatic test_workload();
    real   fwd_rate;
    real   bwd_rate;
    real   fwd_beats;
    real   bwd_beats;

    bench_init();

    // empties, conflicts, length-1 run
    seq_clear();
    for (int i = 0; i <= 8; i++) begin
      seq_add(rng.range(2, 12));
      seq_add_empty(i);
    end
    seq_add(96, 300, 17);
    seq_add_empty(8);
    for (int i = 0; i < 64; i++) seq_add(1, 5000, 42);
    seq_add_empty(3);
    while (seq_items() < 330) begin
      seq_add(rng.range(1, 16));
      if (rng.chance(30)) seq_add_empty(rng.range(0, 8));
    end
    op_seg();
    settle();

    build_items();
    run_forward();
    fwd_rate  = meta_rate();
    fwd_beats = beat_rate();

    build_items();
    run_backward();
    bwd_rate  = meta_rate();
    bwd_beats = beat_rate();
    drain_all();

    $display("forward: %0d items, metadata from cycle %0d to %0d", items.size(), first_meta_cycle,
             last_meta_cycle);
    $display("FIGURE fwd_cycles_per_item %0.3f", fwd_rate);
    $display("FIGURE bwd_cycles_per_item %0.3f", bwd_rate);
    $display("FIGURE fwd_beat_cycles_per_item %0.3f", fwd_beats);
    $display("FIGURE bwd_beat_cycles_per_item %0.3f", bwd_beats);
    if (fwd_rate > 4.0 || fwd_rate == 0.0) fail($sformatf("forward pass at %0.3f cycles an item", fwd_rate));
    if (bwd_rate > 4.0 || bwd_rate == 0.0) fail($sformatf("backward pass at %0.3f cycles an item", bwd_rate));
    if (fwd_beats > 4.0 || bwd_beats > 4.0)
      fail($sformatf("beat port below one item every four cycles: %0.3f and %0.3f", fwd_beats, bwd_beats));
  endtask

  // ========================================================================
  // Run stalls
  // ========================================================================

  task automatic test_stalls();

    bench_init();
    random_batch(80, 10, 20);
    op_seg();
    settle();

    // fixed and random ready patterns
    for (int mode = 1; mode <= 3; mode++) begin
      fused_ready_mode = mode;
      build_items();
      run_forward();
    end
    for (int i = 0; i < 3; i++) begin
      fused_ready_percent = 15 + 35 * i;
      build_items();
      run_forward();
    end

    // gaps at the sources
    u_meta.gap_percent  = 30;
    u_emb.gap_percent   = 40;
    fused_ready_percent = 60;
    build_items();
    run_forward();
    u_grad.gap_percent = 40;
    build_items();
    run_backward();
    u_meta.gap_percent = 0;
    u_emb.gap_percent  = 0;
    u_grad.gap_percent = 0;
    fused_ready_mode   = 0;

    // gapped loads and stalled drains
    u_tbl.gap_percent = 50;
    op_load(1, 17, 40);
    settle();
    u_tbl.gap_percent = 0;
    for (int mode = 1; mode <= 3; mode++) begin
      tbl_out_ready_mode    = mode;
      tbl_out_ready_percent = 25;
      op_drain(mode - 1, 0, 64);
      settle();
    end
    tbl_out_ready_mode = 0;

    // both outputs stalled together
    fused_ready_mode      = 3;
    fused_ready_percent   = 40;
    tbl_out_ready_mode    = 3;
    tbl_out_ready_percent = 40;
    build_items();
    run_backward();
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    op_drain(0, 0, 64);
    drain_after_pass = 1'b1;
    settle();
    fused_ready_mode   = 0;
    tbl_out_ready_mode = 0;
    drain_all();
  endtask

  // ========================================================================
  // Run ordering
  // ========================================================================

  task automatic test_ordering();
    bit [63:0] none[$];
    bit [31:0] gains_new[DIMS];
    bit [31:0] changed;
    bit [5:0]  pos;
    bit [5:0]  tim;
    bit [5:0]  act;

    bench_init();
    random_batch(60, 8, 20);
    op_seg();
    settle();

    // drain after last gradient beat
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    wait_source_empty(2);
    for (int t = 0; t < TABLES; t++) op_drain(t, 0, 64);
    drain_after_pass = 1'b1;
    settle();

    // load after last forward item
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_source_empty(1);
    load_tables();
    settle();
    build_items();
    run_forward();

    // START during a table operation. The pass runs before the second load,
    // whose header is taken only once the first load has all its words.
    u_tbl.gap_percent = 60;
    op_load(0, 0, 64);
    build_items();
    expect_forward();
    feed(1'b0);
    repeat (200) @(posedge clk);
    if (u_tbl.pending() == 0) fail("bench: the load ended before START");
    gate_pass_on_table();
    op_load(2, 0, 64);
    start_pass(1'b0);
    expect_busy(2'b11);
    reg_write(A_CTRL, 32'h1);
    settle();
    u_tbl.gap_percent = 0;
    build_items();
    run_forward();

    // headers during a forward pass
    fused_ready_mode = 2;
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(items.size() / 3);
    op_load(1, 0, 64);
    op_clear(3, 0, 64);
    settle();
    fused_ready_mode = 0;
    build_items();
    run_forward();

    // drain header during a backward pass
    u_grad.gap_percent = 50;
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    wait_cycles_until_meta(items.size() / 3);
    for (int t = 0; t < TABLES; t++) op_drain(t, 0, 64);
    drain_after_pass = 1'b1;
    settle();
    u_grad.gap_percent = 0;

    // metadata offered before START
    random_batch(50, 6, 30);
    build_items();
    feed(1'b0);
    repeat (100) @(posedge clk);
    op_seg();
    wait_source_empty(3);
    repeat (10) @(posedge clk);
    expect_forward();
    start_pass(1'b0);
    settle();

    // segment-table write during a pass
    random_batch(60, 8, 20);
    op_seg();
    settle();
    fused_ready_mode = 2;
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(10);
    random_batch(40, 5, 20);
    op_seg();
    settle();
    fused_ready_mode = 0;
    check_all_registers();
    build_items();
    run_forward();

    // header taken before START
    u_tbl.gap_percent = 60;
    op_load(0, 0, 64);
    op_drain(2, 0, 64);
    wait_source_empty(3);
    repeat (30) @(posedge clk);
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    settle();
    drain_all();

    // START written before a header
    u_tbl.gap_percent = 70;
    op_load(1, 0, 64);
    build_items();
    expect_backward();
    feed(1'b1);
    repeat (100) @(posedge clk);
    gate_pass_on_table();
    start_pass(1'b1);
    repeat (30) @(posedge clk);
    if (u_tbl.pending() == 0) fail("bench: the load ended before the drain header");
    op_drain(0, 0, 64);
    drain_after_pass = 1'b1;
    settle();
    u_tbl.gap_percent = 0;
    drain_all();

    // START during a pass
    fused_ready_mode = 2;
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(5);
    expect_busy(2'b01);
    reg_write(A_CTRL, 32'h1);
    settle();
    fused_ready_mode = 0;
    build_items();
    feed(1'b0);
    repeat (150) @(posedge clk);
    expect_forward();
    start_pass(1'b0);
    settle();

    // passes over an empty table
    table_op(header(OP_SEG, 0, 0, 0), none);
    settle();
    check_all_registers();
    seq_clear();
    seq_add_empty(4);
    op_seg();
    settle();
    seq_clear();
    seq_add(1);
    build_items();
    feed(1'b0);
    start_pass(1'b0);
    wait_until_idle();
    start_pass(1'b1);
    wait_until_idle();
    repeat (100) @(posedge clk);
    op_seg();
    wait_source_empty(3);
    expect_forward();
    start_pass(1'b0);
    settle();

    // GAIN writes during a forward pass. Each dimension may use the old gain
    // or the new one.
    random_batch(80, 8, 10);
    op_seg();
    settle();
    build_items();
    gains_new = model.gain;
    changed   = '0;
    for (int i = 0; i < 6; i++) begin
      int k = rng.range(0, DIMS - 1);
      changed[k]   = 1'b1;
      gains_new[k] = rng.gain_normal();
    end
    model.pass_begin();
    foreach (items[i]) begin
      bit [511:0] beats;
      bit [511:0] alt;

      model.walk(items[i].meta, pos, tim, act);
      beats = model.fused_beats(pos, tim, act, items[i].beats, model.gain);
      alt   = model.fused_beats(pos, tim, act, items[i].beats, gains_new);
      push_fused(beats, alt, changed);
    end
    fused_ready_mode = 2;
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(10);
    for (int k = 0; k < DIMS; k++)
      if (changed[k]) reg_write(A_GAIN + 12'(4 * k), gains_new[k]);
    settle();
    fused_ready_mode = 0;
    build_items();
    run_forward();
  endtask

  // ========================================================================
  // Run drain
  // ========================================================================

  task automatic test_drain();
    bit [63:0] none[$];

    bench_init();
    random_batch(60, 6, 20);
    op_seg();
    settle();
    repeat (2) begin
      build_items();
      run_backward();
    end

    // partial and wrapping row ranges
    tbl_out_ready_mode    = 3;
    tbl_out_ready_percent = 30;
    op_drain(0, 10, 20);
    settle();
    tbl_out_ready_mode = 1;
    op_drain(1, 58, 12);
    settle();
    tbl_out_ready_mode = 2;
    table_op(header(OP_DRAIN, 2, 5, 12'h085), none);
    settle();
    tbl_out_ready_mode    = 3;
    tbl_out_ready_percent = 70;
    op_drain(0, 0, 0);
    op_drain(0, 10, 20);
    settle();
    drain_all();
    tbl_out_ready_mode = 0;

    // single-table and full clears
    build_items();
    run_backward();
    op_clear(1, 0, 32);
    op_clear(3, 40, 30);
    op_clear(0, 0, 0);
    table_op(header(OP_CLEAR, 2, 60, 12'hF84), none);
    settle();
    drain_all();
    build_items();
    run_backward();
    op_clear(3, 0, 64);
    settle();
    drain_all();

    // Bad headers take no data words, so the operation after each must still
    // run as written.
    build_items();
    run_backward();
    table_op(header(OP_DRAIN, 3, 0, 1), none);
    op_clear(0, 3, 1);
    table_op(header(OP_LOAD, 3, 0, 2), none);
    op_drain(0, 3, 1);
    settle();
    reg_write(A_STATUS, 32'h8);
    settle();
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 4) begin
        table_op(header(4'(op), rng.range(0, 3), rng.range(0, 63), rng.range(0, 4095)), none);
        op_drain(rng.range(0, 2), rng.range(0, 63), 1);
        settle();
        reg_write(A_STATUS, 32'h8);
      end
    settle();
    drain_all();
  endtask

  // ========================================================================
  // Run segtable
  // ========================================================================

  task automatic test_segtable();
    bit [63:0] none[$];
    int        old_count;
    bit [23:0] old_total;
    bit [31:0] data;
    int        last;

    bench_init();

    // All 2,048 sequences. SEQ_COUNT and ITEM_TOTAL keep their old values
    // until the last word is taken.
    seq_clear();
    for (int i = 0; i < SEQ_MAX; i++) seq_add(rng.range(1, 2));
    old_count = model.seq_count;
    old_total = model.item_total;
    u_tbl.gap_percent = 50;
    op_seg();
    while (u_tbl.pending() > 1000) @(posedge clk);
    expect_busy(2'b10);
    reg_expect(A_SEQ_COUNT, 32'(old_count));
    reg_expect(A_ITEM_TOTAL, {8'd0, old_total});
    wait_source_empty(3);
    reg_read(A_SEQ_COUNT, data);
    reg_read(A_ITEM_TOTAL, data);
    u_tbl.gap_percent = 0;
    settle();
    build_items();
    run_forward();

    // empty and length-1 runs
    seq_clear();
    for (int i = 0; i < 40; i++) begin
      seq_add_empty(rng.range(0, 8));
      seq_add(rng.chance(50) ? 1 : rng.range(2, 5));
    end
    for (int i = 0; i < 40; i++) seq_add(1);
    seq_add_empty(8);
    op_seg();
    settle();
    build_items();
    run_forward();
    build_items();
    run_backward();
    drain_all();

    // shorter rewrite, items past its end
    seq_clear();
    for (int i = 0; i < 200; i++) seq_add(rng.range(1, 4));
    op_seg();
    settle();
    seq_clear();
    for (int i = 0; i < 10; i++) seq_add(rng.range(2, 6));
    op_seg();
    settle();
    build_items();
    last = items.size() - 1;
    for (int i = 0; i < 3; i++)
      items[last - i].meta[61:38] = items[last - i].meta[61:38] + 24'(9 - 3 * i);
    run_forward();
    reg_write(A_STATUS, 32'h4);

    // more than 2,048 sequences
    seq_clear();
    for (int i = 0; i < 2100; i++) begin
      seq_add(1);
      if (i % 97 == 0) seq_add_empty(2);
    end
    op_seg();
    settle();
    build_items();
    while (items.size() > int'(model.item_total)) void'(items.pop_back());
    last = items.size() - 1;
    items[last].meta[61:38] = items[last].meta[61:38] + 24'd3;
    run_forward();
    reg_write(A_STATUS, 32'hC);

    // empty tables
    table_op(header(OP_SEG, 1, 9, 0), none);
    settle();
    check_all_registers();
    start_pass(1'b0);
    wait_until_idle();
    seq_clear();
    seq_add_empty(9);
    op_seg();
    settle();
    start_pass(1'b1);
    wait_until_idle();
    check_all_registers();

    // ITEM_TOTAL wrap
    seq_clear();
    for (int i = 0; i < 600; i++) seq_add(32767);
    op_seg();
    settle();
    check_all_registers();
    random_batch(30, 5, 20);
    op_seg();
    settle();
    build_items();
    run_forward();
  endtask

  // ========================================================================
  // Run axi
  // ========================================================================

  task automatic axi_split_write(bit aw_first, int gap, bit [11:0] addr, bit [31:0] data);
    bit taken = 1'b0;
    bit done = 1'b0;

    axi_edge();
    drive_point();
    if (aw_first) begin
      axil_awvalid = 1'b1;
      axil_awaddr  = addr;
    end else begin
      axil_wvalid = 1'b1;
      axil_wdata  = data;
      axil_wstrb  = 4'hF;
    end
    repeat (gap) axi_edge();
    drive_point();
    axil_awvalid = 1'b1;
    axil_awaddr  = addr;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    for (int i = 0; i < AXI_WAIT && !done; i++) begin
      axi_edge();
      if (!taken && axil_awready === 1'b1) begin
        taken = 1'b1;
        drive_point();
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b1;
      end else if (taken && axil_bvalid === 1'b1) begin
        done = 1'b1;
        drive_point();
        axil_bready = 1'b0;
      end
    end
    if (!done) fail("split write not completed");
  endtask

  task automatic axi_write_read_together(bit [11:0] waddr, bit [31:0] wdata, bit [11:0] raddr);
    longint aw_at = -1;
    longint ar_at = -1;
    bit     b_done = 1'b0;
    bit     r_done = 1'b0;
    bit     aw_now;
    bit     b_now;
    bit     ar_now;
    bit     r_now;

    axi_edge();
    drive_point();
    axil_awvalid = 1'b1;
    axil_awaddr  = waddr;
    axil_wvalid  = 1'b1;
    axil_wdata   = wdata;
    axil_wstrb   = 4'hF;
    axil_arvalid = 1'b1;
    axil_araddr  = raddr;
    for (int i = 0; i < AXI_WAIT && !(b_done && r_done); i++) begin
      axi_edge();
      aw_now = aw_at < 0 && axil_awready === 1'b1;
      b_now  = aw_at >= 0 && !b_done && axil_bvalid === 1'b1;
      ar_now = ar_at < 0 && axil_arready === 1'b1;
      r_now  = ar_at >= 0 && !r_done && axil_rvalid === 1'b1;
      drive_point();
      if (aw_now) begin
        aw_at = cycle;
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_bready  = 1'b1;
      end
      if (b_now) begin
        b_done = 1'b1;
        axil_bready = 1'b0;
      end
      if (ar_now) begin
        ar_at = cycle;
        axil_arvalid = 1'b0;
        axil_rready  = 1'b1;
      end
      if (r_now) begin
        r_done = 1'b1;
        axil_rready = 1'b0;
      end
    end
    if (!(b_done && r_done)) fail("write and read offered together did not both complete");
    else if (ar_at < aw_at) fail("the read offered with a write was taken first");
  endtask

  // A write and a read of one address. The first is offered at once and its
  // response is taken only after some axil_clk cycles. The second is offered
  // as soon as the first is taken, and must wait for that response.
  task automatic axi_held_pair(bit write_first, bit [11:0] addr, int hold_first, int hold_second);
    int w_state = 0;
    int r_state = 0;
    int w_hold;
    int r_hold;
    bit aw_now;
    bit b_now;
    bit ar_now;
    bit r_now;

    // states: 0 not offered, 1 offered, 2 response held, 3 response ready, 4 done
    w_hold = write_first ? hold_first : hold_second;
    r_hold = write_first ? hold_second : hold_first;
    axi_edge();
    drive_point();
    if (write_first) begin
      axil_awvalid = 1'b1;
      axil_awaddr  = addr;
      axil_wvalid  = 1'b1;
      axil_wdata   = rng.next();
      axil_wstrb   = 4'hF;
      w_state      = 1;
    end else begin
      axil_arvalid = 1'b1;
      axil_araddr  = addr;
      r_state      = 1;
    end

    for (int i = 0; i < AXI_WAIT && !(w_state == 4 && r_state == 4); i++) begin
      axi_edge();
      aw_now = w_state == 1 && axil_awready === 1'b1;
      b_now  = w_state == 3 && axil_bvalid === 1'b1;
      ar_now = r_state == 1 && axil_arready === 1'b1;
      r_now  = r_state == 3 && axil_rvalid === 1'b1;
      drive_point();

      // write channel
      if (aw_now) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        axil_awaddr  = 12'(rng_axi.next());
        axil_wdata   = rng_axi.next();
        w_state      = 2;
      end
      if (b_now) begin
        axil_bready = 1'b0;
        w_state     = 4;
      end
      if (w_state == 2) begin
        if (w_hold == 0) begin
          axil_bready = 1'b1;
          w_state     = 3;
        end else begin
          w_hold--;
        end
      end

      // read channel
      if (ar_now) begin
        axil_arvalid = 1'b0;
        axil_araddr  = 12'(rng_axi.next());
        r_state      = 2;
      end
      if (r_now) begin
        axil_rready = 1'b0;
        r_state     = 4;
      end
      if (r_state == 2) begin
        if (r_hold == 0) begin
          axil_rready = 1'b1;
          r_state     = 3;
        end else begin
          r_hold--;
        end
      end

      // second transaction
      if (write_first && w_state >= 2 && r_state == 0) begin
        axil_arvalid = 1'b1;
        axil_araddr  = addr;
        r_state      = 1;
      end
      if (!write_first && r_state >= 2 && w_state == 0) begin
        axil_awvalid = 1'b1;
        axil_awaddr  = addr;
        axil_wvalid  = 1'b1;
        axil_wdata   = rng.next();
        axil_wstrb   = 4'hF;
        w_state      = 1;
      end
    end
    if (!(w_state == 4 && r_state == 4)) fail($sformatf("held write and read of %h not completed", addr));
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;
    bit [11:0] addr;
    bit [11:0] holes[$];
    bit [63:0] none[$];

    // reset values
    check_all_registers();

    // unmapped addresses
    holes = '{12'h010, 12'h014, 12'h080, 12'h0FC, 12'h1FC, 12'h280, 12'h284, 12'h2FC, 12'h300,
              12'h3FC, 12'h400, 12'h500, 12'h600, 12'h700, 12'h800, 12'h900, 12'hA00, 12'hB04,
              12'hC00, 12'hFFC};
    repeat (20) begin
      do addr = 12'(rng.next()); while (ffu_model::mapped(addr));
      holes.push_back(addr);
    end
    foreach (holes[i]) begin
      axi_call(1'b0, holes[i], 32'd0, 4'h0, data, resp, done);
      axi_call(1'b1, holes[i], rng.next(), 4'hF, data, resp, done);
    end
    check_all_registers();

    // BOUND and GAIN read-back
    for (int i = 0; i < BOUNDS; i++) reg_write(A_BOUND + 12'(4 * i), rng.next());
    for (int k = 0; k < DIMS; k++) reg_write(A_GAIN + 12'(4 * k), rng.next());
    check_all_registers();

    // partial strobes
    for (int strb = 0; strb < 15; strb++) begin
      axi_call(1'b1, A_BOUND + 12'(4 * rng.range(0, BOUNDS - 1)), rng.next(), 4'(strb), data, resp, done);
      axi_call(1'b1, A_GAIN + 12'(4 * rng.range(0, DIMS - 1)), rng.next(), 4'(strb), data, resp, done);
      axi_call(1'b1, A_CTRL, 32'h3, 4'(strb), data, resp, done);
      axi_call(1'b1, A_STATUS, 32'hC, 4'(strb), data, resp, done);
    end
    check_all_registers();

    // read-only registers and fields
    reg_write(A_SEQ_COUNT, 32'hFFFF_FFFF);
    reg_write(A_ITEM_TOTAL, 32'hFFFF_FFFF);
    reg_write(A_STATUS, 32'h3);
    reg_write(A_CTRL, 32'h2);
    check_all_registers();
    reg_write(A_CTRL, 32'hFFFF_FFFC);
    check_all_registers();

    // write-one-to-clear flags
    bench_init();
    seq_clear();
    seq_add(3);
    seq_add(2);
    op_seg();
    table_op(header(4'd7, 0, 0, 0), none);
    settle();
    build_items();
    items[4].meta[61:38] = 24'd9;
    run_forward();
    reg_write(A_STATUS, 32'h0);
    check_all_registers();
    reg_write(A_STATUS, 32'h4);
    check_all_registers();
    reg_write(A_STATUS, 32'h8);
    check_all_registers();

    // AW or W alone
    axi_split_write(1'b1, 6, A_BOUND + 12'd20, rng.next());
    axi_split_write(1'b0, 6, A_GAIN + 12'd20, rng.next());
    check_all_registers();

    // write and read offered together
    axi_write_read_together(A_BOUND + 12'd40, rng.next(), A_BOUND + 12'd40);
    axi_write_read_together(A_GAIN + 12'd36, rng.next(), A_GAIN + 12'd36);
    axi_write_read_together(A_CTRL, 32'h2, A_CTRL);
    axi_write_read_together(A_GAIN + 12'd4, rng.next(), A_BOUND + 12'd4);

    // held responses
    for (int i = 0; i < 4; i++) begin
      axi_held_pair(1'b1, A_GAIN + 12'(8 * i), 4 + 4 * i, 0);
      axi_held_pair(1'b0, A_BOUND + 12'(8 * i), 4 + 4 * i, 2);
    end
    check_all_registers();

    // GAIN reads during a pass
    random_batch(60, 8, 20);
    op_seg();
    settle();
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    for (int k = 0; k < DIMS; k++) reg_read(A_GAIN + 12'(4 * k), data);
    settle();
  endtask

  // ========================================================================
  // Run reset
  // ========================================================================

  // Offers a table header and a read at once after a release, and checks the
  // times stated for the ports to be ready again.
  longint slowest_axi_ready = 0;
  longint slowest_core_ready = 0;

  task automatic probe_ready(bit core_probe, bit axi_probe);
    longint    start;
    longint    taken_before;
    bit [31:0] data;

    start        = release_cycle;
    taken_before = tbl_hs_count;
    if (core_probe) op_clear(0, 0, 1);

    // The header is a single word, so last_tbl_cycle keeps its handshake
    // while the read runs.
    if (axi_probe) begin
      reg_read(A_BOUND + 12'd12, data);
      if (axi_addr_cycle - start > slowest_axi_ready) slowest_axi_ready = axi_addr_cycle - start;
      if (axi_addr_cycle - start > AXI_READY_MAX + 1)
        fail($sformatf("AXI ready again %0d cycles after reset", axi_addr_cycle - start));
    end
    if (core_probe) begin
      while (tbl_hs_count == taken_before && cycle < start + 200) @(posedge clk);
      if (tbl_hs_count == taken_before) begin
        fail("table port not ready after reset");
      end else begin
        if (last_tbl_cycle - start > slowest_core_ready) slowest_core_ready = last_tbl_cycle - start;
        if (last_tbl_cycle - start > CORE_READY_MAX)
          fail($sformatf("table port ready again %0d cycles after reset", last_tbl_cycle - start));
      end
    end
  endtask

  task automatic restore_after_core_reset_now();
    settle_now();
    set_bounds_log_now();
    restore_memories();
    random_batch_now(100, 8, 20);
    op_seg_now();
    settle_now();
  endtask

  // sweep transaction, queued to the AXI server
  function automatic longint sweep_transaction(int kind, bit [31:0] value);
    case (kind)
      0:       return axi_submit(1'b1, A_BOUND + 12'd28, value, 4'hF);
      1:       return axi_submit(1'b1, A_GAIN + 12'd20, value, 4'hF);
      default: return axi_submit(1'b0, A_GAIN + 12'd20, 32'd0, 4'h0);
    endcase
  endfunction

  // reset kind (0 AXI, 1 core, 2 both)
  task automatic sweep_reset(int reset_kind, int kind);
    longint    start;
    int        span;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;

    reg_write(A_BOUND + 12'd12, 32'h0000_B003);
    reg_write(A_GAIN + 12'd20, 32'h4040_0000);
    start = cycle;
    axi_collect(sweep_transaction(kind, 32'h4080_0000), data, resp, done);
    span = int'(cycle - start);
    for (int offset = 0; offset <= span + 2; offset++) begin
      longint ticket;

      reg_write(A_BOUND + 12'd12, 32'h0000_B003);
      ticket = sweep_transaction(kind, rng.next() | 32'h1);
      repeat (offset) @(posedge clk);
      reset_pulse(reset_kind != 0, reset_kind != 1, CORE_RESET_MIN, AXIL_RESET_MIN, offset % 3 == 2);
      axi_collect(ticket, data, resp, done);
      probe_ready(reset_kind != 0, 1'b1);
      reg_read(A_BOUND + 12'd28, data);
      reg_read(A_GAIN + 12'd20, data);
      if (reset_kind != 0) settle();
    end
  endtask

  // Ready times of the offers made inside a reset. Under an AXI reset alone
  // the core ports stay open, so the clear header is taken before the release.
  task automatic check_offers(bit core);
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;

    longint    axi_wait;
    longint    tbl_wait;

    axi_collect(offer_ticket, data, resp, done);
    axi_wait = axi_addr_cycle - release_cycle;
    tbl_wait = tbl_mark_cycle - release_cycle;
    if (!done) begin
      fail("AXI transaction offered in reset was dropped");
    end else begin
      if (axi_wait > slowest_axi_ready) slowest_axi_ready = axi_wait;
      if (axi_wait > AXI_READY_MAX + 1) fail($sformatf("AXI offer taken %0d cycles after reset", axi_wait));
    end
    if (tbl_mark_cycle < 0)
      fail("table header offered in reset not taken");
    else if (core && tbl_wait > CORE_READY_MAX)
      fail($sformatf("table header offered in reset taken %0d cycles after it", tbl_wait));
    else if (!core && tbl_wait >= 0)
      fail("table header waited for an AXI reset");
    if (core && tbl_wait > slowest_core_ready) slowest_core_ready = tbl_wait;
    tbl_mark_count = -1;
  endtask

  // Both resets at their minimum lengths, axil_aresetn falling lead cycles
  // after rst_n (before it if negative), at a random point of a transaction.
  task automatic overlap_reset(int lead);
    int        core_on;
    int        axil_on;
    longint    ticket;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;

    core_on = (lead < 0) ? -lead : 0;
    axil_on = (lead < 0) ? 0 : lead;
    ticket  = sweep_transaction(rng.range(0, 2), rng.next() | 32'h1);
    repeat (rng.range(0, 24)) @(posedge clk);
    reset_schedule(core_on, core_on + CORE_RESET_MIN, axil_on, axil_on + AXIL_RESET_MIN, lead[0]);
    axi_collect(ticket, data, resp, done);
    probe_ready(1'b1, 1'b1);
    reg_read(A_BOUND + 12'd28, data);
    reg_read(A_GAIN + 12'd20, data);
    settle();
  endtask

  task automatic test_reset();

    bench_init();
    random_batch(120, 8, 20);
    op_seg();
    settle();

    // core reset in a forward pass
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(30);
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 0, 1'b0);
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();

    // AXI reset in a forward pass
    build_items();
    expect_forward();
    feed(1'b0);
    start_pass(1'b0);
    wait_cycles_until_meta(30);
    reset_pulse(1'b0, 1'b1, 0, AXIL_RESET_MIN, 1'b0);
    probe_ready(1'b0, 1'b1);
    settle();
    check_all_registers();

    // AXI reset in a backward pass
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    wait_cycles_until_meta(20);
    reset_pulse(1'b0, 1'b1, 0, AXIL_RESET_MIN, 1'b1);
    probe_ready(1'b0, 1'b1);
    settle();
    tbl_out_ready_mode = 3;
    for (int t = 0; t < TABLES; t++) op_drain(t, 0, 64);
    repeat (300) @(posedge clk);
    reset_pulse(1'b0, 1'b1, 0, AXIL_RESET_MIN, 1'b0);
    probe_ready(1'b0, 1'b1);
    settle();
    tbl_out_ready_mode = 0;

    // core reset in a backward pass
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    wait_cycles_until_meta(25);
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 0, 1'b1);
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();

    // both resets, core first
    build_items();
    expect_backward();
    feed(1'b1);
    start_pass(1'b1);
    wait_cycles_until_meta(40);
    reset_schedule(0, 20, 3, 12);
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();

    // both resets, AXI first
    tbl_out_ready_mode = 1;
    for (int t = 0; t < TABLES; t++) op_drain(t, 0, 64);
    repeat (200) @(posedge clk);
    reset_schedule(5, 5 + CORE_RESET_MIN, 0, 30);
    tbl_out_ready_mode = 0;
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();

    // both resets on a falling edge
    u_tbl.gap_percent = 50;
    op_load(2, 0, 64);
    repeat (200) @(posedge clk);
    reset_pulse(1'b1, 1'b1, CORE_RESET_MIN, AXIL_RESET_MIN, 1'b1);
    u_tbl.gap_percent = 0;
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();

    // core reset in table operations
    u_tbl.gap_percent = 50;
    random_batch(300, 3, 10);
    op_seg();
    repeat (150) @(posedge clk);
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 0, 1'b1);
    u_tbl.gap_percent = 0;
    probe_ready(1'b1, 1'b1);
    check_all_registers();
    restore_after_core_reset();
    op_clear(3, 0, 64);
    repeat (3) @(posedge clk);
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN + 5, 0, 1'b0);
    probe_ready(1'b1, 1'b1);
    restore_after_core_reset();

    // passes after the resets
    build_items();
    run_backward();
    drain_all();
    build_items();
    run_forward();

    // Offers in the first cycle after each reset. The block is idle and past
    // its round trip, so a core reset must keep tables and accumulators.
    build_items();
    run_backward();
    random_batch(40, 6, 20);
    build_items();
    repeat (ROUND_TRIP + 10) @(posedge clk);
    reset_schedule(0, CORE_RESET_MIN, -1, -1, 1'b0, 1'b1);
    check_offers(1'b1);
    wait_source_empty(3);
    start_pass(1'b0);
    settle();
    check_all_registers();
    restore_after_core_reset();

    build_items();
    repeat (10) @(posedge clk);
    reset_schedule(-1, -1, 0, AXIL_RESET_MIN, 1'b1, 1'b1);
    check_offers(1'b0);
    settle();

    offer_backward = 1'b1;
    offer_rows     = 4;
    random_batch(40, 6, 20);
    build_items();
    repeat (ROUND_TRIP + 10) @(posedge clk);
    reset_schedule(0, CORE_RESET_MIN, CORE_RESET_MIN - 4, CORE_RESET_MIN - 4 + AXIL_RESET_MIN, 1'b0, 1'b1);
    offer_backward = 1'b0;
    offer_rows     = 64;
    check_offers(1'b1);
    wait_source_empty(3);
    start_pass(1'b1);
    settle();
    drain_all();
    restore_after_core_reset();

    // both resets at their minimum lengths, in every overlap
    for (int lead = 1 - AXIL_RESET_MIN; lead < CORE_RESET_MIN; lead++) overlap_reset(lead);
    restore_after_core_reset();

    // reset in every transaction cycle
    for (int reset_kind = 0; reset_kind < 3; reset_kind++)
      for (int kind = 0; kind < 3; kind++) sweep_reset(reset_kind, kind);
    restore_after_core_reset();
    build_items();
    run_forward();
    $display("slowest ready again after a reset: table port %0d cycles, AXI %0d cycles",
             slowest_core_ready, slowest_axi_ready);
  endtask

  // ========================================================================
  // Run fp
  // ========================================================================

  localparam bit [15:0] BF16_POOL [22] = '{
    16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'hFFC1, 16'h7F81, 16'h0001,
    16'h807F, 16'h0040, 16'h0080, 16'h8080, 16'h00C0, 16'h7F7F, 16'hFF7F, 16'h3F80,
    16'hBF80, 16'h7F00, 16'h0100, 16'h8100, 16'h3F81, 16'hC2F7};

  localparam bit [31:0] GAIN_POOL [16] = '{
    32'h0000_0000, 32'h8000_0000, 32'hBF80_0000, 32'h7F00_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h3F80_8000, 32'h3F81_8000, 32'h0080_0000,
    32'h0D80_0000, 32'hC2F0_0000, 32'h3F80_0001, 32'h4B00_0000};

  // Products of these embedding values and gains round up to 2^-126 from
  // below, or stay below it. The last two round to 2^-126 on the subnormal
  // grid but not with 24 bits and an unbounded exponent, so they are flushed.
  localparam bit [47:0] TINY_PAIRS [8] = '{
    {16'hA2C5, 32'h1D26_55C4}, {16'hAC33, 32'h93B7_0FBB}, {16'hA0F8, 32'h9F04_2108},
    {16'h9EE1, 32'hA111_A2B3}, {16'hA114, 32'h1EDD_67C7}, {16'h28E6, 32'h970E_7834},
    {16'hA025, 32'h1FC6_980C}, {16'hB090, 32'h8F63_8E38}};

  function automatic bit [15:0] fp_bf16();
    bit [31:0] bits;

    bits = rng.next();
    case (rng.range(0, 3))
      0:       return BF16_POOL[rng.range(0, 21)];
      1:       return {bits[0], 8'(rng.range(1, 3)), bits[7:1]};
      2:       return {bits[0], 8'(rng.range(252, 254)), bits[7:1]};
      default: return rng.bf16_normal();
    endcase
  endfunction

  function automatic bit [31:0] fp_gain();
    bit [31:0] bits;

    bits = rng.next();
    case (rng.range(0, 3))
      0:       return GAIN_POOL[rng.range(0, 15)];
      1:       return {bits[31], 8'(rng.range(1, 6)), bits[22:0]};
      2:       return {bits[31], 8'(rng.range(249, 254)), bits[22:0]};
      default: return rng.gain_normal();
    endcase
  endfunction

  function automatic bit [511:0] fp_beats();
    bit [511:0] beats;

    for (int k = 0; k < DIMS; k++) beats[16*k +: 16] = fp_bf16();
    return beats;
  endfunction

  task automatic test_fp();
    item_t item;
    int    lane;

    set_bounds_log();
    load_tables(1);
    for (int t = 0; t < TABLES; t++) op_load(t, 0, 1, 2);
    op_clear(3, 0, 64);
    settle();
    for (int k = 0; k < DIMS; k++) reg_write(A_GAIN + 12'(4 * k), fp_gain());

    // special values everywhere
    random_batch(120, 8, 10);
    op_seg();
    settle();
    repeat (2) begin
      build_items();
      foreach (items[i]) items[i].beats = fp_beats();
      run_forward();
      build_items();
      foreach (items[i]) items[i].beats = fp_beats();
      run_backward();
      drain_all();
      for (int k = 0; k < DIMS; k++) reg_write(A_GAIN + 12'(4 * k), fp_gain());
    end

    // Directed items see zero table rows (every bound at its maximum, action 0,
    // sequences of length 1), so each fused value is bf16(E x GAIN).
    for (int i = 0; i < BOUNDS; i++) reg_write(A_BOUND + 12'(4 * i), 32'hFFFF_FFFF);
    for (int k = 0; k < DIMS; k++) begin
      case (k)
        0, 1, 2, 3, 4, 5: reg_write(A_GAIN + 12'(4 * k), TINY_PAIRS[k][31:0]);
        6, 7:             reg_write(A_GAIN + 12'(4 * k), 32'h3F80_8000);
        8, 9:             reg_write(A_GAIN + 12'(4 * k), 32'h3F81_8000);
        10:               reg_write(A_GAIN + 12'(4 * k), 32'h4000_0000);
        11:               reg_write(A_GAIN + 12'(4 * k), 32'h3F00_0000);
        12:               reg_write(A_GAIN + 12'(4 * k), 32'h0000_0000);
        13:               reg_write(A_GAIN + 12'(4 * k), 32'h7F80_0000);
        14:               reg_write(A_GAIN + 12'(4 * k), 32'hFF80_0000);
        15:               reg_write(A_GAIN + 12'(4 * k), 32'h7FC0_0000);
        16:               reg_write(A_GAIN + 12'(4 * k), 32'h0040_0000);
        17:               reg_write(A_GAIN + 12'(4 * k), 32'h8000_0000);
        18, 19:           reg_write(A_GAIN + 12'(4 * k), TINY_PAIRS[k - 12][31:0]);
        default:          reg_write(A_GAIN + 12'(4 * k), fp_gain());
      endcase
    end
    seq_clear();
    for (int i = 0; i < 24; i++) seq_add(1, 0, 0);
    op_seg();
    settle();
    build_items();
    foreach (items[i]) begin
      for (int k = 0; k < DIMS; k++) begin
        case (k)
          0, 1, 2, 3, 4, 5: items[i].beats[16*k +: 16] = TINY_PAIRS[k][47:32] ^ {i[0], 15'd0};
          6, 8:             items[i].beats[16*k +: 16] = (i % 2) ? 16'hBF80 : 16'h3F80;
          7, 9:             items[i].beats[16*k +: 16] = (i % 2) ? 16'h3F81 : 16'hC040;
          10:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h7F7F : 16'hFF40;
          11:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h0080 : 16'h8100;
          12:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h7F80 : 16'h3F80;
          13:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h0000 : 16'h0001;
          14, 15:           items[i].beats[16*k +: 16] = BF16_POOL[i % 22];
          16:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h3F80 : 16'h4000;
          17:               items[i].beats[16*k +: 16] = (i % 2) ? 16'h7F80 : 16'h0000;
          18, 19:           items[i].beats[16*k +: 16] = TINY_PAIRS[k - 12][47:32] ^ {i[0], 15'd0};
          default:          items[i].beats[16*k +: 16] = fp_bf16();
        endcase
      end
    end
    run_forward();

    // Exact cancellation. Row 1 of P and T cancel, and A cancels E.
    for (int i = 0; i < BOUNDS; i++) reg_write(A_BOUND + 12'(4 * i), (i == 0) ? 32'd0 : 32'hFFFF_FFFF);
    for (int k = 0; k < DIMS; k++) reg_write(A_GAIN + 12'(4 * k), (k % 2) ? 32'hBF80_0000 : F32_ONE);
    begin
      bit [63:0] words[$];
      bit [63:0] negated[$];

      for (int w = 0; w < 8; w++) begin
        words.push_back({rng.bf16_normal(), rng.bf16_normal(), rng.bf16_normal(), rng.bf16_normal()});
        negated.push_back(words[w] ^ {4{16'h8000}});
      end
      table_op(header(OP_LOAD, 0, 1, 1), words);
      table_op(header(OP_LOAD, 1, 1, 1), negated);
      table_op(header(OP_LOAD, 2, 5, 1), words);
      seq_clear();
      for (int i = 0; i < 16; i++) seq_add(2, 100, 5);
      op_seg();
      settle();
      build_items();
      foreach (items[i]) begin
        for (int k = 0; k < DIMS; k++) begin
          lane = k % 4;
          case (i % 4)
            0:       items[i].beats[16*k +: 16] = words[k / 4][16*lane +: 16] ^ 16'h8000;
            1:       items[i].beats[16*k +: 16] = 16'h8000;
            2:       items[i].beats[16*k +: 16] = words[k / 4][16*lane +: 16];
            default: items[i].beats[16*k +: 16] = fp_bf16();
          endcase
        end
      end
      run_forward();
      build_items();
      run_backward();
      drain_all();
    end
  endtask

  // ========================================================================
  // Run index
  // ========================================================================

  task automatic test_index();
    bit [31:0] value;
    int        offset;
    int        lengths[$];
    int        total;

    bench_init();

    // positions past 63, negative deltas
    seq_clear();
    seq_add(100);
    seq_add(70, 0);
    seq_add(3);
    seq_add(65, 1000);
    op_seg();
    settle();
    build_items();
    foreach (items[i])
      if (rng.chance(30)) items[i].meta[31:0] = 32'hFFFF_FFFF - 32'(rng.range(0, 1 << 20));
    run_forward();

    // every action index
    seq_clear();
    seq_add(64);
    op_seg();
    settle();
    build_items();
    foreach (items[i]) items[i].meta[37:32] = 6'(i);
    run_forward();
    build_items();
    foreach (items[i]) items[i].meta[37:32] = 6'(63 - i);
    run_backward();
    drain_all();

    // unordered bounds
    for (int i = 0; i < BOUNDS; i++) begin
      case (rng.range(0, 4))
        0:       value = 32'd0;
        1:       value = 32'hFFFF_FFFF;
        2:       value = 32'd1000;
        default: value = random_delta();
      endcase
      reg_write(A_BOUND + 12'(4 * i), value);
    end
    random_batch(80, 10, 20);
    op_seg();
    settle();
    build_items();
    run_forward();
    build_items();
    run_backward();
    drain_all();
    set_bounds_log();

    // offsets with gaps and repeats
    lengths = '{5, 0, 4, 6, 0, 0, 3, 8, 1, 1, 2};
    seq_clear();
    foreach (lengths[i]) seq_add(lengths[i]);
    op_seg();
    settle();
    repeat (4) begin
      items.delete();
      offset = 0;
      total  = seq_items();
      for (int i = 0; i < total; i++) begin
        items.push_back(make_item(offset, rng.next(), rng.range(0, 63)));
        case (rng.range(0, 7))
          0:       offset = offset;
          1:       offset = offset + 2;
          2:       offset = offset + rng.range(3, 9);
          default: offset = offset + 1;
        endcase
      end
      run_forward();
      reg_write(A_STATUS, 32'h4);
    end

    // item skipping a whole sequence
    items.delete();
    for (int i = 0; i < 5; i++) items.push_back(make_item(i, rng.next(), 3));
    items.push_back(make_item(11, rng.next(), 4));
    total = seq_items();
    for (int i = 6; i < total; i++) items.push_back(make_item(10 + i, rng.next(), 5));
    run_forward();
    reg_write(A_STATUS, 32'h4);
    build_items();
    run_backward();
    drain_all();
  endtask

  // ========================================================================
  // Run random
  // ========================================================================

  task automatic random_knobs();
    fused_ready_mode      = rng.chance(50) ? 0 : rng.range(1, 3);
    fused_ready_percent   = rng.range(20, 90);
    tbl_out_ready_mode    = rng.chance(50) ? 0 : rng.range(1, 3);
    tbl_out_ready_percent = rng.range(20, 90);
    u_meta.gap_percent    = rng.chance(60) ? 0 : rng.range(5, 50);
    u_emb.gap_percent     = rng.chance(60) ? 0 : rng.range(5, 50);
    u_grad.gap_percent    = rng.chance(60) ? 0 : rng.range(5, 50);
    u_tbl.gap_percent     = rng.chance(60) ? 0 : rng.range(5, 50);
  endtask

  task automatic random_table_op();
    case (rng.range(0, 2))
      0:       op_load(rng.range(0, 2), rng.range(0, 63), rng.range(1, 64));
      1:       op_clear(rng.range(0, 3), rng.range(0, 63), rng.range(0, 64));
      default: op_drain(rng.range(0, 2), rng.range(0, 63), rng.range(0, 64));
    endcase
  endtask

  // A reset at its minimum length (0 AXI, 1 core, 2 both in a random
  // overlap), landing at a random point of a pass or table operation with an
  // AXI transaction in flight. Only reads run beside a pass, because a write
  // would change its results.
  task automatic random_reset(int reset_kind);
    int        lead;
    bit        in_pass;
    bit        backward;
    longint    ticket;
    bit [31:0] data;
    bit [1:0]  resp;
    bit        done;

    in_pass = rng.chance(60);
    if (in_pass) begin
      backward = rng.chance(40);
      build_items();
      if (backward) expect_backward();
      else          expect_forward();
      feed(backward);
      start_pass(backward);
      ticket = sweep_transaction(2, 32'd0);
    end else begin
      random_table_op();
      ticket = sweep_transaction(rng.range(0, 2), rng.gain_normal());
    end
    repeat (rng.range(0, 400)) @(posedge clk);

    case (reset_kind)
      0: reset_pulse(1'b0, 1'b1, 0, AXIL_RESET_MIN, rng.chance(30));
      1: reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, 0, rng.chance(30));
      default: begin
        lead = rng.range(1 - AXIL_RESET_MIN, CORE_RESET_MIN - 1);
        reset_schedule((lead < 0) ? -lead : 0, ((lead < 0) ? -lead : 0) + CORE_RESET_MIN,
                       (lead < 0) ? 0 : lead, ((lead < 0) ? 0 : lead) + AXIL_RESET_MIN, lead[0]);
      end
    endcase
    axi_collect(ticket, data, resp, done);
    probe_ready(reset_kind != 0, 1'b1);
    reg_read(A_BOUND + 12'd28, data);
    reg_read(A_GAIN + 12'd20, data);
    if (reset_kind == 0) begin
      settle();
    end else begin
      check_all_registers();
      restore_after_core_reset();
    end
  endtask

  task automatic test_random();
    bit [63:0] none[$];
    bit [31:0] data;
    int        ops = 40;
    int        resets = 3;
    int        first;
    int        from;
    int        shift;
    bit        backward;

    void'($value$plusargs("ops=%d", ops));
    void'($value$plusargs("resets=%d", resets));
    bench_init();
    random_batch(rng.range(20, 120), rng.range(1, 20), rng.range(0, 40));
    op_seg();
    settle();

    for (int n = 0; n < ops; n++) begin
      random_knobs();
      case (rng.range(0, 11))
        0, 1, 2, 3, 4: begin
          backward = rng.chance(40);
          build_items();
          if (backward) expect_backward();
          else          expect_forward();
          feed(backward);
          start_pass(backward);
          if (rng.chance(40)) begin
            wait_cycles_until_meta(rng.range(1, items.size()));
            random_table_op();
            drain_after_pass = 1'b1;
          end
          if (rng.chance(30)) reg_read(A_GAIN + 12'(4 * rng.range(0, DIMS - 1)), data);
          settle();
        end
        5: begin
          random_batch(rng.range(1, 150), rng.chance(30) ? 1 : rng.range(1, 30), rng.range(0, 50));
          op_seg();
          settle();
        end
        6, 7: begin
          random_table_op();
          settle();
        end
        8: begin
          for (int i = 0; i < 4; i++) reg_write(A_GAIN + 12'(4 * rng.range(0, DIMS - 1)), rng.gain_normal());
          reg_write(A_BOUND + 12'(4 * rng.range(0, BOUNDS - 1)), random_delta());
        end
        9: begin
          table_op(header(rng.chance(50) ? 4'd0 : 4'(rng.range(5, 15)), 0, 0, 0), none);
          if (rng.chance(50)) table_op(header(OP_DRAIN, 3, 0, 1), none);
          settle();
          reg_write(A_STATUS, rng.chance(50) ? 32'h8 : 32'hC);
        end
        10: check_all_registers();
        default: begin
          // tails shifted past sequence ends
          build_items();
          repeat (3) begin
            from  = rng.range(0, items.size() - 1);
            shift = rng.range(1, 3);
            for (int i = from; i < items.size(); i++)
              items[i].meta[61:38] = items[i].meta[61:38] + 24'(shift);
          end
          run_forward();
          reg_write(A_STATUS, 32'h4);
        end
      endcase
    end
    random_knobs();
    fused_ready_mode = 0;
    tbl_out_ready_mode = 0;
    drain_all();
    check_all_registers();

    // Resets from the state the traffic left, each kind in turn (AXI, core,
    // both) from a random first one.
    first = rng.range(0, 2);
    for (int n = 0; n < resets; n++) begin
      random_knobs();
      random_reset((first + n) % 3);
    end
    fused_ready_mode = 0;
    tbl_out_ready_mode = 0;
    drain_all();
    check_all_registers();
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  int     test_id = 0;
  bit     test_done = 1'b0;
  int     power_up_order = 0;
  int     power_up_last;
  longint limit = 200_000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 0;
    rng     = new(64'h5EED_0000_0000_0000 ^ 64'(seed));
    rng_axi = new(64'hA11C_0000_0000_0000 ^ 64'(seed));
    rng_ready.state = 64'hEADE_0000_0000_0000 ^ 64'(seed);
    u_meta.reseed(64'h3E7A_0000_0000_0000 ^ 64'(seed));
    u_emb.reseed(64'hE3B0_0000_0000_0000 ^ 64'(seed));
    u_grad.reseed(64'h6EAD_0000_0000_0000 ^ 64'(seed));
    u_tbl.reseed(64'h7AB1_0000_0000_0000 ^ 64'(seed));
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // Power-up reset at the minimum lengths, in an order drawn from the run's
    // name and seed: both released together, axil_aresetn released first,
    // axil_aresetn low again across the core release, or rst_n alone. The
    // block may start in any state, so outputs are judged only once rst_n
    // has been low for its minimum length. From an unknown start axil_clk
    // runs only after the release, so the AXI outputs are judged from
    // AXI_KNOWN cycles after the later one.
    foreach (test_name[i]) power_up_order += int'(test_name[i]);
    power_up_order  = (power_up_order + seed) % 4;
    axil_aresetn    = power_up_order == 3;
    core_pulse_want = CORE_RESET_MIN;
    case (power_up_order)
      0:       axil_pulse_want = CORE_RESET_MIN;
      3:       axil_pulse_want = 0;
      default: axil_pulse_want = AXIL_RESET_MIN;
    endcase
    power_up_last   = (power_up_order == 2) ? CORE_RESET_MIN - 4 + AXIL_RESET_MIN : CORE_RESET_MIN;
    for (int t = 1; t <= power_up_last; t++) begin
      @(posedge clk);
      reset_point();
      if (t == CORE_RESET_MIN) begin
        checking = 1'b1;
        rst_n    = 1'b1;
      end
      if ((power_up_order == 0 && t == CORE_RESET_MIN) ||
          (power_up_order inside {1, 2} && t == AXIL_RESET_MIN) ||
          (power_up_order == 2 && t == power_up_last))
        axil_aresetn = 1'b1;
      if (power_up_order == 2 && t == CORE_RESET_MIN - 4) begin
        axil_aresetn    = 1'b0;
        axil_pulse_want = AXIL_RESET_MIN;
      end
    end
    repeat (AXI_KNOWN) @(posedge clk);
    drive_point();
    axi_checking = 1'b1;
    repeat (AXI_READY_MAX + 2 - AXI_KNOWN) @(posedge clk);

    // watchdog limits
    case (test_name)
      "workload": begin test_id = 1;  limit = 50_000;  end
      "stalls":   begin test_id = 2;  limit = 100_000; end
      "ordering": begin test_id = 3;  limit = 150_000; end
      "drain":    begin test_id = 4;  limit = 100_000; end
      "segtable": begin test_id = 5;  limit = 150_000; end
      "axi":      begin test_id = 6;  limit = 80_000;  end
      "reset":    begin test_id = 7;  limit = 250_000; end
      "fp":       begin test_id = 8;  limit = 80_000;  end
      "index":    begin test_id = 9;  limit = 80_000;  end
      "random":   begin test_id = 10; limit = 200_000; end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    if (max_cycles == 0) max_cycles = limit;
    wait (test_done);
    finish_run();
  end

  // Each test runs in its own process to keep every compiled function small.
  initial begin wait (test_id == 1);  test_workload(); test_done = 1'b1; end
  initial begin wait (test_id == 2);  test_stalls();   test_done = 1'b1; end
  initial begin wait (test_id == 3);  test_ordering(); test_done = 1'b1; end
  initial begin wait (test_id == 4);  test_drain();    test_done = 1'b1; end
  initial begin wait (test_id == 5);  test_segtable(); test_done = 1'b1; end
  initial begin wait (test_id == 6);  test_axi();      test_done = 1'b1; end
  initial begin wait (test_id == 7);  test_reset();    test_done = 1'b1; end
  initial begin wait (test_id == 8);  test_fp();       test_done = 1'b1; end
  initial begin wait (test_id == 9);  test_index();    test_done = 1'b1; end
  initial begin wait (test_id == 10); test_random();   test_done = 1'b1; end

  task automatic finish_run();
    wait_outputs();
    wait_idle();
    repeat (50) @(posedge clk);
    if (model.unknown_reads != 0)
      fail($sformatf("the bench read %0d table rows of unknown contents", model.unknown_reads));
    if (u_meta.pending() + u_emb.pending() + u_grad.pending() + u_tbl.pending() != 0)
      fail("words left in the sources");
    $display("%0d passes, %0d fused beats, %0d drained words, %0d AXI writes, %0d AXI reads",
             passes_started, fused_seen, drained_seen, axi_aw_count, axi_ar_count);
    $display("rst_n pulses: %0d at %0d edges, %0d longer", core_pulses_min, CORE_RESET_MIN,
             core_pulses_long);
    $display("axil_aresetn pulses: %0d at %0d edges, %0d longer", axil_pulses_min, AXIL_RESET_MIN,
             axil_pulses_long);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    while (max_cycles == 0 || cycle < max_cycles) @(posedge clk);
    fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
