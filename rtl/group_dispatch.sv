module group_dispatch
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // Matched frames
  input  logic          match_valid,
  input  logic          match_front_slot,
  input  logic          match_back_slot,
  input  logic [1:0]    match_tag,
  output logic          match_ready,
  output logic          frame_loaded,
  output logic [1:0]    frame_loaded_tag,
  input  settings_t [1:0] settings,
  input  logic [LANES-1:0] lane_enable,
  input  logic [1:0][3:0][9:0] front_fill,
  input  logic [1:0][3:0][9:0] back_fill,
  // Lanes
  input  logic [LANES-1:0] lane_busy
  // Bank reads and lane loads through overlap_crossbar: ports between the two
  // modules are chosen with their implementation.
);
endmodule
