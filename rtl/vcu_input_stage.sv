module vcu_input_stage #(
  parameter logic [1:0] STREAM = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             err_valid,
  output logic             err_ready,
  input  logic [31:0]      err_data,

  input  logic             issue_cycle,
  input  logic             hold_next,
  input  logic             release_done,
  input  logic             abandoning,

  input  logic [7:0][11:0] band_start,
  input  logic [7:0]       band_rule,
  input  logic [7:0][7:0]  band_mu,
  input  logic [7:0]       band_enable,

  input  logic             op_issue,
  input  logic [1:0]       op_code,
  input  logic [8:0]       op_row,
  input  logic [2:0]       op_slot,
  input  logic [31:0]      op_data,

  output logic             accepted,
  output logic             done,
  output logic             dropped,
  output logic             issuing,

  output logic             smp_valid,
  output logic [1:0]       smp_op,
  output logic [8:0]       smp_row,
  output logic [2:0]       smp_slot,
  output logic [31:0]      smp_data,
  output logic             smp_rule,
  output logic [7:0]       smp_mu
);

  logic        ready_q;
  logic        ready_pin_q;
  logic        pin_full_q;
  logic [31:0] pin_q;
  logic        discard_q;
  logic        done_q;

  logic        accept;
  logic        leave;
  logic        pin_full_next;
  logic        done_next;
  logic        keeps_last;
  logic        ready_next;

  logic        word_last;
  logic [2:0]  word_line;
  logic [11:0] word_tone;
  logic [15:0] word_error;

  logic        band_hit;
  logic        band_rule_sel;
  logic [7:0]  band_mu_sel;
  logic        misroute;
  logic        send;

  assign word_last  = pin_q[31];
  assign word_line  = pin_q[30:28];
  assign word_tone  = pin_q[27:16];
  assign word_error = pin_q[15:0];

  // handshake at the pins; an accepted word leaves at the next issue cycle whatever the
  // streams' hold, so every command that takes effect after its acceptance finds it applied
  assign accept = err_valid && ready_q;
  assign leave  = pin_full_q && issue_cycle;

  assign pin_full_next = accept || (pin_full_q && !leave);
  assign done_next     = (done_q || (leave && word_last)) && !release_done;
  assign keeps_last    = pin_full_q && !leave && word_last;

  // ready for the next cycle: never right after a word, and a held word must leave at the end of that cycle
  assign ready_next = !accept && !hold_next && !done_next && (!pin_full_next || (!issue_cycle && !keeps_last));

  // err_ready has only 2.9 ns of the cycle, so the pin gets a copy of ready_q that drives nothing else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      ready_pin_q <= 1'b0;
      pin_full_q  <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      ready_q     <= ready_next;
      ready_pin_q <= ready_next;
      pin_full_q  <= pin_full_next;
      done_q      <= done_next;
    end
  end

  // the word goes straight from the pins into this register, with the abandon as it stands
  // in the cycle of its acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q     <= '0;
      discard_q <= 1'b0;
    end else if (ready_q) begin
      pin_q     <= err_data;
      discard_q <= abandoning;
    end
  end

  // band lookup: the highest band whose start the tone reaches
  always_comb begin
    band_hit      = 1'b0;
    band_rule_sel = 1'b0;
    band_mu_sel   = '0;
    for (int b = 0; b < 8; b++) begin
      if (band_start[b] <= word_tone) begin
        band_hit      = band_enable[b];
        band_rule_sel = band_rule[b];
        band_mu_sel   = band_mu[b];
      end
    end
  end

  assign misroute = word_tone[11:10] != STREAM;
  assign send     = leave && !discard_q && !misroute && band_hit;

  // transport register to the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_op    <= '0;
      smp_row   <= '0;
      smp_slot  <= '0;
      smp_data  <= '0;
      smp_rule  <= 1'b0;
      smp_mu    <= '0;
    end else if (op_issue) begin
      smp_valid <= 1'b1;
      smp_op    <= op_code;
      smp_row   <= op_row;
      smp_slot  <= op_slot;
      smp_data  <= op_data;
      smp_rule  <= 1'b0;
      smp_mu    <= '0;
    end else begin
      smp_valid <= send;
      smp_op    <= 2'd0;
      smp_row   <= {word_tone[9:4], word_line};
      smp_slot  <= '0;
      smp_data  <= {16'd0, word_error};
      smp_rule  <= band_rule_sel;
      smp_mu    <= band_mu_sel;
    end
  end

  assign err_ready = ready_pin_q;
  assign accepted  = accept;
  assign done      = done_q;
  assign dropped   = leave && misroute;
  assign issuing   = leave || op_issue;

  // checks
  never_two_in_a_row: assert property (@(posedge clk) disable iff (!rst_n) accept |=> !accept);
  ready_means_room: assert property (@(posedge clk) disable iff (!rst_n) ready_q && pin_full_q |-> leave);
  ops_only_while_held: assert property (@(posedge clk) disable iff (!rst_n) op_issue |-> !leave);
  issue_on_phase: assert property (@(posedge clk) disable iff (!rst_n) (op_issue || send) |-> issue_cycle);

endmodule
