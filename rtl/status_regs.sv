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
  input  logic        back_freed,
  input  logic        window_overflow,
  input  logic        back_drop_config,
  input  logic [15:0] front_passed,
  input  logic [15:0] back_passed,
  input  logic [7:0]  address,
  output logic [15:0] data,
  input  logic        clear
);

  localparam int COUNTERS = 10;

  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][15:0] count;

  // Events in address order from 0x10
  assign event_pulse = {
    back_drop_config,
    window_overflow,
    back_freed,
    front_freed,
    back_unexpected,
    front_unexpected,
    back_drop_full,
    front_drop_full,
    back_drop_order,
    front_drop_order
  };

  // Counter clock, open in reset too so that the counters reset in simulation
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(clear | (|event_pulse) | !rst_n),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  // An event in the cycle of a clear is counted, so the counter reads 1
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear && (address == 8'(8'h10 + i))) begin
          count[i] <= 16'(event_pulse[i]);
        end else if (event_pulse[i] && (count[i] != 16'hFFFF)) begin
          count[i] <= count[i] + 16'd1;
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
