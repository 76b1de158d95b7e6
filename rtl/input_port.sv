// West or east input port. Beats are registered at the pads, paired into
// words with the first beat after reset taken as a high half, and written
// into the cluster FIFO, which drops words that find it full. Throttle rises
// once the FIFO holds 224 words, so a source that stops within 8 beats of
// seeing it never loses a word.
module input_port (
  // I/O side
  input  logic        clk_io,
  input  logic        rst_io_n,
  input  logic [15:0] pad_data,
  input  logic        pad_valid,
  output logic        pad_throttle,
  // Core side: one word per cycle at most
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  // FIFO macro BIST
  input  logic        rst_bist_n,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);

  // Throttle rises one edge after the count reaches 224, and the source sees
  // it one edge later. The 3 beats already on their way and the 8 it may still
  // send make at most 6 more words, which leaves 26 of the 256 spare.
  localparam logic [8:0] THROTTLE_LEVEL = 9'd224;

  logic [15:0] beat_data;
  logic        beat_valid;
  logic [15:0] high_half;
  logic        high_seen;
  logic        write;
  logic [31:0] write_data;
  logic [8:0]  write_used;

  // Pad registers and beat pairing
  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      beat_data <= '0;
      beat_valid <= 1'b0;
      high_half <= '0;
      high_seen <= 1'b0;
    end else begin
      beat_data <= pad_data;
      beat_valid <= pad_valid;
      if (beat_valid) begin
        high_seen <= !high_seen;
        if (!high_seen) begin
          high_half <= beat_data;
        end
      end
    end
  end

  assign write = beat_valid && high_seen;
  assign write_data = {high_half, beat_data};

  // Throttle
  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      pad_throttle <= 1'b1;
    end else begin
      pad_throttle <= write_used >= THROTTLE_LEVEL;
    end
  end

  cluster_fifo u_fifo (
    .clk_io(clk_io),
    .rst_io_n(rst_io_n),
    .write(write),
    .write_data(write_data),
    .write_used(write_used),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .read_valid(word_valid),
    .read_data(word_data),
    .read_ready(word_ready),
    .rst_bist_n(rst_bist_n),
    .bist_mode(bist_mode),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check_a(bist_check_a),
    .bist_check_b(bist_check_b),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(bist_fail_a),
    .bist_fail_b(bist_fail_b)
  );

endmodule
