// ==========================================================================
// ffu_beat_queue.v : input beat FIFO behind a pin register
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

    // The pin register adds a cycle to the loop from the ready to the
    // consumer's pop, so the FIFO holds one beat more than in release 1.x.
    localparam                SLOTS_WIDE = DEPTH + 1;
    localparam [COUNT_BITS:0] SLOTS      = SLOTS_WIDE[COUNT_BITS:0];

    reg  [25:0]         left;
    reg                 ready_q;
    reg                 pending;
    reg  [127:0]        pending_data;
    wire                accept;
    wire                closed_next;
    wire [COUNT_BITS:0] held_next;
    wire                space_next;

    assign in_ready = ready_q;
    assign accept = in_valid & in_ready;

    // Pin register
    // A beat accepted at the port is written into the FIFO one cycle
    // later, from a register beside the pins. In the wide top the FIFO
    // sits far from the pins, and its clock gates take the clock about
    // 190 ps early, so the port could not reach their enables in one
    // cycle. The beat count and the ready count the beat in flight.
    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else begin
            pending <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            pending_data <= in_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            left <= 26'd0;
        end else if (open) begin
            left <= {item_total, 2'b00};
        end else if (accept) begin
            left <= left - 1'b1;
        end
    end

    assign closed_next = open ? (item_total == 24'd0) : ((left == 26'd0) | ((left == 26'd1) & accept));

    // Beats held after this cycle, in the FIFO and in the pin register
    assign held_next = {1'b0, count} + {{COUNT_BITS{1'b0}}, pending} + {{COUNT_BITS{1'b0}}, accept}
                     - {{COUNT_BITS{1'b0}}, pop};
    assign space_next = held_next < SLOTS;

    always @(posedge clk) begin
        if (port_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~closed_next & space_next;
        end
    end

    ffu_reg_fifo #(
        .WIDTH      (128),
        .DEPTH      (DEPTH + 1),
        .INDEX_BITS (INDEX_BITS + 1),
        .COUNT_BITS (COUNT_BITS)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (pending),
        .push_data (pending_data),
        .pop       (pop),
        .head      (head),
        .count     (count),
        .filled    ()
    );

endmodule
