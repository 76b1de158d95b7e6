module status_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        front_drop_order,
  input  logic        back_drop_order,
  input  logic        front_drop_full,
  input  logic        back_drop_full,
  input  logic        front_unexpected,
  input  logic        back_unexpected,
  input  logic        front_freed,
  input  logic        back_freed,
  input  logic        window_overflow,
  input  logic        back_drop_config,
  input  logic [15:0] front_passed,
  input  logic [15:0] back_passed,
  input  logic [7:0]  address,
  output logic [15:0] data,
  input  logic        clear
);
endmodule
