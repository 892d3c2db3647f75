`timescale 1ns/1ps

module vcu_march_engine_tb;

  logic             clk;
  logic             rst_n;
  logic             start;
  logic             fault_on;
  logic             busy;
  logic             done;
  logic [3:0]       fail;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic             bist_read;
  logic [3:0][63:0] dout;
  logic [3:0][63:0] read_row;
  logic             capture;

  initial clk = 1'b0;
  always #4.1665 clk = !clk;

  vcu_march_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .read_row  (read_row),
    .busy      (busy),
    .done      (done),
    .fail      (fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_read (bist_read)
  );

  // memory 0 is sound; 1 has a bit stuck at 0, 2 a bit stuck at 1, 3 an address fault
  vcu_faulty_sram u_sound (
    .clk (clk), .fault_on (fault_on), .men (bist_en && bist_men), .wen (bist_wen), .ren (bist_ren),
    .addr (bist_addr), .din (bist_din), .dout (dout[0])
  );

  vcu_faulty_sram #(.STUCK_ADDRESS(77), .STUCK_BIT(5), .STUCK_VALUE(1'b0)) u_stuck_low (
    .clk (clk), .fault_on (fault_on), .men (bist_en && bist_men), .wen (bist_wen), .ren (bist_ren),
    .addr (bist_addr), .din (bist_din), .dout (dout[1])
  );

  vcu_faulty_sram #(.STUCK_ADDRESS(300), .STUCK_BIT(63), .STUCK_VALUE(1'b1)) u_stuck_high (
    .clk (clk), .fault_on (fault_on), .men (bist_en && bist_men), .wen (bist_wen), .ren (bist_ren),
    .addr (bist_addr), .din (bist_din), .dout (dout[2])
  );

  vcu_faulty_sram #(.ALIAS_FROM(12), .ALIAS_TO(200)) u_alias (
    .clk (clk), .fault_on (fault_on), .men (bist_en && bist_men), .wen (bist_wen), .ren (bist_ren),
    .addr (bist_addr), .din (bist_din), .dout (dout[3])
  );

  // read registers as in the slice, loaded the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_row <= dout;
    end
  end

  int errors;
  int rule_errors;
  int cycle;

  // the macro's rule: no access in the cycle before, at and after a change of BIST_EN
  logic bist_en_last;
  logic bist_men_last;
  logic check_after;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle         <= 0;
      rule_errors   <= 0;
      bist_en_last  <= 1'b0;
      bist_men_last <= 1'b0;
      check_after   <= 1'b0;
    end else begin
      cycle         <= cycle + 1;
      bist_en_last  <= bist_en;
      bist_men_last <= bist_men;
      check_after   <= bist_en != bist_en_last;
      if ((bist_en != bist_en_last && (bist_men || bist_men_last)) || (check_after && bist_men)) begin
        $display("error: BIST_MEN active next to a change of BIST_EN in cycle %0d", cycle);
        rule_errors <= rule_errors + 1;
      end
    end
  end

  task automatic run(input string name, input logic [3:0] expected, input bit all_zero);
    int started;
    int busy_cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = cycle;
    busy_cycles = 0;
    while (!done) begin
      @(negedge clk);
      busy_cycles += int'(busy);
      if (cycle - started > 6000) begin
        $display("error: %s never ends", name);
        errors++;
        return;
      end
    end
    $display("%s: %0d cycles, fail %b", name, cycle - started, fail);
    if (fail !== expected) begin
      $display("error: %s fail flags %b, expected %b", name, fail, expected);
      errors++;
    end
    if (busy || bist_en || bist_men || busy_cycles < 5120) begin
      $display("error: %s busy %b bist_en %b bist_men %b after %0d busy cycles", name, busy, bist_en, bist_men, busy_cycles);
      errors++;
    end
    if (all_zero) begin
      for (int index = 0; index < 512; index++) begin
        if (u_sound.cells[index] !== '0 || u_stuck_low.cells[index] !== '0 || u_stuck_high.cells[index] !== '0 || u_alias.cells[index] !== '0) begin
          $display("error: %s left row %0d nonzero", name, index);
          errors++;
          break;
        end
      end
    end
  endtask

  initial begin
    errors   = 0;
    rst_n    = 1'b0;
    start    = 1'b0;
    fault_on = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done || fail !== 4'b0) begin
      $display("error: busy %b done %b fail %b after reset", busy, done, fail);
      errors++;
    end

    run("sound memories", 4'b0000, 1'b1);

    fault_on = 1'b1;
    run("faulty memories", 4'b1110, 1'b0);

    fault_on = 1'b0;
    run("sound again", 4'b0000, 1'b1);

    errors += rule_errors;
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin
    #1ms;
    $display("UNIT FAIL");
    $fatal(1, "time-out");
  end

endmodule
