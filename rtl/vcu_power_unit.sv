module vcu_power_unit (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] power_select,
  input  logic [31:0] energy_scaled,
  input  logic [4:0]  shift,
  input  logic [15:0] fraction,
  output logic [31:0] power_held,
  output logic [31:0] power_next
);

  // P + floor((E + r - P) / 2^k) is split into P + (E + r) / 2^k - P / 2^k,
  // each without its fraction, less a borrow when the fraction of P exceeds r;
  // fraction is 2^k - 1, so r is its top bit
  logic [15:0] half;
  logic [15:0] below;
  logic        borrow_next;

  assign below       = fraction >> 1;
  assign half        = fraction & ~below;
  assign borrow_next = ((power_select[15:0] & half) != '0) && ((power_select[15:0] & below) != '0);

  // the terms of P are taken beside the select, so the update stage holds one sum
  logic        power_clk;
  logic [31:0] power;
  logic [31:0] power_high;
  logic        borrow;

  vcu_clock_gate u_power_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power      <= power_select;
    power_high <= power_select >> shift;
    borrow     <= borrow_next;
  end

  assign power_held = power;
  assign power_next = power + energy_scaled - power_high - {31'd0, borrow};

endmodule
