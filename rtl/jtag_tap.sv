module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  // MBIST_CTRL: toggles once per accepted start
  output logic        bist_start_toggle,
  // MBIST_STATUS, from the core domain, stable while read
  input  logic [15:0] bist_status
);
endmodule
