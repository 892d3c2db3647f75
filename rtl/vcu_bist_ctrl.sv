module vcu_bist_ctrl (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           cmd_bist,
  input  logic           quiesce_command,
  input  logic           quiesce_busy,
  input  logic           tap_request,
  output logic           tap_ack,
  input  logic           run_busy,
  output logic           tap_busy,
  output logic           bist_request,

  input  logic           bist_run,
  input  logic           bist_finish,
  output logic           bist_start,
  input  logic [3:0]     slice_busy,
  input  logic [3:0]     slice_done,
  input  logic [3:0][3:0] slice_fail,
  output logic           engines_done,

  output logic [15:0]    result_fail,
  output logic           result_done,
  output logic [15:0]    tap_fail
);

  logic       request_sync;
  logic       tap_start;

  logic [3:0]      busy_q;
  logic [3:0]      done_q;
  logic [3:0][3:0] fail_q;

  // start request from the tap, acknowledged by following it
  vcu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_request),
    .q     (request_sync)
  );

  // busy leaves the clock domain only from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_ack  <= 1'b0;
      tap_busy <= 1'b0;
    end else begin
      tap_ack  <= request_sync;
      tap_busy <= run_busy;
    end
  end

  // the tap is ignored while a quiesce operation runs or is commanded over apb
  assign tap_start    = request_sync && !tap_ack && !quiesce_busy && !quiesce_command;
  assign bist_request = cmd_bist || tap_start;

  // slice ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      busy_q     <= '0;
      done_q     <= '0;
      fail_q     <= '0;
    end else begin
      bist_start <= bist_run;
      busy_q     <= slice_busy;
      done_q     <= slice_done;
      fail_q     <= slice_fail;
    end
  end

  assign engines_done = (&done_q) && !(|busy_q);

  // BIST_RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_fail <= '0;
      result_done <= 1'b0;
    end else if (bist_request) begin
      result_fail <= '0;
      result_done <= 1'b0;
    end else if (bist_finish) begin
      result_fail <= fail_q;
      result_done <= 1'b1;
    end
  end

  // The tap's copy of the fail bits changes only in the edge that sets result_done, and
  // neither a start nor rst_n clears it: while the tap's synchronized done can still read 1,
  // the copy holds the fail bits of the run that done belongs to.
  always_ff @(posedge clk) begin
    if (bist_finish) begin
      tap_fail <= fail_q;
    end
  end

endmodule
