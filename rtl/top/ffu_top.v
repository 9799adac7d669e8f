// ==========================================================================
// ffu_top.v : Polegate-FFU top level with four slices
// ==========================================================================
module ffu_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axil_aresetn,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [43:0]  scan_in,
    output wire [43:0]  scan_out,
    input  wire         meta_valid,
    output wire         meta_ready,
    input  wire [63:0]  meta_data,
    input  wire         emb_valid,
    output wire         emb_ready,
    input  wire [127:0] emb_data,
    output wire         fused_valid,
    input  wire         fused_ready,
    output wire [127:0] fused_data,
    input  wire         grad_valid,
    output wire         grad_ready,
    input  wire [127:0] grad_data,
    input  wire         tbl_in_valid,
    output wire         tbl_in_ready,
    input  wire [63:0]  tbl_in_data,
    output wire         tbl_out_valid,
    input  wire         tbl_out_ready,
    output wire [63:0]  tbl_out_data,
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,
    output wire         axil_phase
);

    // Buffer sizes
    localparam BEAT_DEPTH        = 6;
    localparam BEAT_INDEX_BITS   = 3;
    localparam BEAT_COUNT_BITS   = 3;
    localparam OUTPUT_DEPTH      = 18;
    localparam OUTPUT_INDEX_BITS = 5;
    localparam OUTPUT_COUNT_BITS = 5;
    localparam DRAIN_DEPTH       = 8;
    localparam DRAIN_INDEX_BITS  = 3;
    localparam DRAIN_COUNT_BITS  = 4;

    // Clocks and resets
    wire axil_clk;
    wire core_rst;
    wire core_port_rst;
    wire axil_rst;
    wire axil_port_rst;
    wire phase_hold;
    wire divider_clear;
    wire core_phase;

    ffu_reset_ctrl u_reset_ctrl (
        .clk           (clk),
        .axil_clk      (axil_clk),
        .phase         (core_phase),
        .rst_n         (rst_n),
        .axil_aresetn  (axil_aresetn),
        .core_rst      (core_rst),
        .core_port_rst (core_port_rst),
        .axil_rst      (axil_rst),
        .axil_port_rst (axil_port_rst),
        .phase_hold    (phase_hold),
        .divider_clear (divider_clear)
    );

    ffu_clock_divider u_clock_divider (
        .clk        (clk),
        .clear      (divider_clear),
        .hold       (phase_hold),
        .test_mode  (test_mode),
        .axil_clk   (axil_clk),
        .axil_phase (axil_phase),
        .phase      (core_phase)
    );

    // Register interface
    wire          request;
    wire          request_write;
    wire [9:0]    request_addr;
    wire [31:0]   request_wdata;
    wire          request_full_strobe;
    wire          core_ack;
    wire          core_busy;
    wire          response_error;
    wire [31:0]   response_data;
    wire          pass_request;
    wire          pass_request_backward;
    wire          pass_busy;
    wire          table_busy;
    wire          seq_event;
    wire          header_event;
    wire [11:0]   seq_count;
    wire [23:0]   item_total;
    wire [2015:0] bounds;
    wire [3:0]    reg_valid;
    wire          reg_write;
    wire [2:0]    reg_index;
    wire [31:0]   reg_wdata;
    wire [3:0]    reg_rvalid;
    wire [127:0]  reg_rdata;

    ffu_axil_slave u_axil_slave (
        .axil_clk            (axil_clk),
        .axil_rst            (axil_rst),
        .axil_port_rst       (axil_port_rst),
        .axil_awvalid        (axil_awvalid),
        .axil_awready        (axil_awready),
        .axil_awaddr         (axil_awaddr),
        .axil_wvalid         (axil_wvalid),
        .axil_wready         (axil_wready),
        .axil_wdata          (axil_wdata),
        .axil_wstrb          (axil_wstrb),
        .axil_bvalid         (axil_bvalid),
        .axil_bready         (axil_bready),
        .axil_bresp          (axil_bresp),
        .axil_arvalid        (axil_arvalid),
        .axil_arready        (axil_arready),
        .axil_araddr         (axil_araddr),
        .axil_rvalid         (axil_rvalid),
        .axil_rready         (axil_rready),
        .axil_rdata          (axil_rdata),
        .axil_rresp          (axil_rresp),
        .request             (request),
        .request_write       (request_write),
        .request_addr        (request_addr),
        .request_wdata       (request_wdata),
        .request_full_strobe (request_full_strobe),
        .core_ack            (core_ack),
        .core_busy           (core_busy),
        .response_error      (response_error),
        .response_data       (response_data)
    );

    ffu_regfile u_regfile (
        .clk                   (clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .phase                 (core_phase),
        .request               (request),
        .request_write         (request_write),
        .request_addr          (request_addr),
        .request_wdata         (request_wdata),
        .request_full_strobe   (request_full_strobe),
        .core_ack              (core_ack),
        .core_busy             (core_busy),
        .response_error        (response_error),
        .response_data         (response_data),
        .pass_request          (pass_request),
        .pass_request_backward (pass_request_backward),
        .pass_busy             (pass_busy),
        .table_busy            (table_busy),
        .seq_event             (seq_event),
        .header_event          (header_event),
        .seq_count             (seq_count),
        .item_total            (item_total),
        .bounds                (bounds),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_index             (reg_index),
        .reg_wdata             (reg_wdata),
        .reg_rvalid            (reg_rvalid),
        .reg_rdata             (reg_rdata)
    );

    // Item path
    wire                       pass_start;
    wire                       pass_backward;
    wire                       item_valid;
    wire [23:0]                item_offset;
    wire [31:0]                item_timestamp;
    wire [5:0]                 item_action;
    wire                       item_take;
    wire                       stage_ready;
    wire                       advance;
    wire [24:0]                cur_end;
    wire [31:0]                cur_query;
    wire [24:0]                next_end;
    wire [31:0]                next_query;
    wire                       index_valid;
    wire [5:0]                 pos_index;
    wire [5:0]                 time_index;
    wire [5:0]                 action_index;
    wire                       index_take;
    wire                       emb_pop;
    wire [127:0]               emb_head;
    wire [BEAT_COUNT_BITS-1:0] emb_count;
    wire                       grad_pop;
    wire [127:0]               grad_head;
    wire [BEAT_COUNT_BITS-1:0] grad_count;

    ffu_input_stage #(
        .EMB_DEPTH      (BEAT_DEPTH),
        .EMB_INDEX_BITS (BEAT_INDEX_BITS),
        .EMB_COUNT_BITS (BEAT_COUNT_BITS)
    ) u_input_stage (
        .clk            (clk),
        .rst            (core_rst),
        .port_rst       (core_port_rst),
        .scan_en        (scan_en),
        .pass_start     (pass_start),
        .pass_backward  (pass_backward),
        .item_total     (item_total),
        .meta_valid     (meta_valid),
        .meta_ready     (meta_ready),
        .meta_data      (meta_data),
        .emb_valid      (emb_valid),
        .emb_ready      (emb_ready),
        .emb_data       (emb_data),
        .item_valid     (item_valid),
        .item_offset    (item_offset),
        .item_timestamp (item_timestamp),
        .item_action    (item_action),
        .item_take      (item_take),
        .emb_pop        (emb_pop),
        .emb_head       (emb_head),
        .emb_count      (emb_count)
    );

    // Segment table
    wire        seg_write;
    wire [10:0] seg_addr;
    wire [38:0] seg_data_a;
    wire [38:0] seg_data_b;
    wire        ram_ce;
    wire        ram_we;
    wire [10:0] ram_addr;
    wire [38:0] ram_wdata_a;
    wire [38:0] ram_wdata_b;
    wire [38:0] ram_rdata_a;
    wire [38:0] ram_rdata_b;

    ffu_seg_walker u_seg_walker (
        .clk          (clk),
        .rst          (core_rst),
        .pass_start   (pass_start),
        .seq_count    (seq_count),
        .item_valid   (item_valid),
        .item_offset  (item_offset),
        .stage_ready  (stage_ready),
        .item_take    (item_take),
        .advance      (advance),
        .cur_end      (cur_end),
        .cur_query    (cur_query),
        .next_end     (next_end),
        .next_query   (next_query),
        .seq_error    (seq_event),
        .table_write  (seg_write),
        .table_addr   (seg_addr),
        .table_data_a (seg_data_a),
        .table_data_b (seg_data_b),
        .ram_ce       (ram_ce),
        .ram_we       (ram_we),
        .ram_addr     (ram_addr),
        .ram_wdata_a  (ram_wdata_a),
        .ram_wdata_b  (ram_wdata_b),
        .ram_rdata_a  (ram_rdata_a),
        .ram_rdata_b  (ram_rdata_b)
    );

    ffu_sram_2048x39 u_seg_ram_a (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata_a),
        .rd_out  (ram_rdata_a)
    );

    ffu_sram_2048x39 u_seg_ram_b (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wdata_b),
        .rd_out  (ram_rdata_b)
    );

    ffu_index_gen u_index_gen (
        .clk            (clk),
        .rst            (core_rst),
        .item_take      (item_take),
        .advance        (advance),
        .item_offset    (item_offset),
        .item_timestamp (item_timestamp),
        .item_action    (item_action),
        .cur_end        (cur_end),
        .cur_query      (cur_query),
        .next_end       (next_end),
        .next_query     (next_query),
        .bounds         (bounds),
        .stage_ready    (stage_ready),
        .index_valid    (index_valid),
        .pos_index      (pos_index),
        .time_index     (time_index),
        .action_index   (action_index),
        .index_take     (index_take)
    );

    ffu_grad_input #(
        .GRAD_DEPTH      (BEAT_DEPTH),
        .GRAD_INDEX_BITS (BEAT_INDEX_BITS),
        .GRAD_COUNT_BITS (BEAT_COUNT_BITS)
    ) u_grad_input (
        .clk           (clk),
        .rst           (core_rst),
        .port_rst      (core_port_rst),
        .scan_en       (scan_en),
        .pass_start    (pass_start),
        .pass_backward (pass_backward),
        .item_total    (item_total),
        .grad_valid    (grad_valid),
        .grad_ready    (grad_ready),
        .grad_data     (grad_data),
        .grad_pop      (grad_pop),
        .grad_head     (grad_head),
        .grad_count    (grad_count)
    );

    // Issue
    wire         table_request;
    wire         table_go;
    wire         table_done;
    wire         command_valid;
    wire         command_drain;
    wire [3:0]   command_slices;
    wire [1:0]   command_op;
    wire [1:0]   command_table;
    wire [7:0]   command_addr;
    wire         command_take;
    wire [63:0]  table_word;
    wire         table_word_used;
    wire         fused_credit;
    wire         drain_credit;
    wire         beat_valid;
    wire [1:0]   beat_num;
    wire [5:0]   beat_pos;
    wire [5:0]   beat_time;
    wire [5:0]   beat_action;
    wire [3:0]   tcmd_valid;
    wire [1:0]   tcmd_op;
    wire [1:0]   tcmd_table;
    wire [7:0]   tcmd_addr;
    wire [127:0] slice_data;

    ffu_issue_ctrl #(
        .COUNT_BITS     (BEAT_COUNT_BITS),
        .OUTPUT_CREDITS (OUTPUT_DEPTH + 2),
        .DRAIN_CREDITS  (DRAIN_DEPTH)
    ) u_issue_ctrl (
        .clk                   (clk),
        .rst                   (core_rst),
        .pass_request          (pass_request),
        .pass_request_backward (pass_request_backward),
        .table_request         (table_request),
        .table_done            (table_done),
        .item_total            (item_total),
        .pass_start            (pass_start),
        .pass_backward         (pass_backward),
        .table_go              (table_go),
        .pass_busy             (pass_busy),
        .table_busy            (table_busy),
        .index_valid           (index_valid),
        .pos_index             (pos_index),
        .time_index            (time_index),
        .action_index          (action_index),
        .index_take            (index_take),
        .emb_count             (emb_count),
        .emb_head              (emb_head),
        .emb_pop               (emb_pop),
        .grad_count            (grad_count),
        .grad_head             (grad_head),
        .grad_pop              (grad_pop),
        .fused_credit          (fused_credit),
        .command_valid         (command_valid),
        .command_drain         (command_drain),
        .command_slices        (command_slices),
        .command_op            (command_op),
        .command_table         (command_table),
        .command_addr          (command_addr),
        .command_take          (command_take),
        .table_word            (table_word),
        .table_word_used       (table_word_used),
        .drain_credit          (drain_credit),
        .beat_valid            (beat_valid),
        .beat_num              (beat_num),
        .beat_pos              (beat_pos),
        .beat_time             (beat_time),
        .beat_action           (beat_action),
        .tcmd_valid            (tcmd_valid),
        .tcmd_op               (tcmd_op),
        .tcmd_table            (tcmd_table),
        .tcmd_addr             (tcmd_addr),
        .slice_data            (slice_data)
    );

    // Slices, west to east
    wire [3:0]   out_valid;
    wire [3:0]   drain_valid;
    wire [255:0] return_data;

    wire        s0_rst;
    wire        s0_beat_valid;
    wire [1:0]  s0_beat_num;
    wire        s0_beat_bwd;
    wire [5:0]  s0_pos_index;
    wire [5:0]  s0_time_index;
    wire [5:0]  s0_action_index;
    wire [31:0] s0_in_data;
    wire        s0_tcmd_valid;
    wire [1:0]  s0_tcmd_op;
    wire [1:0]  s0_tcmd_table;
    wire [7:0]  s0_tcmd_addr;
    wire        s0_reg_valid;
    wire        s0_reg_write;
    wire [2:0]  s0_reg_index;
    wire [31:0] s0_reg_wdata;
    wire        s0_reg_rvalid;
    wire [31:0] s0_reg_rdata;
    wire        s0_out_valid;
    wire [31:0] s0_out_data;
    wire        s0_drain_valid;
    wire [63:0] s0_drain_data;

    ffu_slice_port u_port0 (
        .clk                (clk),
        .rst                (core_rst),
        .beat_valid         (beat_valid),
        .beat_num           (beat_num),
        .beat_bwd           (pass_backward),
        .pos_index          (beat_pos),
        .time_index         (beat_time),
        .action_index       (beat_action),
        .in_data            (slice_data[31:0]),
        .tcmd_valid         (tcmd_valid[0]),
        .tcmd_op            (tcmd_op),
        .tcmd_table         (tcmd_table),
        .tcmd_addr          (tcmd_addr),
        .reg_valid          (reg_valid[0]),
        .reg_write          (reg_write),
        .reg_index          (reg_index),
        .reg_wdata          (reg_wdata),
        .slice_rst          (s0_rst),
        .slice_beat_valid   (s0_beat_valid),
        .slice_beat_num     (s0_beat_num),
        .slice_beat_bwd     (s0_beat_bwd),
        .slice_pos_index    (s0_pos_index),
        .slice_time_index   (s0_time_index),
        .slice_action_index (s0_action_index),
        .slice_in_data      (s0_in_data),
        .slice_tcmd_valid   (s0_tcmd_valid),
        .slice_tcmd_op      (s0_tcmd_op),
        .slice_tcmd_table   (s0_tcmd_table),
        .slice_tcmd_addr    (s0_tcmd_addr),
        .slice_reg_valid    (s0_reg_valid),
        .slice_reg_write    (s0_reg_write),
        .slice_reg_index    (s0_reg_index),
        .slice_reg_wdata    (s0_reg_wdata),
        .slice_out_valid    (s0_out_valid),
        .slice_out_data     (s0_out_data),
        .slice_drain_valid  (s0_drain_valid),
        .slice_drain_data   (s0_drain_data),
        .slice_reg_rvalid   (s0_reg_rvalid),
        .slice_reg_rdata    (s0_reg_rdata),
        .out_valid          (out_valid[0]),
        .drain_valid        (drain_valid[0]),
        .return_data        (return_data[63:0]),
        .reg_rvalid         (reg_rvalid[0]),
        .reg_rdata          (reg_rdata[31:0])
    );

    ffu_slice u_slice0 (
        .clk          (clk),
        .rst          (s0_rst),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:12]),
        .scan_out     (scan_out[19:12]),
        .beat_valid   (s0_beat_valid),
        .beat_num     (s0_beat_num),
        .beat_bwd     (s0_beat_bwd),
        .pos_index    (s0_pos_index),
        .time_index   (s0_time_index),
        .action_index (s0_action_index),
        .in_data      (s0_in_data),
        .tcmd_valid   (s0_tcmd_valid),
        .tcmd_op      (s0_tcmd_op),
        .tcmd_table   (s0_tcmd_table),
        .tcmd_addr    (s0_tcmd_addr),
        .reg_valid    (s0_reg_valid),
        .reg_write    (s0_reg_write),
        .reg_index    (s0_reg_index),
        .reg_wdata    (s0_reg_wdata),
        .reg_rvalid   (s0_reg_rvalid),
        .reg_rdata    (s0_reg_rdata),
        .out_valid    (s0_out_valid),
        .out_data     (s0_out_data),
        .drain_valid  (s0_drain_valid),
        .drain_data   (s0_drain_data)
    );

    wire        s1_rst;
    wire        s1_beat_valid;
    wire [1:0]  s1_beat_num;
    wire        s1_beat_bwd;
    wire [5:0]  s1_pos_index;
    wire [5:0]  s1_time_index;
    wire [5:0]  s1_action_index;
    wire [31:0] s1_in_data;
    wire        s1_tcmd_valid;
    wire [1:0]  s1_tcmd_op;
    wire [1:0]  s1_tcmd_table;
    wire [7:0]  s1_tcmd_addr;
    wire        s1_reg_valid;
    wire        s1_reg_write;
    wire [2:0]  s1_reg_index;
    wire [31:0] s1_reg_wdata;
    wire        s1_reg_rvalid;
    wire [31:0] s1_reg_rdata;
    wire        s1_out_valid;
    wire [31:0] s1_out_data;
    wire        s1_drain_valid;
    wire [63:0] s1_drain_data;

    ffu_slice_port u_port1 (
        .clk                (clk),
        .rst                (core_rst),
        .beat_valid         (beat_valid),
        .beat_num           (beat_num),
        .beat_bwd           (pass_backward),
        .pos_index          (beat_pos),
        .time_index         (beat_time),
        .action_index       (beat_action),
        .in_data            (slice_data[63:32]),
        .tcmd_valid         (tcmd_valid[1]),
        .tcmd_op            (tcmd_op),
        .tcmd_table         (tcmd_table),
        .tcmd_addr          (tcmd_addr),
        .reg_valid          (reg_valid[1]),
        .reg_write          (reg_write),
        .reg_index          (reg_index),
        .reg_wdata          (reg_wdata),
        .slice_rst          (s1_rst),
        .slice_beat_valid   (s1_beat_valid),
        .slice_beat_num     (s1_beat_num),
        .slice_beat_bwd     (s1_beat_bwd),
        .slice_pos_index    (s1_pos_index),
        .slice_time_index   (s1_time_index),
        .slice_action_index (s1_action_index),
        .slice_in_data      (s1_in_data),
        .slice_tcmd_valid   (s1_tcmd_valid),
        .slice_tcmd_op      (s1_tcmd_op),
        .slice_tcmd_table   (s1_tcmd_table),
        .slice_tcmd_addr    (s1_tcmd_addr),
        .slice_reg_valid    (s1_reg_valid),
        .slice_reg_write    (s1_reg_write),
        .slice_reg_index    (s1_reg_index),
        .slice_reg_wdata    (s1_reg_wdata),
        .slice_out_valid    (s1_out_valid),
        .slice_out_data     (s1_out_data),
        .slice_drain_valid  (s1_drain_valid),
        .slice_drain_data   (s1_drain_data),
        .slice_reg_rvalid   (s1_reg_rvalid),
        .slice_reg_rdata    (s1_reg_rdata),
        .out_valid          (out_valid[1]),
        .drain_valid        (drain_valid[1]),
        .return_data        (return_data[127:64]),
        .reg_rvalid         (reg_rvalid[1]),
        .reg_rdata          (reg_rdata[63:32])
    );

    ffu_slice u_slice1 (
        .clk          (clk),
        .rst          (s1_rst),
        .scan_en      (scan_en),
        .scan_in      (scan_in[27:20]),
        .scan_out     (scan_out[27:20]),
        .beat_valid   (s1_beat_valid),
        .beat_num     (s1_beat_num),
        .beat_bwd     (s1_beat_bwd),
        .pos_index    (s1_pos_index),
        .time_index   (s1_time_index),
        .action_index (s1_action_index),
        .in_data      (s1_in_data),
        .tcmd_valid   (s1_tcmd_valid),
        .tcmd_op      (s1_tcmd_op),
        .tcmd_table   (s1_tcmd_table),
        .tcmd_addr    (s1_tcmd_addr),
        .reg_valid    (s1_reg_valid),
        .reg_write    (s1_reg_write),
        .reg_index    (s1_reg_index),
        .reg_wdata    (s1_reg_wdata),
        .reg_rvalid   (s1_reg_rvalid),
        .reg_rdata    (s1_reg_rdata),
        .out_valid    (s1_out_valid),
        .out_data     (s1_out_data),
        .drain_valid  (s1_drain_valid),
        .drain_data   (s1_drain_data)
    );

    wire        s2_rst;
    wire        s2_beat_valid;
    wire [1:0]  s2_beat_num;
    wire        s2_beat_bwd;
    wire [5:0]  s2_pos_index;
    wire [5:0]  s2_time_index;
    wire [5:0]  s2_action_index;
    wire [31:0] s2_in_data;
    wire        s2_tcmd_valid;
    wire [1:0]  s2_tcmd_op;
    wire [1:0]  s2_tcmd_table;
    wire [7:0]  s2_tcmd_addr;
    wire        s2_reg_valid;
    wire        s2_reg_write;
    wire [2:0]  s2_reg_index;
    wire [31:0] s2_reg_wdata;
    wire        s2_reg_rvalid;
    wire [31:0] s2_reg_rdata;
    wire        s2_out_valid;
    wire [31:0] s2_out_data;
    wire        s2_drain_valid;
    wire [63:0] s2_drain_data;

    ffu_slice_port u_port2 (
        .clk                (clk),
        .rst                (core_rst),
        .beat_valid         (beat_valid),
        .beat_num           (beat_num),
        .beat_bwd           (pass_backward),
        .pos_index          (beat_pos),
        .time_index         (beat_time),
        .action_index       (beat_action),
        .in_data            (slice_data[95:64]),
        .tcmd_valid         (tcmd_valid[2]),
        .tcmd_op            (tcmd_op),
        .tcmd_table         (tcmd_table),
        .tcmd_addr          (tcmd_addr),
        .reg_valid          (reg_valid[2]),
        .reg_write          (reg_write),
        .reg_index          (reg_index),
        .reg_wdata          (reg_wdata),
        .slice_rst          (s2_rst),
        .slice_beat_valid   (s2_beat_valid),
        .slice_beat_num     (s2_beat_num),
        .slice_beat_bwd     (s2_beat_bwd),
        .slice_pos_index    (s2_pos_index),
        .slice_time_index   (s2_time_index),
        .slice_action_index (s2_action_index),
        .slice_in_data      (s2_in_data),
        .slice_tcmd_valid   (s2_tcmd_valid),
        .slice_tcmd_op      (s2_tcmd_op),
        .slice_tcmd_table   (s2_tcmd_table),
        .slice_tcmd_addr    (s2_tcmd_addr),
        .slice_reg_valid    (s2_reg_valid),
        .slice_reg_write    (s2_reg_write),
        .slice_reg_index    (s2_reg_index),
        .slice_reg_wdata    (s2_reg_wdata),
        .slice_out_valid    (s2_out_valid),
        .slice_out_data     (s2_out_data),
        .slice_drain_valid  (s2_drain_valid),
        .slice_drain_data   (s2_drain_data),
        .slice_reg_rvalid   (s2_reg_rvalid),
        .slice_reg_rdata    (s2_reg_rdata),
        .out_valid          (out_valid[2]),
        .drain_valid        (drain_valid[2]),
        .return_data        (return_data[191:128]),
        .reg_rvalid         (reg_rvalid[2]),
        .reg_rdata          (reg_rdata[95:64])
    );

    ffu_slice u_slice2 (
        .clk          (clk),
        .rst          (s2_rst),
        .scan_en      (scan_en),
        .scan_in      (scan_in[35:28]),
        .scan_out     (scan_out[35:28]),
        .beat_valid   (s2_beat_valid),
        .beat_num     (s2_beat_num),
        .beat_bwd     (s2_beat_bwd),
        .pos_index    (s2_pos_index),
        .time_index   (s2_time_index),
        .action_index (s2_action_index),
        .in_data      (s2_in_data),
        .tcmd_valid   (s2_tcmd_valid),
        .tcmd_op      (s2_tcmd_op),
        .tcmd_table   (s2_tcmd_table),
        .tcmd_addr    (s2_tcmd_addr),
        .reg_valid    (s2_reg_valid),
        .reg_write    (s2_reg_write),
        .reg_index    (s2_reg_index),
        .reg_wdata    (s2_reg_wdata),
        .reg_rvalid   (s2_reg_rvalid),
        .reg_rdata    (s2_reg_rdata),
        .out_valid    (s2_out_valid),
        .out_data     (s2_out_data),
        .drain_valid  (s2_drain_valid),
        .drain_data   (s2_drain_data)
    );

    wire        s3_rst;
    wire        s3_beat_valid;
    wire [1:0]  s3_beat_num;
    wire        s3_beat_bwd;
    wire [5:0]  s3_pos_index;
    wire [5:0]  s3_time_index;
    wire [5:0]  s3_action_index;
    wire [31:0] s3_in_data;
    wire        s3_tcmd_valid;
    wire [1:0]  s3_tcmd_op;
    wire [1:0]  s3_tcmd_table;
    wire [7:0]  s3_tcmd_addr;
    wire        s3_reg_valid;
    wire        s3_reg_write;
    wire [2:0]  s3_reg_index;
    wire [31:0] s3_reg_wdata;
    wire        s3_reg_rvalid;
    wire [31:0] s3_reg_rdata;
    wire        s3_out_valid;
    wire [31:0] s3_out_data;
    wire        s3_drain_valid;
    wire [63:0] s3_drain_data;

    ffu_slice_port u_port3 (
        .clk                (clk),
        .rst                (core_rst),
        .beat_valid         (beat_valid),
        .beat_num           (beat_num),
        .beat_bwd           (pass_backward),
        .pos_index          (beat_pos),
        .time_index         (beat_time),
        .action_index       (beat_action),
        .in_data            (slice_data[127:96]),
        .tcmd_valid         (tcmd_valid[3]),
        .tcmd_op            (tcmd_op),
        .tcmd_table         (tcmd_table),
        .tcmd_addr          (tcmd_addr),
        .reg_valid          (reg_valid[3]),
        .reg_write          (reg_write),
        .reg_index          (reg_index),
        .reg_wdata          (reg_wdata),
        .slice_rst          (s3_rst),
        .slice_beat_valid   (s3_beat_valid),
        .slice_beat_num     (s3_beat_num),
        .slice_beat_bwd     (s3_beat_bwd),
        .slice_pos_index    (s3_pos_index),
        .slice_time_index   (s3_time_index),
        .slice_action_index (s3_action_index),
        .slice_in_data      (s3_in_data),
        .slice_tcmd_valid   (s3_tcmd_valid),
        .slice_tcmd_op      (s3_tcmd_op),
        .slice_tcmd_table   (s3_tcmd_table),
        .slice_tcmd_addr    (s3_tcmd_addr),
        .slice_reg_valid    (s3_reg_valid),
        .slice_reg_write    (s3_reg_write),
        .slice_reg_index    (s3_reg_index),
        .slice_reg_wdata    (s3_reg_wdata),
        .slice_out_valid    (s3_out_valid),
        .slice_out_data     (s3_out_data),
        .slice_drain_valid  (s3_drain_valid),
        .slice_drain_data   (s3_drain_data),
        .slice_reg_rvalid   (s3_reg_rvalid),
        .slice_reg_rdata    (s3_reg_rdata),
        .out_valid          (out_valid[3]),
        .drain_valid        (drain_valid[3]),
        .return_data        (return_data[255:192]),
        .reg_rvalid         (reg_rvalid[3]),
        .reg_rdata          (reg_rdata[127:96])
    );

    ffu_slice u_slice3 (
        .clk          (clk),
        .rst          (s3_rst),
        .scan_en      (scan_en),
        .scan_in      (scan_in[43:36]),
        .scan_out     (scan_out[43:36]),
        .beat_valid   (s3_beat_valid),
        .beat_num     (s3_beat_num),
        .beat_bwd     (s3_beat_bwd),
        .pos_index    (s3_pos_index),
        .time_index   (s3_time_index),
        .action_index (s3_action_index),
        .in_data      (s3_in_data),
        .tcmd_valid   (s3_tcmd_valid),
        .tcmd_op      (s3_tcmd_op),
        .tcmd_table   (s3_tcmd_table),
        .tcmd_addr    (s3_tcmd_addr),
        .reg_valid    (s3_reg_valid),
        .reg_write    (s3_reg_write),
        .reg_index    (s3_reg_index),
        .reg_wdata    (s3_reg_wdata),
        .reg_rvalid   (s3_reg_rvalid),
        .reg_rdata    (s3_reg_rdata),
        .out_valid    (s3_out_valid),
        .out_data     (s3_out_data),
        .drain_valid  (s3_drain_valid),
        .drain_data   (s3_drain_data)
    );

    // Scan chains of the top are stitched after synthesis
    assign scan_out[11:0] = 12'd0;

    // Results
    ffu_output_buffer #(
        .DEPTH      (OUTPUT_DEPTH),
        .INDEX_BITS (OUTPUT_INDEX_BITS),
        .COUNT_BITS (OUTPUT_COUNT_BITS)
    ) u_output_buffer (
        .clk         (clk),
        .rst         (core_rst),
        .port_rst    (core_port_rst),
        .scan_en     (scan_en),
        .slice_valid (out_valid),
        .slice_data  ({return_data[223:192], return_data[159:128], return_data[95:64], return_data[31:0]}),
        .fused_valid (fused_valid),
        .fused_ready (fused_ready),
        .fused_data  (fused_data),
        .credit      (fused_credit)
    );

    ffu_table_engine #(
        .OUT_DEPTH      (DRAIN_DEPTH),
        .OUT_INDEX_BITS (DRAIN_INDEX_BITS),
        .OUT_COUNT_BITS (DRAIN_COUNT_BITS)
    ) u_table_engine (
        .clk             (clk),
        .rst             (core_rst),
        .port_rst        (core_port_rst),
        .scan_en         (scan_en),
        .tbl_in_valid    (tbl_in_valid),
        .tbl_in_ready    (tbl_in_ready),
        .tbl_in_data     (tbl_in_data),
        .tbl_out_valid   (tbl_out_valid),
        .tbl_out_ready   (tbl_out_ready),
        .tbl_out_data    (tbl_out_data),
        .request         (table_request),
        .go              (table_go),
        .done            (table_done),
        .command_valid   (command_valid),
        .command_drain   (command_drain),
        .command_slices  (command_slices),
        .command_op      (command_op),
        .command_table   (command_table),
        .command_addr    (command_addr),
        .command_take    (command_take),
        .table_word      (table_word),
        .table_word_used (table_word_used),
        .drain_valid     (drain_valid),
        .drain_data      (return_data),
        .drain_credit    (drain_credit),
        .seg_write       (seg_write),
        .seg_addr        (seg_addr),
        .seg_data_a      (seg_data_a),
        .seg_data_b      (seg_data_b),
        .seq_count       (seq_count),
        .item_total      (item_total),
        .header_error    (header_event)
    );

endmodule
