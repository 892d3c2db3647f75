module vcu_pilot_gen (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            load_select,
  input  logic            load,
  input  logic            advance,
  input  logic [7:0][15:0] seed,

  output logic [7:0][15:0] state,
  output logic [15:0]      pilot
);

  function automatic logic [15:0] step(input logic [15:0] value);
    step = (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
  endfunction

  logic [7:0][15:0] state_q;
  logic             state_clk;

  // A pilot_load that a word accepted in the same cycle refuses reaches only the gate's
  // enable; the data select takes the command before that refusal, which no advance meets.
  vcu_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (load || advance || !rst_n),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        state_q[k] <= 16'(k + 1);
      end
    end else if (load_select) begin
      state_q <= seed;
    end else begin
      for (int k = 0; k < 8; k++) begin
        state_q[k] <= step(step(state_q[k]));
      end
    end
  end

  // pilot of line k: bit 2k is a, bit 2k+1 is b, 1 for -1
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pilot[2*k]   = state_q[k][0];
      pilot[2*k+1] = state_q[k][1];
    end
  end

  assign state = state_q;

  load_not_with_advance: assert property (@(posedge clk) disable iff (!rst_n) !(load_select && advance));
  load_only_when_selected: assert property (@(posedge clk) disable iff (!rst_n) load |-> load_select);

endmodule
