// ==========================================================================
// ffu_grad_input.v : gradient beat FIFO of the backward pass
// ==========================================================================
module ffu_grad_input #(
    parameter GRAD_DEPTH      = 8,
    parameter GRAD_INDEX_BITS = 3,
    parameter GRAD_COUNT_BITS = 4
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       port_rst,
    input  wire                       scan_en,
    input  wire                       pass_start,
    input  wire                       pass_backward,
    input  wire [23:0]                item_total,
    input  wire                       grad_valid,
    output wire                       grad_ready,
    input  wire [127:0]               grad_data,
    input  wire                       grad_pop,
    output wire [127:0]               grad_head,
    output wire [GRAD_COUNT_BITS-1:0] grad_count
);

    ffu_beat_queue #(
        .DEPTH      (GRAD_DEPTH),
        .INDEX_BITS (GRAD_INDEX_BITS),
        .COUNT_BITS (GRAD_COUNT_BITS)
    ) u_grad_queue (
        .clk        (clk),
        .rst        (rst),
        .port_rst   (port_rst),
        .scan_en    (scan_en),
        .open       (pass_start & pass_backward),
        .item_total (item_total),
        .in_valid   (grad_valid),
        .in_ready   (grad_ready),
        .in_data    (grad_data),
        .pop        (grad_pop),
        .head       (grad_head),
        .count      (grad_count)
    );

endmodule
