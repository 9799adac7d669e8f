// ==========================================================================
// ffu_input_stage.v : metadata register and embedding beat FIFO
// ==========================================================================
module ffu_input_stage #(
    parameter EMB_DEPTH      = 8,
    parameter EMB_INDEX_BITS = 3,
    parameter EMB_COUNT_BITS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      port_rst,
    input  wire                      scan_en,
    input  wire                      pass_start,
    input  wire                      pass_backward,
    input  wire [23:0]               item_total,
    input  wire                      meta_valid,
    output wire                      meta_ready,
    input  wire [63:0]               meta_data,
    input  wire                      emb_valid,
    output wire                      emb_ready,
    input  wire [127:0]              emb_data,
    output reg                       item_valid,
    output reg  [23:0]               item_offset,
    output reg  [31:0]               item_timestamp,
    output reg  [5:0]                item_action,
    input  wire                      item_take,
    input  wire                      emb_pop,
    output wire [127:0]              emb_head,
    output wire [EMB_COUNT_BITS-1:0] emb_count
);

    reg  [23:0] meta_left;
    reg         meta_ready_q;
    wire        meta_push;
    wire        meta_full_next;
    wire        meta_closed_next;

    assign meta_ready = meta_ready_q;
    assign meta_push = meta_valid & meta_ready;

    // Metadata register
    always @(posedge clk) begin
        if (meta_push) begin
            item_offset <= meta_data[61:38];
            item_action <= meta_data[37:32];
            item_timestamp <= meta_data[31:0];
        end
    end

    assign meta_full_next = meta_push | (item_valid & ~item_take);

    always @(posedge clk) begin
        if (rst) begin
            item_valid <= 1'b0;
        end else begin
            item_valid <= meta_full_next;
        end
    end

    // Words still to take in this pass
    always @(posedge clk) begin
        if (rst) begin
            meta_left <= 24'd0;
        end else if (pass_start) begin
            meta_left <= item_total;
        end else if (meta_push) begin
            meta_left <= meta_left - 1'b1;
        end
    end

    assign meta_closed_next = pass_start ? (item_total == 24'd0) : ((meta_left == 24'd0) | ((meta_left == 24'd1) & meta_push));

    always @(posedge clk) begin
        if (port_rst) begin
            meta_ready_q <= 1'b0;
        end else begin
            meta_ready_q <= ~meta_closed_next & ~meta_full_next;
        end
    end

    // Embedding beats
    ffu_beat_queue #(
        .DEPTH      (EMB_DEPTH),
        .INDEX_BITS (EMB_INDEX_BITS),
        .COUNT_BITS (EMB_COUNT_BITS)
    ) u_emb_queue (
        .clk        (clk),
        .rst        (rst),
        .port_rst   (port_rst),
        .scan_en    (scan_en),
        .open       (pass_start & ~pass_backward),
        .item_total (item_total),
        .in_valid   (emb_valid),
        .in_ready   (emb_ready),
        .in_data    (emb_data),
        .pop        (emb_pop),
        .head       (emb_head),
        .count      (emb_count)
    );

endmodule
