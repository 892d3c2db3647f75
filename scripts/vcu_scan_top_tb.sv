`timescale 1ns / 1ps

module vcu_scan_top_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 128;
  localparam logic [3:0] IR_SCAN = 4'b1001;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              jtag_tck = 1'b0;
  logic              jtag_trst_n = 1'b0;
  logic              jtag_tms = 1'b1;
  logic              jtag_tdi = 1'b0;
  wire               jtag_tdo;

  int lengths [CHAINS];
  int inverted [CHAINS];
  int cycles;
  int failures = 0;
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];

  // functional inputs idle, apb_pclk stopped as in every scan mode
  vcu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .err_valid     (4'd0),
    .err_ready     (),
    .err_data      (128'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .apb_pclk      (1'b0),
    .apb_presetn   (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one 20 MHz tck cycle: tms and tdi change while tck is low, tdo is read before the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #20;
    tdo = jtag_tdo;
    #5;
    jtag_tck = 1'b1;
    #25;
    jtag_tck = 1'b0;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, code[bit_index], unused);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // shift one bit into the selected data register and return the bit it held after Capture-DR
  task automatic shift_data_bit(input logic value, output logic captured);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b1, value, captured);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // one 25 MHz cycle of clk: inputs change while clk is low, scan_out is read before the rising edge
  task automatic clk_cycle(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    scan_in = data;
    #10;
    seen = scan_out;
    #10;
    clk = 1'b1;
    #20;
    clk = 1'b0;
  endtask

  task automatic check_test_mode(input string when);
    logic captured;
    shift_data_bit(1'b1, captured);
    $display("test_mode %s: %b: %s", when, captured, captured === 1'b1 ? "PASS" : "FAIL");
    if (captured !== 1'b1) begin
      failures++;
    end
  endtask

  // shift a random pattern through every chain at once and compare each scan_out with scan_in
  task automatic shift_and_check(input string pass);
    scan_en = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      shifted_in[index] = CHAINS'($urandom);
      clk_cycle(shifted_in[index], shifted_out[index]);
    end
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
      $display("%s, chain %0d: %0d flops in the netlist, pattern out after %0d cycles, %0d wrong bits: %s",
               pass, chain, lengths[chain], delay, errors, errors == 0 && delay == lengths[chain] ? "PASS" : "FAIL");
      if (errors != 0 || delay != lengths[chain]) begin
        failures++;
      end
    end
  endtask

  initial begin
    logic [CHAINS-1:0] unused;
    logic tdo_unused;
    int longest;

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

    // test mode through the tap: reset it, load SCAN and shift in 1
    #100;
    jtag_trst_n = 1'b1;
    tck_cycle(1'b1, 1'b0, tdo_unused);
    tck_cycle(1'b0, 1'b0, tdo_unused);
    load_instruction(IR_SCAN);
    shift_data_bit(1'b1, tdo_unused);
    check_test_mode("after entry");

    // the scanned registers reset through the synchronizers' bypass, then shifted
    rst_n = 1'b0;
    repeat (2) clk_cycle('0, unused);
    rst_n = 1'b1;
    clk_cycle('0, unused);
    shift_and_check("first shift");

    // a capture cycle in which rst_n pulses low must leave test_mode set
    scan_en = 1'b0;
    #5;
    rst_n = 1'b0;
    #5;
    rst_n = 1'b1;
    #10;
    clk = 1'b1;
    #20;
    clk = 1'b0;
    check_test_mode("after an rst_n pulse in capture");
    shift_and_check("shift after capture");

    if (failures != 0) begin
      $error("scan shift top: FAIL, %0d checks", failures);
    end else begin
      $display("scan shift top: PASS");
    end
    $finish;
  end

endmodule
