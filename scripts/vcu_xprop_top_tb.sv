`timescale 1ns / 1ps

module vcu_xprop_top_tb;

  localparam int CYCLES_AFTER_RESET = 200;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       apb_pclk = 1'b0;
  logic       apb_presetn = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       jtag_trst_n = 1'b0;
  logic       clocks_on = 1'b0;

  wire [3:0]  err_ready;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        jtag_tdo;
  wire [7:0]  scan_out;

  int         failures = 0;
  string      first_unknown [string];
  time        last_unknown [string];

  // every input idle and known; only the clocks and resets move
  vcu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .err_valid     (4'd0),
    .err_ready     (err_ready),
    .err_data      (128'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // 120 MHz, 50 MHz and 20 MHz, started only after the asynchronous resets have acted
  always #4.1665 clk = clocks_on ? !clk : 1'b0;
  always #10.0 apb_pclk = clocks_on ? !apb_pclk : 1'b0;
  always #25.0 jtag_tck = clocks_on ? !jtag_tck : 1'b0;

  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $sformatf("%b at %0t ps", value, $time);
      end
      last_unknown[name] = $time;
    end
  endtask

  task automatic check_outputs();
    check("err_ready", {4'd0, err_ready});
    check("m_axis_tvalid", {7'd0, m_axis_tvalid});
    check("m_axis_tlast", {7'd0, m_axis_tlast});
    check("apb_pready", {7'd0, apb_pready});
    check("apb_pslverr", {7'd0, apb_pslverr});
    check("jtag_tdo", {7'd0, jtag_tdo});
    check("scan_out", scan_out);
  endtask

  initial begin
    string names [$];

    // resets asserted with every clock stopped, then clocked in reset, then released
    #100;
    check_outputs();
    clocks_on = 1'b1;
    repeat (16) @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (CYCLES_AFTER_RESET) begin
      @(negedge clk);
      check_outputs();
    end

    names = '{"err_ready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr", "jtag_tdo", "scan_out"};
    foreach (names[index]) begin
      if (first_unknown.exists(names[index])) begin
        $display("%s: unknown, first %s, last at %0t ps: FAIL", names[index], first_unknown[names[index]],
                 last_unknown[names[index]]);
        failures++;
      end else begin
        $display("%s: known from reset through %0d cycles after it: PASS", names[index], CYCLES_AFTER_RESET);
      end
    end
    if (failures != 0) begin
      $error("xprop top: FAIL, %0d of %0d control outputs unknown", failures, names.size());
    end else begin
      $display("xprop top: PASS");
    end
    $finish;
  end

endmodule
