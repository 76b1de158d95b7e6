module sram_2p256x32 (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              a_clk,
  input  logic              a_men,
  input  logic              a_wen,
  input  logic              a_ren,
  input  logic [7:0] a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,
  input  logic              b_clk,
  input  logic              b_men,
  input  logic              b_wen,
  input  logic              b_ren,
  input  logic [7:0] b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic              bist_en,
  input  logic              bist_a_men,
  input  logic              bist_a_wen,
  input  logic              bist_a_ren,
  input  logic              bist_b_men,
  input  logic              bist_b_wen,
  input  logic              bist_b_ren,
  input  logic [7:0] bist_addr,
  input  logic              bist_data,
  input  logic              bist_check_a,
  input  logic              bist_check_b,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic              bist_fail_a,
  output logic              bist_fail_b
);

  // During BIST both clock pins carry clk_core: the caller's clock mux
  // switches the I/O-side pin, and the BIST clock pins follow the functional ones.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_a_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_b_men),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN({32{bist_data}}),
    .B_BIST_BM({32{1'b1}})
  );

  // BIST comparators on the core clock. The read data leaves the macro late
  // in the cycle, so each byte is compared and registered first and the
  // results are merged into the fail flag one cycle later.
  logic [3:0] byte_mismatch_a;
  logic compare_valid_a;
  logic [3:0] byte_mismatch_b;
  logic compare_valid_b;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      byte_mismatch_a <= '0;
      compare_valid_a <= 1'b0;
      bist_fail_a <= 1'b0;
      byte_mismatch_b <= '0;
      compare_valid_b <= 1'b0;
      bist_fail_b <= 1'b0;
    end else begin
      compare_valid_a <= bist_check_a;
      for (int index = 0; index < 4; index++) begin
        byte_mismatch_a[index] <= a_dout[index*8 +: 8] != {8{bist_expect}};
      end
      if (bist_clear) begin
        bist_fail_a <= 1'b0;
      end else if (compare_valid_a && (|byte_mismatch_a)) begin
        bist_fail_a <= 1'b1;
      end
      compare_valid_b <= bist_check_b;
      for (int index = 0; index < 4; index++) begin
        byte_mismatch_b[index] <= b_dout[index*8 +: 8] != {8{bist_expect}};
      end
      if (bist_clear) begin
        bist_fail_b <= 1'b0;
      end else if (compare_valid_b && (|byte_mismatch_b)) begin
        bist_fail_b <= 1'b1;
      end
    end
  end

endmodule
