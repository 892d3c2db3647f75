module vcu_report_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] accepted,
  input  logic [3:0] done,
  input  logic       written,
  input  logic       quiesce_busy,

  input  logic       cmd_abort,
  input  logic       bist_request,
  input  logic       auto_flush,

  output logic       report_active,
  output logic       abandoning,
  output logic       release_done,
  output logic       report_done,
  output logic       report_abandoned,
  output logic       flush_start
);

  logic active_q;
  logic abandoning_q;
  logic open_now;
  logic report_end;

  // a report is open from the cycle in which its first word is accepted, for the commands
  // that it refuses or abandons
  assign open_now = active_q || (|accepted);

  // a report ends once every stream has delivered its last word and the last sample is written
  assign report_end = active_q && (&done) && written && !quiesce_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q     <= 1'b0;
      abandoning_q <= 1'b0;
    end else if (report_end) begin
      active_q     <= 1'b0;
      abandoning_q <= 1'b0;
    end else begin
      if (|accepted) begin
        active_q <= 1'b1;
      end
      if (open_now && (cmd_abort || bist_request)) begin
        abandoning_q <= 1'b1;
      end
    end
  end

  assign report_active    = active_q;
  assign abandoning       = abandoning_q;
  assign release_done     = report_end;
  assign report_done      = report_end && !abandoning_q;
  assign report_abandoned = report_end && abandoning_q;
  assign flush_start      = report_done && auto_flush;

  // checks
  done_only_in_report: assert property (@(posedge clk) disable iff (!rst_n) (|done) |-> active_q);

endmodule
