module vcu_tap #(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [15:0] bist_fail,

  output logic        test_mode,
  output logic        bist_request,
  input  logic        bist_ack
);

  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h5643, MANUFACTURER_ID, 1'b1};

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_SCAN   = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_q;
  logic [31:0] dr_shifted;
  logic        done_sync;
  logic        busy_sync;
  logic        ack_sync;
  logic        tdo_next;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // jtag_trst_n acts directly on assertion and release in every mode
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_q       <= IR_IDCODE;
      ir_shift_q <= '0;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0101;
        SHIFT_IR:         ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q <= ir_shift_q;
        default: ;
      endcase
    end
  end

  // bist status and start acknowledge from clk; the fail bits' copy changes only in the clk
  // edge that sets done, so it is settled whenever the synchronized done reads 1
  vcu_sync #(
    .WIDTH (3)
  ) u_bist_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({bist_ack, bist_busy, bist_done}),
    .q     ({ack_sync, busy_sync, done_sync})
  );

  // data registers share one shift register; tdi enters at the selected register's length
  always_comb begin
    dr_shifted = {jtag_tdi, dr_q[31:1]};
    case (ir_q)
      IR_IDCODE: ;
      IR_MBIST:  dr_shifted[17] = jtag_tdi;
      default:   dr_shifted[0] = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE: dr_q <= IDCODE_VALUE;
        IR_MBIST:  dr_q <= {14'd0, done_sync ? bist_fail : 16'd0, busy_sync, done_sync};
        IR_SCAN:   dr_q <= {31'd0, test_mode};
        default:   dr_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // update
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      test_mode <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_SCAN) begin
      test_mode <= dr_q[0];
    end
  end

  // bist start: a level held until clk acknowledges it, so a tap reset can only withdraw a request
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_sync) begin
      bist_request <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST && dr_q[0]) begin
      bist_request <= 1'b1;
    end
  end

  // tdo changes on the falling edge
  always_comb begin
    tdo_next = 1'b0;
    if (state_q == SHIFT_IR) begin
      tdo_next = ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_next = dr_q[0];
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= tdo_next;
    end
  end

endmodule
