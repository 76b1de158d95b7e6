// Unit testbench of bank_writer, config_regs and status_regs
`timescale 1ns / 1ps

module writer_tb;
  import ossining_pkg::*;

  localparam realtime CORE_HALF = 4.158;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

  always #(CORE_HALF) clk = !clk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Word formats
  function automatic logic [31:0] cluster_word(input int strip, input int fraction, input int charge, input int time_in_frame);
    return {2'b00, 10'(strip), 2'(fraction), 8'(charge), 10'(time_in_frame)};
  endfunction

  function automatic logic [31:0] marker_word(input int number);
    return {2'b01, 14'h2A5, 16'(number)};
  endfunction

  function automatic logic [31:0] write_word(input int address, input int data);
    return {2'b10, 6'h15, 8'(address), 16'(data)};
  endfunction

  function automatic logic [31:0] read_word(input int address);
    return {2'b11, 6'h2A, 8'(address), 16'hDEAD};
  endfunction

  // Devices
  logic [1:0]        word_valid = '0;
  logic [1:0][31:0]  word_data = '0;
  logic [1:0]        word_ready;
  logic [1:0][3:0]   bank_write;
  logic [1:0][8:0]   bank_address;
  logic [1:0][63:0]  bank_data;
  logic [1:0][1:0]   slot_free = '1;
  logic [1:0]        open_pulse;
  logic [1:0]        open_slot;
  logic [1:0]        marker_pulse;
  logic [1:0][15:0]  marker_number;
  logic [1:0]        marker_slot;
  logic [1:0][1:0][3:0][9:0] fill_count;
  logic [1:0]        config_write;
  logic [1:0]        config_read;
  logic [1:0][7:0]   config_address;
  logic [1:0][15:0]  config_data;
  logic              config_read_ready;
  logic [1:0]        drop_order;
  logic [1:0]        drop_full;
  logic [1:0]        drop_config;

  for (genvar side = 0; side < 2; side++) begin : g_writer
    bank_writer #(
      .FRONT(side == 0)
    ) u_writer (
      .clk(clk),
      .rst_n(rst_n),
      .word_valid(word_valid[side]),
      .word_data(word_data[side]),
      .word_ready(word_ready[side]),
      .bank_write(bank_write[side]),
      .bank_address(bank_address[side]),
      .bank_data(bank_data[side]),
      .slot_free(slot_free[side]),
      .open_pulse(open_pulse[side]),
      .open_slot(open_slot[side]),
      .marker_pulse(marker_pulse[side]),
      .marker_number(marker_number[side]),
      .marker_slot(marker_slot[side]),
      .fill_count(fill_count[side]),
      .config_write(config_write[side]),
      .config_read(config_read[side]),
      .config_address(config_address[side]),
      .config_data(config_data[side]),
      .config_read_ready(side == 0 ? config_read_ready : 1'b0),
      .drop_order(drop_order[side]),
      .drop_full(drop_full[side]),
      .drop_config(drop_config[side])
    );
  end

  settings_t [1:0]  settings;
  logic [LANES-1:0] lane_enable;
  logic [7:0]       status_address;
  logic [15:0]      status_data;
  logic             status_clear;
  logic             register_valid;
  logic [31:0]      register_word;
  logic             register_ready = 1'b0;
  logic             front_unexpected = 1'b0;
  logic             back_unexpected = 1'b0;
  logic             front_freed = 1'b0;
  logic             back_freed = 1'b0;
  logic             window_overflow = 1'b0;

  config_regs u_config (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .config_write(config_write[0]),
    .config_read(config_read[0]),
    .config_address(config_address[0]),
    .config_data(config_data[0]),
    .config_read_ready(config_read_ready),
    .open_pulse(open_pulse[0]),
    .open_slot(open_slot[0]),
    .settings(settings),
    .lane_enable(lane_enable),
    .status_address(status_address),
    .status_data(status_data),
    .status_clear(status_clear),
    .register_valid(register_valid),
    .register_word(register_word),
    .register_ready(register_ready)
  );

  status_regs u_status (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .front_drop_order(drop_order[0]),
    .back_drop_order(drop_order[1]),
    .front_drop_full(drop_full[0]),
    .back_drop_full(drop_full[1]),
    .front_unexpected(front_unexpected),
    .back_unexpected(back_unexpected),
    .front_freed(front_freed),
    .back_freed(back_freed),
    .window_overflow(window_overflow),
    .back_drop_config(drop_config[1]),
    .front_passed(16'hBEEF),
    .back_passed(16'h0123),
    .address(status_address),
    .data(status_data),
    .clear(status_clear)
  );

  // Second set, driven directly for same-cycle cases
  logic            direct_write = 1'b0;
  logic [7:0]      direct_address = '0;
  logic [15:0]     direct_data = '0;
  logic            direct_open = 1'b0;
  logic            direct_open_slot = 1'b0;
  settings_t [1:0] direct_settings;
  logic [LANES-1:0] direct_lane_enable;
  logic            direct_clear = 1'b0;
  logic            direct_event = 1'b0;
  logic [7:0]      direct_status_address = '0;
  logic [15:0]     direct_status_data;

  config_regs u_config_direct (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .config_write(direct_write),
    .config_read(1'b0),
    .config_address(direct_address),
    .config_data(direct_data),
    .config_read_ready(),
    .open_pulse(direct_open),
    .open_slot(direct_open_slot),
    .settings(direct_settings),
    .lane_enable(direct_lane_enable),
    .status_address(),
    .status_data(16'd0),
    .status_clear(),
    .register_valid(),
    .register_word(),
    .register_ready(1'b1)
  );

  status_regs u_status_direct (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .front_drop_order(1'b0),
    .back_drop_order(1'b0),
    .front_drop_full(1'b0),
    .back_drop_full(1'b0),
    .front_unexpected(1'b0),
    .back_unexpected(1'b0),
    .front_freed(1'b0),
    .back_freed(1'b0),
    .window_overflow(direct_event),
    .back_drop_config(1'b0),
    .front_passed(16'd0),
    .back_passed(16'd0),
    .address(direct_status_address),
    .data(direct_status_data),
    .clear(direct_clear)
  );

  // Clock gates
  // A settings clock must pass exactly the edges that end a cycle in which a
  // front frame opens or a configuration word is written, and a counter clock
  // those that end a cycle with an event or a clear. Both pass every edge
  // while test_enable is high.
  localparam int GATES = 4;
  localparam string GATE_NAMES [GATES] = '{"settings", "counter", "direct settings", "direct counter"};

  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_expected;
  int               gate_mismatches [GATES];
  int               gate_loads [GATES];
  int               gate_holds [GATES];

  assign gate_clock[0] = u_config.settings_clk;
  assign gate_clock[1] = u_status.count_clk;
  assign gate_clock[2] = u_config_direct.settings_clk;
  assign gate_clock[3] = u_status_direct.count_clk;

  assign gate_expected[0] = open_pulse[0] || config_write[0];
  assign gate_expected[1] = status_clear || (drop_order != 2'b00) || (drop_full != 2'b00) || front_unexpected || back_unexpected
                            || front_freed || back_freed || window_overflow || drop_config[1];
  assign gate_expected[2] = direct_open || direct_write;
  assign gate_expected[3] = direct_clear || direct_event;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate_check
    gate_check #(
      .NAME(GATE_NAMES[gate])
    ) u_check (
      .clk(clk),
      .rst_n(rst_n),
      .gated_clk(gate_clock[gate]),
      .expected(gate_expected[gate] || test_enable),
      .mismatches(gate_mismatches[gate]),
      .loads(gate_loads[gate]),
      .holds(gate_holds[gate])
    );
  end

  // Word sources
  // A word stays valid until it is taken, as the input FIFO holds it.
  logic [31:0] source[2][$];
  int          gap_percent = 20;

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (word_valid[side] && word_ready[side]) begin
        void'(source[side].pop_front());
      end
      if (word_valid[side] && !word_ready[side]) begin
        word_valid[side] <= 1'b1;
      end else if ((source[side].size() > 0) && !chance(gap_percent)) begin
        word_valid[side] <= 1'b1;
        word_data[side] <= source[side][0];
      end else begin
        word_valid[side] <= 1'b0;
      end
    end
  end

  // Slots as frame_control would keep them
  // A closed slot is freed after a random delay unless auto_free is off.
  bit auto_free = 1'b1;
  int free_countdown[2][2];
  bit slot_closed[2][2];

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (open_pulse[side]) begin
        slot_free[side][open_slot[side]] <= 1'b0;
        slot_closed[side][open_slot[side]] = 1'b0;
      end
      if (marker_pulse[side]) begin
        slot_closed[side][marker_slot[side]] = 1'b1;
        free_countdown[side][marker_slot[side]] = int'(random_next() % 120);
      end
      for (int s = 0; s < 2; s++) begin
        if (auto_free && slot_closed[side][s]) begin
          if (free_countdown[side][s] == 0) begin
            slot_closed[side][s] = 1'b0;
            slot_free[side][s] <= 1'b1;
          end else begin
            free_countdown[side][s]--;
          end
        end
      end
    end
  end

  task automatic free_slot(input int side, input int s);
    slot_closed[side][s] = 1'b0;
    slot_free[side][s] <= 1'b1;
  endtask

  // Reference writer
  // It follows the words as they are taken, and the slot of each open as the
  // writer reports it, after checking the choice against slot_free.
  typedef struct {
    bit          is_marker;
    logic [3:0]  quarter;
    logic [8:0]  address;
    logic [63:0] data;
    logic [15:0] number;
    logic        slot;
  } event_t;

  event_t      expected_events[2][$];
  int          model_slot[2];
  bit          model_opened[2];
  int          model_last[2];
  int          model_fill[2][2][4];
  bit          model_pending[2];
  int          model_quarter[2];
  logic [8:0]  model_address[2];
  logic [31:0] model_entry[2];
  int          expected_drop_order[2];
  int          expected_drop_full[2];
  int          expected_drop_config[2];
  int          seen_drop_order[2];
  int          seen_drop_full[2];
  int          seen_drop_config[2];
  logic [1:0]  slot_free_before[2];
  int          opens[2];
  int          markers[2];
  int          bank_writes[2];

  // Reference settings
  settings_t         model_settings[2];
  settings_t         settings_snapshot[2];
  logic [LANES-1:0]  model_lane_enable;
  logic [31:0]       expected_registers[$];
  int                settings_check_delay = 0;

  function automatic logic [15:0] model_read(input logic [7:0] address);
    settings_t current;
    current = model_settings[model_slot[0]];
    case (address)
      8'h00, 8'h01, 8'h02, 8'h03: return {8'd0, current.gain_front[address[1:0]]};
      8'h04, 8'h05, 8'h06, 8'h07: return {8'd0, current.gain_back[address[1:0]]};
      8'h08: return {6'd0, current.time_window};
      8'h09: return {8'd0, current.offset_low};
      8'h0A: return {8'd0, current.offset_high};
      8'h0B: return {14'd0, current.width_code};
      8'h0C: return {12'd0, current.epsilon};
      8'h0D: return {6'd0, current.cost_cut};
      8'h0E: return {8'd0, current.stereo_scale};
      8'h0F: return 16'(model_lane_enable);
      8'h10: return 16'(expected_drop_order[0]);
      8'h11: return 16'(expected_drop_order[1]);
      8'h12: return 16'(expected_drop_full[0]);
      8'h13: return 16'(expected_drop_full[1]);
      8'h19: return 16'(expected_drop_config[1]);
      8'h1A: return 16'hBEEF;
      8'h1B: return 16'h0123;
      8'h1F: return 16'h0008;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [15:0] data);
    int s;
    s = model_slot[0];
    case (address)
      8'h00, 8'h01, 8'h02, 8'h03: model_settings[s].gain_front[address[1:0]] = data[7:0];
      8'h04, 8'h05, 8'h06, 8'h07: model_settings[s].gain_back[address[1:0]] = data[7:0];
      8'h08: model_settings[s].time_window = data[9:0];
      8'h09: model_settings[s].offset_low = data[7:0];
      8'h0A: model_settings[s].offset_high = data[7:0];
      8'h0B: model_settings[s].width_code = data[1:0];
      8'h0C: model_settings[s].epsilon = data[3:0];
      8'h0D: model_settings[s].cost_cut = data[9:0];
      8'h0E: model_settings[s].stereo_scale = data[7:0];
      8'h0F: model_lane_enable = data[LANES-1:0];
      8'h10: expected_drop_order[0] = 0;
      8'h11: expected_drop_order[1] = 0;
      8'h12: expected_drop_full[0] = 0;
      8'h13: expected_drop_full[1] = 0;
      8'h19: expected_drop_config[1] = 0;
      default: ;
    endcase
  endfunction

  function automatic void push_write(input int side, input int quarter, input logic [8:0] address, input logic [63:0] data);
    event_t item;
    item.is_marker = 1'b0;
    item.quarter = 4'b0001 << quarter;
    item.address = address;
    item.data = data;
    expected_events[side].push_back(item);
  endfunction

  function automatic void model_word(input int side, input logic [31:0] word);
    int strip;
    int quarter;
    int index;
    logic [31:0] entry;
    event_t item;

    strip = int'(word[29:20]);
    quarter = int'(word[29:28]);
    entry = {1'b1, 1'b0, word[29:0]};
    case (word[31:30])
      2'b00: begin
        if (strip < model_last[side]) begin
          expected_drop_order[side]++;
        end else if (model_fill[side][model_slot[side]][quarter] == 512) begin
          expected_drop_full[side]++;
        end else begin
          if (model_pending[side] && (model_quarter[side] != quarter)) begin
            push_write(side, model_quarter[side], model_address[side], {32'd0, model_entry[side]});
            model_pending[side] = 1'b0;
          end
          index = model_fill[side][model_slot[side]][quarter];
          if (index % 2 == 0) begin
            model_pending[side] = 1'b1;
            model_quarter[side] = quarter;
            model_address[side] = {1'(model_slot[side]), 8'(index / 2)};
            model_entry[side] = entry;
          end else begin
            push_write(side, quarter, {1'(model_slot[side]), 8'(index / 2)}, {entry, model_entry[side]});
            model_pending[side] = 1'b0;
          end
          model_fill[side][model_slot[side]][quarter]++;
          model_last[side] = strip;
        end
      end
      2'b01: begin
        if (model_pending[side]) begin
          push_write(side, model_quarter[side], model_address[side], {32'd0, model_entry[side]});
          model_pending[side] = 1'b0;
        end
        item.is_marker = 1'b1;
        item.number = word[15:0];
        item.slot = 1'(model_slot[side]);
        expected_events[side].push_back(item);
      end
      default: begin
        if (side == 1) begin
          expected_drop_config[side]++;
        end else if (word[31:30] == 2'b10) begin
          model_write(word[23:16], word[15:0]);
        end else begin
          expected_registers.push_back({2'b11, 6'd0, word[23:16], model_read(word[23:16])});
        end
      end
    endcase
  endfunction

  // Checker
  always @(posedge clk) begin
    if (rst_n) begin
      for (int side = 0; side < 2; side++) begin
        // Opens, checked against the slot_free the writer saw
        if (open_pulse[side]) begin
          int expected_slot;
          opens[side]++;
          if (!model_opened[side]) begin
            expected_slot = 0;
          end else if (slot_free_before[side][1 - model_slot[side]]) begin
            expected_slot = 1 - model_slot[side];
          end else begin
            expected_slot = model_slot[side];
            if (!slot_free_before[side][model_slot[side]]) begin
              fail($sformatf("side %0d opened slot %0d, which was not free", side, open_slot[side]));
            end
          end
          if (open_slot[side] != 1'(expected_slot)) begin
            fail($sformatf("side %0d opened slot %0d, expected %0d", side, open_slot[side], expected_slot));
          end
          if (side == 0) begin
            model_settings[open_slot[side]] = model_settings[model_slot[side]];
            settings_snapshot = model_settings;
            settings_check_delay = 2;
          end
          model_opened[side] = 1'b1;
          model_slot[side] = int'(open_slot[side]);
          model_last[side] = 0;
          for (int q = 0; q < 4; q++) begin
            model_fill[side][model_slot[side]][q] = 0;
          end
        end

        // Words taken, in stream order. A flush write shows in the cycle in
        // which the word behind it is taken, so words come first.
        if (word_valid[side] && word_ready[side]) begin
          model_word(side, word_data[side]);
        end

        // Bank writes and markers in order
        if (bank_write[side] != 4'd0) begin
          bank_writes[side]++;
          if (marker_pulse[side]) begin
            fail($sformatf("side %0d marker in the cycle of a bank write", side));
          end
          if (expected_events[side].size() == 0 || expected_events[side][0].is_marker) begin
            fail($sformatf("side %0d unexpected bank write %b %03h %016h", side, bank_write[side], bank_address[side], bank_data[side]));
          end else begin
            event_t item;
            item = expected_events[side].pop_front();
            if ((bank_write[side] !== item.quarter) || (bank_address[side] !== item.address) || (bank_data[side] !== item.data)) begin
              fail($sformatf("side %0d bank write %b %03h %016h, expected %b %03h %016h", side,
                             bank_write[side], bank_address[side], bank_data[side], item.quarter, item.address, item.data));
            end
          end
        end

        if (marker_pulse[side]) begin
          markers[side]++;
          if (expected_events[side].size() == 0 || !expected_events[side][0].is_marker) begin
            fail($sformatf("side %0d unexpected marker %0d", side, marker_number[side]));
          end else begin
            event_t item;
            item = expected_events[side].pop_front();
            if ((marker_number[side] !== item.number) || (marker_slot[side] !== item.slot)) begin
              fail($sformatf("side %0d marker %0d slot %0d, expected %0d slot %0d", side,
                             marker_number[side], marker_slot[side], item.number, item.slot));
            end
          end
          for (int q = 0; q < 4; q++) begin
            if (int'(fill_count[side][marker_slot[side]][q]) != model_fill[side][marker_slot[side]][q]) begin
              fail($sformatf("side %0d fill count of quarter %0d is %0d, expected %0d", side, q,
                             fill_count[side][marker_slot[side]][q], model_fill[side][marker_slot[side]][q]));
            end
          end
        end

        seen_drop_order[side] += int'(drop_order[side]);
        seen_drop_full[side] += int'(drop_full[side]);
        seen_drop_config[side] += int'(drop_config[side]);

        slot_free_before[side] = slot_free[side];
      end

      // Settings copies once a new frame's copy has been made, before any
      // write taken after the open reaches them
      if (settings_check_delay > 0) begin
        settings_check_delay--;
        if (settings_check_delay == 0) begin
          for (int s = 0; s < 2; s++) begin
            if (settings[s] !== settings_snapshot[s]) begin
              fail($sformatf("settings of slot %0d differ from the reference", s));
            end
          end
        end
      end

      if (config_write[1] || config_read[1]) begin
        fail("back writer passed on a configuration word");
      end

      // Register words
      if (register_valid && register_ready) begin
        if (expected_registers.size() == 0) begin
          fail($sformatf("unexpected register word %08h", register_word));
        end else begin
          logic [31:0] expected;
          expected = expected_registers.pop_front();
          if (register_word !== expected) begin
            fail($sformatf("register word %08h, expected %08h", register_word, expected));
          end
        end
      end
    end
    register_ready <= chance(60);
  end

  // Stimulus tasks
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // The direct inputs change 1 ns after the rising edge, so the gated
  // clocks' delta cycles cannot race the bench
  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (((source[0].size() > 0) || (source[1].size() > 0) || (expected_registers.size() > 0)) && (limit < 200000)) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(10);
  endtask

  // A frame of clusters in non-decreasing strip order over the given
  // quarters, with some out of order ones mixed in
  task automatic add_frame(input int side, input int clusters, input int disorder_percent);
    int strip;
    strip = int'(random_next() % 64);
    for (int i = 0; i < clusters; i++) begin
      if (chance(disorder_percent) && (strip > 0)) begin
        source[side].push_back(cluster_word(int'(random_next() % strip), 1, 7, 3));
      end else begin
        strip = strip + int'(random_next() % 24);
        if (strip > 1023) begin
          strip = 1023;
        end
        source[side].push_back(cluster_word(strip, int'(random_next() % 4), int'(random_next() % 256), int'(random_next() % 1024)));
      end
    end
  endtask

  logic [1:0][15:0] next_number = '0;

  task automatic add_marker(input int side);
    source[side].push_back(marker_word(int'(next_number[side])));
    next_number[side]++;
  endtask

  // Tests
  initial begin
    bit stalled;

    for (int side = 0; side < 2; side++) begin
      model_slot[side] = 0;
      model_opened[side] = 1'b0;
      model_last[side] = 0;
      model_pending[side] = 1'b0;
    end
    model_settings[0] = SETTINGS_RESET;
    model_settings[1] = SETTINGS_RESET;
    model_lane_enable = '1;

    #50;
    @(posedge clk);
    rst_n <= 1'b1;
    wait_cycles(3);
    if (opens[0] != 1 || opens[1] != 1) begin
      fail("first frame not opened at once after reset");
    end

    // Frames with half words at quarter changes and at markers, settings
    // written and read back, and the copy taken at each open
    $display("- frames and configuration");
    source[0].push_back(write_word('h0D, 300));
    source[0].push_back(write_word('h02, 'h0190));
    source[0].push_back(read_word('h0D));
    source[0].push_back(read_word('h02));
    source[0].push_back(cluster_word(3, 0, 10, 5));
    source[0].push_back(cluster_word(3, 2, 11, 6));
    source[0].push_back(cluster_word(2, 0, 12, 7));
    source[0].push_back(cluster_word(260, 1, 13, 8));
    source[0].push_back(cluster_word(800, 3, 14, 9));
    source[0].push_back(cluster_word(801, 3, 15, 10));
    source[0].push_back(cluster_word(1023, 3, 16, 11));
    add_marker(0);
    source[0].push_back(read_word('h0D));
    source[0].push_back(write_word('h0D, 400));
    source[0].push_back(read_word('h0D));
    source[0].push_back(write_word('h0F, 5));
    source[0].push_back(read_word('h0F));
    source[0].push_back(write_word('h0F, 0));
    source[0].push_back(read_word('h0F));
    source[0].push_back(read_word('h1F));
    source[0].push_back(read_word('h1A));
    source[0].push_back(read_word('h20));
    source[0].push_back(read_word('h09));
    add_frame(0, 40, 10);
    add_marker(0);
    source[0].push_back(write_word('h0F, 5));
    add_frame(1, 30, 10);
    source[1].push_back(write_word('h0D, 999));
    source[1].push_back(read_word('h0D));
    add_marker(1);
    wait_idle();
    if (lane_enable != LANES'(5)) begin
      fail($sformatf("lane enable %b after writing 5", lane_enable));
    end

    // Both slots closed and held: the writer stalls, then reopens the only
    // slot that comes free, and later prefers the other slot again.
    $display("- slot stall");
    wait_cycles(150);
    auto_free = 1'b0;
    add_frame(0, 10, 0);
    add_marker(0);
    add_frame(0, 10, 0);
    add_marker(0);
    add_frame(0, 10, 0);
    add_marker(0);
    wait_cycles(400);
    stalled = (source[0].size() > 0) && (slot_free[0] == 2'b00);
    if (!stalled) begin
      fail("front writer did not stall with both slots held");
    end
    if (word_ready[0]) begin
      fail("word_ready high while no slot is free");
    end
    free_slot(0, model_slot[0]);
    wait_cycles(400);
    if (source[0].size() != 0) begin
      fail("front writer still stalled after a slot came free");
    end
    auto_free = 1'b1;
    for (int s = 0; s < 2; s++) begin
      free_slot(0, s);
    end
    wait_idle();

    // Full quarter: 515 clusters of quarter 1 in one frame
    $display("- full quarter");
    for (int i = 0; i < 515; i++) begin
      source[1].push_back(cluster_word(256 + i / 4, i % 4, i % 256, i % 1024));
    end
    add_marker(1);
    wait_idle();

    // Random traffic on both sides
    $display("- random frames");
    for (int frame = 0; frame < 30; frame++) begin
      for (int side = 0; side < 2; side++) begin
        add_frame(side, int'(random_next() % 90), 8);
        if (chance(20)) begin
          source[side].push_back(write_word(int'(random_next() % 16), int'(random_next())));
        end
        if (chance(20)) begin
          source[side].push_back(read_word(int'(random_next() % 16)));
        end
        add_marker(side);
      end
    end
    wait_idle();

    // Counters read through configuration reads, then cleared
    $display("- status registers");
    source[0].push_back(read_word('h10));
    source[0].push_back(read_word('h11));
    source[0].push_back(read_word('h12));
    source[0].push_back(read_word('h13));
    source[0].push_back(read_word('h19));
    source[0].push_back(read_word('h1B));
    source[0].push_back(write_word('h10, 'hFFFF));
    source[0].push_back(write_word('h13, 0));
    source[0].push_back(read_word('h10));
    source[0].push_back(read_word('h13));
    source[0].push_back(read_word('h12));
    wait_idle();

    if (expected_registers.size() != 0) begin
      fail($sformatf("%0d register words missing", expected_registers.size()));
    end
    for (int side = 0; side < 2; side++) begin
      if (seen_drop_order[side] == 0 || seen_drop_config[1] == 0 || seen_drop_full[1] != 3) begin
        fail($sformatf("side %0d drops: %0d order, %0d full, %0d config", side,
                       seen_drop_order[side], seen_drop_full[side], seen_drop_config[side]));
      end
      if (expected_events[side].size() != 0) begin
        fail($sformatf("side %0d: %0d bank writes or markers missing", side, expected_events[side].size()));
      end
    end
    $display("  front: %0d opens, %0d markers, %0d bank writes, %0d order drops", opens[0], markers[0], bank_writes[0], seen_drop_order[0]);
    $display("  back: %0d opens, %0d markers, %0d bank writes, %0d order drops, %0d full drops, %0d config drops",
             opens[1], markers[1], bank_writes[1], seen_drop_order[1], seen_drop_full[1], seen_drop_config[1]);

    // A write in the cycle of an open lands on the new slot, whose copy is
    // taken before the write
    $display("- write at open");
    after_edge();
    direct_write <= 1'b1;
    direct_address <= 8'h08;
    direct_data <= 16'd77;
    after_edge();
    direct_write <= 1'b1;
    direct_address <= 8'h0D;
    direct_data <= 16'd555;
    direct_open <= 1'b1;
    direct_open_slot <= 1'b1;
    after_edge();
    direct_write <= 1'b0;
    direct_open <= 1'b0;
    after_edge();
    if (direct_settings[0].time_window != 10'd77 || direct_settings[0].cost_cut != 10'd200) begin
      fail("old slot changed by a write at open");
    end
    if (direct_settings[1].time_window != 10'd77 || direct_settings[1].cost_cut != 10'd555) begin
      fail("new slot is not the old copy plus the write");
    end

    // A lane enable of zero enables every lane
    direct_write <= 1'b1;
    direct_address <= 8'h0F;
    direct_data <= 16'd0;
    after_edge();
    direct_write <= 1'b0;
    after_edge();
    if (direct_lane_enable != '1) begin
      fail($sformatf("lane enable %b after writing zero", direct_lane_enable));
    end

    // Counters stop at 0xFFFF, and an event in the cycle of a clear is counted
    $display("- counters");
    direct_status_address <= 8'h18;
    direct_event <= 1'b1;
    repeat (65540) after_edge();
    direct_event <= 1'b0;
    after_edge();
    after_edge();
    if (direct_status_data != 16'hFFFF) begin
      fail($sformatf("counter at %04h after 65540 events", direct_status_data));
    end
    direct_event <= 1'b1;
    direct_clear <= 1'b1;
    after_edge();
    direct_event <= 1'b0;
    direct_clear <= 1'b0;
    after_edge();
    if (direct_status_data != 16'd1) begin
      fail($sformatf("counter at %04h after a clear that met an event", direct_status_data));
    end
    direct_event <= 1'b1;
    after_edge();
    direct_event <= 1'b0;
    after_edge();
    if (direct_status_data != 16'd2) begin
      fail($sformatf("counter at %04h after one more event", direct_status_data));
    end
    direct_status_address <= 8'h17;
    after_edge();
    if (direct_status_data != 16'd0) begin
      fail("event counted at another address");
    end

    // Scan enable opens every gate
    test_enable <= 1'b1;
    repeat (20) @(posedge clk);
    test_enable <= 1'b0;
    repeat (5) @(posedge clk);

    for (int gate = 0; gate < GATES; gate++) begin
      $display("%s clock: %0d loading and %0d holding edges checked, %0d wrong", GATE_NAMES[gate], gate_loads[gate], gate_holds[gate], gate_mismatches[gate]);
      errors += gate_mismatches[gate];
      if ((gate_loads[gate] < 20) || (gate_holds[gate] < 20)) begin
        fail($sformatf("%s clock: too few edges of one kind checked", GATE_NAMES[gate]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
