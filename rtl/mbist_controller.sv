// March C- over the eight banks in parallel, then over each dual-port macro
// through port A and then port B. A run holds the functional logic in reset,
// switches the memories to their BIST ports only after the hold has reached
// the I/O side, and releases everything in the reverse order. Every memory
// control leaves a register here, and each read is checked at its macro in
// the cycle after the read, when its data is valid.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  // From the TAP, tck domain
  input  logic        start_toggle,
  output logic [15:0] status,
  output logic        status_request,
  input  logic        status_ack,
  // Functional reset hold and clock mux select
  output logic        func_hold,
  output logic        bist_mode,
  // Eight banks in parallel
  output logic        bank_en,
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [8:0]  bank_addr,
  output logic        bank_data,
  output logic        bank_check,
  output logic        bank_expect,
  input  logic [7:0]  bank_fail,
  // Dual-port macros: 0 front FIFO, 1 back FIFO, 2 point FIFO
  output logic [2:0]  dp_en,
  output logic        dp_a_men,
  output logic        dp_a_wen,
  output logic        dp_a_ren,
  output logic        dp_b_men,
  output logic        dp_b_wen,
  output logic        dp_b_ren,
  output logic [8:0]  dp_addr,
  output logic        dp_data,
  output logic [2:0]  dp_check_a,
  output logic [2:0]  dp_check_b,
  output logic        dp_expect,
  input  logic [2:0]  dp_fail_a,
  input  logic [2:0]  dp_fail_b,
  output logic        clear
);

  // The hold must reach the I/O side before any enable moves. It takes at
  // most three clk_io periods (75 ns), and 32 core cycles are 266 ns.
  localparam int HOLD_CYCLES = 32;

  // Gaps around enable changes and between march runs. The last read of a
  // run is checked two cycles after the sequencer leaves it.
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    MODE,
    ENABLE,
    MARCH,
    SETTLE,
    DISABLE,
    MODE_OFF,
    RELEASE
  } bist_state_t;

  // Targets in test order
  localparam logic [1:0] TARGET_BANKS = 2'd0;
  localparam logic [1:0] TARGET_POINT = 2'd3;

  bist_state_t state;
  logic [5:0]  wait_count;
  logic [1:0]  target;
  logic        port_b;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second_op;

  logic        start_sync;
  logic        start_last;
  logic        start;

  logic        running;
  logic        done;
  logic [13:0] fail;
  logic        collect;

  logic [8:0]  top_address;
  logic        last_address;
  logic        op_write;
  logic        op_value;
  logic        element_done;
  logic        issue;
  logic [2:0]  dp_select;

  // Start request
  sync_2ff #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_toggle),
    .q(start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_sync;
    end
  end

  // Toggles seen while a run is going are consumed and dropped
  assign start = (start_sync != start_last) && (state == IDLE);

  // March C- element decode
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // Elements 1 to 4 read in their first operation and write in their second.
  // op_value is the data written, or the data expected from a read.
  assign op_write = (element == 3'd0) || ((element != 3'd5) && second_op);
  assign op_value = op_write ? element[0] : ((element == 3'd2) || (element == 3'd4));

  // The cluster FIFOs hold 256 words, the banks and the point FIFO 512
  assign top_address = ((target == TARGET_BANKS) || (target == TARGET_POINT)) ? 9'd511 : 9'd255;

  always_comb begin
    if ((element == 3'd3) || (element == 3'd4)) begin
      last_address = (address == 9'd0);
    end else begin
      last_address = (address == top_address);
    end
  end

  assign element_done = last_address && ((element == 3'd0) || (element == 3'd5) || second_op);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      target <= TARGET_BANKS;
      port_b <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            wait_count <= 6'(HOLD_CYCLES - 1);
          end
        end

        HOLD: begin
          if (wait_count == '0) begin
            state <= MODE;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        MODE: begin
          state <= ENABLE;
          target <= TARGET_BANKS;
          port_b <= 1'b0;
        end

        ENABLE: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
        end

        MARCH: begin
          if (element_done) begin
            if (element == 3'd5) begin
              state <= SETTLE;
              wait_count <= 6'(SETTLE_CYCLES - 1);
            end else begin
              element <= element + 3'd1;
              second_op <= 1'b0;
              if ((element == 3'd2) || (element == 3'd3)) begin
                address <= top_address;
              end else begin
                address <= '0;
              end
            end
          end else if (op_write || (element == 3'd5)) begin
            second_op <= 1'b0;
            if ((element == 3'd3) || (element == 3'd4)) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end else begin
            second_op <= 1'b1;
          end
        end

        SETTLE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 6'd1;
          end else if ((target != TARGET_BANKS) && !port_b) begin
            state <= MARCH;
            port_b <= 1'b1;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end else begin
            state <= DISABLE;
          end
        end

        DISABLE: begin
          if (target == TARGET_POINT) begin
            state <= MODE_OFF;
          end else begin
            state <= ENABLE;
            target <= target + 2'd1;
            port_b <= 1'b0;
          end
        end

        MODE_OFF: begin
          state <= RELEASE;
          wait_count <= 6'(SETTLE_CYCLES - 1);
        end

        RELEASE: begin
          if (wait_count == '0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
      func_hold <= 1'b0;
      bist_mode <= 1'b0;
      bank_en <= 1'b0;
      dp_en <= '0;
    end else begin
      clear <= start;
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
        func_hold <= 1'b1;
      end

      if (state == MODE) begin
        bist_mode <= 1'b1;
      end

      if (state == ENABLE) begin
        bank_en <= (target == TARGET_BANKS);
        dp_en[0] <= (target == 2'd1);
        dp_en[1] <= (target == 2'd2);
        dp_en[2] <= (target == 2'd3);
      end

      if (state == DISABLE) begin
        bank_en <= 1'b0;
        dp_en <= '0;
      end

      if (state == MODE_OFF) begin
        bist_mode <= 1'b0;
      end

      if ((state == RELEASE) && (wait_count == '0)) begin
        running <= 1'b0;
        done <= 1'b1;
        func_hold <= 1'b0;
      end
    end
  end

  // Memory ports
  // The sequencer's operation is registered before it reaches the macros,
  // and the check follows the read by one more cycle.
  assign issue = (state == MARCH);
  assign dp_select[0] = (target == 2'd1);
  assign dp_select[1] = (target == 2'd2);
  assign dp_select[2] = (target == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
      dp_a_men <= 1'b0;
      dp_a_wen <= 1'b0;
      dp_a_ren <= 1'b0;
      dp_b_men <= 1'b0;
      dp_b_wen <= 1'b0;
      dp_b_ren <= 1'b0;
      bank_addr <= '0;
      dp_addr <= '0;
      bank_data <= 1'b0;
      dp_data <= 1'b0;
    end else begin
      bank_men <= issue && (target == TARGET_BANKS);
      bank_wen <= issue && (target == TARGET_BANKS) && op_write;
      bank_ren <= issue && (target == TARGET_BANKS) && !op_write;
      dp_a_men <= issue && (target != TARGET_BANKS) && !port_b;
      dp_a_wen <= issue && (target != TARGET_BANKS) && !port_b && op_write;
      dp_a_ren <= issue && (target != TARGET_BANKS) && !port_b && !op_write;
      dp_b_men <= issue && (target != TARGET_BANKS) && port_b;
      dp_b_wen <= issue && (target != TARGET_BANKS) && port_b && op_write;
      dp_b_ren <= issue && (target != TARGET_BANKS) && port_b && !op_write;
      if (issue) begin
        bank_addr <= address;
        dp_addr <= address;
        bank_data <= op_value;
        dp_data <= op_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_check <= 1'b0;
      bank_expect <= 1'b0;
      dp_check_a <= '0;
      dp_check_b <= '0;
      dp_expect <= 1'b0;
    end else begin
      bank_check <= bank_ren;
      bank_expect <= bank_data;
      dp_check_a <= dp_select & {3{dp_a_ren}};
      dp_check_b <= dp_select & {3{dp_b_ren}};
      dp_expect <= dp_data;
    end
  end

  // Status
  // Fail bits are collected here rather than read from the comparators at
  // the end, so they survive the comparators' own resets after the run.
  assign collect = running && (state != HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (collect) begin
      fail[7:0] <= fail[7:0] | bank_fail;
      fail[8] <= fail[8] | dp_fail_a[0];
      fail[9] <= fail[9] | dp_fail_b[0];
      fail[10] <= fail[10] | dp_fail_a[1];
      fail[11] <= fail[11] | dp_fail_b[1];
      fail[12] <= fail[12] | dp_fail_a[2];
      fail[13] <= fail[13] | dp_fail_b[2];
    end
  end

  // Status word for the TAP
  // A new word is taken only once the TAP has acknowledged the last one, so
  // the word never changes while the TAP may be loading it.
  logic [15:0] status_live;
  logic        status_ack_sync;

  assign status_live = {running, done, fail};

  sync_2ff #(
    .WIDTH(1)
  ) u_status_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      status_request <= 1'b0;
    end else if ((status_request == status_ack_sync) && (status_live != status)) begin
      status <= status_live;
      status_request <= ~status_request;
    end
  end

endmodule
