// ==========================================================================
// ffu_axil_slave.v : AXI4-Lite channel handshakes in axil_clk
// ==========================================================================
module ffu_axil_slave (
    input  wire        axil_clk,
    input  wire        axil_rst,
    input  wire        axil_port_rst,
    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    output wire        axil_bvalid,
    input  wire        axil_bready,
    output wire [1:0]  axil_bresp,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    input  wire [11:0] axil_araddr,
    output wire        axil_rvalid,
    input  wire        axil_rready,
    output wire [31:0] axil_rdata,
    output wire [1:0]  axil_rresp,
    output reg         request,
    output reg         request_write,
    output reg  [9:0]  request_addr,
    output reg  [31:0] request_wdata,
    output reg         request_full_strobe,
    input  wire        core_ack,
    input  wire        core_busy,
    input  wire        response_error,
    input  wire [31:0] response_data
);

    reg         write_ready;
    reg         read_ready;
    reg         b_valid;
    reg         r_valid;
    reg         b_error;
    reg         r_error;
    reg  [31:0] r_data;
    wire        idle;
    wire        write_offered;
    wire        write_taken;
    wire        read_taken;
    wire        b_taken;
    wire        r_taken;
    wire        answer;

    // Port outputs
    assign axil_awready = write_ready;
    assign axil_wready = write_ready;
    assign axil_arready = read_ready;
    assign axil_bvalid = b_valid;
    assign axil_rvalid = r_valid;
    assign axil_bresp = {b_error, 1'b0};
    assign axil_rresp = {r_error, 1'b0};
    assign axil_rdata = r_data;

    // Address acceptance
    // Ready rises for one cycle after both AW and W are seen, so that the
    // two handshakes fall in the same cycle. A write offered with a read
    // goes first.
    assign idle = ~write_ready & ~read_ready & ~request & ~core_ack & ~core_busy & ~b_valid & ~r_valid;
    assign write_offered = axil_awvalid & axil_wvalid;
    assign write_taken = write_ready & write_offered;
    assign read_taken = read_ready & axil_arvalid;
    assign b_taken = b_valid & axil_bready;
    assign r_taken = r_valid & axil_rready;
    assign answer = request & core_ack;

    always @(posedge axil_clk) begin
        if (axil_port_rst) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= idle & write_offered;
            read_ready <= idle & axil_arvalid & ~write_offered;
        end
    end

    // Request register
    always @(posedge axil_clk) begin
        if (axil_rst) begin
            request <= 1'b0;
        end else if (write_taken | read_taken) begin
            request <= 1'b1;
        end else if (answer) begin
            request <= 1'b0;
        end
    end

    always @(posedge axil_clk) begin
        if (write_taken) begin
            request_write <= 1'b1;
            request_addr <= axil_awaddr[11:2];
            request_wdata <= axil_wdata;
            request_full_strobe <= &axil_wstrb;
        end else if (read_taken) begin
            request_write <= 1'b0;
            request_addr <= axil_araddr[11:2];
        end
    end

    // Response register
    // Response data is zero while no response is valid, so the pins need
    // no gating.
    always @(posedge axil_clk) begin
        if (axil_port_rst) begin
            b_valid <= 1'b0;
            r_valid <= 1'b0;
            b_error <= 1'b0;
            r_error <= 1'b0;
            r_data <= 32'd0;
        end else if (answer) begin
            b_valid <= request_write;
            r_valid <= ~request_write;
            b_error <= request_write & response_error;
            r_error <= ~request_write & response_error;
            r_data <= response_data & {32{~request_write}};
        end else begin
            if (b_taken) begin
                b_valid <= 1'b0;
                b_error <= 1'b0;
            end
            if (r_taken) begin
                r_valid <= 1'b0;
                r_error <= 1'b0;
                r_data <= 32'd0;
            end
        end
    end

endmodule
