// ==========================================================================
// ffu_reg_fifo.v : register FIFO, a clock gate per 32-bit lane
// ==========================================================================
module ffu_reg_fifo #(
    parameter WIDTH      = 128,
    parameter DEPTH      = 8,
    parameter INDEX_BITS = 3,
    parameter COUNT_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output reg  [COUNT_BITS-1:0] count,
    output wire                  filled
);

    localparam [31:0]           LAST_WIDE = DEPTH - 1;
    localparam [INDEX_BITS-1:0] LAST      = LAST_WIDE[INDEX_BITS-1:0];
    localparam                  LANE      = 32;
    localparam                  LANES     = (WIDTH + LANE - 1) / LANE;

    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    reg                   write_lap;
    reg                   read_lap;
    wire [INDEX_BITS-1:0] write_following;
    wire [INDEX_BITS-1:0] read_following;
    wire                  write_wraps;
    wire                  read_wraps;
    wire [COUNT_BITS-1:0] count_pushed;
    wire [COUNT_BITS-1:0] count_popped;
    wire [WIDTH-1:0]      entry [0:DEPTH-1];
    wire [WIDTH-1:0]      picked [0:DEPTH];

    // Pointers and fill level
    // pop may arrive late, so it only selects between prepared values.
    // The lap bits tell a full FIFO from an empty one, so that filled
    // comes from the pointers alone and pop loads nothing but the read
    // pointer.
    assign write_wraps = write_index == LAST;
    assign read_wraps = read_index == LAST;
    assign write_following = write_wraps ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
    assign read_following = read_wraps ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
    assign count_pushed = push ? count + 1'b1 : count;
    assign count_popped = push ? count : count - 1'b1;
    assign filled = (write_index != read_index) | (write_lap != read_lap);

    always @(posedge clk) begin
        if (rst) begin
            write_index <= {INDEX_BITS{1'b0}};
            write_lap <= 1'b0;
            count <= {COUNT_BITS{1'b0}};
        end else begin
            if (push) begin
                write_index <= write_following;
                write_lap <= write_lap ^ write_wraps;
            end
            count <= pop ? count_popped : count_pushed;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_index <= {INDEX_BITS{1'b0}};
            read_lap <= 1'b0;
        end else if (pop) begin
            read_index <= read_following;
            read_lap <= read_lap ^ read_wraps;
        end
    end

    // Storage
    // Each lane of an entry has a clock gate of its own, which drives its
    // 32 registers straight, within the fanout limit. A gate over a whole
    // entry took its clock a buffer level ahead of its registers, and an
    // enable from the gradient pins missed by that lead.
    genvar slot;
    genvar lane;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] SLOT = slot;

            wire             write;
            wire [WIDTH-1:0] value;

            assign write = (push & (write_index == SLOT)) | rst;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                localparam LOW  = lane * LANE;
                localparam HIGH = (LOW + LANE > WIDTH) ? WIDTH - 1 : LOW + LANE - 1;

                wire                gated_clk;
                reg  [HIGH:LOW]     bits;

                ffu_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    bits <= push_data[HIGH:LOW];
                end

                assign value[HIGH:LOW] = bits;
            end

            assign entry[slot] = value;
        end
    endgenerate

    // Head select
    // An AND-OR over the real entries only, so an index past the last
    // entry reads zero instead of an entry that does not exist.
    assign picked[0] = {WIDTH{1'b0}};

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_pick
            localparam [INDEX_BITS-1:0] SLOT = slot;

            assign picked[slot+1] = picked[slot] | (entry[slot] & {WIDTH{read_index == SLOT}});
        end
    endgenerate

    assign head = picked[DEPTH];

endmodule
