// Bank ports, bank read registers, the three read buses and the lane load bus.
// A writer request always takes its bank in its cycle, and a read for that
// bank is refused then, so the dispatcher asks again in the next cycle. Read
// words come back three cycles after the request is taken, in request order,
// straight from the bank read registers.
module overlap_crossbar
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  // Writer requests, which win the bank port
  input  logic [3:0]    front_write,
  input  logic [8:0]    front_write_address,
  input  logic [63:0]   front_write_data,
  input  logic [3:0]    back_write,
  input  logic [8:0]    back_write_address,
  input  logic [63:0]   back_write_data,
  // Bank macro ports, front q0..q3 then back q0..q3
  output logic [7:0]    bank_men,
  output logic [7:0]    bank_wen,
  output logic [7:0]    bank_ren,
  output logic [7:0][8:0] bank_address,
  output logic [7:0][63:0] bank_din,
  input  logic [7:0][63:0] bank_dout,
  // Lane load bus, decoded per lane in ossining_core
  output logic          load_start,
  output logic [LANE_BITS-1:0] load_lane,
  output lane_header_t  load_header,
  output logic [1:0]    load_front_write,
  output logic [1:0][2:0] load_front_slot,
  output lane_cluster_t [1:0] load_front_cluster,
  output logic [1:0]    load_back_write,
  output logic [1:0][2:0] load_back_slot,
  output lane_cluster_t [1:0] load_back_cluster,
  output logic          load_end,
  // Front read bus
  input  logic          front_read,
  input  logic [1:0]    front_read_quarter,
  input  logic [8:0]    front_read_address,
  output logic          front_read_ready,
  output logic          front_read_valid,
  output logic [63:0]   front_read_data,
  // Back read buses, even quarters on bus 0 and odd quarters on bus 1
  input  logic [1:0]    back_read,
  input  logic [1:0][1:0] back_read_quarter,
  input  logic [1:0][8:0] back_read_address,
  output logic [1:0]    back_read_ready,
  output logic [1:0]    back_read_valid,
  output logic [1:0][63:0] back_read_data,
  // Group loads from the dispatcher, raw charges with their gains
  input  logic          issue_start,
  input  logic [LANE_BITS-1:0] issue_lane,
  input  lane_header_t  issue_header,
  input  logic [1:0]    issue_front_write,
  input  logic [1:0][2:0] issue_front_slot,
  input  logic [1:0][29:0] issue_front_cluster,
  input  logic [1:0][7:0] issue_front_gain,
  input  logic [1:0]    issue_back_write,
  input  logic [1:0][2:0] issue_back_slot,
  input  logic [1:0][29:0] issue_back_cluster,
  input  logic [1:0][7:0] issue_back_gain,
  input  logic          issue_end
);

  // Read requests per bank
  logic [7:0] bank_write;
  logic [7:0] bank_read;
  logic [7:0][8:0] read_address;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bank_write[q] = front_write[q];
      bank_write[4 + q] = back_write[q];
      bank_read[q] = front_read && (front_read_quarter == 2'(q)) && !front_write[q];
      bank_read[4 + q] = back_read[q % 2] && (back_read_quarter[q % 2] == 2'(q)) && !back_write[q];
      read_address[q] = front_read_address;
      read_address[4 + q] = back_read_address[q % 2];
    end
  end

  assign front_read_ready = !front_write[front_read_quarter];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      back_read_ready[b] = !back_write[back_read_quarter[b]];
    end
  end

  // Bank input registers
  // Write data is registered once per side and fans out to that side's four
  // banks, which see it in the same cycle as their write enable.
  logic [63:0] front_data;
  logic [63:0] back_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
      bank_address <= '0;
      front_data <= '0;
      back_data <= '0;
    end else begin
      front_data <= front_write_data;
      back_data <= back_write_data;
      for (int bank = 0; bank < 8; bank++) begin
        bank_men[bank] <= bank_write[bank] || bank_read[bank];
        bank_wen[bank] <= bank_write[bank];
        bank_ren[bank] <= bank_read[bank];
        if (bank < 4) begin
          bank_address[bank] <= front_write[bank] ? front_write_address : read_address[bank];
        end else begin
          bank_address[bank] <= back_write[bank - 4] ? back_write_address : read_address[bank];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_din[bank] = (bank < 4) ? front_data : back_data;
    end
  end

  // Bank read registers
  // Read data goes straight from the macro into these registers, with no
  // enable or select on the way, because the macro leaves little of the cycle.
  // A macro's output changes only at a read and holds until the next one, so
  // each side's registers are clocked only in the cycle after one of its banks
  // was read. The read flags reset to ones, so the first edge after a reset
  // takes the outputs as an ungated register would. The gates are open in
  // reset too, because in simulation a flop whose asynchronous reset is low
  // from time zero takes the reset only at a clock edge.
  logic [7:0]       bank_was_read;
  logic [1:0]       read_data_clk;
  logic [3:0][63:0] front_bank_data;
  logic [3:0][63:0] back_bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_was_read <= '1;
    end else begin
      bank_was_read <= bank_ren;
    end
  end

  clock_gate u_front_read_gate (
    .clk(clk),
    .enable((|bank_was_read[3:0]) | !rst_n),
    .test_enable(test_enable),
    .gated_clk(read_data_clk[0])
  );

  clock_gate u_back_read_gate (
    .clk(clk),
    .enable((|bank_was_read[7:4]) | !rst_n),
    .test_enable(test_enable),
    .gated_clk(read_data_clk[1])
  );

  always_ff @(posedge read_data_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      front_bank_data <= '0;
    end else begin
      front_bank_data <= bank_dout[3:0];
    end
  end

  always_ff @(posedge read_data_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      back_bank_data <= '0;
    end else begin
      back_bank_data <= bank_dout[7:4];
    end
  end

  // Read pipelines, from the request taken to the read register
  logic [2:0]      front_valid;
  logic [2:0][1:0] front_quarter;
  logic [1:0][2:0] back_valid;
  logic [1:0][2:0] back_quarter_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= '0;
      front_quarter <= '0;
      back_valid <= '0;
      back_quarter_high <= '0;
    end else begin
      front_valid <= {front_valid[1:0], front_read && front_read_ready};
      front_quarter <= {front_quarter[1:0], front_read_quarter};
      for (int b = 0; b < 2; b++) begin
        back_valid[b] <= {back_valid[b][1:0], back_read[b] && back_read_ready[b]};
        back_quarter_high[b] <= {back_quarter_high[b][1:0], back_read_quarter[b][1]};
      end
    end
  end

  assign front_read_valid = front_valid[2];
  assign front_read_data = front_bank_data[front_quarter[2]];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      back_read_valid[b] = back_valid[b][2];
      back_read_data[b] = back_bank_data[b + 2 * int'(back_quarter_high[b][2])];
    end
  end

  // Gain correction and the load bus registers
  function automatic lane_cluster_t corrected(input logic [29:0] cluster, input logic [7:0] gain);
    logic [15:0] product;
    product = cluster[17:10] * gain;
    return {cluster[29:18], product[15:7], cluster[9:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_lane <= '0;
      load_header <= '0;
      load_front_write <= '0;
      load_front_slot <= '0;
      load_front_cluster <= '0;
      load_back_write <= '0;
      load_back_slot <= '0;
      load_back_cluster <= '0;
      load_end <= 1'b0;
    end else begin
      load_start <= issue_start;
      load_lane <= issue_lane;
      load_header <= issue_header;
      load_front_write <= issue_front_write;
      load_front_slot <= issue_front_slot;
      load_back_write <= issue_back_write;
      load_back_slot <= issue_back_slot;
      load_end <= issue_end;
      for (int port = 0; port < 2; port++) begin
        load_front_cluster[port] <= corrected(issue_front_cluster[port], issue_front_gain[port]);
        load_back_cluster[port] <= corrected(issue_back_cluster[port], issue_back_gain[port]);
      end
    end
  end

endmodule
