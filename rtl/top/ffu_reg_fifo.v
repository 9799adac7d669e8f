// ==========================================================================
// ffu_reg_fifo.v : register FIFO with a clock gate per entry
// ==========================================================================
module ffu_reg_fifo #(
    parameter WIDTH      = 128,
    parameter DEPTH      = 8,
    parameter INDEX_BITS = 3,
    parameter COUNT_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [COUNT_BITS-1:0] count
);

    localparam [31:0]           LAST_WIDE = DEPTH - 1;
    localparam [INDEX_BITS-1:0] LAST      = LAST_WIDE[INDEX_BITS-1:0];

    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    wire [INDEX_BITS-1:0] write_following;
    wire [INDEX_BITS-1:0] read_following;
    wire [COUNT_BITS-1:0] count_pushed;
    wire [COUNT_BITS-1:0] count_popped;
    wire [WIDTH-1:0]      entry [0:DEPTH-1];

    // Pointers and fill level
    // pop may arrive late, so it only selects between prepared values.
    assign write_following = (write_index == LAST) ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
    assign read_following = (read_index == LAST) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
    assign count_pushed = push ? count + 1'b1 : count;
    assign count_popped = push ? count : count - 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            write_index <= {INDEX_BITS{1'b0}};
            read_index <= {INDEX_BITS{1'b0}};
            count <= {COUNT_BITS{1'b0}};
        end else begin
            if (push) begin
                write_index <= write_following;
            end
            if (pop) begin
                read_index <= read_following;
            end
            count <= pop ? count_popped : count_pushed;
        end
    end

    // Storage
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] SLOT = slot;

            wire             gated_clk;
            reg  [WIDTH-1:0] value;

            ffu_clock_gate u_gate (
                .clk         (clk),
                .enable      ((push & (write_index == SLOT)) | rst),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= push_data;
            end

            assign entry[slot] = value;
        end
    endgenerate

    assign head = entry[read_index];

endmodule
