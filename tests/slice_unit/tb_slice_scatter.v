// ==========================================================================
// tb_slice_scatter.v : slice smoke test, forward, scatter-add and drains
// ==========================================================================
`timescale 1ns/1ps

module tb_slice_scatter;

    localparam DEPTH = 16384;

    reg clk = 1'b1;

    always #1 clk = ~clk;

    reg [127:0] stimulus [0:DEPTH-1];
    reg [143:0] expected [0:DEPTH-1];
    reg [127:0] pins = 128'd0;

    // Fields as written by gen_slice_case.py
    wire        rst          = pins[0];
    wire        beat_valid   = pins[1];
    wire [1:0]  beat_num     = pins[3:2];
    wire        beat_bwd     = pins[4];
    wire [5:0]  pos_index    = pins[10:5];
    wire [5:0]  time_index   = pins[16:11];
    wire [5:0]  action_index = pins[22:17];
    wire [31:0] in_data      = pins[54:23];
    wire        tcmd_valid   = pins[55];
    wire [1:0]  tcmd_op      = pins[57:56];
    wire [1:0]  tcmd_table   = pins[59:58];
    wire [7:0]  tcmd_addr    = pins[67:60];
    wire        reg_valid    = pins[68];
    wire        reg_write    = pins[69];
    wire [2:0]  reg_index    = pins[72:70];
    wire [31:0] reg_wdata    = pins[104:73];

    wire [7:0]  scan_out;
    wire        reg_rvalid;
    wire [31:0] reg_rdata;
    wire        out_valid;
    wire [31:0] out_data;
    wire        drain_valid;
    wire [63:0] drain_data;

    ffu_slice dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .beat_valid   (beat_valid),
        .beat_num     (beat_num),
        .beat_bwd     (beat_bwd),
        .pos_index    (pos_index),
        .time_index   (time_index),
        .action_index (action_index),
        .in_data      (in_data),
        .tcmd_valid   (tcmd_valid),
        .tcmd_op      (tcmd_op),
        .tcmd_table   (tcmd_table),
        .tcmd_addr    (tcmd_addr),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_index    (reg_index),
        .reg_wdata    (reg_wdata),
        .reg_rvalid   (reg_rvalid),
        .reg_rdata    (reg_rdata),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .drain_valid  (drain_valid),
        .drain_data   (drain_data)
    );

    wire [130:0] seen = {drain_data, drain_valid, out_data, out_valid, reg_rdata, reg_rvalid};

    integer cycle = 0;
    integer passed = 0;
    integer failed = 0;
    integer results = 0;
    reg     ending = 1'b0;
    reg [1023:0] stimulus_path;
    reg [1023:0] expected_path;

    initial begin
        if (!$value$plusargs("stim=%s", stimulus_path) || !$value$plusargs("expect=%s", expected_path))
            $fatal(1, "need +stim=FILE and +expect=FILE");
        $readmemh(stimulus_path, stimulus);
        $readmemh(expected_path, expected);
    end

    // Outputs of cycle k are checked, and its inputs applied, at its falling edge
    always @(negedge clk) begin
        if (ending) begin
            $display("%0d results checked", results);
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0 || results == 0)
                $fatal(1, "slice outputs differ from the model");
            $finish;
        end else begin
            if (expected[cycle][0]) begin
                if (seen === expected[cycle][131:1] && scan_out === 8'd0) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("cycle %0d: outputs %h, expected %h", cycle, seen, expected[cycle][131:1]);
                end
                results = results + expected[cycle][1] + expected[cycle][34] + expected[cycle][67];
            end
            pins = stimulus[cycle];
            ending = stimulus[cycle][105];
            cycle = cycle + 1;
            if (cycle >= DEPTH)
                $fatal(1, "stimulus has no last cycle");
        end
    end

endmodule
