`timescale 1ns / 1ps

module vcu_tap_vectors_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real TCK_DRIVE = 5.0;
  localparam real TCK_STROBE = 45.0;
  localparam int  APB_WAIT_LIMIT = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tck = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic [7:0]   scan_out;

  // functional streams idle, scan off
  vcu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .err_valid     (4'd0),
    .err_ready     (),
    .err_data      (128'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  initial begin
    #1.37;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #4.11;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  int errors = 0;
  int compared = 0;

  function automatic void fail(string message);
    errors++;
    $display("error: %s", message);
  endfunction

`ifndef FUNCTIONAL
  // Length of a BIST run in clk cycles, from the edge that takes the start request to the edge
  // that sets BIST_RESULT.done, which is seen one edge later. It reads RTL signals, so the
  // gate-level runs, which define FUNCTIONAL for the kit's cell models, go without it.
  longint cycle = 0;
  longint request_cycle = -1;
  logic   done_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.bist_request === 1'b1 && request_cycle < 0) begin
      request_cycle <= cycle;
    end
    if (dut.bist_result_done === 1'b1 && done_seen === 1'b0 && request_cycle >= 0) begin
      $display("BIST run: %0d cycles of clk from the start request to done", cycle - 1 - request_cycle);
      request_cycle <= -1;
    end
    done_seen <= dut.bist_result_done;
  end
`endif

  function automatic string trimmed(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  // jtag: inputs 5 ns into the cycle, tdo changes at the falling edge and is read 5 ns before the rising edge
  task automatic tck_cycle(input logic trst_n, input logic tms, input logic tdi, output logic tdo);
    #(TCK_DRIVE);
    jtag_trst_n = trst_n;
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - TCK_DRIVE);
    jtag_tck = 1'b0;
    #(TCK_STROBE - TCK_PERIOD / 2.0);
    tdo = jtag_tdo;
    #(TCK_PERIOD - TCK_STROBE);
    jtag_tck = 1'b1;
  endtask

  task automatic replay_jtag(input string path);
    int    file;
    int    line_number;
    int    vectors;
    int    fields;
    int    trst_n;
    int    tms;
    int    tdi;
    int    declared;
    string line;
    string expected;
    string state;
    string word;
    logic  tdo;
    bit    ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    vectors = 0;
    ended = 1'b0;
    jtag_tck = 1'b1;
    while (!ended && $fgets(line, file) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d", word, declared) == 2 && word == "end") begin
        if (declared != vectors)
          fail($sformatf("%s: the end line counts %0d vectors, the file holds %0d", path, declared, vectors));
        ended = 1'b1;
        continue;
      end
      fields = $sscanf(line, "%d %d %d %s %s", trst_n, tms, tdi, expected, state);
      if (fields != 5 || trst_n < 0 || trst_n > 1 || tms < 0 || tms > 1 || tdi < 0 || tdi > 1 ||
          !(expected == "0" || expected == "1" || expected == "x")) begin
        fail($sformatf("%s, line %0d: not a vector: %s", path, line_number, line));
        break;
      end
      vectors++;
      tck_cycle(trst_n[0], tms[0], tdi[0], tdo);
      if (expected != "x") begin
        compared++;
        if (tdo !== (expected == "1")) begin
          fail($sformatf("%s, line %0d, vector %0d in %s: jtag_tdo %b, expected %s", path, line_number, vectors,
                         state, tdo, expected));
        end
      end
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s ends without its end line", path));
    $display("%s: %0d vectors, %0d jtag_tdo bits compared", path, vectors, compared);
  endtask

  // apb: inputs 2 ns after the rising edge, outputs read 2 ns before it
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_pclk);
    #2.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #2.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      #(APB_PERIOD / 2.0 - 2.0);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h has no apb_pready after %0d cycles", address, waits));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic replay_apb(input string path);
    int          file;
    int          line_number;
    int          operations;
    int          fields;
    int          limit;
    int          tries;
    int          declared;
    string       line;
    string       kind;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    logic        error;
    bit          ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    operations = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      line_number++;
      line = trimmed(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", kind));
      if (kind == "end") begin
        if ($sscanf(line, "%s %d", kind, declared) != 2 || declared != operations)
          fail($sformatf("%s: the end line does not count the file's %0d operations", path, operations));
        ended = 1'b1;
        continue;
      end
      fields = $sscanf(line, "%s %h %h %h %d", kind, address, value, mask, limit);
      if (!((kind == "write" && fields == 3) || (kind == "read" && fields == 4) || (kind == "poll" && fields == 5))) begin
        fail($sformatf("%s, line %0d: not an operation: %s", path, line_number, line));
        break;
      end
      operations++;
      if (kind == "write") begin
        apb_transfer(1'b1, address, value, data, error);
        if (error !== 1'b0)
          fail($sformatf("%s, line %0d: write of %h to %h refused", path, line_number, value, address));
        continue;
      end
      tries = 0;
      do begin
        apb_transfer(1'b0, address, 32'd0, data, error);
        tries++;
      end while (kind == "poll" && error === 1'b0 && (data & mask) !== value && tries < limit);
      compared++;
      if (error !== 1'b0 || (data & mask) !== value) begin
        fail($sformatf("%s, line %0d: read of %h gave %h (apb_pslverr %b) after %0d tries, expected %h under mask %h",
                       path, line_number, address, data, error, tries, value, mask));
      end else if (kind == "poll") begin
        $display("%s, line %0d: %h matched after %0d reads", path, line_number, address, tries);
      end
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s ends without its end line", path));
    $display("%s: %0d operations, %0d reads compared", path, operations, compared);
  endtask

  initial begin
    string path;
    logic  unused;

    // reset every domain, asserted before the first clock edge; the apb replay resets the tap
    // itself so that test_mode is 0
    #0.5;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (32) @(posedge clk);

    if ($value$plusargs("jtag=%s", path)) begin
      replay_jtag(path);
    end else if ($value$plusargs("apb=%s", path)) begin
      repeat (2) tck_cycle(1'b0, 1'b1, 1'b0, unused);
      tck_cycle(1'b1, 1'b1, 1'b0, unused);
      tck_cycle(1'b1, 1'b0, 1'b0, unused);
      replay_apb(path);
    end else begin
      fail("no +jtag=FILE or +apb=FILE given");
    end

    if (compared == 0)
      fail("nothing was compared");
    if (errors == 0) begin
      $display("vcu_tap_vectors_tb: PASS");
      $finish;
    end
    $display("vcu_tap_vectors_tb: FAIL, %0d errors", errors);
    $fatal(1, "%0d errors", errors);
  end

  initial begin
    #5ms;
    $display("vcu_tap_vectors_tb: FAIL, time-out");
    $fatal(1, "time-out");
  end

endmodule
