// ==========================================================================
// ffu_scatter_ctrl.v : accumulator memories and in-flight merge
// ==========================================================================
module ffu_scatter_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         index_shift,
    input  wire [17:0]  update_index,
    input  wire         update_read,
    input  wire [1:0]   update_beat,
    input  wire         drain_read,
    input  wire [1:0]   drain_table,
    input  wire [7:0]   drain_address,
    input  wire [1:0]   merge_beat,
    input  wire         hold_valid,
    input  wire [1:0]   hold_beat,
    output wire [191:0] merged,
    input  wire         update_write,
    input  wire [1:0]   write_beat,
    input  wire [191:0] sums,
    input  wire [2:0]   clear_tables,
    input  wire [7:0]   clear_address,
    input  wire         drain_return,
    input  wire [1:0]   return_table,
    input  wire         return_half,
    output wire [63:0]  drain_word
);

    // ======================================================================
    // Index pipeline, stages 2 to 8
    // ======================================================================

    // Indices {action, time, position}. The whole pipeline shifts while any
    // stage holds an update.
    wire index_clk;

    ffu_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (index_shift),
        .test_enable (test_enable),
        .gated_clk   (index_clk)
    );

    // Stage 2 in the low bits
    reg [125:0] index_pipe;

    always @(posedge index_clk) begin
        index_pipe <= {index_pipe[107:0], update_index};
    end

    wire [17:0] read_index = index_pipe[35:18];
    wire [17:0] merge_index = index_pipe[53:36];
    wire [17:0] write_index = index_pipe[107:90];
    wire [17:0] hold_index = index_pipe[125:108];

    // ======================================================================
    // Sums written in the last cycle
    // ======================================================================

    // An update to the same word four cycles later reads it in the cycle of
    // the write, so the sum is kept here for its merge.
    wire hold_clk;

    ffu_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (rst | update_write),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    reg [191:0] hold_sums;

    always @(posedge hold_clk) begin
        hold_sums <= sums;
    end

    // ======================================================================
    // Accumulators by table
    // ======================================================================

    wire [191:0] returned;

    genvar table_id;
    generate
        for (table_id = 0; table_id < 3; table_id = table_id + 1) begin : accumulator
            wire [5:0]  read_row = read_index[6 * table_id +: 6];
            wire [5:0]  write_row = write_index[6 * table_id +: 6];
            wire        drain_here = drain_read && drain_table == table_id;
            wire [6:0]  read_address = update_read ? {read_row, update_beat[0]} : {drain_address[7:2], drain_address[0]};
            wire [6:0]  write_address = update_write ? {write_row, write_beat[0]} : {clear_address[7:2], clear_address[0]};
            wire [63:0] write_data = sums[64 * table_id +: 64] & {64{update_write}};
            wire [63:0] low_data;
            wire [63:0] high_data;

            // Beats 0 and 1
            ffu_regfile_128x64 u_low (
                .clk           (clk),
                .read_enable   ((update_read & ~update_beat[1]) | (drain_here & ~drain_address[1])),
                .read_address  (read_address),
                .read_data     (low_data),
                .write_enable  ((update_write & ~write_beat[1]) | (clear_tables[table_id] & ~clear_address[1])),
                .write_address (write_address),
                .write_data    (write_data)
            );

            // Beats 2 and 3
            ffu_regfile_128x64 u_high (
                .clk           (clk),
                .read_enable   ((update_read & update_beat[1]) | (drain_here & drain_address[1])),
                .read_address  (read_address),
                .read_data     (high_data),
                .write_enable  ((update_write & write_beat[1]) | (clear_tables[table_id] & clear_address[1])),
                .write_address (write_address),
                .write_data    (write_data)
            );

            // In-flight check and operand select, both in stage 4
            wire        hit = hold_valid && hold_beat == merge_beat && hold_index[6 * table_id +: 6] == merge_index[6 * table_id +: 6];
            wire [63:0] stored = merge_beat[1] ? high_data : low_data;

            assign merged[64 * table_id +: 64] = hit ? hold_sums[64 * table_id +: 64] : stored;

            // Drained word, five cycles after the command
            wire        return_here = drain_return && return_table == table_id;

            assign returned[64 * table_id +: 64] = ({64{return_here & ~return_half}} & low_data) | ({64{return_here & return_half}} & high_data);
        end
    endgenerate

    assign drain_word = returned[63:0] | returned[127:64] | returned[191:128];

endmodule
