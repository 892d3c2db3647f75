module vcu_pilot_gen (
  input  logic            clk,
  input  logic            rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        state_q[k] <= 16'(k + 1);
      end
    end else if (load) begin
      state_q <= seed;
    end else if (advance) begin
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

  load_not_with_advance: assert property (@(posedge clk) disable iff (!rst_n) !(load && advance));

endmodule
