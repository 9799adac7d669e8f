// ==========================================================================
// fakeram7_2048x39.v : simulation model of the 2048x39 SRAM macro
// ==========================================================================
module fakeram7_2048x39 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output reg  [38:0] rd_out
);

    reg [38:0] memory [0:2047];

    // Write replaces the word
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Read data is unknown after any cycle without a read
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {39{1'bx}};
        end
    end

endmodule
