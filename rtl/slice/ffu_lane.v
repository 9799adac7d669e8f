// ==========================================================================
// ffu_lane.v : per-lane FP32 datapath of the slice
// ==========================================================================
module ffu_lane (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        load_embedding,
    input  wire        load_gain,
    input  wire        load_operands,
    input  wire        load_pair_mid,
    input  wire        load_pair_out,
    input  wire        load_total_mid,
    input  wire        load_total_out,
    input  wire        load_scale_mid,
    input  wire        load_scale_out,
    input  wire        operand_backward,
    input  wire        total_backward,
    input  wire        scale_backward,
    input  wire [15:0] pin_data,
    input  wire [15:0] pos_word,
    input  wire [15:0] time_word,
    input  wire [15:0] action_word,
    input  wire [31:0] pos_acc,
    input  wire [31:0] time_acc,
    input  wire [31:0] action_acc,
    input  wire [31:0] gain,
    output wire [31:0] pos_sum,
    output wire [31:0] time_sum,
    output wire [31:0] action_sum,
    output wire [15:0] fused
);

    // ======================================================================
    // Embedding or gradient, and gain
    // ======================================================================

    wire embedding_clk;
    wire gain_clk;

    ffu_clock_gate u_embedding_gate (
        .clk         (clk),
        .enable      (load_embedding),
        .test_enable (test_enable),
        .gated_clk   (embedding_clk)
    );

    ffu_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (load_gain),
        .test_enable (test_enable),
        .gated_clk   (gain_clk)
    );

    reg [15:0] embedding;
    reg [31:0] scale_gain;

    always @(posedge embedding_clk) begin
        embedding <= pin_data;
    end

    always @(posedge gain_clk) begin
        scale_gain <= gain;
    end

    // ======================================================================
    // Multiplier
    // ======================================================================

    // Backward scales the gradient; forward scales the sum of both pairs
    wire [31:0] scaled;

    ffu_fp32_mul u_scale (
        .clk         (clk),
        .test_enable (test_enable),
        .load_mid    (load_scale_mid),
        .load_out    (load_scale_out),
        .a           (scale_backward ? {embedding, 16'd0} : time_sum),
        .b           (scale_gain),
        .product     (scaled)
    );

    ffu_bf16_round u_round (
        .value   (scaled),
        .rounded (fused)
    );

    // ======================================================================
    // Operands
    // ======================================================================

    wire operand_clk;

    ffu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (load_operands),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    // Forward: P, T, A and E. Backward: each accumulator with the scaled
    // gradient. The second pair shares the low half of time_operand, which is
    // zero forward and the scaled gradient's backward.
    reg [31:0]  pos_operand;
    reg [31:0]  time_operand;
    reg [31:0]  action_operand;
    reg [31:16] embedding_operand;
    reg [31:0]  time_acc_operand;

    always @(posedge operand_clk) begin
        pos_operand <= operand_backward ? pos_acc : {pos_word, 16'd0};
        time_operand <= operand_backward ? scaled : {time_word, 16'd0};
        action_operand <= operand_backward ? action_acc : {action_word, 16'd0};
        embedding_operand <= operand_backward ? scaled[31:16] : embedding;
        time_acc_operand <= time_acc;
    end

    // ======================================================================
    // Adders
    // ======================================================================

    // Forward: P + T and A + E, then their sum. Backward: one adder a table,
    // the third taking the scaled gradient from the first one's operand.
    ffu_fp32_add u_pos_add (
        .clk         (clk),
        .test_enable (test_enable),
        .load_mid    (load_pair_mid),
        .load_out    (load_pair_out),
        .a           (pos_operand),
        .b           (time_operand),
        .sum         (pos_sum)
    );

    ffu_fp32_add u_action_add (
        .clk         (clk),
        .test_enable (test_enable),
        .load_mid    (load_pair_mid),
        .load_out    (load_pair_out),
        .a           (action_operand),
        .b           ({embedding_operand, time_operand[15:0]}),
        .sum         (action_sum)
    );

    ffu_fp32_add u_time_add (
        .clk         (clk),
        .test_enable (test_enable),
        .load_mid    (load_total_mid),
        .load_out    (load_total_out),
        .a           (total_backward ? time_acc_operand : pos_sum),
        .b           (total_backward ? time_operand : action_sum),
        .sum         (time_sum)
    );

endmodule
