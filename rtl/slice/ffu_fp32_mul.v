// ==========================================================================
// ffu_fp32_mul.v : two-stage FP32 multiplier, flush to zero
// ==========================================================================
module ffu_fp32_mul (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        load_mid,
    input  wire        load_out,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] product
);

    // Rows left after each level of 3:2 compression
    function integer rows_at;
        input integer level;
        integer step;
        begin
            rows_at = 24;
            for (step = 0; step < level; step = step + 1)
                rows_at = (rows_at / 3) * 2 + rows_at % 3;
        end
    endfunction

    function integer first_row;
        input integer level;
        integer step;
        begin
            first_row = 0;
            for (step = 0; step < level; step = step + 1)
                first_row = first_row + rows_at(step);
        end
    endfunction

    function integer levels_for_two;
        input integer rows;
        integer count;
        integer step;
        begin
            count = rows;
            levels_for_two = 0;
            for (step = 0; step < 16; step = step + 1) begin
                if (count > 2)
                    levels_for_two = step + 1;
                count = (count / 3) * 2 + count % 3;
            end
        end
    endfunction

    function [22:0] reverse;
        input [22:0] bits;
        integer index;
        begin
            for (index = 0; index < 23; index = index + 1)
                reverse[index] = bits[22 - index];
        end
    endfunction

    localparam integer LEVELS = levels_for_two(24);
    localparam integer LAST = first_row(LEVELS);

    // ======================================================================
    // Stage 1: classes, exponent, partial products
    // ======================================================================

    // Operand classes
    wire        a_sign = a[31];
    wire [7:0]  a_exp = a[30:23];
    wire [22:0] a_frac = a[22:0];
    wire        b_sign = b[31];
    wire [7:0]  b_exp = b[30:23];
    wire [22:0] b_frac = b[22:0];

    wire        a_zero = ~|a_exp;
    wire        b_zero = ~|b_exp;
    wire        a_inf = (&a_exp) & ~|a_frac;
    wire        b_inf = (&b_exp) & ~|b_frac;
    wire        a_nan = (&a_exp) & |a_frac;
    wire        b_nan = (&b_exp) & |b_frac;
    wire        special_nan = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    wire        special_inf = a_inf | b_inf;
    wire        special_zero = a_zero | b_zero;
    wire [9:0]  exp_sum = {2'd0, a_exp} + {2'd0, b_exp} - 10'd127;

    // Zero and subnormal operands leave through the special cases, so the
    // hidden bit can be taken as set
    wire [23:0] a_sig = {1'b1, a_frac};
    wire [23:0] b_sig = {1'b1, b_frac};

    // Product bits below the guard are nonzero when the trailing zeros are few
    wire [4:0]  a_trailing;
    wire [4:0]  b_trailing;
    wire        a_trailing_none;
    wire        b_trailing_none;

    ffu_lzc32 u_a_trailing (
        .value ({reverse(a_frac), 1'b1, 8'd0}),
        .count (a_trailing),
        .zero  (a_trailing_none)
    );

    ffu_lzc32 u_b_trailing (
        .value ({reverse(b_frac), 1'b1, 8'd0}),
        .count (b_trailing),
        .zero  (b_trailing_none)
    );

    wire [5:0]  trailing = {1'b0, a_trailing} + {1'b0, b_trailing};
    wire        sticky_low = trailing < 6'd22;
    wire        sticky_high = trailing < 6'd23;

    // Partial products and carry-save tree
    wire [47:0] row [0:LAST + 1];

    genvar index;
    genvar level;
    genvar group;
    generate
        for (index = 0; index < 24; index = index + 1) begin : partial
            assign row[index] = b_sig[index] ? ({24'd0, a_sig} << index) : 48'd0;
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam integer IN = first_row(level);
            localparam integer COUNT = rows_at(level);
            localparam integer OUT = first_row(level + 1);
            localparam integer GROUPS = COUNT / 3;

            for (group = 0; group < GROUPS; group = group + 1) begin : compress
                wire [47:0] x = row[IN + 3 * group];
                wire [47:0] y = row[IN + 3 * group + 1];
                wire [47:0] z = row[IN + 3 * group + 2];
                wire [47:0] majority = (x & y) | (x & z) | (y & z);
                assign row[OUT + 2 * group] = x ^ y ^ z;
                assign row[OUT + 2 * group + 1] = {majority[46:0], 1'b0};
            end

            for (group = 0; group < COUNT % 3; group = group + 1) begin : pass
                assign row[OUT + 2 * GROUPS + group] = row[IN + 3 * GROUPS + group];
            end
        end
    endgenerate

    wire mid_clk;
    wire out_clk;

    ffu_clock_gate u_mid_gate (
        .clk         (clk),
        .enable      (load_mid),
        .test_enable (test_enable),
        .gated_clk   (mid_clk)
    );

    ffu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load_out),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    // The tree leaves the low eight bits of the carry row at zero, so the low
    // eight bits of the sum row never carry and are not kept.
    reg [47:8] mid_row_sum;
    reg [47:8] mid_row_carry;
    reg [9:0]  mid_exp;
    reg        mid_sign;
    reg        mid_nan;
    reg        mid_inf;
    reg        mid_zero;
    reg        mid_sticky_low;
    reg        mid_sticky_high;

    always @(posedge mid_clk) begin
        mid_row_sum <= row[LAST][47:8];
        mid_row_carry <= row[LAST + 1][47:8];
        mid_exp <= exp_sum;
        mid_sign <= a_sign ^ b_sign;
        mid_nan <= special_nan;
        mid_inf <= special_inf;
        mid_zero <= special_zero;
        mid_sticky_low <= sticky_low;
        mid_sticky_high <= sticky_high;
    end

    // ======================================================================
    // Stage 2: add rows, normalise, round, pack
    // ======================================================================

    wire [47:8] full = mid_row_sum + mid_row_carry;
    wire        high = full[47];
    wire [23:0] mant = high ? full[47:24] : full[46:23];
    wire        guard = high ? full[23] : full[22];
    wire        sticky = high ? mid_sticky_high : mid_sticky_low;
    wire        round_up = guard & (sticky | mant[0]);
    wire [24:0] rounded = {1'b0, mant} + {24'd0, round_up};

    // Exponent candidates beside the adder, chosen by the two carries
    wire [9:0]  exp_plus_one = mid_exp + 10'd1;
    wire [9:0]  exp_plus_two = mid_exp + 10'd2;
    wire [1:0]  exp_step = {1'b0, high} + {1'b0, rounded[24]};
    reg  [9:0]  final_exp;

    always @* begin
        case (exp_step)
            2'd0:    final_exp = mid_exp;
            2'd1:    final_exp = exp_plus_one;
            default: final_exp = exp_plus_two;
        endcase
    end

    wire        over = ~final_exp[9] & (final_exp[8:0] >= 9'd255);
    wire        under = final_exp[9] | ~|final_exp;

    // Pack
    reg [31:0] result;

    always @* begin
        if (mid_nan)
            result = 32'h7FC00000;
        else if (mid_inf)
            result = {mid_sign, 8'hFF, 23'd0};
        else if (mid_zero || under)
            result = {mid_sign, 31'd0};
        else if (over)
            result = {mid_sign, 8'hFF, 23'd0};
        else
            result = {mid_sign, final_exp[7:0], rounded[22:0]};
    end

    always @(posedge out_clk) begin
        product <= result;
    end

endmodule
