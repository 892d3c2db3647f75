module vcu_bist_ctrl (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           cmd_bist,
  input  logic           quiesce_command,
  input  logic           quiesce_busy,
  input  logic           tap_toggle,
  output logic           bist_request,

  input  logic           bist_run,
  input  logic           bist_finish,
  output logic           bist_start,
  input  logic [3:0]     slice_busy,
  input  logic [3:0]     slice_done,
  input  logic [3:0][3:0] slice_fail,
  output logic           engines_done,

  output logic [15:0]    result_fail,
  output logic           result_done
);

  logic       toggle_sync;
  logic       toggle_q;
  logic [1:0] settle_q;
  logic       tap_request;

  logic [3:0]      busy_q;
  logic [3:0]      done_q;
  logic [3:0][3:0] fail_q;

  // start toggle from the tap
  vcu_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_toggle),
    .q     (toggle_sync)
  );

  // the toggle keeps its level through a core reset, so no edge is taken until the synchronizer has settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      settle_q <= '0;
    end else begin
      toggle_q <= toggle_sync;
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  // the tap is ignored while a quiesce operation runs or is commanded over apb
  assign tap_request  = settle_q == 2'd3 && toggle_sync != toggle_q && !quiesce_busy && !quiesce_command;
  assign bist_request = cmd_bist || tap_request;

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

endmodule
