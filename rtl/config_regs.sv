// Matching settings, one copy per front slot, plus the global lane enable.
// A write changes the copy of the slot open on the front side. When a front
// frame opens, its slot takes the previous slot's copy as it stood before
// any write of that cycle, and a write in the same cycle lands on the new
// slot. Reads become register words for the collector.
module config_regs
  import ossining_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  // From the front writer
  input  logic          config_write,
  input  logic          config_read,
  input  logic [7:0]    config_address,
  input  logic [15:0]   config_data,
  output logic          config_read_ready,
  input  logic          open_pulse,
  input  logic          open_slot,
  // Settings per front slot
  output settings_t [1:0] settings,
  output logic [LANES-1:0] lane_enable,
  // Status registers
  output logic [7:0]    status_address,
  input  logic [15:0]   status_data,
  output logic          status_clear,
  // Register words to the collector
  output logic          register_valid,
  output logic [31:0]   register_word,
  input  logic          register_ready
);

  localparam logic [15:0] VERSION = 16'h0008;

  // Settings clock
  // The settings, the open slot and the lane enable change only when a front
  // frame opens or a configuration word is written. The gate is open in reset
  // too, because in simulation a flop whose asynchronous reset is low from
  // time zero takes the reset only at a clock edge.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(open_pulse | config_write | !rst_n),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  // Open front slot, slot 0 after reset
  logic open_front;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_front <= 1'b0;
    end else if (open_pulse) begin
      open_front <= open_slot;
    end
  end

  // Settings write
  logic      target;
  settings_t base;
  settings_t updated;

  assign target = open_pulse ? open_slot : open_front;
  assign base = settings[open_front];

  always_comb begin
    updated = base;
    if (config_write) begin
      case (config_address)
        8'h00, 8'h01, 8'h02, 8'h03: updated.gain_front[config_address[1:0]] = config_data[7:0];
        8'h04, 8'h05, 8'h06, 8'h07: updated.gain_back[config_address[1:0]] = config_data[7:0];
        REG_TIME_WINDOW: updated.time_window = config_data[9:0];
        REG_OFFSET_LOW: updated.offset_low = config_data[7:0];
        REG_OFFSET_HIGH: updated.offset_high = config_data[7:0];
        REG_REGION_WIDTH: updated.width_code = config_data[1:0];
        REG_EPSILON: updated.epsilon = config_data[3:0];
        REG_COST_CUT: updated.cost_cut = config_data[9:0];
        REG_STEREO_SCALE: updated.stereo_scale = config_data[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= {SETTINGS_RESET, SETTINGS_RESET};
    end else begin
      settings[target] <= updated;
    end
  end

  // Lane enable
  // Zero enables every lane, because with no lane the front writer would
  // stall before it could decode a write that enables one. Reads return the
  // value written.
  logic [LANES-1:0] lane_register;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_register <= '1;
    end else if (config_write && (config_address == REG_LANE_ENABLE)) begin
      lane_register <= config_data[LANES-1:0];
    end
  end

  assign lane_enable = (lane_register == '0) ? '1 : lane_register;

  // Status
  // The writer never has a read and a write out at once, so the status
  // address follows the one configuration address.
  assign status_address = config_address;
  assign status_clear = config_write && (config_address[7:4] == 4'h1);

  // Read
  logic [15:0] read_data;
  settings_t   current;

  assign current = settings[open_front];

  always_comb begin
    read_data = '0;
    case (config_address)
      8'h00, 8'h01, 8'h02, 8'h03: read_data = {8'd0, current.gain_front[config_address[1:0]]};
      8'h04, 8'h05, 8'h06, 8'h07: read_data = {8'd0, current.gain_back[config_address[1:0]]};
      REG_TIME_WINDOW: read_data = {6'd0, current.time_window};
      REG_OFFSET_LOW: read_data = {8'd0, current.offset_low};
      REG_OFFSET_HIGH: read_data = {8'd0, current.offset_high};
      REG_REGION_WIDTH: read_data = {14'd0, current.width_code};
      REG_EPSILON: read_data = {12'd0, current.epsilon};
      REG_COST_CUT: read_data = {6'd0, current.cost_cut};
      REG_STEREO_SCALE: read_data = {8'd0, current.stereo_scale};
      REG_LANE_ENABLE: read_data = 16'(lane_register);
      8'h1F: read_data = VERSION;
      default: begin
        if (config_address[7:4] == 4'h1) begin
          read_data = status_data;
        end
      end
    endcase
  end

  // One register word is held at a time
  assign config_read_ready = config_read && !register_valid;

  logic [7:0]  register_address;
  logic [15:0] register_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_valid <= 1'b0;
      register_address <= '0;
      register_data <= '0;
    end else if (config_read_ready) begin
      register_valid <= 1'b1;
      register_address <= config_address;
      register_data <= read_data;
    end else if (register_ready) begin
      register_valid <= 1'b0;
    end
  end

  assign register_word = {2'b11, 6'd0, register_address, register_data};

endmodule
