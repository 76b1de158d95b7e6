module match_lane
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  // Load: header with load_start, then slot writes, then load_end
  input  logic          load_start,
  input  lane_header_t  load_header,
  input  logic [1:0]    front_write,
  input  logic [1:0][2:0] front_slot,
  input  lane_cluster_t [1:0] front_cluster,
  input  logic [1:0]    back_write,
  input  logic [1:0][2:0] back_slot,
  input  lane_cluster_t [1:0] back_cluster,
  input  logic          load_end,
  // State for the dispatcher and collector
  output logic          busy,
  output logic [1:0]    tag,
  // Points
  output logic          point_valid,
  output logic [31:0]   point_word,
  input  logic          point_ready
);
endmodule
