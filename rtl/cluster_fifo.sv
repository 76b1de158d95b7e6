// Input word FIFO: 256x32 two-port macro, written on clk_io through port A
// and read on clk_core through port B, with Gray pointers crossing each way
// through two-flop synchronizers. A pointer is published only on the edge at
// which its macro access happens, so the other side never sees a word before
// it is written or a free slot before it is read.
module cluster_fifo (
  // I/O side, writes
  input  logic        clk_io,
  input  logic        rst_io_n,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [8:0]  write_used,
  // Core side, reads
  input  logic        clk_core,
  input  logic        rst_core_n,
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
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail_a,
  output logic        bist_fail_b
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [8:0]  read_gray;

  // Write side
  logic [8:0]  write_count;
  logic [8:0]  write_gray;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic [8:0]  read_gray_io;

  sync_2ff #(
    .WIDTH(9)
  ) u_read_pointer_sync (
    .clk(clk_io),
    .rst_n(rst_io_n),
    .d(read_gray),
    .q(read_gray_io)
  );

  assign write_used = write_count - from_gray(read_gray_io);

  always_ff @(posedge clk_io or negedge rst_io_n) begin
    if (!rst_io_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_word <= '0;
    end else begin
      write_enable <= 1'b0;
      if (write && !write_used[8]) begin
        write_enable <= 1'b1;
        write_address <= write_count[7:0];
        write_word <= write_data;
        write_count <= write_count + 9'd1;
      end
      write_gray <= to_gray(write_count);
    end
  end

  // Read side
  // The macro keeps its read data until its next read, so the port output
  // acts as one stage of buffering. A read is issued only if the word the
  // port holds will have moved to read_data by the edge of the new read.
  logic [8:0]  read_count;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        held;
  logic [8:0]  write_gray_core;
  logic [31:0] port_data;
  logic        available;
  logic        take;
  logic        load;
  logic        read_valid_next;
  logic        held_next;
  logic        issue;

  sync_2ff #(
    .WIDTH(9)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign available = to_gray(read_count) != write_gray_core;
  assign take = read_valid && read_ready;
  assign load = held && (!read_valid || take);
  assign read_valid_next = load || (read_valid && !take);
  assign held_next = read_enable || (held && !load);
  assign issue = available && (!held_next || !read_valid_next);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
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
        read_address <= read_count[7:0];
        read_count <= read_count + 9'd1;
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
  // Port A is clocked from clk_core during BIST so that its reads are timed
  // against the comparator's clock.
  logic a_clk;

  clock_mux u_a_clock (
    .clk0(clk_io),
    .clk1(clk_core),
    .select(bist_mode),
    .clk_out(a_clk)
  );

  sram_2p256x32 u_sram (
    .clk_core(clk_core),
    .rst_n(rst_bist_n),
    .a_clk(a_clk),
    .a_men(write_enable),
    .a_wen(write_enable),
    .a_ren(1'b0),
    .a_addr(write_address),
    .a_din(write_word),
    .a_dout(),
    .b_clk(clk_core),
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
  assert property (@(posedge clk_io) bist_en |-> !write_enable);
  assert property (@(posedge clk_core) bist_en |-> !read_enable);

endmodule
