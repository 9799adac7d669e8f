// ==========================================================================
// ffu_output_buffer.v : fused beat buffer and fused_* output stage
// ==========================================================================
module ffu_output_buffer #(
    parameter DEPTH      = 18,
    parameter INDEX_BITS = 5,
    parameter COUNT_BITS = 5
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         scan_en,
    input  wire [3:0]   slice_valid,
    input  wire [127:0] slice_data,
    output wire         fused_valid,
    input  wire         fused_ready,
    output wire [127:0] fused_data,
    output reg          credit
);

    wire [127:0] head;
    wire         filled;
    wire         out_load;
    wire         next_load;
    wire         pop;
    wire         out_clk;
    wire         next_clk;
    wire         out_fill;
    reg          out_valid;
    reg  [127:0] out_data;
    reg          next_valid;
    reg  [127:0] next_data;

    // Beat buffer
    ffu_reg_fifo #(
        .WIDTH      (128),
        .DEPTH      (DEPTH),
        .INDEX_BITS (INDEX_BITS),
        .COUNT_BITS (COUNT_BITS)
    ) u_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .push      (|slice_valid),
        .push_data (slice_data),
        .pop       (pop),
        .head      (head),
        .count     (),
        .filled    (filled)
    );

    // Two-entry output stage
    // fused_ready arrives late in the cycle. It reaches only the enables of
    // the two clock gates, the read pointer and the credit register, so
    // the data registers see no fanout from the pin. The output register
    // reloads from the prefetched beat, never from the buffer mux, and
    // clears itself when it empties.
    assign fused_valid = out_valid;
    assign fused_data = out_data;

    assign out_load = ~out_valid | fused_ready;
    assign next_load = ~next_valid | out_load;
    assign pop = next_load & filled;

    ffu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load | port_rst),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    ffu_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load | rst),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    assign out_fill = next_valid & ~port_rst;

    always @(posedge out_clk) begin
        out_valid <= out_fill;
        out_data <= next_data & {128{out_fill}};
    end

    always @(posedge next_clk) begin
        next_valid <= filled & ~rst;
        next_data <= head;
    end

    // Credit return
    always @(posedge clk) begin
        if (rst) begin
            credit <= 1'b0;
        end else begin
            credit <= fused_valid & fused_ready;
        end
    end

endmodule
