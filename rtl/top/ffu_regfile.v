// ==========================================================================
// ffu_regfile.v : core-side register file and gain register bus
// ==========================================================================
module ffu_regfile (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          phase,
    input  wire          request,
    input  wire          request_write,
    input  wire [9:0]    request_addr,
    input  wire [31:0]   request_wdata,
    input  wire          request_full_strobe,
    output reg           core_ack,
    output reg           core_busy,
    output reg           response_error,
    output reg  [31:0]   response_data,
    output reg           pass_request,
    output reg           pass_request_backward,
    input  wire          pass_busy,
    input  wire          table_busy,
    input  wire          seq_event,
    input  wire          header_event,
    input  wire [11:0]   seq_count,
    input  wire [23:0]   item_total,
    output wire [2015:0] bounds,
    output reg  [3:0]    reg_valid,
    output wire          reg_write,
    output wire [2:0]    reg_index,
    output wire [31:0]   reg_wdata,
    input  wire [3:0]    reg_rvalid,
    input  wire [127:0]  reg_rdata
);

    reg         backward;
    reg         seq_error;
    reg         header_error;
    reg         gain_wait;
    reg         finished;
    wire        step;
    wire        start;
    wire        is_ctrl;
    wire        is_status;
    wire        is_seq_count;
    wire        is_item_total;
    wire        is_bound;
    wire        is_gain;
    wire        refused;
    wire        accepted_write;
    wire        gain_read;
    wire [5:0]  bound_index;
    wire        clear_seq;
    wire        clear_header;
    wire        read_back;
    wire [31:0] read_word;
    reg  [31:0] local_word;

    // Handshake timing
    // ack and busy change only at core edges where axil_clk falls, so the
    // AXI side never samples them as they change. The response is written
    // before ack rises and is read only while ack is high.
    assign step = ~phase;
    assign start = step & request & ~core_busy & ~core_ack;

    // Address decode
    assign is_ctrl = request_addr == 10'h000;
    assign is_status = request_addr == 10'h001;
    assign is_seq_count = request_addr == 10'h002;
    assign is_item_total = request_addr == 10'h003;
    assign is_bound = (request_addr[9:6] == 4'b0001) & (request_addr[5:0] != 6'h3F);
    assign is_gain = request_addr[9:5] == 5'b00100;
    assign bound_index = request_addr[5:0];

    assign refused = ~(is_ctrl | is_status | is_seq_count | is_item_total | is_bound | is_gain) | (request_write & ~request_full_strobe);
    assign accepted_write = start & request_write & ~refused;
    assign gain_read = start & ~request_write & is_gain;

    // Control and status
    assign clear_seq = accepted_write & is_status & request_wdata[2];
    assign clear_header = accepted_write & is_status & request_wdata[3];

    always @(posedge clk) begin
        if (rst) begin
            backward <= 1'b0;
            seq_error <= 1'b0;
            header_error <= 1'b0;
            pass_request <= 1'b0;
            pass_request_backward <= 1'b0;
        end else begin
            if (accepted_write & is_ctrl) begin
                backward <= request_wdata[1];
            end
            pass_request <= accepted_write & is_ctrl & request_wdata[0];
            pass_request_backward <= request_wdata[1];
            seq_error <= seq_event | (seq_error & ~clear_seq);
            header_error <= header_event | (header_error & ~clear_header);
        end
    end

    // Bound registers
    genvar bound;
    generate
        for (bound = 0; bound < 63; bound = bound + 1) begin : g_bound
            localparam [5:0] INDEX = bound;

            wire        gated_clk;
            reg  [31:0] value;

            ffu_clock_gate u_gate (
                .clk         (clk),
                .enable      ((accepted_write & is_bound & (bound_index == INDEX)) | rst),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst) begin
                    value <= 32'd0;
                end else begin
                    value <= request_wdata;
                end
            end

            assign bounds[32*bound+31:32*bound] = value;
        end
    endgenerate

    // Local read data
    wire [31:0] bound_word [0:63];

    genvar word;
    generate
        for (word = 0; word < 63; word = word + 1) begin : g_bound_word
            assign bound_word[word] = bounds[32*word+31:32*word];
        end
    endgenerate

    assign bound_word[63] = 32'd0;

    always @(*) begin
        local_word = 32'd0;
        if (is_ctrl) begin
            local_word = {30'd0, backward, 1'b0};
        end
        if (is_status) begin
            local_word = {28'd0, header_error, seq_error, table_busy, pass_busy};
        end
        if (is_seq_count) begin
            local_word = {20'd0, seq_count};
        end
        if (is_item_total) begin
            local_word = {8'd0, item_total};
        end
        if (is_bound) begin
            local_word = bound_word[bound_index];
        end
    end

    // Gain register bus
    // GAIN[k] lives in slice (k mod 8)/2 as its local gain {k/8, k mod 2}.
    assign reg_write = request_write;
    assign reg_index = {request_addr[4:3], request_addr[0]};
    assign reg_wdata = request_wdata;

    always @(posedge clk) begin
        if (rst) begin
            reg_valid <= 4'd0;
        end else if ((accepted_write | gain_read) & is_gain) begin
            reg_valid <= 4'b0001 << request_addr[2:1];
        end else begin
            reg_valid <= 4'd0;
        end
    end

    assign read_back = |reg_rvalid;
    assign read_word = reg_rdata[31:0] | reg_rdata[63:32] | reg_rdata[95:64] | reg_rdata[127:96];

    // Request handshake
    // A request whose AXI side was reset meanwhile is still carried out,
    // but gets no ack, and busy stays high until it is done.
    always @(posedge clk) begin
        if (rst) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            gain_wait <= 1'b0;
            finished <= 1'b0;
        end else begin
            if (start) begin
                core_ack <= ~gain_read;
                core_busy <= gain_read;
                gain_wait <= gain_read;
            end
            if (gain_wait & read_back) begin
                gain_wait <= 1'b0;
                finished <= 1'b1;
            end
            if (step & finished) begin
                finished <= 1'b0;
                core_busy <= 1'b0;
                core_ack <= request;
            end
            if (step & core_ack & ~request) begin
                core_ack <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            response_error <= refused;
            response_data <= (request_write | refused) ? 32'd0 : local_word;
        end else if (gain_wait & read_back) begin
            response_data <= read_word;
        end
    end

endmodule
