// ==========================================================================
// ffu_table_access.v : embedding loads, accumulator drain and clear
// ==========================================================================
module ffu_table_access (
    input  wire       clk,
    input  wire       rst,
    input  wire       command_valid,
    input  wire [1:0] command_op,
    input  wire [1:0] command_table,
    input  wire [7:0] command_address,
    output wire       load,
    output wire       drain_read,
    output wire [1:0] drain_table,
    output wire [7:0] drain_address,
    output wire [2:0] clear_tables,
    output wire [7:0] clear_address,
    output wire       drain_return,
    output wire [1:0] return_table,
    output wire       return_half
);

    localparam [1:0] OP_LOAD = 2'd0;
    localparam [1:0] OP_DRAIN = 2'd1;
    localparam [1:0] OP_CLEAR = 2'd2;

    // Loads write the table in the cycle after the pins
    assign load = command_valid && command_op == OP_LOAD;

    // Drain and clear wait in stages 2 to 4, so that a drained word reaches
    // the pins six cycles after its command
    wire       access = command_valid && (command_op == OP_DRAIN || command_op == OP_CLEAR);

    // Stages 2 to 4, stage 2 in the low bits
    reg  [4:2]  stage_valid;
    reg  [4:2]  stage_drain;
    reg  [5:0]  stage_table;
    reg  [23:0] stage_address;

    always @(posedge clk) begin
        if (rst)
            stage_valid <= 3'd0;
        else
            stage_valid <= {stage_valid[3:2], access};
    end

    always @(posedge clk) begin
        stage_drain <= {stage_drain[3:2], command_op == OP_DRAIN};
        stage_table <= {stage_table[3:0], command_table};
        stage_address <= {stage_address[15:0], command_address};
    end

    // Read in stage 4
    assign drain_read = stage_valid[4] & stage_drain[4];
    assign drain_table = stage_table[5:4];
    assign drain_address = stage_address[23:16];

    // Write +0 in stage 5, one cycle after the drain read. A later drain of
    // the same word comes at least 16 cycles after, so it never meets it.
    reg       write_valid;
    reg       write_drain;
    reg [1:0] write_table;
    reg [7:0] write_address;

    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= stage_valid[4];
    end

    always @(posedge clk) begin
        write_drain <= stage_drain[4];
        write_table <= stage_table[5:4];
        write_address <= stage_address[23:16];
    end

    wire every_table = write_table == 2'd3 && !write_drain;

    assign clear_tables[0] = write_valid && (write_table == 2'd0 || every_table);
    assign clear_tables[1] = write_valid && (write_table == 2'd1 || every_table);
    assign clear_tables[2] = write_valid && (write_table == 2'd2 || every_table);
    assign clear_address = write_address;

    // Drained word from the read data in stage 5
    assign drain_return = write_valid & write_drain;
    assign return_table = write_table;
    assign return_half = write_address[1];

endmodule
