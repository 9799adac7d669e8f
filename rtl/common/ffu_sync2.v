// ==========================================================================
// ffu_sync2.v : two-stage reset synchronizer, active-high output
// ==========================================================================
module ffu_sync2 (
    input  wire clk,
    input  wire async_n,
    output wire sync_rst
);

    (* async_reg = "true" *) reg stage1;
    (* async_reg = "true" *) reg stage2;

    always @(posedge clk) begin
        stage1 <= ~async_n;
        stage2 <= stage1;
    end

    assign sync_rst = stage2;

endmodule
