// IEEE 1149.1 TAP with a 4-bit instruction register, IDCODE, BYPASS and the
// two BIST registers. A start request crosses to the core as a toggle. The
// BIST status comes back as a word that the core holds while its request
// toggle is unacknowledged, and the TAP loads it once the toggle has passed
// its synchronizer. The instruction and the BIST start update on the falling
// edge of tck in Update-IR and Update-DR, and tdo and its enable change on the
// falling edge too.
module jtag_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  // MBIST_CTRL: toggles once per accepted start
  output logic        bist_start_toggle,
  // MBIST_STATUS, from the core domain, held while the request is open
  input  logic [15:0] bist_status,
  input  logic        bist_status_request,
  output logic        bist_status_ack
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h805B_0001;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [15:0] status_tck;
  logic        status_request;
  (* keep *) logic [3:0] version;

  // IDCODE version field
  // Each bit comes from a tie cell of its own rather than a constant, which
  // synthesis would fold into the capture logic. A metal-only change can then
  // set any version by moving a bit's load to a tie cell of the other level.
  // The four cells give IDCODE_VALUE[31:28].
  (* keep *) sg13g2_tielo u_version_tie_0 (.L_LO(version[0]));
  (* keep *) sg13g2_tielo u_version_tie_1 (.L_LO(version[1]));
  (* keep *) sg13g2_tielo u_version_tie_2 (.L_LO(version[2]));
  (* keep *) sg13g2_tiehi u_version_tie_3 (.L_HI(version[3]));

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0000;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        default:    ;
      endcase
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST status into the tck domain
  // Only the request toggle is synchronized. The word behind it has been
  // stable for two tck edges when the toggle arrives, so it is loaded as a
  // whole and never shows a mix of two values.
  sync_2ff #(
    .WIDTH(1)
  ) u_status_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_status_request),
    .q(status_request)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_tck <= '0;
      bist_status_ack <= 1'b0;
    end else if (status_request != bist_status_ack) begin
      status_tck <= bist_status;
      bist_status_ack <= status_request;
    end
  end

  // Data registers
  // One shift register serves every instruction. tdi enters at the top bit
  // of the selected register's length, and tdo leaves from bit 0.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {version, IDCODE_VALUE[27:0]};
        IR_MBIST_STATUS: dr_shift <= {16'h0000, status_tck};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST start
  // The toggle is cleared by rst_n only. Clearing it in Test-Logic-Reset
  // would look like a start request to the core.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0]) begin
      bist_start_toggle <= ~bist_start_toggle;
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
