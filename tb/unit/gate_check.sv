// Pulses of one gated clock against the core cycles that should load
`timescale 1ns / 1ps

module gate_check #(
  parameter string NAME = "gate"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gated_clk,
  // High in the cycles whose closing edge must pass the gate
  input  logic expected,
  output int   mismatches,
  output int   loads,
  output int   holds
);

  int   pulses = 0;
  int   pulses_before = 0;
  logic wanted = 1'b0;
  logic checked = 1'b0;

  initial begin
    mismatches = 0;
    loads = 0;
    holds = 0;
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // The expectation is taken in the middle of each core cycle, and the gated
  // edges are counted up to just after the core edge that ends it. Cycles in
  // reset are left out, since every gate is open then.
  always @(negedge clk) begin
    wanted = expected;
    checked = rst_n;
    pulses_before = pulses;
  end

  always @(posedge clk) begin
    #0.5;
    if (checked) begin
      if (pulses - pulses_before != int'(wanted)) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("ERROR %0t ns: %s clock pulsed %0d times at an edge that should %s", $realtime, NAME,
                   pulses - pulses_before, wanted ? "load" : "hold");
        end
      end
      if (wanted) begin
        loads++;
      end else begin
        holds++;
      end
    end
  end

endmodule
