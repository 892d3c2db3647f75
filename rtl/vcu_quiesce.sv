module vcu_quiesce (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_clear,
  input  logic        cmd_row_read,
  input  logic        cmd_row_write,
  input  logic        bist_request,

  input  logic        flush_busy,
  input  logic        flush_in_flight,
  input  logic [3:0]  issuing,
  input  logic [3:0]  accepted,

  input  logic [8:0]  row_addr_row,
  input  logic [1:0]  row_addr_slice,
  input  logic [2:0]  row_addr_slot,
  input  logic [31:0] row_wdata,
  input  logic        row_beat_valid,
  input  logic        row_beat_last,
  input  logic        engines_done,

  output logic        issue_cycle,
  output logic        written,

  output logic        busy,
  output logic        busy_next,
  output logic        clear_busy,
  output logic        bist_busy,
  output logic        row_busy,
  output logic        rows_valid,
  output logic        rows_valid_next,

  output logic [3:0]  op_issue,
  output logic [1:0]  op_code,
  output logic [8:0]  op_row,
  output logic [2:0]  op_slot,
  output logic [31:0] op_data,
  output logic        row_return,
  output logic        bist_run,
  output logic        bist_finish
);

  localparam int DRAIN_CYCLES = 12;

  // a slice writes an operation's row 8 cycles after the operation leaves the transport register
  localparam int WRITE_CYCLES = 8;

  localparam logic [1:0] OP_SLOT_WRITE = 2'd1;
  localparam logic [1:0] OP_ROW_READ   = 2'd2;
  localparam logic [1:0] OP_ROW_CLEAR  = 2'd3;

  typedef enum logic [1:0] {
    KIND_CLEAR,
    KIND_BIST,
    KIND_READ,
    KIND_WRITE
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FLUSH,
    DRAIN,
    CLEAR,
    ROW,
    RETURN,
    BIST,
    FINISH
  } state_t;

  state_t      state_q;
  state_t      state_next;
  kind_t       kind_q;
  kind_t       kind_next;
  logic [8:0]  row_q;
  logic        phase_q;
  logic [3:0]  drain_q;
  logic        drained;
  logic        rows_valid_q;
  logic        issue_now;

  // shared phase: operations enter the slices only at the end of even cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  assign issue_cycle = !phase_q;

  // cycles since the last word was accepted or the last operation entered a slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 4'(DRAIN_CYCLES);
    end else if ((|issuing) || (|accepted) || bist_run) begin
      drain_q <= '0;
    end else if (drain_q != 4'(DRAIN_CYCLES)) begin
      drain_q <= drain_q + 4'd1;
    end
  end

  assign written = drain_q >= 4'(WRITE_CYCLES);
  assign drained = drain_q == 4'(DRAIN_CYCLES);

  // sequence
  always_comb begin
    state_next  = state_q;
    kind_next   = kind_q;
    issue_now   = 1'b0;
    bist_run    = 1'b0;
    bist_finish = 1'b0;
    rows_valid_next = rows_valid_q;
    case (state_q)
      IDLE: begin
        if (bist_request) begin
          kind_next  = KIND_BIST;
          state_next = DRAIN;
        end else if (cmd_clear) begin
          kind_next  = KIND_CLEAR;
          state_next = WAIT_FLUSH;
        end else if (cmd_row_read) begin
          kind_next  = KIND_READ;
          state_next = WAIT_FLUSH;
        end else if (cmd_row_write) begin
          kind_next  = KIND_WRITE;
          state_next = WAIT_FLUSH;
        end
      end
      WAIT_FLUSH: begin
        if (!flush_busy) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained && !flush_in_flight) begin
          case (kind_q)
            KIND_CLEAR: state_next = CLEAR;
            KIND_BIST: begin
              bist_run   = 1'b1;
              state_next = BIST;
            end
            default: state_next = ROW;
          endcase
        end
      end
      CLEAR: begin
        issue_now = issue_cycle;
        if (issue_cycle && row_q == 9'd511) begin
          state_next = FINISH;
        end
      end
      ROW: begin
        issue_now = issue_cycle;
        if (issue_cycle) begin
          state_next = (kind_q == KIND_READ) ? RETURN : FINISH;
        end
      end
      RETURN: begin
        if (row_beat_valid && row_beat_last) begin
          state_next = IDLE;
        end
      end
      BIST: begin
        if (drained && engines_done) begin
          bist_finish     = 1'b1;
          rows_valid_next = 1'b1;
          state_next      = IDLE;
        end
      end
      FINISH: begin
        if (drained) begin
          if (kind_q == KIND_CLEAR) begin
            rows_valid_next = 1'b1;
          end
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      kind_q       <= KIND_CLEAR;
      row_q        <= '0;
      rows_valid_q <= 1'b0;
    end else begin
      state_q      <= state_next;
      kind_q       <= kind_next;
      rows_valid_q <= rows_valid_next;
      if (state_q != CLEAR) begin
        row_q <= '0;
      end else if (issue_cycle) begin
        row_q <= row_q + 9'd1;
      end
    end
  end

  // operations to the slices
  always_comb begin
    op_issue = '0;
    op_code  = OP_ROW_CLEAR;
    op_row   = row_q;
    op_slot  = '0;
    op_data  = '0;
    if (state_q == ROW) begin
      op_issue[row_addr_slice] = issue_now;
      op_code  = (kind_q == KIND_READ) ? OP_ROW_READ : OP_SLOT_WRITE;
      op_row   = row_addr_row;
      op_slot  = row_addr_slot;
      op_data  = row_wdata;
    end else begin
      op_issue = {4{issue_now}};
    end
  end

  assign busy       = state_q != IDLE;
  assign busy_next  = state_next != IDLE;
  assign clear_busy = busy && kind_q == KIND_CLEAR;
  assign bist_busy  = busy && kind_q == KIND_BIST;
  assign row_busy   = busy && (kind_q == KIND_READ || kind_q == KIND_WRITE);
  assign rows_valid = rows_valid_q;
  assign row_return = kind_q == KIND_READ && (state_q == ROW || state_q == RETURN);

  // checks
  one_request_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({bist_request, cmd_clear, cmd_row_read, cmd_row_write}));
  requests_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_request || cmd_clear || cmd_row_read || cmd_row_write) |-> state_q == IDLE);

endmodule
