// ==========================================================================
// ffu_axil_slave.v : AXI4-Lite channel handshakes in axil_clk
// ==========================================================================
module ffu_axil_slave (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        phase,
    input  wire        core_rst,
    input  wire        axil_rst,
    input  wire        axil_closed,
    input  wire        axil_closed_view,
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

    reg         aw_valid;
    reg         w_valid;
    reg         ar_valid;
    reg         b_ready;
    reg         r_ready;
    reg  [9:0]  aw_addr;
    reg  [9:0]  ar_addr;
    reg  [31:0] w_data;
    reg  [3:0]  w_strobe;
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

    // Input samples on clk
    // The master changes the AXI inputs on the clk edges that are rising
    // edges of axil_clk. They are sampled on the clk edges between, where
    // they are stable, and the axil_clk logic reads the samples. Sampling
    // at the pins from axil_clk would take the new values in simulation,
    // where axil_clk follows the divider flop by a delta cycle.
    always @(posedge clk) begin
        if (core_rst) begin
            aw_valid <= 1'b0;
            w_valid <= 1'b0;
            ar_valid <= 1'b0;
            b_ready <= 1'b0;
            r_ready <= 1'b0;
        end else if (~phase) begin
            aw_valid <= axil_awvalid;
            w_valid <= axil_wvalid;
            ar_valid <= axil_arvalid;
            b_ready <= axil_bready;
            r_ready <= axil_rready;
        end
    end

    always @(posedge clk) begin
        if (~phase) begin
            aw_addr <= axil_awaddr[11:2];
            ar_addr <= axil_araddr[11:2];
            w_data <= axil_wdata;
            w_strobe <= axil_wstrb;
        end
    end

    // Port outputs
    // Response data is held at zero while no response is valid, so only the
    // closing flop gates the pins.
    assign axil_awready = write_ready & ~axil_closed;
    assign axil_wready = write_ready & ~axil_closed;
    assign axil_arready = read_ready & ~axil_closed;
    assign axil_bvalid = b_valid & ~axil_closed;
    assign axil_rvalid = r_valid & ~axil_closed;
    assign axil_bresp = {b_error & ~axil_closed, 1'b0};
    assign axil_rresp = {r_error & ~axil_closed, 1'b0};
    assign axil_rdata = r_data & {32{~axil_closed}};

    // Address acceptance
    // Ready rises for one cycle after both AW and W are seen, so that the
    // two handshakes fall in the same cycle. A write offered with a read
    // goes first.
    assign idle = ~write_ready & ~read_ready & ~request & ~core_ack & ~core_busy & ~b_valid & ~r_valid;
    assign write_offered = aw_valid & w_valid;
    assign write_taken = write_ready & ~axil_closed_view & write_offered;
    assign read_taken = read_ready & ~axil_closed_view & ar_valid;
    assign b_taken = b_valid & ~axil_closed_view & b_ready;
    assign r_taken = r_valid & ~axil_closed_view & r_ready;
    assign answer = request & core_ack;

    always @(posedge axil_clk) begin
        if (axil_rst) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= idle & write_offered;
            read_ready <= idle & ar_valid & ~write_offered;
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
            request_addr <= aw_addr;
            request_wdata <= w_data;
            request_full_strobe <= &w_strobe;
        end else if (read_taken) begin
            request_write <= 1'b0;
            request_addr <= ar_addr;
        end
    end

    // Response register
    always @(posedge axil_clk) begin
        if (axil_rst) begin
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
