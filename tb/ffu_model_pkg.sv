// ==========================================================================
// ffu_model_pkg.sv : reference model of the feature-fusion unit
// ==========================================================================

package ffu_model_pkg;

  // ========================================================================
  // Sizes and codes
  // ========================================================================

  localparam int TABLES  = 3;
  localparam int ROWS    = 64;
  localparam int DIMS    = 32;
  localparam int BOUNDS  = 63;
  localparam int SEQ_MAX = 2048;

  localparam bit [31:0] F32_QNAN  = 32'h7FC0_0000;
  localparam bit [15:0] BF16_QNAN = 16'h7FC0;
  localparam bit [31:0] F32_ONE   = 32'h3F80_0000;

  localparam bit [3:0] OP_SEG   = 4'd1;
  localparam bit [3:0] OP_LOAD  = 4'd2;
  localparam bit [3:0] OP_DRAIN = 4'd3;
  localparam bit [3:0] OP_CLEAR = 4'd4;

  localparam bit [11:0] A_CTRL       = 12'h000;
  localparam bit [11:0] A_STATUS     = 12'h004;
  localparam bit [11:0] A_SEQ_COUNT  = 12'h008;
  localparam bit [11:0] A_ITEM_TOTAL = 12'h00C;
  localparam bit [11:0] A_BOUND      = 12'h100;
  localparam bit [11:0] A_GAIN       = 12'h200;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  // ========================================================================
  // FP32 arithmetic
  // ========================================================================

  function automatic bit f32_is_nan(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  function automatic bit f32_is_inf(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  // subnormals count as zero
  function automatic bit f32_is_zero(bit [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic bit [31:0] bf16_widen(bit [15:0] h);
    return {h, 16'h0000};
  endfunction

  // Round mant * 2^scale to 24 bits with an unbounded exponent, then apply
  // the range rules. The LSB of mant may be a sticky bit.
  function automatic bit [31:0] f32_pack(bit sign, bit [63:0] mant, int scale);
    int        msb;
    int        shift;
    int        biased;
    bit [63:0] keep;
    bit [63:0] rest;
    bit [63:0] half;

    msb = 63;
    while (msb > 0 && !mant[msb]) msb--;
    shift = msb - 23;

    if (shift > 0) begin
      keep = mant >> shift;
      rest = mant & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && keep[0])) keep = keep + 64'd1;
      if (keep[24]) begin
        keep  = keep >> 1;
        shift = shift + 1;
      end
    end else begin
      keep = mant << (-shift);
    end

    biased = scale + shift + 23 + 127;
    if (biased >= 255) return {sign, 8'hFF, 23'd0};
    if (biased <= 0)   return {sign, 31'd0};
    return {sign, biased[7:0], keep[22:0]};
  endfunction

  function automatic bit [31:0] f32_add(bit [31:0] a, bit [31:0] b);
    bit [31:0] larger;
    bit [31:0] smaller;
    bit [63:0] mlarger;
    bit [63:0] msmaller;
    bit [63:0] lost;
    bit [63:0] sum;
    int        diff;

    // specials
    if (f32_is_nan(a) || f32_is_nan(b)) return F32_QNAN;
    if (f32_is_inf(a) && f32_is_inf(b)) return (a[31] == b[31]) ? a : F32_QNAN;
    if (f32_is_inf(a)) return a;
    if (f32_is_inf(b)) return b;
    if (f32_is_zero(a) && f32_is_zero(b)) return {a[31] & b[31], 31'd0};
    if (f32_is_zero(a)) return b;
    if (f32_is_zero(b)) return a;

    // align the smaller operand
    if (b[30:0] > a[30:0]) begin
      larger   = b;
      smaller = a;
    end else begin
      larger   = a;
      smaller = b;
    end
    mlarger   = {40'd0, 1'b1, larger[22:0]} << 26;
    msmaller = {40'd0, 1'b1, smaller[22:0]} << 26;
    diff   = int'(larger[30:23]) - int'(smaller[30:23]);
    if (diff >= 52) begin
      msmaller = 64'd1;
    end else if (diff > 0) begin
      lost   = msmaller & ((64'd1 << diff) - 64'd1);
      msmaller = (msmaller >> diff) | {63'd0, lost != 64'd0};
    end

    // add or subtract magnitudes
    sum = (larger[31] == smaller[31]) ? mlarger + msmaller : mlarger - msmaller;
    if (sum == 64'd0) return 32'd0;
    return f32_pack(larger[31], sum, int'(larger[30:23]) - 127 - 23 - 26);
  endfunction

  function automatic bit [31:0] f32_mul(bit [31:0] a, bit [31:0] b);
    bit        sign;
    bit [63:0] prod;

    sign = a[31] ^ b[31];
    if (f32_is_nan(a) || f32_is_nan(b)) return F32_QNAN;
    if ((f32_is_inf(a) && f32_is_zero(b)) || (f32_is_zero(a) && f32_is_inf(b))) return F32_QNAN;
    if (f32_is_inf(a) || f32_is_inf(b)) return {sign, 8'hFF, 23'd0};
    if (f32_is_zero(a) || f32_is_zero(b)) return {sign, 31'd0};

    prod = {40'd0, 1'b1, a[22:0]} * {40'd0, 1'b1, b[22:0]};
    return f32_pack(sign, prod, int'(a[30:23]) + int'(b[30:23]) - 254 - 46);
  endfunction

  function automatic bit [15:0] f32_to_bf16(bit [31:0] x);
    bit [31:0] mag;

    if (f32_is_nan(x)) return BF16_QNAN;
    mag = {1'b0, x[30:0]} + 32'h0000_7FFF + {31'd0, x[16]};
    return {x[31], mag[30:16]};
  endfunction

  function automatic bit [15:0] fused_value(bit [15:0] pos, bit [15:0] tim, bit [15:0] act,
                                            bit [15:0] emb, bit [31:0] gain);
    bit [31:0] left;
    bit [31:0] right;

    left  = f32_add(bf16_widen(pos), bf16_widen(tim));
    right = f32_add(bf16_widen(act), bf16_widen(emb));
    return f32_to_bf16(f32_mul(f32_add(left, right), gain));
  endfunction

  // ========================================================================
  // Block state
  // ========================================================================

  class ffu_model;

    // tables, accumulators and whether their contents are known
    bit [15:0] emb       [TABLES][ROWS][DIMS];
    bit        emb_known [TABLES][ROWS];
    bit [31:0] acc       [TABLES][ROWS][DIMS];
    bit        acc_known [TABLES][ROWS];

    // registers
    bit [31:0] bound [BOUNDS];
    bit [31:0] gain  [DIMS];
    bit        backward;
    bit        seq_err;
    bit        hdr_err;

    // segment table
    int        seq_count;
    bit [23:0] item_total;
    bit [23:0] seg_start  [SEQ_MAX];
    bit [14:0] seg_length [SEQ_MAX];
    bit [31:0] seg_query  [SEQ_MAX];

    // walker and pass state
    int        walk_entry;
    bit        pass_busy;

    // reads of rows whose contents are unknown
    int        unknown_reads;

    function new();
      foreach (emb_known[t, r]) emb_known[t][r] = 1'b0;
      foreach (acc_known[t, r]) acc_known[t][r] = 1'b0;
      foreach (seg_start[i]) begin
        seg_start[i]  = '0;
        seg_length[i] = '0;
        seg_query[i]  = '0;
      end
      unknown_reads = 0;
      core_reset();
    endfunction

    // Core reset clears the registers and the segment table, not the memories.
    function void core_reset();
      foreach (bound[i]) bound[i] = 32'd0;
      foreach (gain[k]) gain[k] = F32_ONE;
      backward   = 1'b0;
      seq_err    = 1'b0;
      hdr_err    = 1'b0;
      seq_count  = 0;
      item_total = '0;
      walk_entry = 0;
      pass_busy  = 1'b0;
    endfunction

    function void forget_tables();
      foreach (emb_known[t, r]) emb_known[t][r] = 1'b0;
    endfunction

    function void forget_accumulators();
      foreach (acc_known[t, r]) acc_known[t][r] = 1'b0;
    endfunction

    // ======================================================================
    // Table port
    // ======================================================================

    static function int data_words(bit [63:0] hdr);
      case (hdr[63:60])
        OP_SEG:  return int'(hdr[11:0]);
        OP_LOAD: return (hdr[57:56] == 2'd3) ? 0 : 8 * int'(hdr[6:0]);
        default: return 0;
      endcase
    endfunction

    static function bit header_bad(bit [63:0] hdr);
      case (hdr[63:60])
        OP_SEG, OP_CLEAR: return 1'b0;
        OP_LOAD, OP_DRAIN: return hdr[57:56] == 2'd3;
        default: return 1'b1;
      endcase
    endfunction

    // one table-port operation
    function void table_op(bit [63:0] hdr, bit [63:0] data[$], ref bit [63:0] drained[$]);
      int tbl;
      int first;
      int rows;
      int row;

      tbl   = int'(hdr[57:56]);
      first = int'(hdr[21:16]);
      rows  = int'(hdr[6:0]);
      if (header_bad(hdr)) begin
        hdr_err = 1'b1;
        return;
      end

      case (hdr[63:60])
        OP_SEG: seg_write(data);

        OP_LOAD:
          for (int r = 0; r < rows; r++) begin
            row = (first + r) % ROWS;
            for (int w = 0; w < 8; w++)
              for (int i = 0; i < 4; i++)
                emb[tbl][row][4*w+i] = data[8*r+w][16*i +: 16];
            emb_known[tbl][row] = 1'b1;
          end

        OP_DRAIN:
          for (int r = 0; r < rows; r++) begin
            row = (first + r) % ROWS;
            if (!acc_known[tbl][row]) unknown_reads++;
            for (int w = 0; w < 16; w++)
              drained.push_back({acc[tbl][row][2*w+1], acc[tbl][row][2*w]});
            for (int k = 0; k < DIMS; k++) acc[tbl][row][k] = 32'd0;
            acc_known[tbl][row] = 1'b1;
          end

        OP_CLEAR:
          for (int t = 0; t < TABLES; t++)
            if (tbl == 3 || tbl == t)
              for (int r = 0; r < rows; r++) begin
                row = (first + r) % ROWS;
                for (int k = 0; k < DIMS; k++) acc[t][row][k] = 32'd0;
                acc_known[t][row] = 1'b1;
              end

        default: ;
      endcase
    endfunction

    function void seg_write(bit [63:0] words[$]);
      bit [23:0] sum;
      bit [14:0] length;

      sum       = '0;
      seq_count = 0;
      foreach (words[i]) begin
        length = words[i][46:32];
        if (length == 15'd0) continue;
        if (seq_count == SEQ_MAX) begin
          hdr_err = 1'b1;
          continue;
        end
        seg_start[seq_count]  = sum;
        seg_length[seq_count] = length;
        seg_query[seq_count]  = words[i][31:0];
        sum                   = sum + 24'(length);
        seq_count++;
      end
      item_total = sum;
    endfunction

    // ======================================================================
    // Passes
    // ======================================================================

    function void pass_begin();
      walk_entry = 0;
    endfunction

    function longint entry_end(int c);
      return longint'(seg_start[c]) + longint'(seg_length[c]);
    endfunction

    // walker step and the three indices of one item
    function void walk(bit [63:0] meta, output bit [5:0] pos, output bit [5:0] tim,
                       output bit [5:0] act);
      longint    offset;
      longint    r;
      bit [31:0] stamp;
      bit [31:0] delta;
      int        c;
      int        count;

      offset = longint'(meta[61:38]);
      stamp  = meta[31:0];
      c      = walk_entry;

      if (offset >= entry_end(c) && c + 1 < seq_count) c++;
      if (offset >= entry_end(c)) seq_err = 1'b1;
      walk_entry = c;

      r = entry_end(c) - 1 - offset;
      if (r < 0)       pos = 6'd0;
      else if (r > 63) pos = 6'd63;
      else             pos = 6'(r);

      delta = (seg_query[c] >= stamp) ? seg_query[c] - stamp : 32'd0;
      count = 0;
      foreach (bound[i]) if (delta >= bound[i]) count++;
      tim = 6'(count);

      act = meta[37:32];
    endfunction

    // four fused beats of an item, with a given gain vector
    function bit [511:0] fused_beats(bit [5:0] pos, bit [5:0] tim, bit [5:0] act,
                                     bit [511:0] beats, bit [31:0] gains[DIMS]);
      bit [511:0] out;

      if (!emb_known[0][pos] || !emb_known[1][tim] || !emb_known[2][act]) unknown_reads++;
      for (int k = 0; k < DIMS; k++)
        out[16*k +: 16] = fused_value(emb[0][pos][k], emb[1][tim][k], emb[2][act][k],
                                      beats[16*k +: 16], gains[k]);
      return out;
    endfunction

    function bit [511:0] forward_item(bit [63:0] meta, bit [511:0] beats);
      bit [5:0] pos;
      bit [5:0] tim;
      bit [5:0] act;

      walk(meta, pos, tim, act);
      return fused_beats(pos, tim, act, beats, gain);
    endfunction

    function void backward_item(bit [63:0] meta, bit [511:0] beats);
      bit [5:0]  pos;
      bit [5:0]  tim;
      bit [5:0]  act;
      bit [31:0] scaled;

      walk(meta, pos, tim, act);
      if (!acc_known[0][pos] || !acc_known[1][tim] || !acc_known[2][act]) unknown_reads++;
      for (int k = 0; k < DIMS; k++) begin
        scaled          = f32_mul(bf16_widen(beats[16*k +: 16]), gain[k]);
        acc[0][pos][k]  = f32_add(acc[0][pos][k], scaled);
        acc[1][tim][k]  = f32_add(acc[1][tim][k], scaled);
        acc[2][act][k]  = f32_add(acc[2][act][k], scaled);
      end
    endfunction

    // ======================================================================
    // Registers
    // ======================================================================

    static function bit mapped(bit [11:0] addr);
      bit [11:0] word;

      word = {addr[11:2], 2'b00};
      if (word <= A_ITEM_TOTAL) return 1'b1;
      if (word >= A_BOUND && word < A_BOUND + 12'(4 * BOUNDS)) return 1'b1;
      if (word >= A_GAIN && word < A_GAIN + 12'(4 * DIMS)) return 1'b1;
      return 1'b0;
    endfunction

    // STATUS flags without the busy bits
    function bit [31:0] status_flags();
      return {28'd0, hdr_err, seq_err, 2'b00};
    endfunction

    function bit [1:0] reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb,
                                 output bit start);
      bit [11:0] word;

      start = 1'b0;
      word  = {addr[11:2], 2'b00};
      if (!mapped(addr) || strb != 4'hF) return RESP_SLVERR;

      if (word == A_CTRL) begin
        backward = data[1];
        start    = data[0];
      end else if (word == A_STATUS) begin
        if (data[2]) seq_err = 1'b0;
        if (data[3]) hdr_err = 1'b0;
      end else if (word >= A_GAIN) begin
        gain[(word - A_GAIN) >> 2] = data;
      end else if (word >= A_BOUND) begin
        bound[(word - A_BOUND) >> 2] = data;
      end
      return RESP_OKAY;
    endfunction

    function bit [1:0] reg_read(bit [11:0] addr, output bit [31:0] data);
      bit [11:0] word;

      data = 32'd0;
      word = {addr[11:2], 2'b00};
      if (!mapped(addr)) return RESP_SLVERR;

      case (word)
        A_CTRL:       data = {30'd0, backward, 1'b0};
        A_STATUS:     data = status_flags();
        A_SEQ_COUNT:  data = {20'd0, 12'(seq_count)};
        A_ITEM_TOTAL: data = {8'd0, item_total};
        default:
          if (word >= A_GAIN) data = gain[(word - A_GAIN) >> 2];
          else                data = bound[(word - A_BOUND) >> 2];
      endcase
      return RESP_OKAY;
    endfunction

  endclass

endpackage
