// ==========================================================================
// ffu_beat_queue.v : input beat FIFO with pass beat count
// ==========================================================================
module ffu_beat_queue #(
    parameter DEPTH      = 8,
    parameter INDEX_BITS = 3,
    parameter COUNT_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  port_rst,
    input  wire                  scan_en,
    input  wire                  open,
    input  wire [23:0]           item_total,
    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [127:0]          in_data,
    input  wire                  pop,
    output wire [127:0]          head,
    output wire [COUNT_BITS-1:0] count
);

    localparam [COUNT_BITS-1:0] NEAR = DEPTH - 1;
    localparam [COUNT_BITS-1:0] FULL = DEPTH;

    reg  [25:0] left;
    reg         ready_q;
    wire        push;
    wire        closed_next;
    wire        space_next;

    assign in_ready = ready_q;
    assign push = in_valid & in_ready;

    // Beats still to take in this pass
    always @(posedge clk) begin
        if (rst) begin
            left <= 26'd0;
        end else if (open) begin
            left <= {item_total, 2'b00};
        end else if (push) begin
            left <= left - 1'b1;
        end
    end

    // Registered ready
    // Worked out from the next fill level so that a beat offered in the
    // cycle after the last free entry is taken is never accepted.
    assign closed_next = open ? (item_total == 24'd0) : ((left == 26'd0) | ((left == 26'd1) & push));

    assign space_next = (count < NEAR) | ((count == NEAR) & (~push | pop)) | ((count == FULL) & pop & ~push);

    always @(posedge clk) begin
        if (port_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~closed_next & space_next;
        end
    end

    // Storage
    ffu_reg_fifo #(
        .WIDTH      (128),
        .DEPTH      (DEPTH),
        .INDEX_BITS (INDEX_BITS),
        .COUNT_BITS (COUNT_BITS)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (in_data),
        .pop       (pop),
        .head      (head),
        .count     (count),
        .filled    ()
    );

endmodule
