module vcu_sram_512x64 (
  input  logic        clk,
  // the slice's synchronized reset, read only by the assertions below: registers hold
  // arbitrary values until reset acts, the macro has no reset of its own
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // known read data in scan, so no capture sees the array
  assign dout = test_mode ? 64'd0 : macro_dout;

  // macro datasheet: no access in the cycle before, at and after a change of bist_en
  property quiet_before_bist_en_change;
    @(posedge clk) disable iff (!rst_n)
      (!$isunknown($past(bist_en)) && $changed(bist_en)) |-> (!$past(men) && !$past(bist_men) && !men && !bist_men);
  endproperty

  property quiet_after_bist_en_change;
    @(posedge clk) disable iff (!rst_n)
      (!$isunknown($past(bist_en)) && $changed(bist_en)) |=> (!men && !bist_men);
  endproperty

  assert property (quiet_before_bist_en_change);
  assert property (quiet_after_bist_en_change);

endmodule
