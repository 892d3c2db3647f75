module vcu_top #(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   err_valid,
  output logic [3:0]   err_ready,
  input  logic [127:0] err_data,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [10:0]  m_axis_tuser,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FIFO_POINTER_BITS = 4;

  logic                core_rst_n;
  logic                apb_clk;
  logic                apb_reset_in_n;
  logic                apb_rst_n;
  logic                ack_reset_in_n;
  logic                ack_rst_n;
  logic                test_mode;

  logic                reg_write;
  logic                reg_read;
  logic [9:0]          reg_addr;
  logic [31:0]         reg_wdata;
  logic [31:0]         reg_rdata;
  logic                reg_error;

  logic                cmd_abort;
  logic                cmd_flush;
  logic                cmd_clear;
  logic                cmd_bist;
  logic                cmd_pilot_load;
  logic                cmd_pilot_select;
  logic                cmd_row_read;
  logic                cmd_row_write;
  logic                auto_flush;
  logic [7:0][11:0]    band_start;
  logic [7:0]          band_rule;
  logic [7:0][7:0]     band_mu;
  logic [7:0]          band_enable;
  logic [7:0][15:0]    seed;
  logic [7:0][15:0]    pilot_state;
  logic [15:0]         pilot_bits;
  logic [8:0]          row_addr_row;
  logic [1:0]          row_addr_slice;
  logic [2:0]          row_addr_slot;
  logic [31:0]         row_wdata;

  logic                issue_cycle;
  logic                written;
  logic                stream_hold_next;
  logic [3:0]          accepted;
  logic [3:0]          done;
  logic [3:0]          dropped;
  logic [3:0]          issuing;

  logic                report_active;
  logic                word_accepted;
  logic                abandoning;
  logic                release_done;
  logic                report_done;
  logic                report_abandoned;
  logic                flush_start_report;

  logic                quiesce_busy;
  logic                quiesce_busy_next;
  logic                clear_busy;
  logic                bist_busy;
  logic                row_busy;
  logic                rows_valid;
  logic                rows_valid_next;
  logic [3:0]          op_issue;
  logic [1:0]          op_code;
  logic [8:0]          op_row;
  logic [2:0]          op_slot;
  logic [31:0]         op_data;
  logic                row_return;
  logic                bist_request;
  logic                bist_run;
  logic                bist_finish;
  logic                engines_done;
  logic [15:0]         bist_result_fail;
  logic [15:0]         tap_bist_fail;
  logic                bist_result_done;
  logic                tap_bist_request;
  logic                tap_bist_ack;
  logic                tap_bist_busy;

  logic                flush_busy;
  logic                flush_busy_next;
  logic                flush_in_flight;
  logic                flush_done;
  logic                flush_abandoned;
  logic                flush_abandoned_clear;
  logic                beat_written;
  logic [FIFO_POINTER_BITS:0] fifo_count;
  logic                output_idle;
  logic                row_beat_valid;
  logic                row_beat_last;
  logic [127:0]        row_beat_data;

  logic [3:0]          smp_valid;
  logic [3:0][1:0]     smp_op;
  logic [3:0][8:0]     smp_row;
  logic [3:0][2:0]     smp_slot;
  logic [3:0][31:0]    smp_data;
  logic [3:0]          smp_rule;
  logic [3:0][7:0]     smp_mu;
  logic [15:0]         cfg_pilot;
  logic [4:0]          cfg_p_shift;
  logic [31:0]         cfg_p_init;
  logic                fl_start;
  logic [3:0]          fl_credit;
  logic [3:0]          fl_valid;
  logic [3:0][127:0]   fl_data;
  logic [3:0]          fl_last;
  logic [3:0][8:0]     fl_row;
  logic                bist_start;
  logic [3:0]          slice_bist_busy;
  logic [3:0]          slice_bist_done;
  logic [3:0][3:0]     slice_bist_fail;
  logic [3:0][3:0]     slice_scan_out;

  // clocks and resets
  vcu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vcu_clock_mux u_apb_clock_mux (
    .clk0    (apb_pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // in test mode rst_n reaches the apb half through the synchronizer's bypass
  assign apb_reset_in_n = test_mode ? rst_n : apb_presetn;

  vcu_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // the apb half's acknowledge is also held off while the core half is in reset, so that a
  // transfer waits for the core reset's release; in test mode rst_n reaches it as above
  assign ack_reset_in_n = test_mode ? rst_n : (apb_presetn && rst_n);

  vcu_reset_sync u_ack_reset (
    .clk       (apb_clk),
    .rst_in_n  (ack_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (ack_rst_n)
  );

  // register access
  vcu_apb_bridge u_apb_bridge (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .ack_rst_n   (ack_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_presetn (apb_presetn),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  vcu_regfile u_regfile (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .reg_write             (reg_write),
    .reg_read              (reg_read),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .report_active         (report_active),
    .word_accepted         (word_accepted),
    .flush_busy            (flush_busy),
    .clear_busy            (clear_busy),
    .bist_busy             (bist_busy),
    .row_busy              (row_busy),
    .rows_valid            (rows_valid),
    .abandoning            (abandoning),
    .flush_abandoned       (flush_abandoned),
    .flush_abandoned_clear (flush_abandoned_clear),
    .report_done           (report_done),
    .report_abandoned      (report_abandoned),
    .flush_done            (flush_done),
    .dropped               (dropped),
    .cmd_abort             (cmd_abort),
    .cmd_flush             (cmd_flush),
    .cmd_clear             (cmd_clear),
    .cmd_bist              (cmd_bist),
    .cmd_pilot_load        (cmd_pilot_load),
    .cmd_pilot_select      (cmd_pilot_select),
    .cmd_row_read          (cmd_row_read),
    .cmd_row_write         (cmd_row_write),
    .auto_flush            (auto_flush),
    .band_start            (band_start),
    .band_rule             (band_rule),
    .band_mu               (band_mu),
    .band_enable           (band_enable),
    .seed                  (seed),
    .pilot_state           (pilot_state),
    .row_addr_row          (row_addr_row),
    .row_addr_slice        (row_addr_slice),
    .row_addr_slot         (row_addr_slot),
    .row_wdata             (row_wdata),
    .row_beat_valid        (row_beat_valid),
    .row_beat_last         (row_beat_last),
    .row_beat_data         (row_beat_data),
    .bist_fail             (bist_result_fail),
    .bist_done             (bist_result_done),
    .cfg_load              (written),
    .pilot_bits            (pilot_bits),
    .cfg_pilot             (cfg_pilot),
    .cfg_p_shift           (cfg_p_shift),
    .cfg_p_init            (cfg_p_init)
  );

  vcu_pilot_gen u_pilot_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .load_select (cmd_pilot_select),
    .load        (cmd_pilot_load),
    .advance     (report_done),
    .seed        (seed),
    .state       (pilot_state),
    .pilot       (pilot_bits)
  );

  // error streams
  assign stream_hold_next = !rows_valid_next || flush_busy_next || quiesce_busy_next;

  for (genvar i = 0; i < 4; i++) begin : g_stream
    vcu_input_stage #(
      .STREAM (2'(i))
    ) u_input_stage (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .err_valid    (err_valid[i]),
      .err_ready    (err_ready[i]),
      .err_data     (err_data[32*i +: 32]),
      .issue_cycle  (issue_cycle),
      .hold_next    (stream_hold_next),
      .release_done (release_done),
      .abandoning   (abandoning),
      .band_start   (band_start),
      .band_rule    (band_rule),
      .band_mu      (band_mu),
      .band_enable  (band_enable),
      .op_issue     (op_issue[i]),
      .op_code      (op_code),
      .op_row       (op_row),
      .op_slot      (op_slot),
      .op_data      (op_data),
      .accepted     (accepted[i]),
      .done         (done[i]),
      .dropped      (dropped[i]),
      .issuing      (issuing[i]),
      .smp_valid    (smp_valid[i]),
      .smp_op       (smp_op[i]),
      .smp_row      (smp_row[i]),
      .smp_slot     (smp_slot[i]),
      .smp_data     (smp_data[i]),
      .smp_rule     (smp_rule[i]),
      .smp_mu       (smp_mu[i])
    );
  end

  // reports, quiesce and flush
  assign word_accepted = |accepted;

  vcu_report_ctrl u_report_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accepted         (accepted),
    .done             (done),
    .written          (written),
    .quiesce_busy     (quiesce_busy),
    .cmd_abort        (cmd_abort),
    .bist_request     (bist_request),
    .auto_flush       (auto_flush),
    .report_active    (report_active),
    .abandoning       (abandoning),
    .release_done     (release_done),
    .report_done      (report_done),
    .report_abandoned (report_abandoned),
    .flush_start      (flush_start_report)
  );

  vcu_quiesce u_quiesce (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmd_clear       (cmd_clear),
    .cmd_row_read    (cmd_row_read),
    .cmd_row_write   (cmd_row_write),
    .bist_request    (bist_request),
    .flush_busy      (flush_busy),
    .flush_in_flight (flush_in_flight),
    .issuing         (issuing),
    .accepted        (accepted),
    .row_addr_row    (row_addr_row),
    .row_addr_slice  (row_addr_slice),
    .row_addr_slot   (row_addr_slot),
    .row_wdata       (row_wdata),
    .row_beat_valid  (row_beat_valid),
    .row_beat_last   (row_beat_last),
    .engines_done    (engines_done),
    .issue_cycle     (issue_cycle),
    .written         (written),
    .busy            (quiesce_busy),
    .busy_next       (quiesce_busy_next),
    .clear_busy      (clear_busy),
    .bist_busy       (bist_busy),
    .row_busy        (row_busy),
    .rows_valid      (rows_valid),
    .rows_valid_next (rows_valid_next),
    .op_issue        (op_issue),
    .op_code         (op_code),
    .op_row          (op_row),
    .op_slot         (op_slot),
    .op_data         (op_data),
    .row_return      (row_return),
    .bist_run        (bist_run),
    .bist_finish     (bist_finish)
  );

  vcu_flush_ctrl #(
    .POINTER_BITS (FIFO_POINTER_BITS)
  ) u_flush_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start_command   (cmd_flush),
    .start_report    (flush_start_report),
    .abandon         (bist_request),
    .abandoned_clear (flush_abandoned_clear),
    .fifo_count      (fifo_count),
    .beat_written    (beat_written),
    .output_idle     (output_idle),
    .busy            (flush_busy),
    .busy_next       (flush_busy_next),
    .in_flight       (flush_in_flight),
    .flush_done      (flush_done),
    .flush_abandoned (flush_abandoned),
    .fl_start        (fl_start),
    .fl_credit       (fl_credit)
  );

  vcu_flush_merge #(
    .POINTER_BITS (FIFO_POINTER_BITS)
  ) u_flush_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fl_valid       (fl_valid),
    .fl_data        (fl_data),
    .fl_last        (fl_last),
    .fl_row         (fl_row),
    .row_return     (row_return),
    .row_beat_valid (row_beat_valid),
    .row_beat_last  (row_beat_last),
    .row_beat_data  (row_beat_data),
    .beat_written   (beat_written),
    .fifo_count     (fifo_count),
    .output_idle    (output_idle),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser)
  );

  // test
  vcu_bist_ctrl u_bist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmd_bist        (cmd_bist),
    .quiesce_command (cmd_clear || cmd_row_read || cmd_row_write),
    .quiesce_busy    (quiesce_busy),
    .tap_request     (tap_bist_request),
    .tap_ack         (tap_bist_ack),
    .run_busy        (bist_busy),
    .tap_busy        (tap_bist_busy),
    .bist_request    (bist_request),
    .bist_run        (bist_run),
    .bist_finish     (bist_finish),
    .bist_start      (bist_start),
    .slice_busy      (slice_bist_busy),
    .slice_done      (slice_bist_done),
    .slice_fail      (slice_bist_fail),
    .engines_done    (engines_done),
    .result_fail     (bist_result_fail),
    .tap_fail        (tap_bist_fail),
    .result_done     (bist_result_done)
  );

  vcu_tap #(
    .MANUFACTURER_ID (MANUFACTURER_ID)
  ) u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .bist_done    (bist_result_done),
    .bist_busy    (tap_bist_busy),
    .bist_fail    (tap_bist_fail),
    .test_mode    (test_mode),
    .bist_request (tap_bist_request),
    .bist_ack     (tap_bist_ack)
  );

  // the chains are stitched in the layout flow
  assign scan_out = '0;

  // slices
  vcu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid[0]),
    .smp_op      (smp_op[0]),
    .smp_row     (smp_row[0]),
    .smp_slot    (smp_slot[0]),
    .smp_data    (smp_data[0]),
    .smp_rule    (smp_rule[0]),
    .smp_mu      (smp_mu[0]),
    .cfg_pilot   (cfg_pilot),
    .cfg_p_shift (cfg_p_shift),
    .cfg_p_init  (cfg_p_init),
    .fl_start    (fl_start),
    .fl_credit   (fl_credit[0]),
    .fl_valid    (fl_valid[0]),
    .fl_data     (fl_data[0]),
    .fl_last     (fl_last[0]),
    .fl_row      (fl_row[0]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[0]),
    .bist_done   (slice_bist_done[0]),
    .bist_fail   (slice_bist_fail[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[0])
  );

  vcu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid[1]),
    .smp_op      (smp_op[1]),
    .smp_row     (smp_row[1]),
    .smp_slot    (smp_slot[1]),
    .smp_data    (smp_data[1]),
    .smp_rule    (smp_rule[1]),
    .smp_mu      (smp_mu[1]),
    .cfg_pilot   (cfg_pilot),
    .cfg_p_shift (cfg_p_shift),
    .cfg_p_init  (cfg_p_init),
    .fl_start    (fl_start),
    .fl_credit   (fl_credit[1]),
    .fl_valid    (fl_valid[1]),
    .fl_data     (fl_data[1]),
    .fl_last     (fl_last[1]),
    .fl_row      (fl_row[1]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[1]),
    .bist_done   (slice_bist_done[1]),
    .bist_fail   (slice_bist_fail[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[1])
  );

  vcu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid[2]),
    .smp_op      (smp_op[2]),
    .smp_row     (smp_row[2]),
    .smp_slot    (smp_slot[2]),
    .smp_data    (smp_data[2]),
    .smp_rule    (smp_rule[2]),
    .smp_mu      (smp_mu[2]),
    .cfg_pilot   (cfg_pilot),
    .cfg_p_shift (cfg_p_shift),
    .cfg_p_init  (cfg_p_init),
    .fl_start    (fl_start),
    .fl_credit   (fl_credit[2]),
    .fl_valid    (fl_valid[2]),
    .fl_data     (fl_data[2]),
    .fl_last     (fl_last[2]),
    .fl_row      (fl_row[2]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[2]),
    .bist_done   (slice_bist_done[2]),
    .bist_fail   (slice_bist_fail[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[2])
  );

  vcu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid[3]),
    .smp_op      (smp_op[3]),
    .smp_row     (smp_row[3]),
    .smp_slot    (smp_slot[3]),
    .smp_data    (smp_data[3]),
    .smp_rule    (smp_rule[3]),
    .smp_mu      (smp_mu[3]),
    .cfg_pilot   (cfg_pilot),
    .cfg_p_shift (cfg_p_shift),
    .cfg_p_init  (cfg_p_init),
    .fl_start    (fl_start),
    .fl_credit   (fl_credit[3]),
    .fl_valid    (fl_valid[3]),
    .fl_data     (fl_data[3]),
    .fl_last     (fl_last[3]),
    .fl_row      (fl_row[3]),
    .bist_start  (bist_start),
    .bist_busy   (slice_bist_busy[3]),
    .bist_done   (slice_bist_done[3]),
    .bist_fail   (slice_bist_fail[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (slice_scan_out[3])
  );

endmodule
