// ==========================================================================
// ffu_issue_ctrl.v : operation order, credits and issue to the slices
// ==========================================================================
module ffu_issue_ctrl #(
    parameter COUNT_BITS     = 4,
    parameter OUTPUT_CREDITS = 20,
    parameter DRAIN_CREDITS  = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  pass_request,
    input  wire                  pass_request_backward,
    input  wire                  table_request,
    input  wire                  table_done,
    input  wire [23:0]           item_total,
    output reg                   pass_start,
    output reg                   pass_backward,
    output reg                   table_go,
    output wire                  pass_busy,
    output wire                  table_busy,
    input  wire                  index_valid,
    input  wire [5:0]            pos_index,
    input  wire [5:0]            time_index,
    input  wire [5:0]            action_index,
    output wire                  index_take,
    input  wire [COUNT_BITS-1:0] emb_count,
    input  wire [127:0]          emb_head,
    output wire                  emb_pop,
    input  wire [COUNT_BITS-1:0] grad_count,
    input  wire [127:0]          grad_head,
    output wire                  grad_pop,
    input  wire                  fused_credit,
    input  wire                  command_valid,
    input  wire                  command_drain,
    input  wire [3:0]            command_slices,
    input  wire [1:0]            command_op,
    input  wire [1:0]            command_table,
    input  wire [7:0]            command_addr,
    output wire                  command_take,
    input  wire [63:0]           table_word,
    output wire                  table_word_used,
    input  wire                  drain_credit,
    output reg                   beat_valid,
    output reg  [1:0]            beat_num,
    output reg  [5:0]            beat_pos,
    output reg  [5:0]            beat_time,
    output reg  [5:0]            beat_action,
    output reg  [3:0]            tcmd_valid,
    output reg  [1:0]            tcmd_op,
    output reg  [1:0]            tcmd_table,
    output reg  [7:0]            tcmd_addr,
    output wire [127:0]          slice_data
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] PASS  = 2'd1;
    localparam [1:0] TABLE = 2'd2;

    // Round trip after the last slice word
    localparam [5:0] ROUND_TRIP = 6'd40;

    localparam [31:0] OUTPUT_WIDE = OUTPUT_CREDITS;
    localparam [31:0] DRAIN_WIDE  = DRAIN_CREDITS;
    localparam [5:0]  OUTPUT_LIMIT = OUTPUT_WIDE[5:0];
    localparam [4:0]  DRAIN_LIMIT  = DRAIN_WIDE[4:0];

    localparam [COUNT_BITS-1:0] THREE = 3;
    localparam [COUNT_BITS-1:0] FOUR  = 4;

    reg  [1:0]  state;
    reg         pass_pending;
    reg         pending_backward;
    reg         table_pending;
    reg         pass_older;
    reg  [23:0] items_left;
    reg  [5:0]  quiet;
    reg  [5:0]  fused_outstanding;
    reg  [4:0]  drain_outstanding;
    wire        running_pass;
    wire        running_table;
    wire        pass_accept;
    wire        launch;
    wire        choose_table;
    wire        start_table;
    wire        start_pass;
    wire        slot_free;
    wire [COUNT_BITS-1:0] source_count;
    wire        beats_ready;
    wire        credit_ready;
    wire        issue_item;
    wire        drain_ready;
    wire        use_emb;
    wire        use_grad;
    wire        use_table;

    assign running_pass = state == PASS;
    assign running_table = state == TABLE;
    assign pass_busy = pass_pending | running_pass;
    assign table_busy = table_pending | running_table;

    // Requests
    // A START while a pass waits or runs is dropped. When a header and a
    // START wait together, the older one runs first, and the header wins a
    // tie.
    assign pass_accept = pass_request & ~pass_pending & ~running_pass;

    always @(posedge clk) begin
        if (rst) begin
            pass_pending <= 1'b0;
            pending_backward <= 1'b0;
            table_pending <= 1'b0;
            pass_older <= 1'b0;
        end else begin
            if (pass_accept | start_pass) begin
                pass_pending <= pass_accept;
            end
            if (pass_accept) begin
                pending_backward <= pass_request_backward;
            end
            if (table_request) begin
                table_pending <= 1'b1;
            end else if (start_table) begin
                table_pending <= 1'b0;
            end
            if ((table_request & pass_pending) | pass_accept) begin
                pass_older <= table_request & pass_pending;
            end
        end
    end

    // Launch
    assign launch = (state == IDLE) & (quiet == ROUND_TRIP);
    assign choose_table = table_pending & (~pass_pending | ~pass_older);
    assign start_table = launch & choose_table;
    assign start_pass = launch & pass_pending & ~choose_table;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            pass_start <= 1'b0;
            pass_backward <= 1'b0;
            table_go <= 1'b0;
        end else begin
            pass_start <= start_pass;
            table_go <= start_table;
            if (start_pass) begin
                pass_backward <= pending_backward;
            end
            case (state)
                IDLE: begin
                    if (start_pass | start_table) begin
                        state <= start_pass ? PASS : TABLE;
                    end
                end
                PASS: begin
                    if ((items_left == 24'd0) & slot_free) begin
                        state <= IDLE;
                    end
                end
                TABLE: begin
                    if (table_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Round-trip counter
    always @(posedge clk) begin
        if (rst) begin
            quiet <= ROUND_TRIP;
        end else if (beat_valid | (|tcmd_valid)) begin
            quiet <= 6'd0;
        end else if (quiet != ROUND_TRIP) begin
            quiet <= quiet + 1'b1;
        end
    end

    // Item issue
    // The beat in the register leaves its FIFO at the end of this cycle,
    // so one more beat is needed while it is there.
    assign slot_free = ~beat_valid | (beat_num == 2'd3);
    assign source_count = pass_backward ? grad_count : emb_count;
    assign beats_ready = beat_valid ? (source_count > FOUR) : (source_count > THREE);
    assign credit_ready = pass_backward | (fused_outstanding + 6'd4 - {5'd0, fused_credit} <= OUTPUT_LIMIT);
    assign issue_item = running_pass & (items_left != 24'd0) & slot_free & index_valid & beats_ready & credit_ready;
    assign index_take = issue_item;

    always @(posedge clk) begin
        if (rst) begin
            items_left <= 24'd0;
        end else if (start_pass | issue_item) begin
            items_left <= start_pass ? item_total : items_left - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_num <= 2'd0;
        end else begin
            beat_valid <= issue_item | (beat_valid & (beat_num != 2'd3));
            if (issue_item | (beat_valid & (beat_num != 2'd3))) begin
                beat_num <= issue_item ? 2'd0 : beat_num + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (issue_item) begin
            beat_pos <= pos_index;
            beat_time <= time_index;
            beat_action <= action_index;
        end
    end

    // Output buffer credits
    always @(posedge clk) begin
        if (rst) begin
            fused_outstanding <= 6'd0;
        end else begin
            fused_outstanding <= fused_outstanding + ((issue_item & ~pass_backward) ? 6'd4 : 6'd0) - {5'd0, fused_credit};
        end
    end

    // Table commands
    assign drain_ready = drain_outstanding + 5'd1 - {4'd0, drain_credit} <= DRAIN_LIMIT;
    assign command_take = running_table & command_valid & (~command_drain | drain_ready);

    always @(posedge clk) begin
        if (rst) begin
            tcmd_valid <= 4'd0;
        end else begin
            tcmd_valid <= command_take ? command_slices : 4'd0;
        end
    end

    always @(posedge clk) begin
        if (command_take) begin
            tcmd_op <= command_op;
            tcmd_table <= command_table;
            tcmd_addr <= command_addr;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_outstanding <= 5'd0;
        end else begin
            drain_outstanding <= drain_outstanding + {4'd0, command_take & command_drain} - {4'd0, drain_credit};
        end
    end

    // Slice data
    // Beat data comes straight from the FIFO heads and table data from the
    // engine's word register, each held until its word has left here.
    assign use_emb = beat_valid & ~pass_backward;
    assign use_grad = beat_valid & pass_backward;
    assign use_table = |tcmd_valid;

    assign emb_pop = use_emb;
    assign grad_pop = use_grad;
    assign table_word_used = use_table & (tcmd_op == 2'd0);

    assign slice_data = ({128{use_emb}} & emb_head) | ({128{use_grad}} & grad_head) | ({128{use_table}} & {table_word, table_word});

endmodule
