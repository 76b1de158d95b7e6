// Core of the matcher inside the pad ring. Front and back clusters enter
// through the two input ports, are written into their banks, and are handed
// in groups through the crossbar to the lanes, whose points leave through the
// collector, the point FIFO and the south port. The TAP and the BIST
// controller run beside the data path, and in test mode the data pads carry
// the scan chains.
module ossining_core
  import ossining_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_io,
  input  logic        rst_n,
  input  logic [15:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_throttle,
  input  logic [15:0] be_data,
  input  logic        be_valid,
  output logic        be_throttle,
  output logic [15:0] sp_data,
  output logic        sp_valid,
  input  logic        sp_throttle,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  input  logic        test_mode
);

  // Resets
  logic rst_core_n;
  logic rst_tck_n;
  logic rst_core_func_n;
  logic rst_io_func_n;
  logic func_hold;

  reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .clk_io(clk_io),
    .tck(tck),
    .rst_pad_n(rst_n),
    .test_mode(test_mode),
    .func_hold(func_hold),
    .rst_core_n(rst_core_n),
    .rst_tck_n(rst_tck_n),
    .rst_core_func_n(rst_core_func_n),
    .rst_io_func_n(rst_io_func_n)
  );

  // Scan pins
  logic       scan_enable;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign scan_enable = test_mode & sp_throttle;

  // The flow stitches chain i from scan_in[i] to scan_out[i]. Until then the
  // outputs are tied low, and scan_in only names the shared input pads.
  assign scan_in = {be_data[3:0], fe_data[3:0]};
  assign scan_out = 8'h00;

  // BIST controls
  logic        bist_mode;
  logic        bist_mode_functional;
  logic        bist_clear;
  logic [15:0] bist_status;
  logic        bist_status_request;
  logic        bist_status_ack;
  logic        bist_start_toggle;

  logic        bank_bist_en;
  logic        bank_bist_men;
  logic        bank_bist_wen;
  logic        bank_bist_ren;
  logic [8:0]  bank_bist_addr;
  logic        bank_bist_data;
  logic        bank_bist_check;
  logic        bank_bist_expect;
  logic [7:0]  bank_bist_fail;

  logic [2:0]  dp_bist_en;
  logic        dp_bist_a_men;
  logic        dp_bist_a_wen;
  logic        dp_bist_a_ren;
  logic        dp_bist_b_men;
  logic        dp_bist_b_wen;
  logic        dp_bist_b_ren;
  logic [8:0]  dp_bist_addr;
  logic        dp_bist_data;
  logic [2:0]  dp_bist_check_a;
  logic [2:0]  dp_bist_check_b;
  logic        dp_bist_expect;
  logic [2:0]  dp_bist_fail_a;
  logic [2:0]  dp_bist_fail_b;

  // The clock muxes keep their functional selection in test mode, whatever
  // the shifted state of the BIST controller.
  assign bist_mode_functional = bist_mode & ~test_mode;

  // Input ports
  logic        front_word_valid;
  logic [31:0] front_word_data;
  logic        front_word_ready;
  logic        back_word_valid;
  logic [31:0] back_word_data;
  logic        back_word_ready;

  input_port u_front_port (
    .rst_bist_n(rst_core_n),
    .clk_io(clk_io),
    .rst_io_n(rst_io_func_n),
    .pad_data(fe_data),
    .pad_valid(fe_valid),
    .pad_throttle(fe_throttle),
    .clk_core(clk_core),
    .rst_core_n(rst_core_func_n),
    .word_valid(front_word_valid),
    .word_data(front_word_data),
    .word_ready(front_word_ready),
    .bist_mode(bist_mode_functional),
    .bist_en(dp_bist_en[0]),
    .bist_a_men(dp_bist_a_men),
    .bist_a_wen(dp_bist_a_wen),
    .bist_a_ren(dp_bist_a_ren),
    .bist_b_men(dp_bist_b_men),
    .bist_b_wen(dp_bist_b_wen),
    .bist_b_ren(dp_bist_b_ren),
    .bist_addr(dp_bist_addr[7:0]),
    .bist_data(dp_bist_data),
    .bist_check_a(dp_bist_check_a[0]),
    .bist_check_b(dp_bist_check_b[0]),
    .bist_expect(dp_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(dp_bist_fail_a[0]),
    .bist_fail_b(dp_bist_fail_b[0])
  );

  input_port u_back_port (
    .rst_bist_n(rst_core_n),
    .clk_io(clk_io),
    .rst_io_n(rst_io_func_n),
    .pad_data(be_data),
    .pad_valid(be_valid),
    .pad_throttle(be_throttle),
    .clk_core(clk_core),
    .rst_core_n(rst_core_func_n),
    .word_valid(back_word_valid),
    .word_data(back_word_data),
    .word_ready(back_word_ready),
    .bist_mode(bist_mode_functional),
    .bist_en(dp_bist_en[1]),
    .bist_a_men(dp_bist_a_men),
    .bist_a_wen(dp_bist_a_wen),
    .bist_a_ren(dp_bist_a_ren),
    .bist_b_men(dp_bist_b_men),
    .bist_b_wen(dp_bist_b_wen),
    .bist_b_ren(dp_bist_b_ren),
    .bist_addr(dp_bist_addr[7:0]),
    .bist_data(dp_bist_data),
    .bist_check_a(dp_bist_check_a[1]),
    .bist_check_b(dp_bist_check_b[1]),
    .bist_expect(dp_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(dp_bist_fail_a[1]),
    .bist_fail_b(dp_bist_fail_b[1])
  );

  // Bank writers
  logic [1:0]          front_slot_free;
  logic                front_open_pulse;
  logic                front_open_slot;
  logic                front_marker_pulse;
  logic [15:0]         front_marker_number;
  logic                front_marker_slot;
  logic [1:0][3:0][9:0] front_fill;
  logic [3:0]          front_bank_write;
  logic [8:0]          front_bank_address;
  logic [63:0]         front_bank_data;
  logic                front_drop_order;
  logic                front_drop_full;
  logic                front_drop_config;

  logic [1:0]          back_slot_free;
  logic                back_open_pulse;
  logic                back_open_slot;
  logic                back_marker_pulse;
  logic [15:0]         back_marker_number;
  logic                back_marker_slot;
  logic [1:0][3:0][9:0] back_fill;
  logic [3:0]          back_bank_write;
  logic [8:0]          back_bank_address;
  logic [63:0]         back_bank_data;
  logic                back_drop_order;
  logic                back_drop_full;
  logic                back_drop_config;

  logic                config_write;
  logic                config_read;
  logic [7:0]          config_address;
  logic [15:0]         config_data;
  logic                config_read_ready;

  bank_writer #(
    .FRONT(1'b1)
  ) u_front_writer (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .word_valid(front_word_valid),
    .word_data(front_word_data),
    .word_ready(front_word_ready),
    .bank_write(front_bank_write),
    .bank_address(front_bank_address),
    .bank_data(front_bank_data),
    .slot_free(front_slot_free),
    .open_pulse(front_open_pulse),
    .open_slot(front_open_slot),
    .marker_pulse(front_marker_pulse),
    .marker_number(front_marker_number),
    .marker_slot(front_marker_slot),
    .fill_count(front_fill),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_data(config_data),
    .config_read_ready(config_read_ready),
    .drop_order(front_drop_order),
    .drop_full(front_drop_full),
    .drop_config(front_drop_config)
  );

  // The back writer drops configuration words itself, so its configuration
  // outputs are left open.
  bank_writer #(
    .FRONT(1'b0)
  ) u_back_writer (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .word_valid(back_word_valid),
    .word_data(back_word_data),
    .word_ready(back_word_ready),
    .bank_write(back_bank_write),
    .bank_address(back_bank_address),
    .bank_data(back_bank_data),
    .slot_free(back_slot_free),
    .open_pulse(back_open_pulse),
    .open_slot(back_open_slot),
    .marker_pulse(back_marker_pulse),
    .marker_number(back_marker_number),
    .marker_slot(back_marker_slot),
    .fill_count(back_fill),
    .config_write(),
    .config_read(),
    .config_address(),
    .config_data(),
    .config_read_ready(1'b0),
    .drop_order(back_drop_order),
    .drop_full(back_drop_full),
    .drop_config(back_drop_config)
  );

  // Frame pairing
  logic        match_valid;
  logic        match_front_slot;
  logic        match_back_slot;
  logic [1:0]  match_tag;
  logic        match_ready;
  logic        frame_loaded;
  logic [1:0]  frame_loaded_tag;
  logic        trailer_valid;
  logic [1:0]  trailer_tag;
  logic [15:0] trailer_number;
  logic        trailer_unmatched;
  logic        trailer_ready;
  logic        front_unexpected;
  logic        back_unexpected;
  logic        front_freed;
  logic [1:0]  back_freed;
  logic [15:0] front_passed;
  logic [15:0] back_passed;

  frame_control u_frame_control (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .front_open_pulse(front_open_pulse),
    .front_open_slot(front_open_slot),
    .front_marker_pulse(front_marker_pulse),
    .front_marker_number(front_marker_number),
    .front_marker_slot(front_marker_slot),
    .front_slot_free(front_slot_free),
    .back_open_pulse(back_open_pulse),
    .back_open_slot(back_open_slot),
    .back_marker_pulse(back_marker_pulse),
    .back_marker_number(back_marker_number),
    .back_marker_slot(back_marker_slot),
    .back_slot_free(back_slot_free),
    .match_valid(match_valid),
    .match_front_slot(match_front_slot),
    .match_back_slot(match_back_slot),
    .match_tag(match_tag),
    .match_ready(match_ready),
    .frame_loaded(frame_loaded),
    .trailer_valid(trailer_valid),
    .trailer_tag(trailer_tag),
    .trailer_number(trailer_number),
    .trailer_unmatched(trailer_unmatched),
    .trailer_ready(trailer_ready),
    .front_unexpected(front_unexpected),
    .back_unexpected(back_unexpected),
    .front_freed(front_freed),
    .back_freed(back_freed),
    .front_passed(front_passed),
    .back_passed(back_passed)
  );

  // Settings and counters
  settings_t [1:0]  settings;
  logic [LANES-1:0] lane_enable;
  logic [7:0]       status_address;
  logic [15:0]      status_data;
  logic             status_clear;
  logic             register_valid;
  logic [31:0]      register_word;
  logic             register_ready;
  logic [1:0]       window_overflow;

  config_regs u_config_regs (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .test_enable(scan_enable),
    .config_write(config_write),
    .config_read(config_read),
    .config_address(config_address),
    .config_data(config_data),
    .config_read_ready(config_read_ready),
    .open_pulse(front_open_pulse),
    .open_slot(front_open_slot),
    .settings(settings),
    .lane_enable(lane_enable),
    .status_address(status_address),
    .status_data(status_data),
    .status_clear(status_clear),
    .register_valid(register_valid),
    .register_word(register_word),
    .register_ready(register_ready)
  );

  status_regs u_status_regs (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .test_enable(scan_enable),
    .front_drop_order(front_drop_order),
    .back_drop_order(back_drop_order),
    .front_drop_full(front_drop_full),
    .back_drop_full(back_drop_full),
    .front_unexpected(front_unexpected),
    .back_unexpected(back_unexpected),
    .front_freed(front_freed),
    .back_freed(back_freed),
    .window_overflow(window_overflow),
    .back_drop_config(back_drop_config),
    .front_passed(front_passed),
    .back_passed(back_passed),
    .address(status_address),
    .data(status_data),
    .clear(status_clear)
  );

  // Dispatch
  logic [LANES-1:0] lane_busy;

  // Bank reads and group loads between the dispatcher and the crossbar
  logic                 front_read;
  logic [1:0]           front_read_quarter;
  logic [8:0]           front_read_address;
  logic                 front_read_ready;
  logic                 front_read_valid;
  logic [63:0]          front_read_data;
  logic [1:0]           back_read;
  logic [1:0][1:0]      back_read_quarter;
  logic [1:0][8:0]      back_read_address;
  logic [1:0]           back_read_ready;
  logic [1:0]           back_read_valid;
  logic [1:0][63:0]     back_read_data;
  logic                 issue_start;
  logic [LANE_BITS-1:0] issue_lane;
  lane_header_t         issue_header;
  logic [1:0]           issue_front_write;
  logic [1:0][2:0]      issue_front_slot;
  logic [1:0][29:0]     issue_front_cluster;
  logic [1:0][7:0]      issue_front_gain;
  logic [1:0]           issue_back_write;
  logic [1:0][2:0]      issue_back_slot;
  logic [1:0][29:0]     issue_back_cluster;
  logic [1:0][7:0]      issue_back_gain;
  logic                 issue_end;

  group_dispatch u_group_dispatch (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .test_enable(scan_enable),
    .match_valid(match_valid),
    .match_front_slot(match_front_slot),
    .match_back_slot(match_back_slot),
    .match_tag(match_tag),
    .match_ready(match_ready),
    .frame_loaded(frame_loaded),
    .frame_loaded_tag(frame_loaded_tag),
    .settings(settings),
    .lane_enable(lane_enable),
    .front_fill(front_fill),
    .back_fill(back_fill),
    .lane_busy(lane_busy),
    .window_overflow(window_overflow),
    .front_read(front_read),
    .front_read_quarter(front_read_quarter),
    .front_read_address(front_read_address),
    .front_read_ready(front_read_ready),
    .front_read_valid(front_read_valid),
    .front_read_data(front_read_data),
    .back_read(back_read),
    .back_read_quarter(back_read_quarter),
    .back_read_address(back_read_address),
    .back_read_ready(back_read_ready),
    .back_read_valid(back_read_valid),
    .back_read_data(back_read_data),
    .issue_start(issue_start),
    .issue_lane(issue_lane),
    .issue_header(issue_header),
    .issue_front_write(issue_front_write),
    .issue_front_slot(issue_front_slot),
    .issue_front_cluster(issue_front_cluster),
    .issue_front_gain(issue_front_gain),
    .issue_back_write(issue_back_write),
    .issue_back_slot(issue_back_slot),
    .issue_back_cluster(issue_back_cluster),
    .issue_back_gain(issue_back_gain),
    .issue_end(issue_end)
  );

  // Crossbar and bank ports
  logic [7:0]           bank_men;
  logic [7:0]           bank_wen;
  logic [7:0]           bank_ren;
  logic [7:0][8:0]      bank_address;
  logic [7:0][63:0]     bank_din;
  logic [7:0][63:0]     bank_dout;

  logic                 load_start;
  logic [LANE_BITS-1:0] load_lane;
  lane_header_t         load_header;
  logic [1:0]           load_front_write;
  logic [1:0][2:0]      load_front_slot;
  lane_cluster_t [1:0]  load_front_cluster;
  logic [1:0]           load_back_write;
  logic [1:0][2:0]      load_back_slot;
  lane_cluster_t [1:0]  load_back_cluster;
  logic                 load_end;

  overlap_crossbar u_overlap_crossbar (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .test_enable(scan_enable),
    .front_write(front_bank_write),
    .front_write_address(front_bank_address),
    .front_write_data(front_bank_data),
    .back_write(back_bank_write),
    .back_write_address(back_bank_address),
    .back_write_data(back_bank_data),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_address(bank_address),
    .bank_din(bank_din),
    .bank_dout(bank_dout),
    .load_start(load_start),
    .load_lane(load_lane),
    .load_header(load_header),
    .load_front_write(load_front_write),
    .load_front_slot(load_front_slot),
    .load_front_cluster(load_front_cluster),
    .load_back_write(load_back_write),
    .load_back_slot(load_back_slot),
    .load_back_cluster(load_back_cluster),
    .load_end(load_end),
    .front_read(front_read),
    .front_read_quarter(front_read_quarter),
    .front_read_address(front_read_address),
    .front_read_ready(front_read_ready),
    .front_read_valid(front_read_valid),
    .front_read_data(front_read_data),
    .back_read(back_read),
    .back_read_quarter(back_read_quarter),
    .back_read_address(back_read_address),
    .back_read_ready(back_read_ready),
    .back_read_valid(back_read_valid),
    .back_read_data(back_read_data),
    .issue_start(issue_start),
    .issue_lane(issue_lane),
    .issue_header(issue_header),
    .issue_front_write(issue_front_write),
    .issue_front_slot(issue_front_slot),
    .issue_front_cluster(issue_front_cluster),
    .issue_front_gain(issue_front_gain),
    .issue_back_write(issue_back_write),
    .issue_back_slot(issue_back_slot),
    .issue_back_cluster(issue_back_cluster),
    .issue_back_gain(issue_back_gain),
    .issue_end(issue_end)
  );

  // Banks, front q0 to q3 then back q0 to q3. Their comparators run on the
  // pad reset, so a BIST run that holds the functional reset still records.
  sram_1p512x64 u_bank_front_0 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_address[0]),
    .din(bank_din[0]),
    .dout(bank_dout[0]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[0])
  );

  sram_1p512x64 u_bank_front_1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_address[1]),
    .din(bank_din[1]),
    .dout(bank_dout[1]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[1])
  );

  sram_1p512x64 u_bank_front_2 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_address[2]),
    .din(bank_din[2]),
    .dout(bank_dout[2]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[2])
  );

  sram_1p512x64 u_bank_front_3 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_address[3]),
    .din(bank_din[3]),
    .dout(bank_dout[3]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[3])
  );

  sram_1p512x64 u_bank_back_0 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(bank_ren[4]),
    .addr(bank_address[4]),
    .din(bank_din[4]),
    .dout(bank_dout[4]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[4])
  );

  sram_1p512x64 u_bank_back_1 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .ren(bank_ren[5]),
    .addr(bank_address[5]),
    .din(bank_din[5]),
    .dout(bank_dout[5]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[5])
  );

  sram_1p512x64 u_bank_back_2 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .ren(bank_ren[6]),
    .addr(bank_address[6]),
    .din(bank_din[6]),
    .dout(bank_dout[6]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[6])
  );

  sram_1p512x64 u_bank_back_3 (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .ren(bank_ren[7]),
    .addr(bank_address[7]),
    .din(bank_din[7]),
    .dout(bank_dout[7]),
    .bist_en(bank_bist_en),
    .bist_men(bank_bist_men),
    .bist_wen(bank_bist_wen),
    .bist_ren(bank_bist_ren),
    .bist_addr(bank_bist_addr),
    .bist_data(bank_bist_data),
    .bist_check(bank_bist_check),
    .bist_expect(bank_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bank_bist_fail[7])
  );

  // Lanes
  logic [LANES-1:0]       point_valid;
  logic [LANES-1:0][31:0] point_word;
  logic [LANES-1:0]       point_ready;
  logic [LANES-1:0][1:0]  lane_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic selected;

    assign selected = (load_lane == LANE_BITS'(lane));

    match_lane u_lane (
      .clk(clk_core),
      .rst_n(rst_core_func_n),
      .test_enable(scan_enable),
      .load_start(load_start & selected),
      .load_header(load_header),
      .front_write(load_front_write & {2{selected}}),
      .front_slot(load_front_slot),
      .front_cluster(load_front_cluster),
      .back_write(load_back_write & {2{selected}}),
      .back_slot(load_back_slot),
      .back_cluster(load_back_cluster),
      .load_end(load_end & selected),
      .busy(lane_busy[lane]),
      .tag(lane_tag[lane]),
      .point_valid(point_valid[lane]),
      .point_word(point_word[lane]),
      .point_ready(point_ready[lane])
    );
  end

  // Output
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        fifo_full;
  logic        out_word_valid;
  logic [31:0] out_word_data;
  logic        out_word_ready;
  logic [15:0] sp_data_functional;

  output_collector u_output_collector (
    .clk(clk_core),
    .rst_n(rst_core_func_n),
    .trailer_valid(trailer_valid),
    .trailer_tag(trailer_tag),
    .trailer_number(trailer_number),
    .trailer_unmatched(trailer_unmatched),
    .trailer_ready(trailer_ready),
    .frame_loaded(frame_loaded),
    .frame_loaded_tag(frame_loaded_tag),
    .lane_busy(lane_busy),
    .lane_tag(lane_tag),
    .point_valid(point_valid),
    .point_word(point_word),
    .point_ready(point_ready),
    .register_valid(register_valid),
    .register_word(register_word),
    .register_ready(register_ready),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_full(fifo_full)
  );

  point_fifo u_point_fifo (
    .rst_bist_n(rst_core_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_func_n),
    .write(fifo_write),
    .write_data(fifo_data),
    .full(fifo_full),
    .clk_io(clk_io),
    .rst_io_n(rst_io_func_n),
    .read_valid(out_word_valid),
    .read_data(out_word_data),
    .read_ready(out_word_ready),
    .bist_mode(bist_mode_functional),
    .bist_en(dp_bist_en[2]),
    .bist_a_men(dp_bist_a_men),
    .bist_a_wen(dp_bist_a_wen),
    .bist_a_ren(dp_bist_a_ren),
    .bist_b_men(dp_bist_b_men),
    .bist_b_wen(dp_bist_b_wen),
    .bist_b_ren(dp_bist_b_ren),
    .bist_addr(dp_bist_addr),
    .bist_data(dp_bist_data),
    .bist_check_a(dp_bist_check_a[2]),
    .bist_check_b(dp_bist_check_b[2]),
    .bist_expect(dp_bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(dp_bist_fail_a[2]),
    .bist_fail_b(dp_bist_fail_b[2])
  );

  output_port u_output_port (
    .clk_io(clk_io),
    .rst_io_n(rst_io_func_n),
    .word_valid(out_word_valid),
    .word_data(out_word_data),
    .word_ready(out_word_ready),
    .pad_throttle(sp_throttle),
    .pad_data(sp_data_functional),
    .pad_valid(sp_valid)
  );

  // Scan outputs share the low half of the south data pads
  assign sp_data[15:8] = sp_data_functional[15:8];
  assign sp_data[7:0] = test_mode ? scan_out : sp_data_functional[7:0];

  // Test access
  jtag_tap u_jtag_tap (
    .tck(tck),
    .rst_n(rst_tck_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status),
    .bist_status_request(bist_status_request),
    .bist_status_ack(bist_status_ack)
  );

  mbist_controller u_mbist_controller (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .start_toggle(bist_start_toggle),
    .status(bist_status),
    .status_request(bist_status_request),
    .status_ack(bist_status_ack),
    .func_hold(func_hold),
    .bist_mode(bist_mode),
    .bank_en(bank_bist_en),
    .bank_men(bank_bist_men),
    .bank_wen(bank_bist_wen),
    .bank_ren(bank_bist_ren),
    .bank_addr(bank_bist_addr),
    .bank_data(bank_bist_data),
    .bank_check(bank_bist_check),
    .bank_expect(bank_bist_expect),
    .bank_fail(bank_bist_fail),
    .dp_en(dp_bist_en),
    .dp_a_men(dp_bist_a_men),
    .dp_a_wen(dp_bist_a_wen),
    .dp_a_ren(dp_bist_a_ren),
    .dp_b_men(dp_bist_b_men),
    .dp_b_wen(dp_bist_b_wen),
    .dp_b_ren(dp_bist_b_ren),
    .dp_addr(dp_bist_addr),
    .dp_data(dp_bist_data),
    .dp_check_a(dp_bist_check_a),
    .dp_check_b(dp_bist_check_b),
    .dp_expect(dp_bist_expect),
    .dp_fail_a(dp_bist_fail_a),
    .dp_fail_b(dp_bist_fail_b),
    .clear(bist_clear)
  );

endmodule
