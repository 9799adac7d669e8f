// ==========================================================================
// ffu_slice_port.v : register stage each way under one slice
// ==========================================================================
module ffu_slice_port (
    input  wire        clk,
    input  wire        rst,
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
    output reg         slice_rst,
    output reg         slice_beat_valid,
    output reg  [1:0]  slice_beat_num,
    output reg         slice_beat_bwd,
    output reg  [5:0]  slice_pos_index,
    output reg  [5:0]  slice_time_index,
    output reg  [5:0]  slice_action_index,
    output reg  [31:0] slice_in_data,
    output reg         slice_tcmd_valid,
    output reg  [1:0]  slice_tcmd_op,
    output reg  [1:0]  slice_tcmd_table,
    output reg  [7:0]  slice_tcmd_addr,
    output reg         slice_reg_valid,
    output reg         slice_reg_write,
    output reg  [2:0]  slice_reg_index,
    output reg  [31:0] slice_reg_wdata,
    input  wire        slice_out_valid,
    input  wire [31:0] slice_out_data,
    input  wire        slice_drain_valid,
    input  wire [63:0] slice_drain_data,
    input  wire        slice_reg_rvalid,
    input  wire [31:0] slice_reg_rdata,
    output reg         out_valid,
    output reg         drain_valid,
    output reg  [63:0] return_data,
    output reg         reg_rvalid,
    output reg  [31:0] reg_rdata
);

    // Toward the slice
    always @(posedge clk) begin
        slice_rst <= rst;
        if (rst) begin
            slice_beat_valid <= 1'b0;
            slice_tcmd_valid <= 1'b0;
            slice_reg_valid <= 1'b0;
        end else begin
            slice_beat_valid <= beat_valid;
            slice_tcmd_valid <= tcmd_valid;
            slice_reg_valid <= reg_valid;
        end
    end

    always @(posedge clk) begin
        slice_beat_num <= beat_num;
        slice_beat_bwd <= beat_bwd;
        slice_pos_index <= pos_index;
        slice_time_index <= time_index;
        slice_action_index <= action_index;
        slice_in_data <= in_data;
        slice_tcmd_op <= tcmd_op;
        slice_tcmd_table <= tcmd_table;
        slice_tcmd_addr <= tcmd_addr;
        slice_reg_write <= reg_write;
        slice_reg_index <= reg_index;
        slice_reg_wdata <= reg_wdata;
    end

    // From the slice
    // Fused results and drained words never overlap, and the slice zeroes
    // data whose valid is low, so both share one register.
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            drain_valid <= 1'b0;
            reg_rvalid <= 1'b0;
        end else begin
            out_valid <= slice_out_valid;
            drain_valid <= slice_drain_valid;
            reg_rvalid <= slice_reg_rvalid;
        end
    end

    always @(posedge clk) begin
        return_data <= slice_drain_data | {32'd0, slice_out_data};
        reg_rdata <= slice_reg_rdata;
    end

endmodule
