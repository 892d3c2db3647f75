`timescale 1ns/1ps

// The SRAM wrapper's assertions of the macro's rule around a change of A_BIST_EN.
// Run as it stands, it changes bist_en and the enables freely while reset holds, then
// keeps the rule, and must pass. With +break_rule it changes bist_en while men is high
// after reset, and the run must fail on the wrapper's assertion.
module vcu_sram_rule_tb;

  logic        clk;
  logic        rst_n;
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] dout;
  logic        bist_en;
  logic        bist_men;

  initial clk = 1'b0;
  always #4.1665 clk = !clk;

  vcu_sram_512x64 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .bm        ({64{1'b1}}),
    .dout      (dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (1'b0),
    .bist_ren  (bist_men),
    .bist_addr (addr),
    .bist_din  (din)
  );

  task automatic step(input logic m, input logic w, input logic be, input logic bm);
    @(negedge clk);
    men      = m;
    wen      = w;
    ren      = m && !w;
    bist_en  = be;
    bist_men = bm;
  endtask

  initial begin
    rst_n    = 1'b0;
    addr     = 9'd17;
    din      = 64'h0123_4567_89ab_cdef;
    men      = 1'b1;
    wen      = 1'b0;
    ren      = 1'b1;
    bist_en  = 1'b1;
    bist_men = 1'b1;

    // under reset: values as arbitrary as a random start leaves them
    repeat (2) step(1'b1, 1'b0, 1'b0, 1'b1);
    step(1'b1, 1'b1, 1'b1, 1'b1);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b1, 1'b0);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk) rst_n = 1'b1;

    // functional write and read, then BIST entered and left by the rule
    step(1'b1, 1'b1, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b0, 1'b0);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    if ($test$plusargs("break_rule")) begin
      step(1'b1, 1'b0, 1'b1, 1'b0);
    end else begin
      step(1'b0, 1'b0, 1'b1, 1'b0);
    end
    step(1'b0, 1'b0, 1'b1, 1'b0);
    step(1'b0, 1'b0, 1'b1, 1'b1);
    step(1'b0, 1'b0, 1'b1, 1'b0);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    step(1'b1, 1'b0, 1'b0, 1'b0);
    step(1'b0, 1'b0, 1'b0, 1'b0);
    repeat (2) @(negedge clk);
    $display("sram rule bench: done");
    $finish;
  end

endmodule
