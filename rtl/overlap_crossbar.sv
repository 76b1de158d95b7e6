module overlap_crossbar
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // Writer requests, which win the bank port
  input  logic [3:0]    front_write,
  input  logic [8:0]    front_write_address,
  input  logic [63:0]   front_write_data,
  input  logic [3:0]    back_write,
  input  logic [8:0]    back_write_address,
  input  logic [63:0]   back_write_data,
  // Bank macro ports, front q0..q3 then back q0..q3
  output logic [7:0]    bank_men,
  output logic [7:0]    bank_wen,
  output logic [7:0]    bank_ren,
  output logic [7:0][8:0] bank_address,
  output logic [7:0][63:0] bank_din,
  input  logic [7:0][63:0] bank_dout,
  // Lane load bus, decoded per lane in ossining_core
  output logic          load_start,
  output logic [LANE_BITS-1:0] load_lane,
  output lane_header_t  load_header,
  output logic [1:0]    load_front_write,
  output logic [1:0][2:0] load_front_slot,
  output lane_cluster_t [1:0] load_front_cluster,
  output logic [1:0]    load_back_write,
  output logic [1:0][2:0] load_back_slot,
  output lane_cluster_t [1:0] load_back_cluster,
  output logic          load_end
  // Dispatcher side: ports chosen with the implementation
);
endmodule
