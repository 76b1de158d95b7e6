module reset_ctrl (
  input  logic clk_core,
  input  logic clk_io,
  input  logic tck,
  input  logic rst_pad_n,
  input  logic test_mode,
  // BIST request to hold the functional logic, core domain
  input  logic func_hold,
  // Pad reset released on each clock
  output logic rst_core_n,
  output logic rst_tck_n,
  // Functional resets: core first, then the I/O side
  output logic rst_core_func_n,
  output logic rst_io_func_n
);
endmodule
