module vcu_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_write,
  input  logic             reg_read,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  input  logic             report_active,
  input  logic             word_accepted,
  input  logic             flush_busy,
  input  logic             clear_busy,
  input  logic             bist_busy,
  input  logic             row_busy,
  input  logic             rows_valid,
  input  logic             abandoning,
  input  logic             flush_abandoned,
  output logic             flush_abandoned_clear,

  input  logic             report_done,
  input  logic             report_abandoned,
  input  logic             flush_done,
  input  logic [3:0]       dropped,

  output logic             cmd_abort,
  output logic             cmd_flush,
  output logic             cmd_clear,
  output logic             cmd_bist,
  output logic             cmd_pilot_load,
  output logic             cmd_pilot_select,
  output logic             cmd_row_read,
  output logic             cmd_row_write,

  output logic             auto_flush,
  output logic [7:0][11:0] band_start,
  output logic [7:0]       band_rule,
  output logic [7:0][7:0]  band_mu,
  output logic [7:0]       band_enable,
  output logic [7:0][15:0] seed,
  input  logic [7:0][15:0] pilot_state,
  output logic [8:0]       row_addr_row,
  output logic [1:0]       row_addr_slice,
  output logic [2:0]       row_addr_slot,
  output logic [31:0]      row_wdata,

  input  logic             row_beat_valid,
  input  logic             row_beat_last,
  input  logic [127:0]     row_beat_data,

  input  logic [15:0]      bist_fail,
  input  logic             bist_done,

  input  logic             cfg_load,
  input  logic [15:0]      pilot_bits,
  output logic [15:0]      cfg_pilot,
  output logic [4:0]       cfg_p_shift,
  output logic [31:0]      cfg_p_init
);

  localparam logic [31:0] ID_VALUE = 32'h5643_0100;

  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_CTRL        = 10'h001;
  localparam logic [9:0] A_CMD         = 10'h002;
  localparam logic [9:0] A_STATUS      = 10'h003;
  localparam logic [9:0] A_P_SHIFT     = 10'h004;
  localparam logic [9:0] A_P_INIT      = 10'h005;
  localparam logic [9:0] A_ROW_ADDR    = 10'h020;
  localparam logic [9:0] A_ROW_WDATA   = 10'h021;
  localparam logic [9:0] A_BIST_RESULT = 10'h030;
  localparam logic [9:0] A_REPORTS     = 10'h040;
  localparam logic [9:0] A_ABANDONED   = 10'h041;
  localparam logic [9:0] A_FLUSHES     = 10'h042;

  logic        ctrl_q;
  logic [4:0]  p_shift_q;
  logic [31:0] p_init_q;
  logic [13:0] row_addr_q;
  logic [31:0] row_wdata_q;
  logic [7:0][21:0] band_q;
  logic [7:0][15:0] seed_q;
  logic [1:0][127:0] row_data_q;
  logic [31:0] reports_q;
  logic [31:0] abandoned_q;
  logic [31:0] flushes_q;
  logic [3:0][31:0] dropped_q;
  logic [6:0]  event_q;

  logic [2:0]  index;
  logic        in_band;
  logic        in_seed;
  logic        in_pilot;
  logic        in_row_data;
  logic        in_dropped;
  logic        mapped;

  logic        cmd_one_hot;
  logic        quiesce_busy;
  logic [6:0]  cmd_refused;
  logic [6:0]  cmd_granted;
  logic [6:0]  cmd_late_refused;
  logic [6:0]  cmd_accept;
  logic        cmd_write;

  logic        p_init_clk;
  logic        row_wdata_clk;
  logic [7:0]  band_clk;
  logic [7:0]  seed_clk;
  logic [1:0]  row_data_clk;
  logic        cfg_clk;
  logic        in_reset;

  // address decode
  assign index = reg_addr[2:0];

  assign in_band     = reg_addr[9:3] == 7'h01;
  assign in_seed     = reg_addr[9:3] == 7'h02;
  assign in_pilot    = reg_addr[9:3] == 7'h03;
  assign in_row_data = reg_addr[9:3] == 7'h05;
  assign in_dropped  = reg_addr[9:2] == 8'h11;

  always_comb begin
    mapped = in_band || in_seed || in_pilot || in_row_data || in_dropped;
    case (reg_addr)
      A_ID, A_CTRL, A_CMD, A_STATUS, A_P_SHIFT, A_P_INIT, A_ROW_ADDR, A_ROW_WDATA,
      A_BIST_RESULT, A_REPORTS, A_ABANDONED, A_FLUSHES: mapped = 1'b1;
      default: ;
    endcase
  end

  // command decode and refusal
  assign quiesce_busy = clear_busy || bist_busy || row_busy;
  assign cmd_write    = reg_write && reg_addr == A_CMD;
  assign cmd_one_hot  = reg_wdata[31:7] == '0 && reg_wdata[6:0] != '0 && (reg_wdata[6:0] & (reg_wdata[6:0] - 7'd1)) == '0;

  assign cmd_refused[0] = 1'b0;
  assign cmd_refused[1] = report_active || flush_busy || quiesce_busy || !rows_valid;
  assign cmd_refused[2] = quiesce_busy;
  assign cmd_refused[3] = quiesce_busy;
  assign cmd_refused[4] = report_active;
  assign cmd_refused[5] = quiesce_busy;
  assign cmd_refused[6] = quiesce_busy;

  assign cmd_granted = (cmd_write && cmd_one_hot) ? reg_wdata[6:0] & ~cmd_refused : 7'd0;

  // A report also counts as active in the cycle of its first accepted word. That refusal
  // comes from the pins late in the cycle, so it is applied last.
  assign cmd_late_refused = word_accepted ? 7'b001_0010 : 7'd0;
  assign cmd_accept       = cmd_granted & ~cmd_late_refused;

  assign cmd_abort      = cmd_accept[0];
  assign cmd_flush      = cmd_accept[1];
  assign cmd_clear      = cmd_accept[2];
  assign cmd_bist       = cmd_accept[3];
  assign cmd_pilot_load = cmd_accept[4];

  // pilot_load as written, refused only by a report already active
  assign cmd_pilot_select = cmd_granted[4];
  assign cmd_row_read   = cmd_accept[5];
  assign cmd_row_write  = cmd_accept[6];

  always_comb begin
    reg_error = (reg_read || reg_write) && !mapped;
    if (cmd_write && (!cmd_one_hot || (reg_wdata[6:0] & cmd_refused) != '0)) begin
      reg_error = 1'b1;
    end
    if ((cmd_granted & cmd_late_refused) != '0) begin
      reg_error = 1'b1;
    end
  end

  // plain settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q     <= 1'b0;
      p_shift_q  <= 5'd4;
      row_addr_q <= '0;
    end else if (reg_write) begin
      if (reg_addr == A_CTRL) begin
        ctrl_q <= reg_wdata[0];
      end
      if (reg_addr == A_P_SHIFT) begin
        p_shift_q <= (reg_wdata[4:0] > 5'd16) ? 5'd16 : reg_wdata[4:0];
      end
      if (reg_addr == A_ROW_ADDR) begin
        row_addr_q <= {reg_wdata[14:12], reg_wdata[10:0]};
      end
    end
  end

  // wide settings on gated clocks; the gates also open in reset, so a simulation that starts
  // in reset applies the reset values without an edge on rst_n
  assign in_reset = !rst_n;

  vcu_clock_gate u_p_init_gate (
    .clk     (clk),
    .enable  ((reg_write && reg_addr == A_P_INIT) || in_reset),
    .scan_en (scan_en),
    .gclk    (p_init_clk)
  );

  always_ff @(posedge p_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_init_q <= 32'h0001_0000;
    end else begin
      p_init_q <= reg_wdata;
    end
  end

  vcu_clock_gate u_row_wdata_gate (
    .clk     (clk),
    .enable  ((reg_write && reg_addr == A_ROW_WDATA) || in_reset),
    .scan_en (scan_en),
    .gclk    (row_wdata_clk)
  );

  always_ff @(posedge row_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wdata_q <= '0;
    end else begin
      row_wdata_q <= reg_wdata;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_band
    logic [21:0] band_entry_q;
    logic [15:0] seed_entry_q;

    vcu_clock_gate u_band_gate (
      .clk     (clk),
      .enable  ((reg_write && in_band && index == b) || in_reset),
      .scan_en (scan_en),
      .gclk    (band_clk[b])
    );

    always_ff @(posedge band_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        band_entry_q <= '0;
      end else begin
        band_entry_q <= {reg_wdata[31], reg_wdata[23:16], reg_wdata[12:0]};
      end
    end

    vcu_clock_gate u_seed_gate (
      .clk     (clk),
      .enable  ((reg_write && in_seed && index == b) || in_reset),
      .scan_en (scan_en),
      .gclk    (seed_clk[b])
    );

    always_ff @(posedge seed_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        seed_entry_q <= 16'(b + 1);
      end else begin
        seed_entry_q <= reg_wdata[15:0];
      end
    end

    assign band_q[b]      = band_entry_q;
    assign seed_q[b]      = seed_entry_q;
    assign band_enable[b] = band_entry_q[21];
    assign band_mu[b]     = band_entry_q[20:13];
    assign band_rule[b]   = band_entry_q[12];
    assign band_start[b]  = band_entry_q[11:0];
  end

  // row data returned by a row read, one half row a beat
  for (genvar h = 0; h < 2; h++) begin : g_row_data
    logic [127:0] half_q;

    vcu_clock_gate u_row_data_gate (
      .clk     (clk),
      .enable  ((row_beat_valid && row_beat_last == h[0]) || in_reset),
      .scan_en (scan_en),
      .gclk    (row_data_clk[h])
    );

    always_ff @(posedge row_data_clk[h] or negedge rst_n) begin
      if (!rst_n) begin
        half_q <= '0;
      end else begin
        half_q <= row_beat_data;
      end
    end

    assign row_data_q[h] = half_q;
  end

  // counters; their events are registered first, so each increment has the whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {dropped, flush_done, report_abandoned, report_done};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_q   <= '0;
      abandoned_q <= '0;
      flushes_q   <= '0;
      dropped_q   <= '0;
    end else begin
      if (event_q[0]) begin
        reports_q <= reports_q + 32'd1;
      end
      if (event_q[1]) begin
        abandoned_q <= abandoned_q + 32'd1;
      end
      if (event_q[2]) begin
        flushes_q <= flushes_q + 32'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (event_q[3+i]) begin
          dropped_q[i] <= dropped_q[i] + 32'd1;
        end
      end
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      A_ID:          reg_rdata = ID_VALUE;
      A_CTRL:        reg_rdata[0] = ctrl_q;
      A_STATUS:      reg_rdata[7:0] = {flush_abandoned, abandoning, rows_valid, row_busy, bist_busy, clear_busy, flush_busy, report_active};
      A_P_SHIFT:     reg_rdata[4:0] = p_shift_q;
      A_P_INIT:      reg_rdata = p_init_q;
      A_ROW_ADDR:    reg_rdata[14:0] = {row_addr_q[13:11], 1'b0, row_addr_q[10:0]};
      A_ROW_WDATA:   reg_rdata = row_wdata_q;
      A_BIST_RESULT: reg_rdata[17:0] = {bist_done && bist_fail == '0, bist_done, bist_fail};
      A_REPORTS:     reg_rdata = reports_q;
      A_ABANDONED:   reg_rdata = abandoned_q;
      A_FLUSHES:     reg_rdata = flushes_q;
      default: ;
    endcase
    if (in_band) begin
      reg_rdata = {band_q[index][21], 7'd0, band_q[index][20:13], 3'd0, band_q[index][12:0]};
    end
    if (in_seed) begin
      reg_rdata[15:0] = seed_q[index];
    end
    if (in_pilot) begin
      reg_rdata[15:0] = pilot_state[index];
    end
    if (in_row_data) begin
      reg_rdata = row_data_q[index[2]][32*index[1:0] +: 32];
    end
    if (in_dropped) begin
      reg_rdata = dropped_q[index[1:0]];
    end
  end

  assign flush_abandoned_clear = reg_write && reg_addr == A_STATUS && reg_wdata[7];

  // settings seen by the slices, changed only while their pipelines are idle
  vcu_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  ((cfg_load) || in_reset),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      // pilot bits of the reset states k+1
      cfg_pilot   <= 16'h3939;
      cfg_p_shift <= 5'd4;
      cfg_p_init  <= 32'h0001_0000;
    end else begin
      cfg_pilot   <= pilot_bits;
      cfg_p_shift <= p_shift_q;
      cfg_p_init  <= p_init_q;
    end
  end

  assign auto_flush     = ctrl_q;
  assign seed           = seed_q;
  assign row_addr_row   = row_addr_q[8:0];
  assign row_addr_slice = row_addr_q[10:9];
  assign row_addr_slot  = row_addr_q[13:11];
  assign row_wdata      = row_wdata_q;

  // checks
  one_access_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !(reg_read && reg_write));

endmodule
