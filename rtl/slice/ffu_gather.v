// ==========================================================================
// ffu_gather.v : position, time and action embedding tables
// ==========================================================================
module ffu_gather (
    input  wire        clk,
    input  wire        read,
    input  wire [1:0]  beat,
    input  wire [5:0]  pos_index,
    input  wire [5:0]  time_index,
    input  wire [5:0]  action_index,
    input  wire        load,
    input  wire [1:0]  load_table,
    input  wire [7:0]  load_address,
    input  wire [31:0] load_data,
    output wire [31:0] pos_word,
    output wire [31:0] time_word,
    output wire [31:0] action_word
);

    wire pos_load = load && load_table == 2'd0;
    wire time_load = load && load_table == 2'd1;
    wire action_load = load && load_table == 2'd2;

    // Word address {index, beat}
    ffu_sram_256x32 u_pos (
        .clk        (clk),
        .enable     (read | pos_load),
        .write      (pos_load),
        .address    (load ? load_address : {pos_index, beat}),
        .write_data (load_data),
        .read_data  (pos_word)
    );

    ffu_sram_256x32 u_time (
        .clk        (clk),
        .enable     (read | time_load),
        .write      (time_load),
        .address    (load ? load_address : {time_index, beat}),
        .write_data (load_data),
        .read_data  (time_word)
    );

    ffu_sram_256x32 u_action (
        .clk        (clk),
        .enable     (read | action_load),
        .write      (action_load),
        .address    (load ? load_address : {action_index, beat}),
        .write_data (load_data),
        .read_data  (action_word)
    );

endmodule
