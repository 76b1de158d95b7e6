module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  // From the TAP, tck domain
  input  logic        start_toggle,
  output logic [15:0] status,
  // Functional reset hold and clock mux select
  output logic        func_hold,
  output logic        bist_mode,
  // Eight banks in parallel
  output logic        bank_en,
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [8:0]  bank_addr,
  output logic        bank_data,
  output logic        bank_check,
  output logic        bank_expect,
  input  logic [7:0]  bank_fail,
  // Dual-port macros: 0 front FIFO, 1 back FIFO, 2 point FIFO
  output logic [2:0]  dp_en,
  output logic        dp_a_men,
  output logic        dp_a_wen,
  output logic        dp_a_ren,
  output logic        dp_b_men,
  output logic        dp_b_wen,
  output logic        dp_b_ren,
  output logic [8:0]  dp_addr,
  output logic        dp_data,
  output logic [2:0]  dp_check_a,
  output logic [2:0]  dp_check_b,
  output logic        dp_expect,
  input  logic [2:0]  dp_fail_a,
  input  logic [2:0]  dp_fail_b,
  output logic        clear
);
endmodule
