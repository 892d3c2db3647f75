module vcu_power_unit (
  input  logic [31:0] power,
  input  logic [31:0] energy_scaled,
  input  logic [4:0]  shift,
  output logic [31:0] power_next
);

  // P + floor((E + r - P) / 2^k) is split into P + (E + r) / 2^k - P / 2^k,
  // each without its fraction, less a borrow when the fraction of P exceeds r
  logic [31:0] half;
  logic [31:0] power_high;
  logic        borrow;

  assign half       = (shift == '0) ? 32'd0 : 32'd1 << (shift - 5'd1);
  assign power_high = power >> shift;
  assign borrow     = ((power & half) != '0) && ((power & (half - 32'd1)) != '0);

  assign power_next = power + energy_scaled - power_high - {31'd0, borrow};

endmodule
