module frame_control (
  input  logic        clk,
  input  logic        rst_n,
  // Front writer events
  input  logic        front_open_pulse,
  input  logic        front_open_slot,
  input  logic        front_marker_pulse,
  input  logic [15:0] front_marker_number,
  input  logic        front_marker_slot,
  output logic [1:0]  front_slot_free,
  // Back writer events
  input  logic        back_open_pulse,
  input  logic        back_open_slot,
  input  logic        back_marker_pulse,
  input  logic [15:0] back_marker_number,
  input  logic        back_marker_slot,
  output logic [1:0]  back_slot_free,
  // Matched frames to the dispatcher, one at a time
  output logic        match_valid,
  output logic        match_front_slot,
  output logic        match_back_slot,
  output logic [1:0]  match_tag,
  input  logic        match_ready,
  input  logic        frame_loaded,
  // Trailers in front marker order, to the collector
  output logic        trailer_valid,
  output logic [1:0]  trailer_tag,
  output logic [15:0] trailer_number,
  output logic        trailer_unmatched,
  input  logic        trailer_ready,
  // Status
  output logic        front_unexpected,
  output logic        back_unexpected,
  output logic        front_freed,
  output logic        back_freed,
  output logic [15:0] front_passed,
  output logic [15:0] back_passed
);
endmodule
