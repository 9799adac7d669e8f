// ==========================================================================
// ffu_fp32_add.v : two-stage FP32 adder, flush to zero
// ==========================================================================
module ffu_fp32_add (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        load_mid,
    input  wire        load_out,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output reg  [31:0] sum
);

    function [22:0] reverse;
        input [22:0] bits;
        integer index;
        begin
            for (index = 0; index < 23; index = index + 1)
                reverse[index] = bits[22 - index];
        end
    endfunction

    // ======================================================================
    // Stage 1: order, align, add
    // ======================================================================

    // Operand classes
    wire        a_sign = a[31];
    wire [7:0]  a_exp = a[30:23];
    wire [22:0] a_frac = a[22:0];
    wire        b_sign = b[31];
    wire [7:0]  b_exp = b[30:23];
    wire [22:0] b_frac = b[22:0];

    wire        a_normal = |a_exp;
    wire        b_normal = |b_exp;
    wire        a_inf = (&a_exp) & ~|a_frac;
    wire        b_inf = (&b_exp) & ~|b_frac;
    wire        a_nan = (&a_exp) & |a_frac;
    wire        b_nan = (&b_exp) & |b_frac;
    wire        subtract = a_sign ^ b_sign;
    wire        special_nan = a_nan | b_nan | (a_inf & b_inf & subtract);
    wire        special_inf = a_inf | b_inf;

    // Subnormal operands count as zero
    wire [23:0] a_sig = {a_normal, a_frac & {23{a_normal}}};
    wire [23:0] b_sig = {b_normal, b_frac & {23{b_normal}}};

    // Order by exponent. Equal exponents are subtracted both ways below, so
    // that no magnitude compare sits in front of the shifter.
    wire [8:0]  exp_diff = {1'b0, a_exp} - {1'b0, b_exp};
    wire        swap = exp_diff[8];
    wire        same_exp = a_exp == b_exp;
    wire [23:0] big_sig = swap ? b_sig : a_sig;
    wire [23:0] small_sig = swap ? a_sig : b_sig;
    wire [7:0]  big_exp = swap ? b_exp : a_exp;
    wire        small_normal = swap ? a_normal : b_normal;
    wire [7:0]  b_ahead = b_exp - a_exp;
    wire [7:0]  distance = swap ? b_ahead : exp_diff[7:0];

    // Trailing zeros give the sticky bit beside the shifter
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

    wire [4:0]  small_trailing = swap ? a_trailing : b_trailing;
    wire        small_sticky = small_normal & ({1'b0, distance} >= {4'd0, small_trailing} + 9'd3);

    // Align: significand, guard, round and sticky
    wire [49:0] small_shifted = {small_sig, 26'd0} >> distance[4:0];
    wire        small_far = |distance[7:5];
    wire [25:0] small_kept = small_far ? 26'd0 : small_shifted[49:24];
    wire [27:0] small_term = {1'b0, small_kept, small_sticky};
    wire [27:0] big_term = {1'b0, big_sig, 3'b000};
    wire [27:0] shifted_sum = big_term + (small_term ^ {28{subtract}}) + {27'd0, subtract};

    // Equal exponents: exact difference, either sign
    wire [24:0] a_minus_b = {1'b0, a_sig} - {1'b0, b_sig};
    wire [24:0] b_minus_a = {1'b0, b_sig} - {1'b0, a_sig};
    wire        a_smaller = a_minus_b[24];
    wire [23:0] level_diff = a_smaller ? b_minus_a[23:0] : a_minus_b[23:0];
    wire        level_path = same_exp & subtract;

    wire [27:0] raw_sum = level_path ? {1'b0, level_diff, 3'b000} : shifted_sum;
    wire        big_sign = (level_path ? a_smaller : swap) ? b_sign : a_sign;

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

    reg [27:0] mid_sum;
    reg [7:0]  mid_exp;
    reg        mid_sign;
    reg        mid_subtract;
    reg        mid_nan;
    reg        mid_inf;

    always @(posedge mid_clk) begin
        mid_sum <= raw_sum;
        mid_exp <= big_exp;
        mid_sign <= big_sign;
        mid_subtract <= subtract;
        mid_nan <= special_nan;
        mid_inf <= special_inf;
    end

    // ======================================================================
    // Stage 2: normalise, round, pack
    // ======================================================================

    // A shift of two or less may need rounding
    reg  [23:0] round_mant;
    reg         round_guard;
    reg         round_sticky;
    reg  [9:0]  round_base;

    always @* begin
        if (mid_sum[27]) begin
            round_mant = mid_sum[27:4];
            round_guard = mid_sum[3];
            round_sticky = |mid_sum[2:0];
            round_base = {2'd0, mid_exp} + 10'd1;
        end else if (mid_sum[26]) begin
            round_mant = mid_sum[26:3];
            round_guard = mid_sum[2];
            round_sticky = |mid_sum[1:0];
            round_base = {2'd0, mid_exp};
        end else begin
            round_mant = mid_sum[25:2];
            round_guard = mid_sum[1];
            round_sticky = mid_sum[0];
            round_base = {2'd0, mid_exp} - 10'd1;
        end
    end

    wire        round_up = round_guard & (round_sticky | round_mant[0]);
    wire [24:0] round_result = {1'b0, round_mant} + {24'd0, round_up};
    wire [9:0]  round_exp = round_base + {9'd0, round_result[24]};
    wire        round_over = round_exp >= 10'd255;
    wire        round_under = ~|round_exp;
    wire        round_path = |mid_sum[27:25];

    // A longer shift only follows a near cancellation, which is exact
    wire [4:0]  lead_zeros;
    wire        sum_zero;

    ffu_lzc32 u_lead (
        .value ({mid_sum, 4'd0}),
        .count (lead_zeros),
        .zero  (sum_zero)
    );

    wire [27:0] exact_mant = mid_sum << lead_zeros;
    wire [9:0]  exact_exp = {2'd0, mid_exp} + 10'd1 - {5'd0, lead_zeros};
    wire        exact_under = exact_exp[9] | ~|exact_exp;

    // Pack
    reg [31:0] result;

    always @* begin
        if (mid_nan)
            result = 32'h7FC00000;
        else if (mid_inf)
            result = {mid_sign, 8'hFF, 23'd0};
        else if (sum_zero)
            result = {mid_sign & ~mid_subtract, 31'd0};
        else if (round_path && round_over)
            result = {mid_sign, 8'hFF, 23'd0};
        else if (round_path && round_under)
            result = {mid_sign, 31'd0};
        else if (round_path)
            result = {mid_sign, round_exp[7:0], round_result[22:0]};
        else if (exact_under)
            result = {mid_sign, 31'd0};
        else
            result = {mid_sign, exact_exp[7:0], exact_mant[26:4]};
    end

    always @(posedge out_clk) begin
        sum <= result;
    end

endmodule
