// South port, two beats a word with the pad registers at the pads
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

  logic        throttle;
  logic        low_pending;
  logic [15:0] low_half;

  assign word_ready = !low_pending && !throttle;

  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      throttle <= 1'b1;
      low_pending <= 1'b0;
      low_half <= '0;
      pad_data <= '0;
      pad_valid <= 1'b0;
    end else begin
      throttle <= pad_throttle;
      if (low_pending) begin
        pad_data <= low_half;
        pad_valid <= 1'b1;
        low_pending <= 1'b0;
      end else if (word_valid && word_ready) begin
        pad_data <= word_data[31:16];
        pad_valid <= 1'b1;
        low_half <= word_data[15:0];
        low_pending <= 1'b1;
      end else begin
        pad_valid <= 1'b0;
      end
    end
  end

endmodule
