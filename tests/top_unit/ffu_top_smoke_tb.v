// ==========================================================================
// ffu_top_smoke_tb.v : directed smoke tests of the top level
// ==========================================================================
`timescale 1ns/1ps

module ffu_top_smoke_tb;

    // ======================================================================
    // Ports
    // ======================================================================

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          axil_aresetn = 1'b1;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [43:0]  scan_in = 44'd0;
    wire [43:0]  scan_out;
    reg          meta_valid = 1'b0;
    wire         meta_ready;
    reg  [63:0]  meta_data = 64'd0;
    reg          emb_valid = 1'b0;
    wire         emb_ready;
    reg  [127:0] emb_data = 128'd0;
    wire         fused_valid;
    reg          fused_ready = 1'b0;
    wire [127:0] fused_data;
    reg          grad_valid = 1'b0;
    wire         grad_ready;
    reg  [127:0] grad_data = 128'd0;
    reg          tbl_in_valid = 1'b0;
    wire         tbl_in_ready;
    reg  [63:0]  tbl_in_data = 64'd0;
    wire         tbl_out_valid;
    reg          tbl_out_ready = 1'b0;
    wire [63:0]  tbl_out_data;
    reg          axil_awvalid = 1'b0;
    wire         axil_awready;
    reg  [11:0]  axil_awaddr = 12'd0;
    reg          axil_wvalid = 1'b0;
    wire         axil_wready;
    reg  [31:0]  axil_wdata = 32'd0;
    reg  [3:0]   axil_wstrb = 4'd0;
    wire         axil_bvalid;
    reg          axil_bready = 1'b0;
    wire [1:0]   axil_bresp;
    reg          axil_arvalid = 1'b0;
    wire         axil_arready;
    reg  [11:0]  axil_araddr = 12'd0;
    wire         axil_rvalid;
    reg          axil_rready = 1'b0;
    wire [31:0]  axil_rdata;
    wire [1:0]   axil_rresp;
    wire         axil_phase;

    // Inputs change a quarter period after the clock edge, clear of the
    // divided clock, which rises a delta after clk in simulation. Every
    // simulator then samples them at the next edge whatever order it runs
    // processes in.
    localparam real PERIOD = 1.176;
    localparam real DRIVE  = PERIOD / 4.0;

    // Reset times in clk edges
    localparam CORE_READY   = 16;
    localparam AXI_READY    = 24;
    localparam CORE_CLOSE   = 3;
    localparam AXI_CLOSE    = 5;
    localparam AXI_ALONE    = 6;

    always #(PERIOD / 2.0) clk = ~clk;

    ffu_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axil_aresetn  (axil_aresetn),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .meta_valid    (meta_valid),
        .meta_ready    (meta_ready),
        .meta_data     (meta_data),
        .emb_valid     (emb_valid),
        .emb_ready     (emb_ready),
        .emb_data      (emb_data),
        .fused_valid   (fused_valid),
        .fused_ready   (fused_ready),
        .fused_data    (fused_data),
        .grad_valid    (grad_valid),
        .grad_ready    (grad_ready),
        .grad_data     (grad_data),
        .tbl_in_valid  (tbl_in_valid),
        .tbl_in_ready  (tbl_in_ready),
        .tbl_in_data   (tbl_in_data),
        .tbl_out_valid (tbl_out_valid),
        .tbl_out_ready (tbl_out_ready),
        .tbl_out_data  (tbl_out_data),
        .axil_awvalid  (axil_awvalid),
        .axil_awready  (axil_awready),
        .axil_awaddr   (axil_awaddr),
        .axil_wvalid   (axil_wvalid),
        .axil_wready   (axil_wready),
        .axil_wdata    (axil_wdata),
        .axil_wstrb    (axil_wstrb),
        .axil_bvalid   (axil_bvalid),
        .axil_bready   (axil_bready),
        .axil_bresp    (axil_bresp),
        .axil_arvalid  (axil_arvalid),
        .axil_arready  (axil_arready),
        .axil_araddr   (axil_araddr),
        .axil_rvalid   (axil_rvalid),
        .axil_rready   (axil_rready),
        .axil_rdata    (axil_rdata),
        .axil_rresp    (axil_rresp),
        .axil_phase    (axil_phase)
    );

    // ======================================================================
    // Bookkeeping
    // ======================================================================

    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;
    reg     watching = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #200000;
        $display("SMOKE FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end

    // Synchronized resets behind the ports
    wire core_rst = dut.u_reset_ctrl.core_rst;
    wire axil_rst = dut.u_reset_ctrl.axil_rst;

    // Control outputs
    localparam CONTROLS = 16;

    wire [CONTROLS-1:0] controls = {axil_phase, axil_rresp, axil_bresp, axil_rvalid, axil_bvalid,
                                    axil_arready, axil_wready, axil_awready,
                                    tbl_out_valid, fused_valid, tbl_in_ready, grad_ready, emb_ready, meta_ready};
    wire [CONTROLS-1:0] axil_side = 16'b1111_1111_1100_0000;
    wire [10:0]         handshakes = {axil_rvalid, axil_bvalid, axil_arready, axil_wready, axil_awready,
                                      tbl_out_valid, fused_valid, tbl_in_ready, grad_ready, emb_ready, meta_ready};

    function [8*14-1:0] control_name(input integer index);
        case (index)
            0:  control_name = "meta_ready";
            1:  control_name = "emb_ready";
            2:  control_name = "grad_ready";
            3:  control_name = "tbl_in_ready";
            4:  control_name = "fused_valid";
            5:  control_name = "tbl_out_valid";
            6:  control_name = "axil_awready";
            7:  control_name = "axil_wready";
            8:  control_name = "axil_arready";
            9:  control_name = "axil_bvalid";
            10: control_name = "axil_rvalid";
            11: control_name = "axil_bresp[0]";
            12: control_name = "axil_bresp[1]";
            13: control_name = "axil_rresp[0]";
            14: control_name = "axil_rresp[1]";
            default: control_name = "axil_phase";
        endcase
    endfunction

    // Last unknown cycle of each control output after power-up
    integer release_cycle = -1;
    integer unknown_last [0:CONTROLS-1];
    integer bit_index;

    initial begin
        for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) unknown_last[bit_index] = -1;
    end

    always @(posedge clk) begin
        if (release_cycle < 0 || cycle - release_cycle <= AXI_READY + 8) begin
            for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
                if ($isunknown(controls[bit_index])) unknown_last[bit_index] = cycle;
            end
        end
    end

    // Checks in every cycle, of the values in the cycle that this edge ends
    always @(posedge clk) begin
        // known and low from the edge at which each domain's reset acts
        if (core_rst === 1'b1 && handshakes[5:0] !== 6'd0) begin
            $display("FAIL cycle %0d: a core ready or valid output is %b while core_rst is high", cycle, handshakes[5:0]);
            errors = errors + 1;
        end
        // In the power-up reset the AXI domain has no clock until the
        // divider is cleared at release, so only its own reset counts there.
        if ((axil_rst === 1'b1 || (core_rst === 1'b1 && release_cycle >= 0 && cycle > release_cycle + AXI_READY))
            && handshakes[10:6] !== 5'd0) begin
            $display("FAIL cycle %0d: an AXI ready or valid is %b while axil_rst is high", cycle, handshakes[10:6]);
            errors = errors + 1;
        end

        // known once the resets have been released for the ready-again time
        if (watching && release_cycle >= 0) begin
            if (cycle - release_cycle > CORE_READY && ^(controls & ~axil_side) === 1'bx) begin
                $display("FAIL cycle %0d: unknown core control output %b", cycle, controls);
                errors = errors + 1;
            end
            if (cycle - release_cycle > AXI_READY && (^controls === 1'bx || ^scan_out === 1'bx)) begin
                $display("FAIL cycle %0d: unknown control output %b", cycle, controls);
                errors = errors + 1;
            end
            if (cycle - release_cycle > AXI_READY &&
                ((fused_valid !== 1'b1 && fused_data !== 128'd0) || (tbl_out_valid !== 1'b1 && tbl_out_data !== 64'd0) ||
                 (axil_rvalid !== 1'b1 && {axil_rresp, axil_rdata} !== 34'd0) || (axil_bvalid !== 1'b1 && axil_bresp !== 2'd0))) begin
                $display("FAIL cycle %0d: data output not zero while its valid is low", cycle);
                errors = errors + 1;
            end
        end
    end

    task report_unknowns;
        begin
            for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
                if (unknown_last[bit_index] < 0) begin
                    $display("power-up: %0s never unknown", control_name(bit_index));
                end else if (unknown_last[bit_index] < release_cycle) begin
                    $display("power-up: %0s unknown in cycles 0 to %0d of the reset, released in cycle %0d",
                             control_name(bit_index), unknown_last[bit_index], release_cycle);
                end else begin
                    $display("power-up: %0s unknown from cycle 0 to release + %0d",
                             control_name(bit_index), unknown_last[bit_index] - release_cycle);
                end
            end
        end
    endtask

    // ======================================================================
    // AXI4-Lite master on clk, aligned to axil_phase
    // ======================================================================

    integer axi_handshake_cycle = 0;

    task axil_edge;
        begin
            @(posedge clk);
            while (axil_phase !== 1'b1) @(posedge clk);
        end
    endtask

    task axi_write(input [11:0] addr, input [31:0] data, input [3:0] strobe, output [1:0] resp);
        begin
            axil_edge;
            axil_awvalid <= #DRIVE 1'b1;
            axil_awaddr <= #DRIVE addr;
            axil_wvalid <= #DRIVE 1'b1;
            axil_wdata <= #DRIVE data;
            axil_wstrb <= #DRIVE strobe;
            axil_edge;
            while (axil_awready !== 1'b1) axil_edge;
            if (axil_wready !== 1'b1) begin
                $display("FAIL: AW and W taken apart");
                errors = errors + 1;
            end
            axi_handshake_cycle = cycle;
            axil_awvalid <= #DRIVE 1'b0;
            axil_wvalid <= #DRIVE 1'b0;
            axil_awaddr <= #DRIVE $random;
            axil_wdata <= #DRIVE $random;
            axil_bready <= #DRIVE 1'b1;
            axil_edge;
            while (axil_bvalid !== 1'b1) axil_edge;
            resp = axil_bresp;
            axil_bready <= #DRIVE 1'b0;
        end
    endtask

    task axi_read(input [11:0] addr, output [31:0] data, output [1:0] resp);
        begin
            axil_edge;
            axil_arvalid <= #DRIVE 1'b1;
            axil_araddr <= #DRIVE addr;
            axil_edge;
            while (axil_arready !== 1'b1) axil_edge;
            axi_handshake_cycle = cycle;
            axil_arvalid <= #DRIVE 1'b0;
            axil_araddr <= #DRIVE $random;
            axil_rready <= #DRIVE 1'b1;
            axil_edge;
            while (axil_rvalid !== 1'b1) axil_edge;
            data = axil_rdata;
            resp = axil_rresp;
            axil_rready <= #DRIVE 1'b0;
        end
    endtask

    reg [31:0] read_data;
    reg [1:0]  read_resp;
    reg [1:0]  write_resp;

    task expect_read(input [11:0] addr, input [31:0] want, input [1:0] want_resp);
        begin
            axi_read(addr, read_data, read_resp);
            checks = checks + 1;
            if (read_data !== want || read_resp !== want_resp) begin
                $display("FAIL cycle %0d: read %h gave %h/%0d, expected %h/%0d", cycle, addr, read_data, read_resp, want, want_resp);
                errors = errors + 1;
            end
        end
    endtask

    task expect_write(input [11:0] addr, input [31:0] data, input [3:0] strobe, input [1:0] want_resp);
        begin
            axi_write(addr, data, strobe, write_resp);
            checks = checks + 1;
            if (write_resp !== want_resp) begin
                $display("FAIL cycle %0d: write %h gave response %0d, expected %0d", cycle, addr, write_resp, want_resp);
                errors = errors + 1;
            end
        end
    endtask

    // ======================================================================
    // Table port
    // ======================================================================

    task tbl_send(input [63:0] word);
        begin
            tbl_in_valid <= #DRIVE 1'b1;
            tbl_in_data <= #DRIVE word;
            @(posedge clk);
            while (tbl_in_ready !== 1'b1) @(posedge clk);
            tbl_in_valid <= #DRIVE 1'b0;
            tbl_in_data <= #DRIVE 64'd0;
        end
    endtask

    function [63:0] header(input [3:0] op, input [1:0] table_id, input [5:0] row, input [11:0] count);
        begin
            header = {op, 2'b00, table_id, 34'd0, row, 4'd0, count};
        end
    endfunction

    function [15:0] bf16_of(input integer value);
        integer exponent;
        begin
            exponent = 0;
            while ((value >> (exponent + 1)) != 0) exponent = exponent + 1;
            bf16_of = {1'b0, 8'd127 + exponent[7:0], 7'd0} | ((value << (7 - exponent)) & 16'h7F);
        end
    endfunction

    function [15:0] random_bf16(input integer unused);
        reg [31:0] bits;
        begin
            bits = $random;
            random_bf16 = {bits[15], 8'd100 + {3'd0, bits[12:8]}, bits[6:0]};
        end
    endfunction

    // Gather tables: position rows carry p+1 in dimensions 0-7, time rows
    // t+1 in 8-15 and action rows a+1 in 16-23, so each fused beat shows one
    // index with exact arithmetic.
    task load_tables;
        integer table_id;
        integer row;
        integer word;
        reg [15:0] value;
        begin
            for (table_id = 0; table_id < 3; table_id = table_id + 1) begin
                tbl_send(header(4'd2, table_id, 6'd0, 12'd64));
                for (row = 0; row < 64; row = row + 1) begin
                    value = bf16_of(row + 1);
                    for (word = 0; word < 8; word = word + 1) begin
                        if (word / 2 == table_id) tbl_send({4{value}});
                        else tbl_send(64'd0);
                    end
                end
            end
        end
    endtask

    // ======================================================================
    // Reference segment table and indices
    // ======================================================================

    integer    entry_count;
    integer    entry_start [0:2047];
    integer    entry_length [0:2047];
    reg [31:0] entry_query [0:2047];
    reg [31:0] bound [0:62];
    integer    item_total;
    integer    walk;

    integer    seq_length [0:255];
    reg [31:0] seq_query [0:255];

    task write_segments(input integer count);
        integer index;
        integer sum;
        reg [63:0] word;
        begin
            tbl_send(header(4'd1, 2'd0, 6'd0, count));
            entry_count = 0;
            sum = 0;
            for (index = 0; index < count; index = index + 1) begin
                word = {17'd0, seq_length[index][14:0], seq_query[index]};
                word[63:47] = $random;
                tbl_send(word);
                if (seq_length[index] != 0) begin
                    entry_start[entry_count] = sum;
                    entry_length[entry_count] = seq_length[index];
                    entry_query[entry_count] = seq_query[index];
                    entry_count = entry_count + 1;
                    sum = sum + seq_length[index];
                end
            end
            item_total = sum;
        end
    endtask

    task reference_indices(input integer offset, input [31:0] stamp, output [5:0] position, output [5:0] bucket, output error);
        integer reverse;
        reg [31:0] delta;
        integer index;
        begin
            if (offset >= entry_start[walk] + entry_length[walk] && walk + 1 < entry_count) walk = walk + 1;
            error = offset >= entry_start[walk] + entry_length[walk];
            reverse = entry_start[walk] + entry_length[walk] - 1 - offset;
            position = (reverse < 0) ? 6'd0 : ((reverse > 63) ? 6'd63 : reverse[5:0]);
            delta = (entry_query[walk] >= stamp) ? entry_query[walk] - stamp : 32'd0;
            bucket = 6'd0;
            for (index = 0; index < 63; index = index + 1) begin
                if (delta >= bound[index]) bucket = bucket + 1'b1;
            end
        end
    endtask

    // ======================================================================
    // Items and expected results
    // ======================================================================

    integer     item_count;
    integer     item_offset [0:1023];
    reg [31:0]  item_stamp [0:1023];
    reg [5:0]   item_action [0:1023];
    reg [127:0] item_beat [0:4095];
    reg [127:0] expect_beat [0:4095];
    reg [5:0]   expect_pos [0:1023];
    reg [5:0]   expect_time [0:1023];
    reg         expect_error;

    task build_expectations(input backward);
        integer item;
        integer dim;
        reg [5:0] position;
        reg [5:0] bucket;
        reg error;
        reg [127:0] random_beat;
        begin
            walk = 0;
            expect_error = 1'b0;
            for (item = 0; item < item_count; item = item + 1) begin
                reference_indices(item_offset[item], item_stamp[item], position, bucket, error);
                expect_error = expect_error | error;
                expect_pos[item] = position;
                expect_time[item] = bucket;
                for (dim = 0; dim < 8; dim = dim + 1) begin
                    random_beat[16*dim +: 16] = random_bf16(0);
                end
                if (backward) begin
                    item_beat[4*item] = random_beat;
                    for (dim = 0; dim < 8; dim = dim + 1) begin
                        random_beat[16*dim +: 16] = random_bf16(0);
                    end
                    item_beat[4*item+1] = random_beat;
                    for (dim = 0; dim < 8; dim = dim + 1) begin
                        random_beat[16*dim +: 16] = random_bf16(0);
                    end
                    item_beat[4*item+2] = random_beat;
                    for (dim = 0; dim < 8; dim = dim + 1) begin
                        random_beat[16*dim +: 16] = random_bf16(0);
                    end
                    item_beat[4*item+3] = random_beat;
                end else begin
                    item_beat[4*item] = 128'd0;
                    item_beat[4*item+1] = 128'd0;
                    item_beat[4*item+2] = 128'd0;
                    item_beat[4*item+3] = random_beat;
                    expect_beat[4*item] = {8{bf16_of(position + 1)}};
                    expect_beat[4*item+1] = {8{bf16_of(bucket + 1)}};
                    expect_beat[4*item+2] = {8{bf16_of(item_action[item] + 1)}};
                    expect_beat[4*item+3] = random_beat;
                end
            end
        end
    endtask

    // ======================================================================
    // Streams
    // ======================================================================

    integer meta_cycle [0:1023];
    integer fused_seen;
    integer fused_mode = 0;
    integer fused_cycle [0:4095];
    reg     fused_checking = 1'b0;

    task automatic feed_items(input backward);
        integer item;
        integer beat;
        begin
            fork
                begin
                    for (item = 0; item < item_count; item = item + 1) begin
                        meta_valid <= #DRIVE 1'b1;
                        meta_data <= #DRIVE {2'b11, item_offset[item][23:0], item_action[item], item_stamp[item]};
                        @(posedge clk);
                        while (meta_ready !== 1'b1) @(posedge clk);
                        meta_cycle[item] = cycle;
                    end
                    meta_valid <= #DRIVE 1'b0;
                end
                begin
                    for (beat = 0; beat < 4 * item_count; beat = beat + 1) begin
                        if (backward) begin
                            grad_valid <= #DRIVE 1'b1;
                            grad_data <= #DRIVE item_beat[beat];
                            @(posedge clk);
                            while (grad_ready !== 1'b1) @(posedge clk);
                        end else begin
                            emb_valid <= #DRIVE 1'b1;
                            emb_data <= #DRIVE item_beat[beat];
                            @(posedge clk);
                            while (emb_ready !== 1'b1) @(posedge clk);
                        end
                    end
                    emb_valid <= #DRIVE 1'b0;
                    grad_valid <= #DRIVE 1'b0;
                end
            join
        end
    endtask

    // Fused sink: modes 0 always ready, 1 pattern 1010, 2 pattern 1100,
    // 3 random
    always @(posedge clk) begin
        if (fused_checking) begin
            if (fused_valid === 1'b1 && fused_ready === 1'b1) begin
                checks = checks + 1;
                if (fused_seen >= 4 * item_count) begin
                    $display("FAIL cycle %0d: extra fused beat %h", cycle, fused_data);
                    errors = errors + 1;
                end else if (fused_data !== expect_beat[fused_seen]) begin
                    $display("FAIL cycle %0d: fused beat %0d is %h, expected %h", cycle, fused_seen, fused_data, expect_beat[fused_seen]);
                    errors = errors + 1;
                end
                fused_cycle[fused_seen] = cycle;
                fused_seen = fused_seen + 1;
            end
            case (fused_mode)
                0: fused_ready <= 1'b1;
                1: fused_ready <= cycle[0];
                2: fused_ready <= cycle[1];
                default: fused_ready <= $random;
            endcase
        end else begin
            fused_ready <= 1'b0;
        end
    end

    task wait_idle;
        integer guard;
        begin
            guard = 0;
            read_data = 32'hFFFF_FFFF;
            while (read_data[1:0] != 2'b00 && guard < 200) begin
                axi_read(12'h004, read_data, read_resp);
                guard = guard + 1;
            end
            repeat (60) @(posedge clk);
        end
    endtask

    task run_forward(input integer mode);
        integer guard;
        begin
            build_expectations(1'b0);
            fused_seen = 0;
            fused_mode = mode;
            fused_checking = 1'b1;
            expect_write(12'h000, 32'h1, 4'hF, 2'd0);
            feed_items(1'b0);
            guard = 0;
            while (fused_seen < 4 * item_count && guard < 20000) begin
                @(posedge clk);
                guard = guard + 1;
            end
            repeat (40) @(posedge clk);
            fused_checking = 1'b0;
            checks = checks + 1;
            if (fused_seen != 4 * item_count) begin
                $display("FAIL: %0d fused beats, expected %0d", fused_seen, 4 * item_count);
                errors = errors + 1;
            end
            wait_idle;
        end
    endtask

    // ======================================================================
    // Drain sink
    // ======================================================================

    reg  [63:0] drained [0:1023];
    integer     drained_seen;
    reg         drain_random = 1'b0;

    always @(posedge clk) begin
        if (tbl_out_valid === 1'b1 && tbl_out_ready === 1'b1) begin
            drained[drained_seen] = tbl_out_data;
            drained_seen = drained_seen + 1;
        end
        tbl_out_ready <= drain_random ? $random : 1'b1;
    end

    // ======================================================================
    // Sequence
    // ======================================================================

    integer index;
    integer item;
    integer row;
    integer word;
    integer table_id;
    integer start_cycle;
    integer tbl_ready_cycle;
    reg [63:0] want_word;
    reg [63:0] want_drain [0:1023];
    reg [31:0] saved;
    reg [37:0] sample;

    integer edge_count;
    integer axi_closed_edge;
    integer core_closed_edge;
    integer ready_edge;

    // Edges after a reset pin falls, until the AXI response and the table
    // port ready have both dropped
    task close_edges(input integer limit);
        begin
            axi_closed_edge = -1;
            core_closed_edge = -1;
            for (edge_count = 1; edge_count <= limit; edge_count = edge_count + 1) begin
                @(posedge clk);
                #(PERIOD / 2.0);
                if (axi_closed_edge < 0 && axil_bvalid === 1'b0) axi_closed_edge = edge_count;
                if (core_closed_edge < 0 && tbl_in_ready === 1'b0) core_closed_edge = edge_count;
            end
        end
    endtask

    initial begin
        // ------------------------------------------------------------------
        // Reset from an all-X start, both resets at minimum length and
        // released together
        // ------------------------------------------------------------------
        repeat (8) @(posedge clk);
        axil_aresetn <= #DRIVE 1'b0;
        repeat (8) @(posedge clk);
        start_cycle = cycle;
        release_cycle = cycle;
        watching <= 1'b1;
        rst_n <= #DRIVE 1'b1;
        axil_aresetn <= #DRIVE 1'b1;
        fork
            begin
                // read in the first axil_clk cycle after release
                expect_read(12'h000, 32'd0, 2'd0);
                $display("reset: first read taken %0d cycles after release", axi_handshake_cycle - start_cycle);
                checks = checks + 1;
                if (axi_handshake_cycle - start_cycle > AXI_READY) begin
                    $display("FAIL: AXI ready again after %0d cycles", axi_handshake_cycle - start_cycle);
                    errors = errors + 1;
                end
            end
            begin
                @(posedge clk);
                while (tbl_in_ready !== 1'b1) @(posedge clk);
                tbl_ready_cycle = cycle;
                $display("reset: tbl_in_ready high %0d cycles after release", tbl_ready_cycle - start_cycle);
                checks = checks + 1;
                if (tbl_ready_cycle - start_cycle > CORE_READY) begin
                    $display("FAIL: table port ready again after %0d cycles", tbl_ready_cycle - start_cycle);
                    errors = errors + 1;
                end
            end
        join
        expect_read(12'h004, 32'd0, 2'd0);
        expect_read(12'h008, 32'd0, 2'd0);
        expect_read(12'h00C, 32'd0, 2'd0);
        expect_read(12'h100, 32'd0, 2'd0);
        expect_read(12'h27C, 32'h3F80_0000, 2'd0);
        report_unknowns;
        $display("reset: done at cycle %0d, %0d errors", cycle, errors);

        // ------------------------------------------------------------------
        // Registers over AXI
        // ------------------------------------------------------------------
        expect_write(12'h114, 32'h1234_5678, 4'hF, 2'd0);
        expect_read(12'h114, 32'h1234_5678, 2'd0);
        expect_read(12'h117, 32'h1234_5678, 2'd0);
        expect_write(12'h114, 32'hFFFF_FFFF, 4'h7, 2'd2);
        expect_read(12'h114, 32'h1234_5678, 2'd0);
        expect_write(12'h224, 32'h4000_0000, 4'hF, 2'd0);
        expect_read(12'h224, 32'h4000_0000, 2'd0);
        expect_read(12'h220, 32'h3F80_0000, 2'd0);
        expect_write(12'h224, 32'h3F80_0000, 4'hF, 2'd0);
        expect_read(12'h224, 32'h3F80_0000, 2'd0);
        expect_read(12'h1FC, 32'd0, 2'd2);
        expect_read(12'h010, 32'd0, 2'd2);
        expect_read(12'h280, 32'd0, 2'd2);
        expect_write(12'h1FC, 32'h1, 4'hF, 2'd2);
        expect_write(12'h008, 32'h55, 4'hF, 2'd0);
        expect_read(12'h008, 32'd0, 2'd0);
        expect_write(12'h000, 32'h2, 4'hF, 2'd0);
        expect_read(12'h000, 32'h2, 2'd0);
        expect_write(12'h000, 32'h0, 4'hF, 2'd0);

        // write and read offered together, the write first
        axil_edge;
        axil_awvalid <= #DRIVE 1'b1;
        axil_awaddr <= #DRIVE 12'h11C;
        axil_wvalid <= #DRIVE 1'b1;
        axil_wdata <= #DRIVE 32'hCAFE_0001;
        axil_wstrb <= #DRIVE 4'hF;
        axil_arvalid <= #DRIVE 1'b1;
        axil_araddr <= #DRIVE 12'h11C;
        axil_bready <= #DRIVE 1'b1;
        axil_rready <= #DRIVE 1'b1;
        saved = 32'd0;
        index = 0;
        while (index < 200 && saved[6:3] != 4'b1111) begin
            axil_edge;
            sample = {axil_awready, axil_arready, axil_bvalid, axil_rvalid, axil_rresp, axil_rdata};
            if (sample[37] === 1'b1 && !saved[3]) begin
                saved[3] = 1'b1;
                axil_awvalid <= #DRIVE 1'b0;
                axil_wvalid <= #DRIVE 1'b0;
                if (saved[4]) saved[0] = 1'b1;
            end
            if (sample[36] === 1'b1 && !saved[4]) begin
                saved[4] = 1'b1;
                axil_arvalid <= #DRIVE 1'b0;
                if (!saved[3]) saved[1] = 1'b1;
            end
            if (sample[35] === 1'b1 && !saved[5]) begin
                saved[5] = 1'b1;
                axil_bready <= #DRIVE 1'b0;
            end
            if (sample[34] === 1'b1 && !saved[6]) begin
                saved[6] = 1'b1;
                axil_rready <= #DRIVE 1'b0;
                if (sample[33:0] !== {2'd0, 32'hCAFE_0001}) saved[2] = 1'b1;
            end
            index = index + 1;
        end
        checks = checks + 1;
        if (saved[2:0] != 3'd0 || index >= 200) begin
            $display("FAIL: write and read together, flags %b", saved[6:0]);
            errors = errors + 1;
        end

        // an AXI reset while a gain read is at the slice drops that read,
        // and the next read gets its own data
        axil_edge;
        axil_arvalid <= #DRIVE 1'b1;
        axil_araddr <= #DRIVE 12'h224;
        axil_edge;
        while (axil_arready !== 1'b1) axil_edge;
        axil_arvalid <= #DRIVE 1'b0;
        @(posedge clk);
        axil_aresetn <= #DRIVE 1'b0;
        repeat (8) @(posedge clk);
        axil_aresetn <= #DRIVE 1'b1;
        repeat (4) @(posedge clk);
        checks = checks + 1;
        if (axil_rvalid === 1'b1) begin
            $display("FAIL: response of a dropped read appeared");
            errors = errors + 1;
        end
        expect_read(12'h114, 32'h1234_5678, 2'd0);
        expect_read(12'h224, 32'h3F80_0000, 2'd0);
        $display("registers: done at cycle %0d, %0d errors", cycle, errors);

        // ------------------------------------------------------------------
        // Bounds 0, 10, 20, ... and the segment table
        // ------------------------------------------------------------------
        for (index = 0; index < 63; index = index + 1) begin
            bound[index] = 10 * index;
            expect_write(12'h100 + 4 * index, 10 * index, 4'hF, 2'd0);
        end
        expect_read(12'h1F8, 32'd620, 2'd0);

        // lengths 3 0 2 1 1 0 0 70 1 2, one sequence longer than 64
        seq_length[0] = 3;  seq_query[0] = 32'd1000;
        seq_length[1] = 0;  seq_query[1] = 32'd50;
        seq_length[2] = 2;  seq_query[2] = 32'd2000;
        seq_length[3] = 1;  seq_query[3] = 32'd300;
        seq_length[4] = 1;  seq_query[4] = 32'd400;
        seq_length[5] = 0;  seq_query[5] = 32'd0;
        seq_length[6] = 0;  seq_query[6] = 32'd0;
        seq_length[7] = 70; seq_query[7] = 32'd650;
        seq_length[8] = 1;  seq_query[8] = 32'd700;
        seq_length[9] = 2;  seq_query[9] = 32'd80;
        write_segments(10);
        repeat (10) @(posedge clk);
        expect_read(12'h008, entry_count, 2'd0);
        expect_read(12'h00C, item_total, 2'd0);
        $display("segment table: %0d entries, %0d items, done at cycle %0d, %0d errors", entry_count, item_total, cycle, errors);

        // ------------------------------------------------------------------
        // Forward passes under four fused_ready patterns
        // ------------------------------------------------------------------
        load_tables;
        item_count = item_total;
        for (item = 0; item < item_count; item = item + 1) begin
            item_offset[item] = item;
            item_stamp[item] = 32'd1000 - 9 * item;
            item_action[item] = (7 * item) % 64;
        end
        run_forward(0);
        index = (fused_cycle[4 * item_count - 1] - fused_cycle[39]) * 1000 / (item_count - 10);
        $display("forward: %0d items, %0d.%03d cycles an item in the steady part", item_count, index / 1000, index % 1000);
        checks = checks + 1;
        if (index > 4100) begin
            $display("FAIL: forward throughput below one item every four cycles");
            errors = errors + 1;
        end
        run_forward(1);
        run_forward(2);
        run_forward(3);
        expect_read(12'h004, 32'd0, 2'd0);
        $display("forward: done at cycle %0d, %0d errors", cycle, errors);

        // a run of length-1 sequences with empty ones between them
        for (index = 0; index < 96; index = index + 1) begin
            seq_length[index] = (index % 3 == 2) ? 0 : 1;
            seq_query[index] = 32'd500 + 3 * index;
        end
        write_segments(96);
        item_count = item_total;
        for (item = 0; item < item_count; item = item + 1) begin
            item_offset[item] = item;
            item_stamp[item] = 32'd500 - 5 * item;
            item_action[item] = 6'd5;
        end
        run_forward(0);
        index = (fused_cycle[4 * item_count - 1] - fused_cycle[39]) * 1000 / (item_count - 10);
        $display("forward, length-1 run: %0d items, %0d.%03d cycles an item in the steady part", item_count, index / 1000, index % 1000);
        checks = checks + 1;
        if (index > 4100) begin
            $display("FAIL: forward throughput below one item every four cycles");
            errors = errors + 1;
        end

        // backward throughput over the same table
        build_expectations(1'b1);
        expect_write(12'h000, 32'h3, 4'hF, 2'd0);
        feed_items(1'b1);
        index = (meta_cycle[item_count - 1] - meta_cycle[9]) * 1000 / (item_count - 10);
        $display("backward: %0d items, %0d.%03d cycles an item in the steady part", item_count, index / 1000, index % 1000);
        checks = checks + 1;
        if (index > 4100) begin
            $display("FAIL: backward throughput below one item every four cycles");
            errors = errors + 1;
        end
        wait_idle;

        // ------------------------------------------------------------------
        // Backward pass and drain
        // ------------------------------------------------------------------
        tbl_send(header(4'd4, 2'd3, 6'd0, 12'd64));
        seq_length[0] = 4;  seq_query[0] = 32'd100;
        write_segments(1);
        item_count = 4;
        for (item = 0; item < 4; item = item + 1) begin
            item_offset[item] = item;
            item_stamp[item] = 32'd100 - 10 * item - 5;
            item_action[item] = 10 + item;
        end
        build_expectations(1'b1);
        expect_write(12'h000, 32'h3, 4'hF, 2'd0);
        feed_items(1'b1);
        wait_idle;
        drain_random = 1'b1;
        for (table_id = 0; table_id < 3; table_id = table_id + 1) begin
            for (row = 0; row < 64; row = row + 1) begin
                for (word = 0; word < 16; word = word + 1) begin
                    want_drain[16 * row + word] = 64'd0;
                end
            end
            for (item = 0; item < 4; item = item + 1) begin
                row = (table_id == 0) ? expect_pos[item] : ((table_id == 1) ? expect_time[item] : item_action[item]);
                for (word = 0; word < 16; word = word + 1) begin
                    want_word = {item_beat[4 * item + word / 4][32 * (word % 4) + 16 +: 16], 16'd0,
                                 item_beat[4 * item + word / 4][32 * (word % 4) +: 16], 16'd0};
                    want_drain[16 * row + word] = want_word;
                end
            end
            drained_seen = 0;
            tbl_send(header(4'd3, table_id, 6'd0, 12'd64));
            index = 0;
            while (drained_seen < 1024 && index < 20000) begin
                @(posedge clk);
                index = index + 1;
            end
            repeat (50) @(posedge clk);
            checks = checks + 1;
            if (drained_seen != 1024) begin
                $display("FAIL: table %0d drained %0d words", table_id, drained_seen);
                errors = errors + 1;
            end
            for (index = 0; index < 1024; index = index + 1) begin
                if (drained[index] !== want_drain[index]) begin
                    $display("FAIL: table %0d word %0d is %h, expected %h", table_id, index, drained[index], want_drain[index]);
                    errors = errors + 1;
                end
            end
        end
        drain_random = 1'b0;
        $display("backward and drain: done at cycle %0d, %0d errors", cycle, errors);

        // ------------------------------------------------------------------
        // Status errors
        // ------------------------------------------------------------------
        tbl_send(header(4'd7, 2'd0, 6'd0, 12'd1));
        tbl_send(header(4'd2, 2'd3, 6'd0, 12'd1));
        repeat (4) @(posedge clk);
        expect_read(12'h004, 32'h8, 2'd0);
        expect_write(12'h004, 32'h8, 4'hF, 2'd0);
        expect_read(12'h004, 32'h0, 2'd0);

        // an item beyond the last sequence sets SEQ_ERR
        seq_length[0] = 2;  seq_query[0] = 32'd10;
        seq_length[1] = 2;  seq_query[1] = 32'd10;
        write_segments(2);
        item_count = 4;
        item_offset[0] = 0;
        item_offset[1] = 1;
        item_offset[2] = 5;
        item_offset[3] = 6;
        for (item = 0; item < 4; item = item + 1) begin
            item_stamp[item] = 32'd3;
            item_action[item] = item;
        end
        run_forward(0);
        checks = checks + 1;
        if (expect_error !== 1'b1) begin
            $display("FAIL: reference model saw no sequence error");
            errors = errors + 1;
        end
        expect_read(12'h004, 32'h4, 2'd0);
        expect_write(12'h004, 32'h4, 4'hF, 2'd0);
        expect_read(12'h004, 32'h0, 2'd0);

        // a pass of zero items ends at once
        write_segments(0);
        expect_read(12'h00C, 32'd0, 2'd0);
        expect_write(12'h000, 32'h1, 4'hF, 2'd0);
        repeat (10) @(posedge clk);
        expect_read(12'h004, 32'h0, 2'd0);
        checks = checks + 1;
        if (meta_ready !== 1'b0 || emb_ready !== 1'b0) begin
            $display("FAIL: ports opened for an empty pass");
            errors = errors + 1;
        end

        // ------------------------------------------------------------------
        // Core reset while running
        // ------------------------------------------------------------------
        // The table port closes at the third edge and the AXI response soon
        // after, and both stay closed while the core registers are in reset.
        expect_write(12'h114, 32'h0000_5555, 4'hF, 2'd0);
        axil_edge;
        axil_awvalid <= #DRIVE 1'b1;
        axil_awaddr <= #DRIVE 12'h118;
        axil_wvalid <= #DRIVE 1'b1;
        axil_wdata <= #DRIVE 32'h0000_00AA;
        axil_wstrb <= #DRIVE 4'hF;
        axil_edge;
        while (axil_awready !== 1'b1) axil_edge;
        axil_awvalid <= #DRIVE 1'b0;
        axil_wvalid <= #DRIVE 1'b0;
        axil_edge;
        while (axil_bvalid !== 1'b1) axil_edge;
        repeat (3) @(posedge clk);
        checks = checks + 1;
        if (axil_bvalid !== 1'b1 || tbl_in_ready !== 1'b1) begin
            $display("FAIL: no held write response or table port closed before the reset");
            errors = errors + 1;
        end
        rst_n <= #DRIVE 1'b0;
        close_edges(12);
        $display("core reset: AXI response dropped at edge %0d, table port closed at edge %0d after rst_n fell",
                 axi_closed_edge, core_closed_edge);
        checks = checks + 1;
        if (axi_closed_edge < CORE_CLOSE || axi_closed_edge > AXI_CLOSE || core_closed_edge != CORE_CLOSE) begin
            $display("FAIL: core reset closed the AXI port at edge %0d and the core port at edge %0d, expected %0d to %0d and %0d",
                     axi_closed_edge, core_closed_edge, CORE_CLOSE, AXI_CLOSE, CORE_CLOSE);
            errors = errors + 1;
        end
        repeat (4) @(posedge clk);
        start_cycle = cycle;
        rst_n <= #DRIVE 1'b1;
        fork
            begin
                expect_read(12'h114, 32'd0, 2'd0);
                $display("core reset: first read taken %0d cycles after release", axi_handshake_cycle - start_cycle);
                checks = checks + 1;
                if (axi_handshake_cycle - start_cycle > AXI_READY) begin
                    $display("FAIL: AXI ready again after %0d cycles", axi_handshake_cycle - start_cycle);
                    errors = errors + 1;
                end
            end
            begin
                @(posedge clk);
                while (tbl_in_ready !== 1'b1) @(posedge clk);
                ready_edge = cycle;
                $display("core reset: tbl_in_ready high %0d cycles after release", ready_edge - start_cycle);
                checks = checks + 1;
                if (ready_edge - start_cycle > CORE_READY) begin
                    $display("FAIL: table port ready again after %0d cycles", ready_edge - start_cycle);
                    errors = errors + 1;
                end
            end
        join
        expect_read(12'h118, 32'd0, 2'd0);
        expect_read(12'h27C, 32'h3F80_0000, 2'd0);

        // ------------------------------------------------------------------
        // AXI reset alone
        // ------------------------------------------------------------------
        // The response drops, and the core runs on and keeps the write that
        // was taken.
        axil_edge;
        axil_awvalid <= #DRIVE 1'b1;
        axil_awaddr <= #DRIVE 12'h11C;
        axil_wvalid <= #DRIVE 1'b1;
        axil_wdata <= #DRIVE 32'h0000_0777;
        axil_wstrb <= #DRIVE 4'hF;
        axil_edge;
        while (axil_awready !== 1'b1) axil_edge;
        axil_awvalid <= #DRIVE 1'b0;
        axil_wvalid <= #DRIVE 1'b0;
        axil_edge;
        while (axil_bvalid !== 1'b1) axil_edge;
        axil_aresetn <= #DRIVE 1'b0;
        close_edges(AXI_ALONE + 4);
        $display("AXI reset: response dropped at edge %0d after axil_aresetn fell, table port %0s",
                 axi_closed_edge, core_closed_edge < 0 ? "open throughout" : "closed");
        checks = checks + 1;
        if (axi_closed_edge < 2 || axi_closed_edge > AXI_ALONE || core_closed_edge >= 0) begin
            $display("FAIL: AXI reset closed the AXI port at edge %0d and the core port at edge %0d",
                     axi_closed_edge, core_closed_edge);
            errors = errors + 1;
        end
        axil_aresetn <= #DRIVE 1'b1;
        start_cycle = cycle;
        expect_read(12'h11C, 32'h0000_0777, 2'd0);
        $display("AXI reset: first read taken %0d cycles after release", axi_handshake_cycle - start_cycle);
        checks = checks + 1;
        if (axi_handshake_cycle - start_cycle > AXI_READY) begin
            $display("FAIL: AXI ready again after %0d cycles", axi_handshake_cycle - start_cycle);
            errors = errors + 1;
        end

        $display("%0d checks, %0d errors, %0d cycles", checks, errors, cycle);
        if (errors == 0) $display("SMOKE PASS");
        else $display("SMOKE FAIL");
        $finish;
    end

endmodule
