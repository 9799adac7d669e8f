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
    output wire core_port_rst,
    output reg  axil_rst,
    output wire axil_port_rst,
    output wire phase_hold,
    output wire divider_clear
);

    localparam DELAY = 8;

    wire             core_early;
    wire             core_hold;
    reg              early_last;
    reg  [DELAY-1:0] delay;
    wire             axil_pin_rst;
    reg              axil_hold;
    wire             axil_request;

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
    assign phase_hold = core_early;

    // Delayed core reset
    always @(posedge clk) begin
        delay <= {delay[DELAY-2:0], core_early};
    end

    assign core_rst = delay[DELAY-1];

    // Core reset from the synchronizer to the end of the delay line
    // The ready and valid registers of the core ports take it, so the
    // ports close as soon as the synchronized reset arrives and open again
    // together with the other core registers.
    assign core_hold = core_early | (|delay);
    assign core_port_rst = core_hold;

    // AXI synchronizer
    ffu_sync2 u_axil_sync (
        .clk      (axil_clk),
        .async_n  (axil_aresetn),
        .sync_rst (axil_pin_rst)
    );

    // Core reset seen by the AXI domain
    // The AXI logic enters reset before the core registers and leaves it
    // after them. The copy changes only at core edges where axil_clk
    // falls, which keeps simulation and cells in step.
    always @(posedge clk) begin
        if (~phase) begin
            axil_hold <= core_hold;
        end
    end

    assign axil_request = axil_pin_rst | axil_hold;

    always @(posedge axil_clk) begin
        axil_rst <= axil_request;
    end

    // The AXI port registers take the request itself, one axil_clk cycle
    // ahead of axil_rst, so the AXI ports are already low in the first
    // cycle in which axil_rst is high.
    assign axil_port_rst = axil_request | axil_rst;

endmodule
