// Word decoder and bank writer of one side. Clusters go to the bank of their
// quarter in the open slot, two to a bank word, after the order and
// full-quarter checks. A marker first writes out a half-filled word, then
// closes the frame and opens the next one in a free slot, preferring the
// other slot. The front writer also passes configuration words on, and the
// back writer drops them.
module bank_writer #(
  parameter bit FRONT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  // Words from the input FIFO
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_ready,
  // Bank writes; a write always takes the bank port in its cycle
  output logic [3:0]  bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_data,
  // Slots: which halves are free, and events for frame_control
  input  logic [1:0]  slot_free,
  output logic        open_pulse,
  output logic        open_slot,
  output logic        marker_pulse,
  output logic [15:0] marker_number,
  output logic        marker_slot,
  // Clusters stored per slot and quarter, for the dispatcher
  output logic [1:0][3:0][9:0] fill_count,
  // Configuration (front writer only)
  output logic        config_write,
  output logic        config_read,
  output logic [7:0]  config_address,
  output logic [15:0] config_data,
  input  logic        config_read_ready,
  // Counted drops
  output logic        drop_order,
  output logic        drop_full,
  output logic        drop_config
);

  typedef enum logic [1:0] {
    START,
    WAIT_SLOT,
    RUN
  } writer_state_t;

  writer_state_t state;
  logic          slot;
  logic [9:0]    last_strip;
  logic          pending;
  logic [1:0]    pending_quarter;

  // Decode
  logic [1:0] word_type;
  logic [9:0] strip;
  logic [1:0] quarter;
  logic [9:0] fill;
  logic       is_cluster;
  logic       is_marker;
  logic       is_config;
  logic       out_of_order;
  logic       quarter_full;
  logic       store;
  logic       flush;
  logic       consume;
  logic [31:0] entry;

  assign word_type = word_data[31:30];
  assign strip = word_data[29:20];
  assign quarter = word_data[29:28];
  assign fill = fill_count[slot][quarter];
  assign is_cluster = word_type == 2'b00;
  assign is_marker = word_type == 2'b01;
  assign is_config = word_type[1];
  assign out_of_order = strip < last_strip;
  assign quarter_full = fill[9];
  assign store = is_cluster && !out_of_order && !quarter_full;
  assign entry = {1'b1, 1'b0, word_data[29:0]};

  // A half-filled word goes out before a cluster of the next quarter or a
  // marker, and holds that word back for the cycle.
  assign flush = pending && ((store && (quarter != pending_quarter)) || is_marker);

  assign word_ready = (state == RUN) && !config_read && !flush;
  assign consume = word_valid && word_ready;

  // Frames and slots
  logic open_now;
  logic open_next;

  always_comb begin
    open_now = 1'b0;
    open_next = 1'b0;
    if (state == START) begin
      open_now = 1'b1;
    end else if (state == WAIT_SLOT) begin
      if (slot_free[!slot]) begin
        open_now = 1'b1;
        open_next = !slot;
      end else if (slot_free[slot]) begin
        open_now = 1'b1;
        open_next = slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      slot <= 1'b0;
      open_pulse <= 1'b0;
      open_slot <= 1'b0;
      marker_pulse <= 1'b0;
      marker_number <= '0;
      marker_slot <= 1'b0;
    end else begin
      open_pulse <= open_now;
      marker_pulse <= 1'b0;

      if (open_now) begin
        state <= RUN;
        slot <= open_next;
        open_slot <= open_next;
      end

      if (consume && is_marker) begin
        state <= WAIT_SLOT;
        marker_pulse <= 1'b1;
        marker_number <= word_data[15:0];
        marker_slot <= slot;
      end
    end
  end

  // Clusters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_strip <= '0;
      pending <= 1'b0;
      pending_quarter <= '0;
      fill_count <= '0;
      bank_write <= '0;
      bank_address <= '0;
      bank_data <= '0;
      drop_order <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      bank_write <= '0;
      drop_order <= consume && is_cluster && out_of_order;
      drop_full <= consume && is_cluster && !out_of_order && quarter_full;

      if (open_now) begin
        last_strip <= '0;
        fill_count[open_next] <= '0;
      end

      if (word_valid && (state == RUN) && !config_read && flush) begin
        bank_write[pending_quarter] <= 1'b1;
        bank_data[63:32] <= '0;
        pending <= 1'b0;
      end

      if (consume && store) begin
        last_strip <= strip;
        fill_count[slot][quarter] <= fill + 10'd1;
        if (!fill[0]) begin
          bank_address <= {slot, fill[8:1]};
          bank_data[31:0] <= entry;
          pending <= 1'b1;
          pending_quarter <= quarter;
        end else begin
          bank_data[63:32] <= entry;
          bank_write[quarter] <= 1'b1;
          pending <= 1'b0;
        end
      end
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_read <= 1'b0;
      config_address <= '0;
      config_data <= '0;
      drop_config <= 1'b0;
    end else begin
      config_write <= FRONT && consume && (word_type == 2'b10);
      drop_config <= !FRONT && consume && is_config;

      if (config_read && config_read_ready) begin
        config_read <= 1'b0;
      end

      if (FRONT && consume && is_config) begin
        config_address <= word_data[23:16];
        config_data <= word_data[15:0];
        if (word_type == 2'b11) begin
          config_read <= 1'b1;
        end
      end
    end
  end

endmodule
