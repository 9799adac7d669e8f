// ==========================================================================
// ffu_bf16_round.v : FP32 to BF16, round to nearest even
// ==========================================================================
module ffu_bf16_round (
    input  wire [31:0] value,
    output wire [15:0] rounded
);

    // The value comes from the multiplier, so a NaN is already 0x7FC00000 and
    // no subnormal occurs. A carry out of the fraction gives infinity.
    wire round_up = value[15] & (value[16] | |value[14:0]);

    assign rounded = value[31:16] + {15'd0, round_up};

endmodule
