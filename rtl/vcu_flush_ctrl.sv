module vcu_flush_ctrl #(
  parameter int POINTER_BITS = 4,
  localparam int DEPTH = 1 << POINTER_BITS,
  localparam int COUNT_BITS = POINTER_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start_command,
  input  logic                  start_report,
  input  logic                  abandon,
  input  logic                  abandoned_clear,

  input  logic [COUNT_BITS-1:0] fifo_count,
  input  logic                  beat_written,
  input  logic                  output_idle,

  output logic                  busy,
  output logic                  busy_next,
  output logic                  in_flight,
  output logic                  flush_done,
  output logic                  flush_abandoned,

  output logic                  fl_start,
  output logic [3:0]            fl_credit
);

  logic                  start;
  logic                  busy_q;
  logic                  granting_q;
  logic                  granted_q;
  logic                  stopped_q;
  logic                  abandoned_q;
  logic [1:0]            slice_q;
  logic [8:0]            row_q;
  logic [COUNT_BITS-1:0] in_flight_q;
  logic [COUNT_BITS:0]   reserved;
  logic                  room;
  logic                  grant;
  logic                  finish;

  assign start = start_command || start_report;

  // credit rule: free entries less the beats granted and not yet arrived must be at least two
  assign reserved = {1'b0, fifo_count} + {1'b0, in_flight_q};
  assign room     = reserved <= (COUNT_BITS + 1)'(DEPTH - 2);
  // one row every two cycles, the rate at which a slice reads, so no slice holds a backlog of
  // credit and the next slice's rows never overtake the last rows of the previous one
  assign grant    = granting_q && !granted_q && !abandon && room;
  assign finish   = busy_q && !granting_q && in_flight_q == '0 && output_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      granting_q  <= 1'b0;
      stopped_q   <= 1'b0;
      slice_q     <= '0;
      row_q       <= '0;
      granted_q   <= 1'b0;
      fl_start    <= 1'b0;
      fl_credit   <= '0;
    end else begin
      granted_q <= grant;
      fl_start  <= start;
      fl_credit <= '0;
      if (start) begin
        busy_q     <= 1'b1;
        granting_q <= !abandon;
        stopped_q  <= abandon;
        slice_q    <= '0;
        row_q      <= '0;
      end else begin
        if (finish) begin
          busy_q <= 1'b0;
        end
        if (abandon && granting_q) begin
          granting_q <= 1'b0;
          stopped_q  <= 1'b1;
        end
        if (grant) begin
          fl_credit[slice_q] <= 1'b1;
          row_q              <= row_q + 9'd1;
          if (row_q == 9'd511) begin
            slice_q <= slice_q + 2'd1;
            if (slice_q == 2'd3) begin
              granting_q <= 1'b0;
            end
          end
        end
      end
    end
  end

  // beats granted and not yet written into the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + (grant ? COUNT_BITS'(2) : '0) - (beat_written ? COUNT_BITS'(1) : '0);
    end
  end

  // sticky until written 1 in STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned_q <= 1'b0;
    end else if (abandon && (start || granting_q)) begin
      abandoned_q <= 1'b1;
    end else if (abandoned_clear) begin
      abandoned_q <= 1'b0;
    end
  end

  assign busy            = busy_q;
  assign busy_next       = start || (busy_q && !finish);
  assign in_flight       = in_flight_q != '0;
  assign flush_done      = finish && !stopped_q;
  assign flush_abandoned = abandoned_q;

  // checks
  start_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy_q);
  no_beat_without_credit: assert property (@(posedge clk) disable iff (!rst_n) beat_written |-> in_flight_q != '0);
  credit_within_fifo: assert property (@(posedge clk) disable iff (!rst_n) reserved <= (COUNT_BITS + 1)'(DEPTH));

endmodule
