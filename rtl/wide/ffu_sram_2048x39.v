// ==========================================================================
// ffu_sram_2048x39.v : segment table in eight 256x64 banks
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

    wire        read_cycle;
    reg         read_done;
    reg  [2:0]  bank_sel;
    wire        read_clk;
    wire [38:0] bank_rd [0:7];

    assign read_cycle = ce_in & ~we_in;

    // Banks
    // Bits 63:39 of every word are written as zero and never read back.
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : bank
            localparam [2:0] INDEX = k;

            wire        bank_ce;
            wire [63:0] macro_rd;

            assign bank_ce = ce_in & (addr_in[10:8] == INDEX);

            fakeram_256x64 u_macro (
                .clk     (clk),
                .ce_in   (bank_ce),
                .we_in   (we_in),
                .addr_in (addr_in[7:0]),
                .wd_in   ({25'b0, wd_in}),
                .rd_out  (macro_rd)
            );

            assign bank_rd[k] = macro_rd[38:0];
        end
    endgenerate

    // Bank select
    // It loads only on a read and names the bank whose word the macros
    // present in the next cycle. Holding it keeps the read multiplexer
    // still while the address moves without a read.
    always @(posedge clk) begin
        if (read_cycle) begin
            bank_sel <= addr_in[10:8];
        end
    end

    // Read data register
    always @(posedge clk) begin
        read_done <= read_cycle;
    end

    ffu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        rd_out <= bank_rd[bank_sel];
    end

endmodule
