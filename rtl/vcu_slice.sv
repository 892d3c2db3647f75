module vcu_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic [1:0]   smp_op,
  input  logic [8:0]   smp_row,
  input  logic [2:0]   smp_slot,
  input  logic [31:0]  smp_data,
  input  logic         smp_rule,
  input  logic [7:0]   smp_mu,

  input  logic [15:0]  cfg_pilot,
  input  logic [4:0]   cfg_p_shift,
  input  logic [31:0]  cfg_p_init,

  input  logic         fl_start,
  input  logic         fl_credit,
  output logic         fl_valid,
  output logic [127:0] fl_data,
  output logic         fl_last,
  output logic [8:0]   fl_row,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  logic reset_n;

  vcu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // input registers
  logic        op_valid;
  logic        op_clk;
  logic [1:0]  op;
  logic [8:0]  op_row;
  logic [2:0]  op_slot;
  logic [31:0] op_data;
  logic        op_rule;
  logic [7:0]  op_mu;
  logic [15:0] pilot;
  logic [4:0]  p_shift;
  logic [15:0] p_fraction;
  logic [31:0] p_init;
  logic        flush_start;
  logic        flush_credit;
  logic        march_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      op_valid     <= 1'b0;
      pilot        <= '0;
      p_shift      <= '0;
      p_fraction   <= '0;
      p_init       <= '0;
      flush_start  <= 1'b0;
      flush_credit <= 1'b0;
      march_start  <= 1'b0;
    end else begin
      op_valid     <= smp_valid;
      pilot        <= cfg_pilot;
      p_shift      <= cfg_p_shift;
      // 2^k - 1 from flops, so that no decoder sits in the update path of P
      p_fraction   <= 16'((17'd1 << p_shift) - 17'd1);
      p_init       <= cfg_p_init;
      flush_start  <= fl_start;
      flush_credit <= fl_credit;
      march_start  <= bist_start;
    end
  end

  vcu_clock_gate u_op_gate (
    .clk     (clk),
    .enable  (smp_valid),
    .scan_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op      <= smp_op;
    op_row  <= smp_row;
    op_slot <= smp_slot;
    op_data <= smp_data;
    op_rule <= smp_rule;
    op_mu   <= smp_mu;
  end

  // step unit
  logic             step_load;
  logic             sum_load;
  logic             step_sample;
  logic             product_load;
  logic [31:0]      power_select;
  logic [7:0][13:0] product_re;
  logic [7:0][13:0] product_im;
  logic [31:0]      energy_scaled;
  logic [3:0]       shift;

  vcu_step_unit u_step (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .load_step     (step_load),
    .load_sum      (sum_load),
    .sample        (step_sample),
    .error         (op_data[15:0]),
    .rule          (op_rule),
    .mu            (op_mu),
    .load_product  (product_load),
    .power         (power_select),
    .cfg_pilot     (pilot),
    .cfg_p_shift   (p_shift),
    .product_re    (product_re),
    .product_im    (product_im),
    .energy_scaled (energy_scaled),
    .shift         (shift)
  );

  // coefficient pipeline
  logic             flush_read;
  logic [8:0]       flush_row;
  logic             pipe_busy;
  logic             row_ready;
  logic [8:0]       row_ready_row;
  logic             beat_valid;
  logic             beat_last;
  logic [127:0]     row_half;
  logic             march_busy;
  logic             march_read;
  logic [3:0][63:0] read_row;
  logic [3:0]       sram_men;
  logic [3:0]       sram_wen;
  logic [3:0]       sram_ren;
  logic [3:0][8:0]  sram_addr;
  logic [3:0][63:0] sram_din;
  logic [3:0][63:0] sram_bm;
  logic [3:0][63:0] sram_dout;

  vcu_coef_pipe #(
    .LANES (LANES)
  ) u_coef_pipe (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op             (op),
    .op_row         (op_row),
    .op_slot        (op_slot),
    .op_data        (op_data),
    .cfg_p_init     (p_init),
    .cfg_p_shift    (p_shift),
    .cfg_p_fraction (p_fraction),
    .flush_read     (flush_read),
    .flush_row      (flush_row),
    .busy           (pipe_busy),
    .row_ready      (row_ready),
    .row_ready_row  (row_ready_row),
    .half_select    (beat_last),
    .row_half       (row_half),
    .step_load      (step_load),
    .sum_load       (sum_load),
    .step_sample    (step_sample),
    .product_load   (product_load),
    .power_select   (power_select),
    .product_re     (product_re),
    .product_im     (product_im),
    .energy_scaled  (energy_scaled),
    .shift          (shift),
    .bist_busy      (march_busy),
    .bist_read      (march_read),
    .read_row       (read_row),
    .sram_men       (sram_men),
    .sram_wen       (sram_wen),
    .sram_ren       (sram_ren),
    .sram_addr      (sram_addr),
    .sram_din       (sram_din),
    .sram_bm        (sram_bm),
    .sram_dout      (sram_dout)
  );

  // flush
  vcu_flush_unit u_flush (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (flush_start),
    .credit     (flush_credit),
    .pipe_busy  (pipe_busy),
    .bist_busy  (march_busy),
    .read       (flush_read),
    .read_row   (flush_row),
    .row_ready  (row_ready),
    .beat_valid (beat_valid),
    .beat_last  (beat_last)
  );

  // memory test
  logic        march_done;
  logic [3:0]  march_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  vcu_march_engine u_march (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (march_start),
    .read_row  (read_row),
    .busy      (march_busy),
    .done      (march_done),
    .fail      (march_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_read (march_read)
  );

  // macros, slots 2q and 2q+1 in SRAM q
  for (genvar q = 0; q < 4; q++) begin : g_sram
    vcu_sram_512x64 u_sram (
      .clk       (clk),
      .rst_n     (reset_n),
      .test_mode (test_mode),
      .men       (sram_men[q]),
      .wen       (sram_wen[q]),
      .ren       (sram_ren[q]),
      .addr      (sram_addr[q]),
      .din       (sram_din[q]),
      .bm        (sram_bm[q]),
      .dout      (sram_dout[q]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // output registers
  logic fl_data_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fl_valid  <= 1'b0;
      fl_last   <= 1'b0;
      fl_row    <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      fl_valid  <= beat_valid;
      fl_last   <= beat_last;
      if (beat_valid && !beat_last) begin
        fl_row <= row_ready_row;
      end
      bist_busy <= march_busy;
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

  vcu_clock_gate u_fl_data_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (fl_data_clk)
  );

  always_ff @(posedge fl_data_clk) begin
    fl_data <= row_half;
  end

endmodule
