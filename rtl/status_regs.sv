// Saturating status counters at 0x10 to 0x19 and the passed numbers
module status_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        front_drop_order,
  input  logic        back_drop_order,
  input  logic        front_drop_full,
  input  logic        back_drop_full,
  input  logic        front_unexpected,
  input  logic        back_unexpected,
  input  logic        front_freed,
  input  logic [1:0]  back_freed,
  input  logic [1:0]  window_overflow,
  input  logic        back_drop_config,
  input  logic [15:0] front_passed,
  input  logic [15:0] back_passed,
  input  logic [7:0]  address,
  output logic [15:0] data,
  input  logic        clear
);

  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0][1:0]  event_count;
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][15:0] count;

  // Events in address order from 0x10, up to two a cycle
  assign event_count = {
    {1'b0, back_drop_config},
    window_overflow,
    back_freed,
    {1'b0, front_freed},
    {1'b0, back_unexpected},
    {1'b0, front_unexpected},
    {1'b0, back_drop_full},
    {1'b0, front_drop_full},
    {1'b0, back_drop_order},
    {1'b0, front_drop_order}
  };

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      event_pulse[i] = event_count[i] != 2'd0;
    end
  end

  // Counter clock, open in reset too so that the counters reset in simulation
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(clear | (|event_pulse) | !rst_n),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  // Events in the cycle of a clear are counted, so the counter reads 1 or 2
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        logic [16:0] sum;
        sum = {1'b0, count[i]} + 17'(event_count[i]);
        if (clear && (address == 8'(8'h10 + i))) begin
          count[i] <= 16'(event_count[i]);
        end else if (event_pulse[i]) begin
          count[i] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // Read
  always_comb begin
    data = '0;
    if (address[7:4] == 4'h1) begin
      if (address[3:0] < 4'(COUNTERS)) begin
        data = count[address[3:0]];
      end else if (address[3:0] == 4'hA) begin
        data = front_passed;
      end else if (address[3:0] == 4'hB) begin
        data = back_passed;
      end
    end
  end

endmodule
