// ==========================================================================
// ffu_reset_check_tb.sv : four-state reset check of ffu_top
// ==========================================================================
`timescale 1ns/1ps

module ffu_reset_check_tb;

    // ======================================================================
    // Timing
    // ======================================================================

    localparam real PERIOD            = 1.176;
    localparam real PIN_SKEW          = 0.1;
    localparam      IDLE_CYCLES       = 3;
    localparam      CORE_RESET_CYCLES = 16;
    localparam      AXI_RESET_CYCLES  = 8;
    localparam      CORE_READY_CYCLES = 16;
    localparam      AXI_READY_CYCLES  = 24;
    localparam      AXI_KNOWN_CYCLES  = 8;
    localparam      LATE_RELEASE      = 24;
    localparam      AXI_PULSE_START   = 4;
    localparam      RESPONSE_TIMEOUT  = 200;
    localparam      TAIL_CYCLES       = 60;
    localparam      REPORT_LIMIT      = 5;

    localparam [31:0] GAIN_RESET = 32'h3F80_0000;

    // ======================================================================
    // Ports
    // ======================================================================

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          axil_aresetn = 1'b1;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [43:0]  scan_in = 44'd0;
    wire [43:0]  scan_out;
    reg          meta_valid = 1'b0;
    wire         meta_ready;
    reg  [63:0]  meta_data = 64'd0;
    reg          emb_valid = 1'b0;
    wire         emb_ready;
    reg  [127:0] emb_data = 128'd0;
    wire         fused_valid;
    reg          fused_ready = 1'b1;
    wire [127:0] fused_data;
    reg          grad_valid = 1'b0;
    wire         grad_ready;
    reg  [127:0] grad_data = 128'd0;
    reg          tbl_in_valid = 1'b0;
    wire         tbl_in_ready;
    reg  [63:0]  tbl_in_data = 64'd0;
    wire         tbl_out_valid;
    reg          tbl_out_ready = 1'b1;
    wire [63:0]  tbl_out_data;
    reg          axil_awvalid = 1'b0;
    wire         axil_awready;
    reg  [11:0]  axil_awaddr = 12'd0;
    reg          axil_wvalid = 1'b0;
    wire         axil_wready;
    reg  [31:0]  axil_wdata = 32'd0;
    reg  [3:0]   axil_wstrb = 4'd0;
    wire         axil_bvalid;
    reg          axil_bready = 1'b1;
    wire [1:0]   axil_bresp;
    reg          axil_arvalid = 1'b0;
    wire         axil_arready;
    reg  [11:0]  axil_araddr = 12'd0;
    wire         axil_rvalid;
    reg          axil_rready = 1'b1;
    wire [31:0]  axil_rdata;
    wire [1:0]   axil_rresp;
    wire         axil_phase;

    always #(PERIOD / 2.0) clk = ~clk;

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

    // ======================================================================
    // Bookkeeping
    // ======================================================================

    integer scenario;
    integer idle_cycles;
    bit     idle_x;
    integer cycle = 0;
    integer errors = 0;
    integer fall_cycle = -1;
    integer release_cycle = -1;
    bit     released = 1'b0;
    int     reports [string];

    // rst_n as sampled at the last three rising edges, newest in bit 0
    bit [2:0] core_pin_seen = 3'b111;

    // cycle counts rising edges, so a process woken by an edge still reads
    // the number of the cycle that the edge ends.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        core_pin_seen <= {core_pin_seen[1:0], rst_n === 1'b1};
    end

    task automatic fail(input string check, input string text);
        errors++;
        if (!reports.exists(check)) begin
            reports[check] = 0;
        end
        reports[check]++;
        if (reports[check] <= REPORT_LIMIT) begin
            $error("RESET CHECK FAIL scenario %0d cycle %0d [%s] %s", scenario, cycle, check, text);
        end
    endtask

    function automatic int since_release();
        return released ? cycle - release_cycle : -1;
    endfunction

    function automatic bit ready_again(input int cycles);
        return released && since_release() >= cycles;
    endfunction

    // ======================================================================
    // Ports closed in reset
    // ======================================================================

    task automatic expect_closed(input string name, input logic value);
        if (value !== 1'b0) begin
            fail("closed", $sformatf("%s is %b while the logic behind it is in reset", name, value));
        end
    endtask

    // Judged in the cycle before each rising edge, from the 4th edge that
    // sees rst_n low to the second edge after it rises, the earliest release
    // through two synchronizer stages. The block starts unknown and axil_clk
    // runs only after the release, so the AXI ports are judged from their
    // known time instead.
    always @(negedge clk) begin
        if (!core_pin_seen[2] && !core_pin_seen[1]) begin
            expect_closed("meta_ready", meta_ready);
            expect_closed("emb_ready", emb_ready);
            expect_closed("grad_ready", grad_ready);
            expect_closed("tbl_in_ready", tbl_in_ready);
            expect_closed("fused_valid", fused_valid);
            expect_closed("tbl_out_valid", tbl_out_valid);
        end
    end

    // ======================================================================
    // Known control outputs and zero idle data
    // ======================================================================

    task automatic expect_known(input string name, input logic [1:0] value, input int width);
        if ($isunknown(value)) begin
            fail("known", $sformatf("%s is %s %0d cycles after release", name,
                                    width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value),
                                    since_release()));
        end
    endtask

    task automatic expect_zero(input string name, input logic valid, input logic [127:0] data);
        if (valid === 1'b0 && data !== 128'd0) begin
            fail("known", $sformatf("%s is %h while its valid is low, %0d cycles after release", name, data,
                                    since_release()));
        end
    endtask

    // Core outputs from the core ready-again time, AXI outputs and
    // axil_phase from the time the AXI outputs are known
    always @(negedge clk) begin
        if (ready_again(CORE_READY_CYCLES)) begin
            expect_known("meta_ready", {1'b0, meta_ready}, 1);
            expect_known("emb_ready", {1'b0, emb_ready}, 1);
            expect_known("grad_ready", {1'b0, grad_ready}, 1);
            expect_known("tbl_in_ready", {1'b0, tbl_in_ready}, 1);
            expect_known("fused_valid", {1'b0, fused_valid}, 1);
            expect_known("tbl_out_valid", {1'b0, tbl_out_valid}, 1);
            expect_zero("fused_data", fused_valid, fused_data);
            expect_zero("tbl_out_data", tbl_out_valid, {64'd0, tbl_out_data});
        end
        if (ready_again(AXI_KNOWN_CYCLES)) begin
            expect_known("axil_awready", {1'b0, axil_awready}, 1);
            expect_known("axil_wready", {1'b0, axil_wready}, 1);
            expect_known("axil_arready", {1'b0, axil_arready}, 1);
            expect_known("axil_bvalid", {1'b0, axil_bvalid}, 1);
            expect_known("axil_rvalid", {1'b0, axil_rvalid}, 1);
            expect_known("axil_bresp", axil_bresp, 2);
            expect_known("axil_rresp", axil_rresp, 2);
            expect_known("axil_phase", {1'b0, axil_phase}, 1);
            expect_zero("axil_rdata", axil_rvalid, {96'd0, axil_rdata});
            expect_zero("axil_rresp", axil_rvalid, {126'd0, axil_rresp});
            expect_zero("axil_bresp", axil_bvalid, {126'd0, axil_bresp});
        end
    end

    // ======================================================================
    // Idle block after release
    // ======================================================================

    // No pass is requested and no word is sent, so the pass readies stay
    // low, no valid output rises and tbl_in_ready stays high once up.
    always @(negedge clk) begin
        if (released) begin
            if (meta_ready !== 1'b0 || emb_ready !== 1'b0 || grad_ready !== 1'b0) begin
                fail("idle", $sformatf("meta_ready %b emb_ready %b grad_ready %b with no pass started",
                                       meta_ready, emb_ready, grad_ready));
            end
            if (fused_valid !== 1'b0 || tbl_out_valid !== 1'b0) begin
                fail("idle", $sformatf("fused_valid %b tbl_out_valid %b with nothing sent",
                                       fused_valid, tbl_out_valid));
            end
            if (ready_again(AXI_KNOWN_CYCLES) && axil_bvalid !== 1'b0) begin
                fail("idle", $sformatf("axil_bvalid %b with no write sent", axil_bvalid));
            end
            if (since_release() >= CORE_READY_CYCLES && tbl_in_ready !== 1'b1) begin
                fail("idle", $sformatf("tbl_in_ready is %b %0d cycles after release", tbl_in_ready, since_release()));
            end
        end
    end

    // ======================================================================
    // AXI master on clk
    // ======================================================================

    // Outputs as seen in the cycle before each rising edge
    bit          seen_phase;
    bit          seen_arready;
    bit          seen_rvalid;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;

    always @(negedge clk) begin
        seen_phase <= (axil_phase === 1'b1);
        seen_arready <= (axil_arready === 1'b1);
        seen_rvalid <= (axil_rvalid === 1'b1);
        seen_rdata <= axil_rdata;
        seen_rresp <= axil_rresp;
    end

    // Waits for a clk edge that is also a rising edge of axil_clk. Like the
    // reset pins, the master's inputs change PIN_SKEW after that edge.
    task automatic axil_edge();
        do begin
            @(posedge clk);
        end while (!seen_phase);
    endtask

    task automatic axil_read(input [11:0] address, input [31:0] expected, input string name, input bit first);
        integer offered;
        integer accepted;

        axil_edge();
        offered = cycle;
        #(PIN_SKEW);
        axil_araddr = address;
        axil_arvalid = 1'b1;

        do begin
            axil_edge();
        end while (!seen_arready && cycle - offered < RESPONSE_TIMEOUT);
        accepted = cycle;
        #(PIN_SKEW);
        axil_arvalid = 1'b0;
        axil_araddr = idle_x ? 12'bx : 12'd0;
        if (!seen_arready) begin
            fail("read", $sformatf("read of %s (0x%03h) not taken within %0d cycles", name, address, RESPONSE_TIMEOUT));
            return;
        end
        if (first && accepted - release_cycle > AXI_READY_CYCLES) begin
            fail("idle", $sformatf("first read taken %0d cycles after release, limit %0d",
                                   accepted - release_cycle, AXI_READY_CYCLES));
        end

        do begin
            axil_edge();
        end while (!seen_rvalid && cycle - accepted < RESPONSE_TIMEOUT);
        if (!seen_rvalid) begin
            fail("read", $sformatf("no response to the read of %s within %0d cycles", name, RESPONSE_TIMEOUT));
            return;
        end
        if (seen_rresp !== 2'b00 || seen_rdata !== expected) begin
            fail("read", $sformatf("read of %s gave %h resp %b, expected %h OKAY",
                                   name, seen_rdata, seen_rresp, expected));
            return;
        end
        $display("scenario %0d: %s offered at release + %0d, taken at + %0d, %h OKAY at + %0d",
                 scenario, name, offered - release_cycle, accepted - release_cycle, seen_rdata, since_release());
    endtask

    // ======================================================================
    // Stimulus
    // ======================================================================

    // Data inputs may be X while their valid is low
    task automatic idle_data();
        meta_data = 64'bx;
        emb_data = 128'bx;
        grad_data = 128'bx;
        tbl_in_data = 64'bx;
        axil_awaddr = 12'bx;
        axil_wdata = 32'bx;
        axil_wstrb = 4'bx;
        axil_araddr = 12'bx;
    endtask

    // Pins change PIN_SKEW after a rising edge, so a pin held for N
    // cycles is seen low at exactly N rising edges.
    task automatic pin_edge(input integer count);
        repeat (count) @(posedge clk);
        #(PIN_SKEW);
    endtask

    task automatic assert_core();
        rst_n = 1'b0;
        fall_cycle = cycle;
    endtask

    task automatic release_both();
        rst_n = 1'b1;
        axil_aresetn = 1'b1;
        release_cycle = cycle;
        released = 1'b1;
        $display("scenario %0d: rst_n fell in cycle %0d, released in cycle %0d", scenario, fall_cycle, release_cycle);
    endtask

    // ======================================================================
    // Scenarios
    // ======================================================================

    initial begin
        if (!$value$plusargs("scenario=%d", scenario)) begin
            scenario = 0;
        end
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
            idle_cycles = IDLE_CYCLES;
        end
        idle_x = $test$plusargs("idle_x");
        if (idle_x) begin
            idle_data();
        end

        pin_edge(idle_cycles);
        case (scenario)
            // Both at minimum length, released together
            1: begin
                assert_core();
                pin_edge(CORE_RESET_CYCLES - AXI_RESET_CYCLES);
                axil_aresetn = 1'b0;
                pin_edge(AXI_RESET_CYCLES);
                release_both();
            end

            // AXI pulse inside the core reset
            2: begin
                assert_core();
                pin_edge(AXI_PULSE_START);
                axil_aresetn = 1'b0;
                pin_edge(AXI_RESET_CYCLES);
                axil_aresetn = 1'b1;
                pin_edge(LATE_RELEASE - AXI_PULSE_START - AXI_RESET_CYCLES);
                release_both();
            end

            // Core reset alone
            3: begin
                assert_core();
                pin_edge(CORE_RESET_CYCLES);
                release_both();
            end

            default: begin
                $error("RESET CHECK FAIL no scenario, give +scenario=1, 2 or 3");
                $finish;
            end
        endcase

        axil_read(12'h200, GAIN_RESET, "GAIN[0]", 1'b1);
        axil_read(12'h000, 32'd0, "CTRL", 1'b0);
        axil_read(12'h004, 32'd0, "STATUS", 1'b0);
        axil_read(12'h100, 32'd0, "BOUND[0]", 1'b0);
        axil_read(12'h27C, GAIN_RESET, "GAIN[31]", 1'b0);

        repeat (TAIL_CYCLES) @(posedge clk);
        @(negedge clk);

        if (errors == 0) begin
            $display("scenario %0d: %0d cycles checked", scenario, cycle - fall_cycle);
            $display("RESET CHECK PASS");
        end else begin
            foreach (reports[check]) begin
                $display("scenario %0d: [%s] failed %0d times", scenario, check, reports[check]);
            end
            $error("RESET CHECK FAIL scenario %0d: %0d failures", scenario, errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD * 3000);
        $error("RESET CHECK FAIL scenario %0d: watchdog at cycle %0d", scenario, cycle);
        $finish;
    end

endmodule
