// ==========================================================================
// ffu_table_engine.v : table port operations and drained-word buffer
// ==========================================================================
module ffu_table_engine #(
    parameter OUT_DEPTH      = 8,
    parameter OUT_INDEX_BITS = 3,
    parameter OUT_COUNT_BITS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         scan_en,
    input  wire         tbl_in_valid,
    output wire         tbl_in_ready,
    input  wire [63:0]  tbl_in_data,
    output wire         tbl_out_valid,
    input  wire         tbl_out_ready,
    output wire [63:0]  tbl_out_data,
    output reg          request,
    input  wire         go,
    output wire         done,
    output wire         command_valid,
    output wire         command_drain,
    output wire [3:0]   command_slices,
    output wire [1:0]   command_op,
    output wire [1:0]   command_table,
    output wire [7:0]   command_addr,
    input  wire         command_take,
    output wire [63:0]  table_word,
    input  wire         table_word_used,
    input  wire [3:0]   drain_valid,
    input  wire [255:0] drain_data,
    output reg          drain_credit,
    output wire         seg_write,
    output wire [10:0]  seg_addr,
    output wire [38:0]  seg_data_a,
    output wire [38:0]  seg_data_b,
    output reg  [11:0]  seq_count,
    output reg  [23:0]  item_total,
    output reg          header_error
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] RUN  = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         op_segment;
    reg         op_load;
    reg         op_drain;
    reg         op_clear;
    reg  [1:0]  table_select;
    reg  [5:0]  row;
    reg  [3:0]  word;
    reg  [6:0]  rows_left;
    reg  [11:0] accept_left;
    reg  [11:0] entries;
    reg  [23:0] start_sum;
    reg  [63:0] word_data;
    reg         word_full;
    reg         word_sent;
    reg         ready_q;
    wire        push;
    wire        running;
    wire        data_op;
    wire        decode;
    wire [3:0]  header_op;
    wire [1:0]  header_table;
    wire [6:0]  header_rows;
    wire        header_segment;
    wire        header_load;
    wire        header_drain;
    wire        header_clear;
    wire        header_bad;
    wire        header_active;
    wire [14:0] length;
    wire        length_used;
    wire        overflow;
    wire        word_free;
    wire        full_next;
    wire        accept_more;
    wire        row_end;

    assign tbl_in_ready = ready_q;
    assign push = tbl_in_valid & tbl_in_ready;
    assign running = state == RUN;
    assign data_op = op_segment | op_load;

    // Word register
    always @(posedge clk) begin
        if (push) begin
            word_data <= tbl_in_data;
        end
    end

    assign word_free = decode | (running & op_segment & word_full) | table_word_used;
    assign full_next = push | (word_full & ~word_free);

    always @(posedge clk) begin
        if (rst) begin
            word_full <= 1'b0;
            word_sent <= 1'b0;
        end else begin
            word_full <= full_next;
            if (table_word_used) begin
                word_sent <= 1'b0;
            end else if (command_take & op_load) begin
                word_sent <= 1'b1;
            end
        end
    end

    // Header decode
    assign decode = (state == IDLE) & word_full;
    assign header_op = word_data[63:60];
    assign header_table = word_data[57:56];
    assign header_rows = word_data[6:0];
    assign header_segment = header_op == 4'd1;
    assign header_load = header_op == 4'd2;
    assign header_drain = header_op == 4'd3;
    assign header_clear = header_op == 4'd4;
    assign header_bad = ~(header_segment | header_load | header_drain | header_clear) | ((header_load | header_drain) & (header_table == 2'd3));
    assign header_active = header_segment | (~header_bad & (header_rows != 7'd0));

    always @(posedge clk) begin
        if (rst) begin
            op_segment <= 1'b0;
            op_load <= 1'b0;
            op_drain <= 1'b0;
            op_clear <= 1'b0;
        end else if (decode) begin
            op_segment <= header_segment;
            op_load <= header_load;
            op_drain <= header_drain;
            op_clear <= header_clear;
        end
    end

    always @(posedge clk) begin
        if (decode) begin
            table_select <= header_table;
        end
    end

    // Sequencing
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (decode & header_active) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (go) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign done = running & (data_op ? ((accept_left == 12'd0) & ~word_full) : (rows_left == 7'd0));

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            state <= state_next;
            request <= decode & header_active;
        end
    end

    // Registered ready
    assign accept_more = (accept_left > 12'd1) | ((accept_left == 12'd1) & ~(push & running));

    always @(posedge clk) begin
        if (port_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~full_next & ((state_next == IDLE) | ((state_next == RUN) & data_op & accept_more));
        end
    end

    // Position counters
    assign row_end = op_load ? (word[2:0] == 3'd7) : (op_drain ? (word == 4'd15) : (word[1:0] == 2'd3));

    always @(posedge clk) begin
        if (rst) begin
            rows_left <= 7'd0;
            accept_left <= 12'd0;
        end else if (decode) begin
            rows_left <= header_rows;
            accept_left <= header_segment ? word_data[11:0] : {2'b00, header_rows, 3'b000};
        end else begin
            if (command_take & row_end) begin
                rows_left <= rows_left - 1'b1;
            end
            if (push & running) begin
                accept_left <= accept_left - 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            row <= 6'd0;
            word <= 4'd0;
        end else if (decode) begin
            row <= word_data[21:16];
            word <= 4'd0;
        end else if (command_take) begin
            if (row_end) begin
                row <= row + 1'b1;
                word <= 4'd0;
            end else begin
                word <= word + 1'b1;
            end
        end
    end

    // Slice commands
    assign command_valid = running & (op_load ? (word_full & ~word_sent) : ((op_drain | op_clear) & (rows_left != 7'd0)));
    assign command_drain = op_drain;
    assign command_slices = op_load ? (word[0] ? 4'b1100 : 4'b0011) : (op_drain ? (4'b0001 << word[1:0]) : 4'b1111);
    assign command_op = op_load ? 2'd0 : (op_drain ? 2'd1 : 2'd2);
    assign command_table = table_select;
    assign command_addr = {row, (op_load ? word[2:1] : (op_drain ? word[3:2] : word[1:0]))};
    assign table_word = word_data;

    // Segment-table write
    assign length = word_data[46:32];
    assign length_used = running & op_segment & word_full & (length != 15'd0);
    assign seg_write = length_used & ~entries[11];
    assign overflow = length_used & entries[11];
    assign seg_addr = entries[10:0];
    assign seg_data_a = {length, start_sum};
    assign seg_data_b = {7'd0, word_data[31:0]};

    always @(posedge clk) begin
        if (rst | decode) begin
            entries <= 12'd0;
            start_sum <= 24'd0;
        end else if (seg_write) begin
            entries <= entries + 1'b1;
            start_sum <= start_sum + {9'd0, length};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            seq_count <= 12'd0;
            item_total <= 24'd0;
            header_error <= 1'b0;
        end else begin
            if (done & op_segment) begin
                seq_count <= entries;
                item_total <= start_sum;
            end
            header_error <= (decode & header_bad) | overflow;
        end
    end

    // Drained words
    wire [63:0]               drained;
    wire [63:0]               out_head;
    wire                      out_filled;
    wire                      out_load;
    wire                      out_pop;
    reg                       out_valid;
    reg  [63:0]               out_data;

    assign drained = drain_data[63:0] | drain_data[127:64] | drain_data[191:128] | drain_data[255:192];

    ffu_reg_fifo #(
        .WIDTH      (64),
        .DEPTH      (OUT_DEPTH),
        .INDEX_BITS (OUT_INDEX_BITS),
        .COUNT_BITS (OUT_COUNT_BITS)
    ) u_out_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (|drain_valid),
        .push_data (drained),
        .pop       (out_pop),
        .head      (out_head),
        .count     (),
        .filled    (out_filled)
    );

    // Output register, zero while empty
    assign out_load = ~out_valid | tbl_out_ready;
    assign out_pop = out_load & out_filled;

    always @(posedge clk) begin
        if (port_rst) begin
            out_valid <= 1'b0;
            out_data <= 64'd0;
        end else if (out_load) begin
            out_valid <= out_filled;
            out_data <= out_head & {64{out_filled}};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            drain_credit <= 1'b0;
        end else begin
            drain_credit <= out_pop;
        end
    end

    assign tbl_out_valid = out_valid;
    assign tbl_out_data = out_data;

endmodule
