// Output word FIFO: 512x32 two-port macro, written on clk_core through port A
// and read on clk_io through port B, with Gray pointers crossing each way
// through two-flop synchronizers. As in the cluster FIFO, a pointer moves on
// the edge of its macro access, and the read side uses the macro's held read
// data as one of its two buffer stages.
module point_fifo (
  // Core side, writes
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        full,
  // I/O side, reads
  input  logic        clk_io,
  input  logic        rst_io_n,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready,
  // Macro BIST
  input  logic        rst_bist_n,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [9:0] read_gray;

  // Write side
  // full is registered for the collector, so it is computed for the count
  // after this edge against the read pointer already seen.
  logic [9:0]  write_count;
  logic [9:0]  write_gray;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [9:0]  read_gray_core;
  logic        accept;
  logic [9:0]  write_count_next;
  logic [9:0]  used_next;
  logic        full_next;

  sync_2ff #(
    .WIDTH(10)
  ) u_read_pointer_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(read_gray),
    .q(read_gray_core)
  );

  assign accept = write && !full;
  assign write_count_next = write_count + {9'd0, accept};
  assign used_next = write_count_next - from_gray(read_gray_core);
  assign full_next = used_next >= 10'd512;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_word <= '0;
      full <= 1'b0;
    end else begin
      write_enable <= accept;
      if (accept) begin
        write_address <= write_count[8:0];
        write_word <= write_data;
      end
      write_count <= write_count_next;
      write_gray <= to_gray(write_count);
      full <= full_next;
    end
  end

  // Read side
  logic [9:0]  read_count;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        held;
  logic [9:0]  write_gray_io;
  logic [31:0] port_data;
  logic        available;
  logic        take;
  logic        load;
  logic        read_valid_next;
  logic        held_next;
  logic        issue;

  sync_2ff #(
    .WIDTH(10)
  ) u_write_pointer_sync (
    .clk(clk_io),
    .rst_n(rst_io_n),
    .d(write_gray),
    .q(write_gray_io)
  );

  assign available = to_gray(read_count) != write_gray_io;
  assign take = read_valid && read_ready;
  assign load = held && (!read_valid || take);
  assign read_valid_next = load || (read_valid && !take);
  assign held_next = read_enable || (held && !load);
  assign issue = available && (!held_next || !read_valid_next);

  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      read_count <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      held <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= read_count[8:0];
        read_count <= read_count + 10'd1;
      end
      read_gray <= to_gray(read_count);
      held <= held_next;
      read_valid <= read_valid_next;
      if (load) begin
        read_data <= port_data;
      end
    end
  end

  // Macro
  // Port B is clocked from clk_core during BIST so that its reads are timed
  // against the comparator's clock.
  logic b_clk;

  clock_mux u_b_clock (
    .clk0(clk_io),
    .clk1(clk_core),
    .select(bist_mode),
    .clk_out(b_clk)
  );

  sram_2p512x32 u_sram (
    .clk_core(clk_core),
    .rst_n(rst_bist_n),
    .a_clk(clk_core),
    .a_men(write_enable),
    .a_wen(write_enable),
    .a_ren(1'b0),
    .a_addr(write_address),
    .a_din(write_word),
    .a_dout(),
    .b_clk(b_clk),
    .b_men(read_enable),
    .b_wen(1'b0),
    .b_ren(read_enable),
    .b_addr(read_address),
    .b_din(32'd0),
    .b_dout(port_data),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check_a(bist_check_a),
    .bist_check_b(bist_check_b),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_a(bist_fail_a),
    .bist_fail_b(bist_fail_b)
  );

  // Functional ports stay idle in BIST
  assert property (@(posedge clk_core) bist_en |-> !write_enable);
  assert property (@(posedge clk_io) bist_en |-> !read_enable);

endmodule
