module sram_1p512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // BIST comparators on the core clock. The read data leaves the macro late
  // in the cycle, so each byte is compared and registered first and the
  // results are merged into the fail flag one cycle later.
  logic [7:0] byte_mismatch;
  logic compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_mismatch <= '0;
      compare_valid <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= bist_check;
      for (int index = 0; index < 8; index++) begin
        byte_mismatch[index] <= dout[index*8 +: 8] != {8{bist_expect}};
      end
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_valid && (|byte_mismatch)) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
