module input_port (
  // I/O side
  input  logic        clk_io,
  input  logic        rst_io_n,
  input  logic [15:0] pad_data,
  input  logic        pad_valid,
  output logic        pad_throttle,
  // Core side: one word per cycle at most
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  // FIFO macro BIST
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);
endmodule
