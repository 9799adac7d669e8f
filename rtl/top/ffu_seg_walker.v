// ==========================================================================
// ffu_seg_walker.v : segment-table walk with next-entry prefetch
// ==========================================================================
module ffu_seg_walker (
    input  wire        clk,
    input  wire        rst,
    input  wire        pass_start,
    input  wire [11:0] seq_count,
    input  wire        item_valid,
    input  wire [23:0] item_offset,
    input  wire        stage_ready,
    output wire        item_take,
    output wire        advance,
    output reg  [24:0] cur_end,
    output reg  [31:0] cur_query,
    output reg  [24:0] next_end,
    output reg  [31:0] next_query,
    output reg         seq_error,
    input  wire        table_write,
    input  wire [10:0] table_addr,
    input  wire [38:0] table_data_a,
    input  wire [38:0] table_data_b,
    output wire        ram_ce,
    output wire        ram_we,
    output wire [10:0] ram_addr,
    output wire [38:0] ram_wdata_a,
    output wire [38:0] ram_wdata_b,
    input  wire [38:0] ram_rdata_a,
    input  wire [38:0] ram_rdata_b
);

    reg         cur_valid;
    reg         next_valid;
    reg         next_exists;
    reg  [11:0] next_index;
    reg         fetch_second;
    reg         read_issue;
    reg         read_to_cur;
    reg  [10:0] read_addr;
    reg         capture;
    reg         capture_cur;
    wire        ready;
    wire        beyond_cur;
    wire        beyond_next;
    wire        move;
    wire [11:0] following;
    wire        following_exists;
    wire [24:0] read_end;

    // Offset match
    assign ready = cur_valid & (next_valid | ~next_exists);
    assign item_take = item_valid & ready & stage_ready;

    assign beyond_cur = {1'b0, item_offset} >= cur_end;
    assign beyond_next = {1'b0, item_offset} >= next_end;
    assign advance = beyond_cur & next_exists;
    assign move = item_take & advance;

    assign following = next_index + 1'b1;
    assign following_exists = following < seq_count;

    always @(posedge clk) begin
        if (rst) begin
            seq_error <= 1'b0;
        end else begin
            seq_error <= item_take & (advance ? beyond_next : beyond_cur);
        end
    end

    // Read requests
    // Entry 0 and entry 1 are fetched at every pass start, and each move
    // fetches the entry after the new next one.
    always @(posedge clk) begin
        if (rst) begin
            read_issue <= 1'b0;
            read_to_cur <= 1'b0;
            fetch_second <= 1'b0;
            capture <= 1'b0;
            capture_cur <= 1'b0;
        end else begin
            capture <= read_issue;
            capture_cur <= read_to_cur;
            if (pass_start) begin
                read_issue <= 1'b1;
                read_to_cur <= 1'b1;
                fetch_second <= seq_count > 12'd1;
            end else if (fetch_second) begin
                read_issue <= 1'b1;
                read_to_cur <= 1'b0;
                fetch_second <= 1'b0;
            end else begin
                read_issue <= move & following_exists;
                read_to_cur <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            read_addr <= 11'd0;
        end else if (fetch_second) begin
            read_addr <= 11'd1;
        end else begin
            read_addr <= following[10:0];
        end
    end

    // Entry registers
    // Each entry keeps its end, start plus length, which is one past its
    // last offset.
    assign read_end = {1'b0, ram_rdata_a[23:0]} + {10'b0, ram_rdata_a[38:24]};

    always @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
            next_exists <= 1'b0;
            next_index <= 12'd0;
        end else if (pass_start) begin
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
            next_exists <= seq_count > 12'd1;
            next_index <= 12'd1;
        end else begin
            if (capture & capture_cur) begin
                cur_valid <= 1'b1;
            end
            if (capture & ~capture_cur) begin
                next_valid <= 1'b1;
            end
            if (move) begin
                next_valid <= 1'b0;
                next_exists <= following_exists;
                next_index <= following;
            end
        end
    end

    always @(posedge clk) begin
        if (capture & capture_cur) begin
            cur_end <= read_end;
            cur_query <= ram_rdata_b[31:0];
        end else if (move) begin
            cur_end <= next_end;
            cur_query <= next_query;
        end
        if (capture & ~capture_cur) begin
            next_end <= read_end;
            next_query <= ram_rdata_b[31:0];
        end
    end

    // Macro port, shared with the segment-table write
    assign ram_ce = table_write | read_issue;
    assign ram_we = table_write;
    assign ram_addr = table_write ? table_addr : read_addr;
    assign ram_wdata_a = table_data_a;
    assign ram_wdata_b = table_data_b;

endmodule
