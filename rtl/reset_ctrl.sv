// Reset release per clock domain, core before I/O, and the BIST hold of the
// functional logic. The pad reset asserts every output at once. The core and
// the TAP are released through their own synchronizers, and the I/O side only
// once it sees the core's functional release on clk_io. In test mode every
// output follows the pad reset.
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

  logic hold;
  logic core_release_io;
  logic io_reset_in_n;

  // Core and TAP
  reset_sync u_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_pad_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  reset_sync u_tck_sync (
    .clk(tck),
    .rst_in_n(rst_pad_n),
    .test_mode(test_mode),
    .rst_out_n(rst_tck_n)
  );

  // Functional core reset
  // func_hold is a register on clk_core and is low whenever rst_core_n is,
  // so the AND releases on a clock edge and cannot glitch.
  assign hold = func_hold & ~test_mode;
  assign rst_core_func_n = rst_core_n & ~hold;

  // Functional I/O reset, after the core
  sync_2ff #(
    .WIDTH(1)
  ) u_core_release_io (
    .clk(clk_io),
    .rst_n(rst_pad_n),
    .d(rst_core_func_n),
    .q(core_release_io)
  );

  assign io_reset_in_n = test_mode ? rst_pad_n : core_release_io;

  reset_sync u_io_sync (
    .clk(clk_io),
    .rst_in_n(io_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_io_func_n)
  );

endmodule
