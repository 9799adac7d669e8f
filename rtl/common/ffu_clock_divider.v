// ==========================================================================
// ffu_clock_divider.v : divide-by-2 clock with test bypass
// ==========================================================================
module ffu_clock_divider (
    input  wire clk,
    input  wire clear,
    input  wire hold,
    input  wire test_mode,
    output wire axil_clk,
    output reg  axil_phase,
    output reg  phase
);

    reg  divided;
    wire test_mode_n;

    // Clear once at reset release, then run freely so that synchronous
    // resets in the divided domain always see clock edges.
    always @(posedge clk) begin
        divided <= ~clear & ~divided;
    end

    // Phase flags
    // Both are high in the core cycle that ends in a rising edge of
    // axil_clk. The pin copy is held low while hold is high. The core copy
    // is never held, because core registers that the AXI domain reads must
    // not change at a rising edge of axil_clk, in reset too.
    always @(posedge clk) begin
        axil_phase <= ~hold & (clear | divided);
        phase <= clear | divided;
    end

    // Test bypass
    // Fixed cell instances, because the generated clock is defined on the
    // output pin of u_bypass_mux.
    INVx1_ASAP7_75t_R u_bypass_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass_mux (
        .A1 (clk),
        .A2 (test_mode),
        .B1 (divided),
        .B2 (test_mode_n),
        .Y  (axil_clk)
    );

endmodule
