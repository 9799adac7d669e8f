// ==========================================================================
// tb_fp_units.v : FP32 adder, multiplier and BF16 rounding against vectors
// ==========================================================================
`timescale 1ns/1ps

module tb_fp_units;

    reg clk = 1'b0;

    always #1 clk = ~clk;

    reg         advance = 1'b0;
    reg  [31:0] a = 32'd0;
    reg  [31:0] b = 32'd0;
    wire [31:0] sum;
    wire [31:0] product;
    wire [15:0] rounded;

    ffu_fp32_add u_add (
        .clk         (clk),
        .test_enable (1'b0),
        .load_mid    (advance),
        .load_out    (advance),
        .a           (a),
        .b           (b),
        .sum         (sum)
    );

    ffu_fp32_mul u_mul (
        .clk         (clk),
        .test_enable (1'b0),
        .load_mid    (advance),
        .load_out    (advance),
        .a           (a),
        .b           (b),
        .product     (product)
    );

    ffu_bf16_round u_round (
        .value   (product),
        .rounded (rounded)
    );

    // Expected results per stage
    reg  [127:0] in_mid = 128'd0;
    reg  [127:0] in_out = 128'd0;
    reg  [15:0]  rounded_mid = 16'd0;
    reg  [15:0]  rounded_out = 16'd0;
    reg          mid_full = 1'b0;
    reg          out_full = 1'b0;

    integer      file;
    integer      status;
    integer      passed = 0;
    integer      failed = 0;
    integer      drained = 0;
    integer      vectors = 0;
    reg  [31:0]  next_a;
    reg  [31:0]  next_b;
    reg  [31:0]  next_sum;
    reg  [31:0]  next_product;
    reg  [15:0]  next_rounded;
    reg [1023:0] path;

    task check;
        begin
            if (sum === in_out[63:32] && product === in_out[31:0] && rounded === rounded_out) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("mismatch a=%h b=%h: sum %h want %h, product %h want %h, bf16 %h want %h",
                             in_out[127:96], in_out[95:64], sum, in_out[63:32], product, in_out[31:0],
                             rounded, rounded_out);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            $fatal(1, "no +vectors=FILE");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %0s", path);
    end

    // Checks and new inputs at the falling edge. About one cycle in eight
    // holds both stages with garbage inputs to exercise the clock gates.
    always @(negedge clk) begin
        if (out_full)
            check;
        if (($urandom % 8) == 0) begin
            advance = 1'b0;
            a = $urandom;
            b = $urandom;
        end else begin
            advance = 1'b1;
            status = $fscanf(file, "%h %h %h %h %h\n", next_a, next_b, next_sum, next_product, next_rounded);
            in_out = in_mid;
            rounded_out = rounded_mid;
            out_full = mid_full;
            if (status == 5) begin
                a = next_a;
                b = next_b;
                in_mid = {next_a, next_b, next_sum, next_product};
                rounded_mid = next_rounded;
                mid_full = 1'b1;
                vectors = vectors + 1;
            end else begin
                mid_full = 1'b0;
                drained = drained + 1;
                if (drained > 2) begin
                    $display("%0d vectors, checked at every cycle they were held", vectors);
                    $display("%0d passed, %0d failed", passed, failed);
                    if (failed != 0 || passed == 0)
                        $fatal(1, "FP unit vectors failed");
                    $finish;
                end
            end
        end
    end

endmodule
