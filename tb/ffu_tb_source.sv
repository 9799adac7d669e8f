// ==========================================================================
// ffu_tb_source.sv : valid and ready stream source of the testbench
// ==========================================================================

module ffu_tb_source #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);
  import ffu_tb_pkg::*;

  logic [WIDTH-1:0] queue[$];
  int               gap_percent = 0;
  longint           taken = 0;
  tb_random         rng = new(64'd1);

  initial begin
    valid = 1'b0;
    data  = '0;
  end

  function void reseed(bit [63:0] seed);
    rng = new(seed);
  endfunction

  function void push(logic [WIDTH-1:0] word);
    queue.push_back(word);
  endfunction

  function void flush();
    queue.delete();
  endfunction

  function int pending();
    return queue.size();
  endfunction

  function logic [WIDTH-1:0] junk();
    logic [255:0] bits;

    bits = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    return bits[WIDTH-1:0];
  endfunction

  // A word is held until it is taken. A flushed queue withdraws valid, which
  // only a reset does.
  always @(posedge clk) begin
    if (valid && ready === 1'b1 && queue.size() > 0) begin
      void'(queue.pop_front());
      taken++;
    end

    if (queue.size() == 0) begin
      valid <= 1'b0;
      data  <= junk();
    end else if (valid && ready !== 1'b1) begin
      valid <= 1'b1;
      data  <= queue[0];
    end else if (gap_percent > 0 && rng.chance(gap_percent)) begin
      valid <= 1'b0;
      data  <= junk();
    end else begin
      valid <= 1'b1;
      data  <= queue[0];
    end
  end

endmodule
