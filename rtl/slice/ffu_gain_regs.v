// ==========================================================================
// ffu_gain_regs.v : eight FP32 gains of the slice
// ==========================================================================
module ffu_gain_regs #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,
    input  wire                write,
    input  wire [2:0]          write_index,
    input  wire [31:0]         write_data,
    input  wire [2:0]          read_index,
    output wire [31:0]         read_data,
    input  wire [1:0]          lane_beat,
    output wire [32*LANES-1:0] lane_gain
);

    wire [255:0] gains;

    // Gain registers
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : bank
            wire       gain_clk;
            reg [31:0] gain;

            ffu_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (write && write_index == index)),
                .test_enable (test_enable),
                .gated_clk   (gain_clk)
            );

            always @(posedge gain_clk) begin
                if (rst)
                    gain <= 32'h3F800000;
                else
                    gain <= write_data;
            end

            assign gains[32 * index +: 32] = gain;
        end
    endgenerate

    assign read_data = gains[32 * read_index +: 32];

    // Gain {beat, lane} for each lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : select
            assign lane_gain[32 * lane +: 32] = gains[64 * lane_beat + 32 * lane +: 32];
        end
    endgenerate

endmodule
