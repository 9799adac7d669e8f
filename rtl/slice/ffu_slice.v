// ==========================================================================
// ffu_slice.v : hardened slice, two dimensions a cycle
// ==========================================================================
module ffu_slice #(
    parameter LANES = 2     // 1 or 2, and 2 for one item in four cycles
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        beat_valid,
    input  wire [1:0]  beat_num,
    input  wire        beat_bwd,
    input  wire [5:0]  pos_index,
    input  wire [5:0]  time_index,
    input  wire [5:0]  action_index,
    input  wire [31:0] in_data,
    input  wire        tcmd_valid,
    input  wire [1:0]  tcmd_op,
    input  wire [1:0]  tcmd_table,
    input  wire [7:0]  tcmd_addr,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [2:0]  reg_index,
    input  wire [31:0] reg_wdata,
    output reg         reg_rvalid,
    output reg  [31:0] reg_rdata,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         drain_valid,
    output reg  [63:0] drain_data
);

    // Chains are stitched into the netlist later
    assign scan_out = 8'd0;

    // ======================================================================
    // Pin registers
    // ======================================================================

    reg        rst_q;
    reg        beat_valid_q;
    reg [1:0]  beat_num_q;
    reg        beat_bwd_q;
    reg [5:0]  pos_index_q;
    reg [5:0]  time_index_q;
    reg [5:0]  action_index_q;
    reg [31:0] in_data_q;
    reg        tcmd_valid_q;
    reg [1:0]  tcmd_op_q;
    reg [1:0]  tcmd_table_q;
    reg [7:0]  tcmd_addr_q;
    reg        reg_valid_q;
    reg        reg_write_q;
    reg [2:0]  reg_index_q;
    reg [31:0] reg_wdata_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    always @(posedge clk) begin
        if (rst_q) begin
            beat_valid_q <= 1'b0;
            tcmd_valid_q <= 1'b0;
            reg_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= beat_valid;
            tcmd_valid_q <= tcmd_valid;
            reg_valid_q <= reg_valid;
        end
    end

    always @(posedge clk) begin
        beat_num_q <= beat_num;
        beat_bwd_q <= beat_bwd;
        pos_index_q <= pos_index;
        time_index_q <= time_index;
        action_index_q <= action_index;
        in_data_q <= in_data;
        tcmd_op_q <= tcmd_op;
        tcmd_table_q <= tcmd_table;
        tcmd_addr_q <= tcmd_addr;
        reg_write_q <= reg_write;
        reg_index_q <= reg_index;
        reg_wdata_q <= reg_wdata;
    end

    // ======================================================================
    // Beat pipeline, stages 1 to 9
    // ======================================================================

    reg  [9:2]  valid_pipe;
    reg  [9:2]  bwd_pipe;
    reg  [17:4] beat_pipe;

    always @(posedge clk) begin
        if (rst_q)
            valid_pipe <= 8'd0;
        else
            valid_pipe <= {valid_pipe[8:2], beat_valid_q};
    end

    // Stage k holds its beat number in bits 2k+1:2k
    always @(posedge clk) begin
        bwd_pipe <= {bwd_pipe[8:2], beat_bwd_q};
        beat_pipe <= {beat_pipe[15:4], beat_num_q};
    end

    wire [9:1]  valid = {valid_pipe, beat_valid_q};
    wire [9:1]  bwd_flag = {bwd_pipe, beat_bwd_q};
    wire [17:2] beat = {beat_pipe, beat_num_q};
    wire [9:1]  fwd = valid & ~bwd_flag;
    wire [9:1]  bwd = valid & bwd_flag;

    // ======================================================================
    // Register bus
    // ======================================================================

    reg                 read_pending;
    reg  [2:0]          read_index;
    wire [31:0]         gain_read;
    wire [32*LANES-1:0] lane_gains;

    always @(posedge clk) begin
        if (rst_q)
            read_pending <= 1'b0;
        else
            read_pending <= reg_valid_q & ~reg_write_q;
    end

    always @(posedge clk) begin
        read_index <= reg_index_q;
    end

    // Multiplier gains are picked a cycle ahead, in stage 1 backward and
    // stage 6 forward
    ffu_gain_regs #(
        .LANES (LANES)
    ) u_gains (
        .clk         (clk),
        .rst         (rst_q),
        .test_enable (scan_en),
        .write       (reg_valid_q & reg_write_q),
        .write_index (reg_index_q),
        .write_data  (reg_wdata_q),
        .read_index  (read_index),
        .read_data   (gain_read),
        .lane_beat   (bwd[1] ? beat[3:2] : beat[13:12]),
        .lane_gain   (lane_gains)
    );

    // ======================================================================
    // Tables
    // ======================================================================

    wire        load;
    wire        drain_read;
    wire [1:0]  drain_table;
    wire [7:0]  drain_address;
    wire [2:0]  clear_tables;
    wire [7:0]  clear_address;
    wire        drain_return;
    wire [1:0]  return_table;
    wire        return_half;

    ffu_table_access u_tables (
        .clk             (clk),
        .rst             (rst_q),
        .command_valid   (tcmd_valid_q),
        .command_op      (tcmd_op_q),
        .command_table   (tcmd_table_q),
        .command_address (tcmd_addr_q),
        .load            (load),
        .drain_read      (drain_read),
        .drain_table     (drain_table),
        .drain_address   (drain_address),
        .clear_tables    (clear_tables),
        .clear_address   (clear_address),
        .drain_return    (drain_return),
        .return_table    (return_table),
        .return_half     (return_half)
    );

    wire [31:0] pos_word;
    wire [31:0] time_word;
    wire [31:0] action_word;

    ffu_gather u_gather (
        .clk          (clk),
        .read         (fwd[1]),
        .beat         (beat[3:2]),
        .pos_index    (pos_index_q),
        .time_index   (time_index_q),
        .action_index (action_index_q),
        .load         (load),
        .load_table   (tcmd_table_q),
        .load_address (tcmd_addr_q),
        .load_data    (in_data_q),
        .pos_word     (pos_word),
        .time_word    (time_word),
        .action_word  (action_word)
    );

    // Backward: read in stage 3, merge in stage 4, write in stage 7
    wire [191:0] merged;
    wire [191:0] sums;
    wire [63:0]  drain_word;

    ffu_scatter_ctrl u_scatter (
        .clk           (clk),
        .rst           (rst_q),
        .test_enable   (scan_en),
        .index_shift   (rst_q | (|bwd[7:1])),
        .update_index  ({action_index_q, time_index_q, pos_index_q}),
        .update_read   (bwd[3]),
        .update_beat   (beat[7:6]),
        .drain_read    (drain_read),
        .drain_table   (drain_table),
        .drain_address (drain_address),
        .merge_beat    (beat[9:8]),
        .hold_valid    (bwd[8]),
        .hold_beat     (beat[17:16]),
        .merged        (merged),
        .update_write  (bwd[7]),
        .write_beat    (beat[15:14]),
        .sums          (sums),
        .clear_tables  (clear_tables),
        .clear_address (clear_address),
        .drain_return  (drain_return),
        .return_table  (return_table),
        .return_half   (return_half),
        .drain_word    (drain_word)
    );

    // ======================================================================
    // Lanes
    // ======================================================================

    // Forward: gather 1, operands 2, pairs 3-4, total 5-6, gain 7-8, round 9.
    // Backward: gain 2-3, operands 4, accumulate 5-6.
    wire [31:0] fused;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : datapath
            if (lane < LANES) begin : active
                ffu_lane u_lane (
                    .clk              (clk),
                    .test_enable      (scan_en),
                    .load_embedding   (rst_q | valid[1]),
                    .load_gain        (rst_q | bwd[1] | fwd[6]),
                    .load_operands    (rst_q | fwd[2] | bwd[4]),
                    .load_pair_mid    (rst_q | fwd[3] | bwd[5]),
                    .load_pair_out    (rst_q | fwd[4] | bwd[6]),
                    .load_total_mid   (rst_q | valid[5]),
                    .load_total_out   (rst_q | valid[6]),
                    .load_scale_mid   (rst_q | bwd[2] | fwd[7]),
                    .load_scale_out   (rst_q | bwd[3] | fwd[8]),
                    .operand_backward (bwd[4]),
                    .total_backward   (bwd[5]),
                    .scale_backward   (bwd[2]),
                    .pin_data         (in_data_q[16 * lane +: 16]),
                    .pos_word         (pos_word[16 * lane +: 16]),
                    .time_word        (time_word[16 * lane +: 16]),
                    .action_word      (action_word[16 * lane +: 16]),
                    .pos_acc          (merged[32 * lane +: 32]),
                    .time_acc         (merged[64 + 32 * lane +: 32]),
                    .action_acc       (merged[128 + 32 * lane +: 32]),
                    .gain             (lane_gains[32 * lane +: 32]),
                    .pos_sum          (sums[32 * lane +: 32]),
                    .time_sum         (sums[64 + 32 * lane +: 32]),
                    .action_sum       (sums[128 + 32 * lane +: 32]),
                    .fused            (fused[16 * lane +: 16])
                );
            end else begin : absent
                assign sums[32 * lane +: 32] = 32'd0;
                assign sums[64 + 32 * lane +: 32] = 32'd0;
                assign sums[128 + 32 * lane +: 32] = 32'd0;
                assign fused[16 * lane +: 16] = 16'd0;
            end
        end
    endgenerate

    // ======================================================================
    // Output registers
    // ======================================================================

    always @(posedge clk) begin
        if (rst_q) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
            drain_valid <= 1'b0;
            drain_data <= 64'd0;
            reg_rvalid <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            out_valid <= fwd[9];
            out_data <= {32{fwd[9]}} & fused;
            drain_valid <= drain_return;
            drain_data <= drain_word;
            reg_rvalid <= read_pending;
            reg_rdata <= {32{read_pending}} & gain_read;
        end
    end

endmodule
