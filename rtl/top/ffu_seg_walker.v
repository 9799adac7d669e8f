// ==========================================================================
// ffu_seg_walker.v : segment-table walk with a two-entry prefetch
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

    localparam [1:0] SLOTS = 2'd3;

    reg         cur_valid;
    reg         next_valid;
    reg         spare_valid;
    reg  [24:0] spare_end;
    reg  [31:0] spare_query;
    reg  [11:0] left;
    reg  [11:0] fetch_index;
    reg  [1:0]  room;
    reg         read_issue;
    reg  [10:0] read_addr;
    reg         read_macro;
    reg         read_back;
    reg         arrive;
    reg  [24:0] arrive_end;
    reg  [31:0] arrive_query;
    wire        ready;
    wire        next_exists;
    wire        beyond_cur;
    wire        beyond_next;
    wire        move;
    wire        fetch;
    wire        first;

    // Offset match
    assign next_exists = left != 12'd0;
    assign ready = cur_valid & (next_valid | ~next_exists);
    assign item_take = item_valid & ready & stage_ready;

    assign beyond_cur = {1'b0, item_offset} >= cur_end;
    assign beyond_next = {1'b0, item_offset} >= next_end;
    assign advance = beyond_cur & next_exists;
    assign move = item_take & advance;

    always @(posedge clk) begin
        if (rst) begin
            seq_error <= 1'b0;
        end else begin
            seq_error <= item_take & (advance ? beyond_next : beyond_cur);
        end
    end

    // Entry reads
    // Entries are read in order from entry 0 at each pass start. The three
    // entry registers (current, next, spare) hold at most three entries,
    // counting those still on their way from the macros, and each move
    // frees one. A read takes five cycles from the fetch to the entry
    // registers (address, macro, read data register, end sum). With the
    // spare, two moves can follow each other, and one move every four
    // cycles is sustained.
    assign fetch = (room != 2'd0) & (fetch_index < seq_count);

    always @(posedge clk) begin
        if (rst | pass_start) begin
            fetch_index <= 12'd0;
            room <= SLOTS;
        end else begin
            if (fetch) begin
                fetch_index <= fetch_index + 1'b1;
            end
            room <= room - {1'b0, fetch} + {1'b0, move};
        end
    end

    always @(posedge clk) begin
        if (rst | pass_start) begin
            read_issue <= 1'b0;
            read_macro <= 1'b0;
            read_back <= 1'b0;
            arrive <= 1'b0;
        end else begin
            read_issue <= fetch;
            read_macro <= read_issue;
            read_back <= read_macro;
            arrive <= read_back;
        end
    end

    always @(posedge clk) begin
        if (fetch) begin
            read_addr <= fetch_index[10:0];
        end
    end

    // End sum
    // Each entry keeps its end, start plus length, which is one past its
    // last offset. The sum has a cycle of its own.
    always @(posedge clk) begin
        if (read_back) begin
            arrive_end <= {1'b0, ram_rdata_a[23:0]} + {10'b0, ram_rdata_a[38:24]};
            arrive_query <= ram_rdata_b[31:0];
        end
    end

    // Entry registers
    // A move shifts next into current and spare into next, and an arriving
    // entry fills the first free register.
    assign first = arrive & ~cur_valid;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (move) begin
            next_valid <= spare_valid | arrive;
            spare_valid <= spare_valid & arrive;
        end else if (arrive) begin
            cur_valid <= 1'b1;
            next_valid <= cur_valid;
            spare_valid <= next_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            left <= 12'd0;
        end else if (first | move) begin
            left <= (move ? left : seq_count) - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (first | move) begin
            cur_end <= move ? next_end : arrive_end;
            cur_query <= move ? next_query : arrive_query;
        end
    end

    always @(posedge clk) begin
        if (move ? ~spare_valid : (arrive & cur_valid & ~next_valid)) begin
            next_end <= arrive_end;
            next_query <= arrive_query;
        end else if (move) begin
            next_end <= spare_end;
            next_query <= spare_query;
        end
    end

    always @(posedge clk) begin
        if (arrive & (move ? spare_valid : next_valid)) begin
            spare_end <= arrive_end;
            spare_query <= arrive_query;
        end
    end

    // Macro port, shared with the segment-table write
    assign ram_ce = table_write | read_issue;
    assign ram_we = table_write;
    assign ram_addr = table_write ? table_addr : read_addr;
    assign ram_wdata_a = table_data_a;
    assign ram_wdata_b = table_data_b;

endmodule
