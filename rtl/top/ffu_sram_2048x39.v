// ==========================================================================
// ffu_sram_2048x39.v : wrapper of the 2048x39 segment-table macro
// ==========================================================================
module ffu_sram_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output wire [38:0] rd_out
);

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
