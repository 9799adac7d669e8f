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
    input  wire         closed,
    input  wire         scan_en,
    input  wire [3:0]   slice_valid,
    input  wire [127:0] slice_data,
    output wire         fused_valid,
    input  wire         fused_ready,
    output wire [127:0] fused_data,
    output reg          credit
);

    wire [127:0]          head;
    wire [COUNT_BITS-1:0] count;
    wire                  filled;
    reg                   out_valid;
    reg  [127:0]          out_data;
    reg                   next_valid;
    reg  [127:0]          next_data;
    wire                  out_load;
    wire                  next_load;
    wire                  pop;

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
        .count     (count)
    );

    assign filled = count != {COUNT_BITS{1'b0}};

    // Two-entry output stage
    // fused_ready arrives late in the cycle, so it only enables the two
    // registers and moves the read pointer. The output register reloads
    // from the prefetched beat, never from the buffer mux, and holds zero
    // data while it is empty.
    assign fused_valid = out_valid & ~closed;
    assign out_load = ~out_valid | (fused_ready & ~closed);
    assign next_load = ~next_valid | out_load;
    assign pop = next_load & filled;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= next_valid;
            end
            if (next_load) begin
                next_valid <= filled;
            end
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            out_data <= next_data & {128{next_valid}};
        end
        if (next_load) begin
            next_data <= head;
        end
    end

    assign fused_data = out_data & {128{~closed}};

    // Credit return
    always @(posedge clk) begin
        if (rst) begin
            credit <= 1'b0;
        end else begin
            credit <= fused_valid & fused_ready;
        end
    end

endmodule
