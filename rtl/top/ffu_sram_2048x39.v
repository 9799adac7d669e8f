// ==========================================================================
// ffu_sram_2048x39.v : segment-table macro with its read data register
// ==========================================================================
module ffu_sram_2048x39 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg         read_done;
    wire        read_clk;
    wire [38:0] macro_rd;

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (macro_rd)
    );

    // Read data register
    // It is placed beside the macro and loads only in the cycle after a
    // read, so the wire from the macro to the walker gets a cycle of its
    // own. Read data reaches rd_out two cycles after the address.
    always @(posedge clk) begin
        read_done <= ce_in & ~we_in;
    end

    ffu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        rd_out <= macro_rd;
    end

endmodule
