module vcu_apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        ack_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_presetn,

  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        req_q;
  logic        ack_sync;
  logic        issue;
  logic        hold_clk;
  logic [9:0]  addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;

  logic        req_sync;
  logic        apb_alive;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        execute;

  // apb half: a new request only once the previous handshake reads idle
  assign issue = apb_psel && !req_q && !ack_sync;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req_q <= 1'b0;
    end else if (issue) begin
      req_q <= 1'b1;
    end else if (ack_sync && apb_penable) begin
      req_q <= 1'b0;
    end
  end

  // holding registers, stable while the request is up
  vcu_clock_gate u_hold_gate (
    .clk     (apb_clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    addr_hold  <= apb_paddr[11:2];
    write_hold <= apb_pwrite;
    wdata_hold <= apb_pwdata;
  end

  // reset by the apb reset and by the core reset, so that no acknowledge reaches apb_pready
  // while the core half is in reset
  vcu_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (ack_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // read data and error come from the core half, where they are held while the acknowledge is up
  assign apb_pready  = req_q && ack_sync;
  assign apb_prdata  = apb_pready ? rdata_q : '0;
  assign apb_pslverr = apb_pready && error_q;

  // core half
  vcu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // an apb reset clears the core half on clk edges only, so a write strobe is never cut short
  vcu_sync u_presetn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_presetn),
    .q     (apb_alive)
  );

  assign execute = req_sync && !ack_q && apb_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
    end else if (!apb_alive) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
    end else if (execute) begin
      ack_q   <= 1'b1;
      rdata_q <= write_hold ? '0 : reg_rdata;
      error_q <= reg_error;
    end else if (!req_sync) begin
      ack_q   <= 1'b0;
    end
  end

  assign reg_write = execute && write_hold;
  assign reg_read  = execute && !write_hold;
  assign reg_addr  = addr_hold;
  assign reg_wdata = wdata_hold;

  // checks
  held_while_acknowledged: assert property (@(posedge clk) disable iff (!rst_n) ack_q && apb_alive |=> $stable(rdata_q) && $stable(error_q));

endmodule
