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

  // BIST comparators on the core clock. In the functional modes the I/O-side
  // port's read data reaches them from the other clock; they only act in BIST.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_a <= 1'b0;
      bist_fail_b <= 1'b0;
    end else if (bist_clear) begin
      bist_fail_a <= 1'b0;
      bist_fail_b <= 1'b0;
    end else begin
      if (bist_check_a && (a_dout != {32{bist_expect}})) begin
        bist_fail_a <= 1'b1;
      end
      if (bist_check_b && (b_dout != {32{bist_expect}})) begin
        bist_fail_b <= 1'b1;
      end
    end
  end

endmodule
