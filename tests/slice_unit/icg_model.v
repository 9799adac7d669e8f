// ==========================================================================
// icg_model.v : behavioural clock gate cell for simulation
// ==========================================================================
/* verilator lint_off DECLFILENAME */
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // Latch transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
