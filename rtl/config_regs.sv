module config_regs
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // From the front writer
  input  logic          config_write,
  input  logic          config_read,
  input  logic [7:0]    config_address,
  input  logic [15:0]   config_data,
  output logic          config_read_ready,
  input  logic          open_pulse,
  input  logic          open_slot,
  // Settings per front slot
  output settings_t [1:0] settings,
  output logic [LANES-1:0] lane_enable,
  // Status registers
  output logic [7:0]    status_address,
  input  logic [15:0]   status_data,
  output logic          status_clear,
  // Register words to the collector
  output logic          register_valid,
  output logic [31:0]   register_word,
  input  logic          register_ready
);
endmodule
