module output_port (
  input  logic        clk_io,
  input  logic        rst_io_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  input  logic        pad_throttle,
  output logic [15:0] pad_data,
  output logic        pad_valid
);
endmodule
