`timescale 1ns / 1ps

module vcu_scan_slice_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 128;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int inverted [CHAINS];
  int cycles;
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  // test_mode and scan_en driven at the slice's own ports; functional inputs idle
  vcu_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_op      (2'd0),
    .smp_row     (9'd0),
    .smp_slot    (3'd0),
    .smp_data    (32'd0),
    .smp_rule    (1'b0),
    .smp_mu      (8'd0),
    .cfg_pilot   (16'd0),
    .cfg_p_shift (5'd0),
    .cfg_p_init  (32'd0),
    .fl_start    (1'b0),
    .fl_credit   (1'b0),
    .fl_valid    (),
    .fl_data     (),
    .fl_last     (),
    .fl_row      (),
    .bist_start  (1'b0),
    .bist_busy   (),
    .bist_done   (),
    .bist_fail   (),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one 25 MHz cycle: inputs change while clk is low, scan_out is read just before the rising edge
  task automatic cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
    #10;
    seen = scan_out;
    #10;
    clk = 1'b1;
    #20;
    clk = 1'b0;
  endtask

  initial begin
    logic [CHAINS-1:0] unused;
    int longest;
    int failures;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "no length or inversion given for chain %0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // reset, then shift a random pattern through every chain at once
    repeat (3) cycle('0, unused);
    rst_n = 1'b1;
    cycle('0, unused);
    scan_en = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      shifted_in[index] = CHAINS'($urandom);
      cycle(shifted_in[index], shifted_out[index]);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int delay;
      errors = lengths[chain] == 0 ? cycles : 0;
      for (int index = lengths[chain]; index < cycles && lengths[chain] > 0; index++) begin
        if (shifted_out[index][chain] !== (shifted_in[index - lengths[chain]][chain] ^ inverted[chain][0])) begin
          errors++;
        end
      end

      // the delay at which the pattern came out, over at least half the margin's bits
      delay = -1;
      for (int candidate = 1; candidate < cycles - MARGIN / 2 && delay < 0; candidate++) begin
        bit match;
        match = 1'b1;
        for (int index = candidate; index < cycles && match; index++) begin
          match = shifted_out[index][chain] === (shifted_in[index - candidate][chain] ^ inverted[chain][0]);
        end
        if (match) begin
          delay = candidate;
        end
      end

      $display("chain %0d: %0d flops in the netlist, pattern out after %0d cycles, %0d wrong bits: %s",
               chain, lengths[chain], delay, errors, errors == 0 && delay == lengths[chain] ? "PASS" : "FAIL");
      if (errors != 0 || delay != lengths[chain]) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan shift slice: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift slice: PASS");
    end
    $finish;
  end

endmodule
