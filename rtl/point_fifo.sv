module point_fifo (
  // Core side, writes
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        full,
  // I/O side, reads
  input  logic        clk_io,
  input  logic        rst_io_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready,
  // Macro BIST
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);
endmodule
