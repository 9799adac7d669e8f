// ==========================================================================
// ffu_reset_ctrl.v : reset synchronizers and core reset sequence
// ==========================================================================
module ffu_reset_ctrl (
    input  wire clk,
    input  wire axil_clk,
    input  wire phase,
    input  wire rst_n,
    input  wire axil_aresetn,
    output wire core_rst,
    output reg  core_closed,
    output wire axil_rst,
    output reg  axil_closed,
    output reg  axil_closed_view,
    output wire phase_hold,
    output wire divider_clear
);

    localparam DELAY = 8;

    wire             core_early;
    reg              early_last;
    reg  [DELAY-1:0] delay;
    reg              core_seen;
    wire             axil_request_n;
    wire             axil_close;

    // Core synchronizer
    ffu_sync2 u_core_sync (
        .clk      (clk),
        .async_n  (rst_n),
        .sync_rst (core_early)
    );

    // Release pulse for the divider
    always @(posedge clk) begin
        early_last <= core_early;
    end

    assign divider_clear = early_last & ~core_early;

    // Delayed core reset
    always @(posedge clk) begin
        delay <= {delay[DELAY-2:0], core_early};
    end

    assign core_rst = delay[DELAY-1];

    // AXI synchronizer
    // The core resets are folded in so that the AXI logic enters reset
    // before the core registers and leaves it after them.
    assign axil_request_n = axil_aresetn & ~core_early & ~core_rst;

    ffu_sync2 u_axil_sync (
        .clk      (axil_clk),
        .async_n  (axil_request_n),
        .sync_rst (axil_rst)
    );

    // Port closing
    // The ports must close at the first clk edge that sees a reset pin low,
    // before the synchronizers pass it on, so these flops also sample the
    // pins. They only close ports, and they stay set until the synchronized
    // resets have been released, which times the release.
    assign axil_close = ~rst_n | ~axil_aresetn | core_early | core_rst;

    always @(posedge clk) begin
        core_seen <= ~rst_n;
        core_closed <= ~rst_n | core_early | core_rst;
        axil_closed <= axil_close;
    end

    // The AXI handshake logic reads a copy that changes only at edges where
    // axil_clk falls, which equals what the master saw at each axil_clk
    // edge, also in simulation.
    always @(posedge clk) begin
        if (~phase) begin
            axil_closed_view <= axil_close;
        end
    end

    assign phase_hold = core_seen | core_early;

endmodule
