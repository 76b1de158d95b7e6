module bank_writer #(
  parameter bit FRONT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  // Words from the input FIFO
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  // Bank writes; a write always takes the bank port in its cycle
  output logic [3:0]  bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_data,
  // Slots: which halves are free, and events for frame_control
  input  logic [1:0]  slot_free,
  output logic        open_pulse,
  output logic        open_slot,
  output logic        marker_pulse,
  output logic [15:0] marker_number,
  output logic        marker_slot,
  // Clusters stored per slot and quarter, for the dispatcher
  output logic [1:0][3:0][9:0] fill_count,
  // Configuration (front writer only)
  output logic        config_write,
  output logic        config_read,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  input  logic        config_read_ready,
  // Counted drops
  output logic        drop_order,
  output logic        drop_full,
  output logic        drop_config
);
endmodule
