module output_collector
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // Trailers in front marker order
  input  logic          trailer_valid,
  input  logic [1:0]    trailer_tag,
  input  logic [15:0]   trailer_number,
  input  logic          trailer_unmatched,
  output logic          trailer_ready,
  // Every group of a frame has been loaded
  input  logic          frame_loaded,
  input  logic [1:0]    frame_loaded_tag,
  // Lanes
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0][1:0] lane_tag,
  input  logic [LANES-1:0] point_valid,
  input  logic [LANES-1:0][31:0] point_word,
  output logic [LANES-1:0] point_ready,
  // Register words from configuration reads
  input  logic          register_valid,
  input  logic [31:0]   register_word,
  output logic          register_ready,
  // Point FIFO write side
  output logic          fifo_write,
  output logic [31:0]   fifo_data,
  input  logic          fifo_full
);
endmodule
