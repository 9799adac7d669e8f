// ==========================================================================
// ffu_slice_memory_monitor.sv : macro access counts for the memory access check
// ==========================================================================

`timescale 1ns / 1ps

package ffu_slice_memory_pkg;

  localparam int TABLE_READS  = 0;
  localparam int TABLE_WRITES = 1;
  localparam int ACC_READS    = 2;
  localparam int ACC_WRITES   = 3;
  localparam int KINDS        = 4;

  function automatic string kind_name(int kind);
    case (kind)
      TABLE_READS:  return "table reads";
      TABLE_WRITES: return "table writes";
      ACC_READS:    return "accumulator reads";
      default:      return "accumulator writes";
    endcase
  endfunction

  // running totals over every bound macro since time zero
  longint accesses [KINDS] = '{default: 0};
  longint unknown_enables = 0;

  function automatic void note_access(int kind);
    accesses[kind]++;
  endfunction

  function automatic void note_unknown();
    unknown_enables++;
  endfunction

endpackage

module ffu_slice_memory_monitor #(
  parameter int READ_KIND  = ffu_slice_memory_pkg::TABLE_READS,
  parameter int WRITE_KIND = ffu_slice_memory_pkg::TABLE_WRITES
) (
  input wire read_clock,
  input wire read_enable,
  input wire write_clock,
  input wire write_enable
);

  // enables as the macro model samples them
  always @(posedge read_clock)
    if ($isunknown(read_enable))  ffu_slice_memory_pkg::note_unknown();
    else if (read_enable)         ffu_slice_memory_pkg::note_access(READ_KIND);

  always @(posedge write_clock)
    if ($isunknown(write_enable)) ffu_slice_memory_pkg::note_unknown();
    else if (write_enable)        ffu_slice_memory_pkg::note_access(WRITE_KIND);

endmodule

// Bound by module name, so that the same file serves the RTL and the
// netlists, whose instance names differ.
bind fakeram7_256x32 ffu_slice_memory_monitor #(
  .READ_KIND  (ffu_slice_memory_pkg::TABLE_READS),
  .WRITE_KIND (ffu_slice_memory_pkg::TABLE_WRITES)
) memory_monitor (
  .read_clock   (clk),
  .read_enable  (ce_in && !we_in),
  .write_clock  (clk),
  .write_enable (ce_in && we_in)
);

bind fakeregfile_128x64 ffu_slice_memory_monitor #(
  .READ_KIND  (ffu_slice_memory_pkg::ACC_READS),
  .WRITE_KIND (ffu_slice_memory_pkg::ACC_WRITES)
) memory_monitor (
  .read_clock   (rclk),
  .read_enable  (ren_in),
  .write_clock  (wclk),
  .write_enable (wen_in)
);
