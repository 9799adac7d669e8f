// ==========================================================================
// ffu_index_gen.v : position, time and action indices of an item
// ==========================================================================
module ffu_index_gen (
    input  wire          clk,
    input  wire          rst,
    input  wire          item_take,
    input  wire          advance,
    input  wire [23:0]   item_offset,
    input  wire [31:0]   item_timestamp,
    input  wire [5:0]    item_action,
    input  wire [24:0]   cur_end,
    input  wire [31:0]   cur_query,
    input  wire [24:0]   next_end,
    input  wire [31:0]   next_query,
    input  wire [2015:0] bounds,
    output wire          stage_ready,
    output reg           index_valid,
    output reg  [5:0]    pos_index,
    output reg  [5:0]    time_index,
    output reg  [5:0]    action_index,
    input  wire          index_take
);

    reg         delta_valid;
    reg  [5:0]  delta_position;
    reg  [5:0]  delta_action;
    reg  [31:0] delta;
    reg         bucket_valid;
    reg  [5:0]  bucket_position;
    reg  [5:0]  bucket_action;
    reg  [62:0] bucket_reached;
    wire        index_free;
    wire        bucket_free;
    wire        delta_free;
    wire [25:0] reverse_cur;
    wire [25:0] reverse_next;
    wire [32:0] difference_cur;
    wire [32:0] difference_next;
    wire [62:0] reached;
    wire [31:0] groups;

    // Stall chain
    assign index_free = ~index_valid | index_take;
    assign bucket_free = ~bucket_valid | index_free;
    assign delta_free = ~delta_valid | bucket_free;
    assign stage_ready = delta_free;

    // Stage 1: reverse position and time delta
    // Both entries are worked out while the walker compares, and its move
    // picks one. The reverse position end - 1 - offset is end + ~offset.
    // The clamped results are kept as nets, because synthesis otherwise
    // shares one adder behind the move, which puts the walker's compare
    // in series with the sum.
    assign reverse_cur = {1'b0, cur_end} + {2'b11, ~item_offset};
    assign reverse_next = {1'b0, next_end} + {2'b11, ~item_offset};
    assign difference_cur = {1'b0, cur_query} - {1'b0, item_timestamp};
    assign difference_next = {1'b0, next_query} - {1'b0, item_timestamp};

    (* keep *) wire [5:0]  position_cur = reverse_cur[25] ? 6'd0 : ((|reverse_cur[24:6]) ? 6'd63 : reverse_cur[5:0]);
    (* keep *) wire [5:0]  position_next = reverse_next[25] ? 6'd0 : ((|reverse_next[24:6]) ? 6'd63 : reverse_next[5:0]);
    (* keep *) wire [31:0] delta_cur = difference_cur[32] ? 32'd0 : difference_cur[31:0];
    (* keep *) wire [31:0] delta_next = difference_next[32] ? 32'd0 : difference_next[31:0];

    always @(posedge clk) begin
        if (rst) begin
            delta_valid <= 1'b0;
        end else if (delta_free) begin
            delta_valid <= item_take;
        end
    end

    always @(posedge clk) begin
        if (delta_free) begin
            delta_position <= advance ? position_next : position_cur;
            delta_action <= item_action;
            delta <= advance ? delta_next : delta_cur;
        end
    end

    // Stage 2: bound compares
    genvar bound;
    generate
        for (bound = 0; bound < 63; bound = bound + 1) begin : g_bound
            assign reached[bound] = delta >= bounds[32*bound+31:32*bound];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            bucket_valid <= 1'b0;
        end else if (bucket_free) begin
            bucket_valid <= delta_valid;
        end
    end

    always @(posedge clk) begin
        if (bucket_free) begin
            bucket_position <= delta_position;
            bucket_action <= delta_action;
            bucket_reached <= reached;
        end
    end

    // Stage 3: count of bounds reached
    wire [63:0] reached_all = {1'b0, bucket_reached};

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            wire [7:0] bits = reached_all[8*group+7:8*group];
            wire [1:0] pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
            wire [1:0] pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
            wire [1:0] pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
            wire [1:0] pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
            wire [2:0] quad0 = {1'b0, pair0} + {1'b0, pair1};
            wire [2:0] quad1 = {1'b0, pair2} + {1'b0, pair3};

            assign groups[4*group+3:4*group] = {1'b0, quad0} + {1'b0, quad1};
        end
    endgenerate

    wire [4:0] sum01 = {1'b0, groups[3:0]} + {1'b0, groups[7:4]};
    wire [4:0] sum23 = {1'b0, groups[11:8]} + {1'b0, groups[15:12]};
    wire [4:0] sum45 = {1'b0, groups[19:16]} + {1'b0, groups[23:20]};
    wire [4:0] sum67 = {1'b0, groups[27:24]} + {1'b0, groups[31:28]};
    wire [5:0] sum03 = {1'b0, sum01} + {1'b0, sum23};
    wire [5:0] sum47 = {1'b0, sum45} + {1'b0, sum67};

    always @(posedge clk) begin
        if (rst) begin
            index_valid <= 1'b0;
        end else if (index_free) begin
            index_valid <= bucket_valid;
        end
    end

    always @(posedge clk) begin
        if (index_free) begin
            pos_index <= bucket_position;
            action_index <= bucket_action;
            time_index <= sum03 + sum47;
        end
    end

endmodule
