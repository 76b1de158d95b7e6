package ossining_pkg;

  // Matching lanes: three hold every throughput budget, and the first
  // synthesis put a lane near 16,000 cells
  localparam int LANES = 3;
  localparam int LANE_BITS = 3;

  // Input word types, bits 31:30
  localparam logic [1:0] WORD_CLUSTER = 2'b00;
  localparam logic [1:0] WORD_MARKER = 2'b01;
  localparam logic [1:0] WORD_CONFIG_WRITE = 2'b10;
  localparam logic [1:0] WORD_CONFIG_READ = 2'b11;

  // Register addresses
  localparam logic [7:0] REG_GAIN_FRONT = 8'h00;
  localparam logic [7:0] REG_GAIN_BACK = 8'h04;
  localparam logic [7:0] REG_TIME_WINDOW = 8'h08;
  localparam logic [7:0] REG_OFFSET_LOW = 8'h09;
  localparam logic [7:0] REG_OFFSET_HIGH = 8'h0A;
  localparam logic [7:0] REG_REGION_WIDTH = 8'h0B;
  localparam logic [7:0] REG_EPSILON = 8'h0C;
  localparam logic [7:0] REG_COST_CUT = 8'h0D;
  localparam logic [7:0] REG_STEREO_SCALE = 8'h0E;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h0F;

  // Matching settings of one frame
  typedef struct packed {
    logic [3:0][7:0] gain_front;
    logic [3:0][7:0] gain_back;
    logic [9:0] time_window;
    logic signed [7:0] offset_low;
    logic signed [7:0] offset_high;
    logic [1:0] width_code;
    logic [3:0] epsilon;
    logic [9:0] cost_cut;
    logic [7:0] stereo_scale;
  } settings_t;

  // Field order as in settings_t
  localparam settings_t SETTINGS_RESET = {
    {4{8'h80}},
    {4{8'h80}},
    10'd4,
    -8'sd4,
    8'sd4,
    2'd0,
    4'd1,
    10'd200,
    8'd64
  };

  // One cluster as a lane stores it
  typedef struct packed {
    logic [11:0] centroid;
    logic [8:0] charge;
    logic [9:0] time_in_frame;
  } lane_cluster_t;

  // What a lane keeps of a group besides its clusters
  typedef struct packed {
    logic [1:0] tag;
    logic [9:0] cost_cut;
    logic [3:0] epsilon;
    logic [9:0] time_window;
    logic signed [7:0] offset_low;
    logic signed [7:0] offset_high;
    logic [7:0] stereo_scale;
    logic [9:0] region_base;
    logic [1:0] width_code;
    logic multi_group;
  } lane_header_t;

endpackage
