// ==========================================================================
// ffu_lzc32.v : leading-zero count of a 32-bit word
// ==========================================================================
module ffu_lzc32 (
    input  wire [31:0] value,
    output wire [4:0]  count,
    output wire        zero
);

    // Depth of a node in a heap-ordered binary tree, root 1
    function integer node_depth;
        input integer node;
        integer step;
        begin
            node_depth = 0;
            for (step = 1; step < 6; step = step + 1) begin
                if (node >= (1 << step))
                    node_depth = step;
            end
        end
    endfunction

    wire       any_one [1:63];
    wire [4:0] zeros   [1:63];

    genvar node;
    generate
        // Leaf 32 is bit 31
        for (node = 32; node < 64; node = node + 1) begin : leaf
            assign any_one[node] = value[63 - node];
            assign zeros[node] = 5'd0;
        end

        // A node adds half its width when its upper half is empty
        for (node = 1; node < 32; node = node + 1) begin : merge
            localparam integer HALF_BIT = 4 - node_depth(node);
            assign any_one[node] = any_one[2 * node] | any_one[2 * node + 1];
            assign zeros[node] = any_one[2 * node] ? zeros[2 * node] : (zeros[2 * node + 1] | (5'd1 << HALF_BIT));
        end
    endgenerate

    assign count = zeros[1];
    assign zero = ~any_one[1];

endmodule
