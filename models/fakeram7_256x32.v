// ==========================================================================
// fakeram7_256x32.v : simulation model of the 256x32 SRAM macro
// ==========================================================================
module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

    reg [31:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
    end

    // Read data is X after a cycle without a read
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {32{1'bx}};
    end

endmodule
