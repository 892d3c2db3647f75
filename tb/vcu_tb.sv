`timescale 1ns / 1ps

module vcu_tb;

  localparam int MAX_OPS = 32768;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_SEGMENTS = 512;
  localparam int MAX_IMAGES = 24;
  localparam int MAX_META = 3 + 4 * MAX_SEGMENTS + MAX_IMAGES;
  localparam int IMAGE_ROWS = 2048;
  localparam int IMAGE_BEATS = 4096;

  localparam real APB_PERIOD = 20.0;

  // opcodes and flags, as written by the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WR = 8'h01;
  localparam logic [7:0] OP_RD = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h04;
  localparam logic [7:0] OP_START = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_MODE = 8'h08;
  localparam logic [7:0] OP_FLUSHES = 8'h09;
  localparam logic [7:0] OP_CUT = 8'h0A;
  localparam logic [7:0] OP_JIR = 8'h0B;
  localparam logic [7:0] OP_JDR = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_RST_CORE = 8'h10;
  localparam logic [7:0] OP_RST_APB = 8'h11;
  localparam logic [7:0] OP_RST_JTAG = 8'h12;
  localparam logic [7:0] OP_TRST_IDCODE = 8'h13;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h14;
  localparam logic [7:0] OP_JTAG_TLR = 8'h15;
  localparam logic [7:0] OP_MARK = 8'h16;
  localparam logic [7:0] OP_ELAPSED = 8'h17;
  localparam logic [7:0] OP_JTAG_TMS = 8'h18;
  localparam logic [7:0] OP_SECTION = 8'h19;
  localparam logic [7:0] OP_ANCHOR = 8'h1A;
  localparam logic [7:0] OP_START_AT = 8'h1B;
  localparam logic [7:0] OP_APB_WAIT = 8'h1C;
  localparam logic [7:0] OP_SPLIT = 8'h1D;
  localparam logic [7:0] OP_WINDOW = 8'h1E;
  localparam logic [7:0] OP_OUTCOMES = 8'h1F;
  localparam logic [7:0] OP_EXPECT = 8'h20;
  localparam logic [7:0] OP_RD_OUTCOME = 8'h21;
  localparam logic [7:0] OP_SNAP = 8'h22;
  localparam logic [7:0] OP_SWEEP = 8'h23;
  localparam logic [7:0] OP_FLUSH_RACE = 8'h24;
  localparam logic [7:0] OP_RST_IN_APB = 8'h25;
  localparam logic [7:0] OP_TCK_PERIOD = 8'h26;
  localparam logic [7:0] OP_JTAG_RACE = 8'h27;
  localparam logic [7:0] OP_PICK_ERROR = 8'h28;
  localparam logic [7:0] OP_APB_CLOCK = 8'h29;
  localparam logic [7:0] OP_PULSE_IN_TEST = 8'h2A;

  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   err_valid;
  logic [3:0]   err_ready;
  logic [127:0] err_data;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [10:0]  m_axis_tuser;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         jtag_tck;
  logic         jtag_trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  vcu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_data      (err_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run data
  string       test;
  bit          verbose;
  logic [31:0] ops [0:4*MAX_OPS-1];
  logic [31:0] meta [0:MAX_META-1];
  logic [31:0] words [0:MAX_WORDS-1];
  logic [255:0] rows [0:MAX_IMAGES*IMAGE_ROWS-1];
  int          segment_base [0:MAX_SEGMENTS-1][4];
  int          segment_count [0:MAX_SEGMENTS-1][4];
  int          image_count;
  longint      watchdog_cycles;

  int          errors;
  int          max_errors;
  real         core_period;
  real         tck_period;
  longint      cycle;

  // sweeps of two requests that meet, one timing a trial
  localparam int TRACK_WORDS = 256;
  localparam int PAUSE_CYCLES = 8;
  localparam int SPACES = 2;
  localparam int OUTCOMES = 64;

  longint      accept_cycle [4][TRACK_WORDS];
  realtime     accept_time [4][TRACK_WORDS];
  int          track_count [4];
  int          track_total [4];
  longint      track_start_cycle;
  logic [63:0] outcome_set [SPACES];
  logic [63:0] outcome_given;
  logic [31:0] outcome_value [OUTCOMES];
  logic [31:0] snapshot [16];
  realtime     transfer_begin;
  realtime     transfer_end;
  logic        last_error;
  logic [31:0] stored_data;
  string       sweep_name;
  bit          sweep_open;
  int          sweep_trials;
  int          sweep_errors;
  int          sweep_trial_errors;
  string       sweep_outcomes;
  int          section_only;
  bit          section_skip;

  function automatic void fail(string message);
    errors++;
    if (sweep_open)
      message = $sformatf("%s, timing %0d: %s", sweep_name, sweep_trials + 1, message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks, with phases that never align
  initial begin
    core_period = 8.333;
    void'($value$plusargs("period_ns=%f", core_period));
    clk = 1'b0;
    #1.37;
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #4.11;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  initial begin
    tck_period = 50.0;
    jtag_tck = 1'b0;
    #11.29;
    forever begin
      jtag_tck = 1'b1;
      #(tck_period / 2.0);
      jtag_tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // error stream sources
  bit          stream_busy [4];
  int          stream_pointer [4];
  int          stream_end [4];
  int          stream_accepted [4];
  int          stream_gap [4];
  int          stream_delay [4];
  bit          stream_taken [4];
  longint      stream_last_cycle [4];
  bit          offer_in_reset;
  longint      words_taken;
  int          gap_percent;
  int          ready_percent;
  bit          ready_bursts;
  int          ready_run;
  bit          ready_state;
  int          start_delay;
  longint      segment_first_cycle;
  longint      segment_last_cycle;
  realtime     segment_first_time;
  realtime     segment_last_time;
  bit          segment_seen;

  // flush checker
  int          image_index;
  int          beat_index;
  int          images_done;
  longint      last_beat_cycle;
  longint      image_end_cycle;
  bit          axis_hold;
  logic [127:0] axis_data_held;
  logic        axis_last_held;
  logic [10:0] axis_user_held;
  int          beat_mismatches;
  int          ready_low_run;

  bit          core_judge;
  bit          apb_judge;
  bit          jtag_judge;

  function automatic bit in_flush();
    return beat_index > 0 && beat_index < IMAGE_BEATS - 40 && cycle - last_beat_cycle < 2000;
  endfunction

  task automatic core_sample();
    longint edge_cycle;
    realtime edge_time;
    edge_cycle = cycle + 1;
    edge_time = $realtime + core_period * 0.2;

    // ports that a reset holds
    if (core_judge && rst_n === 1'b0) begin
      if (err_ready !== 4'b0)
        fail($sformatf("err_ready %b while rst_n is low", err_ready));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid set while rst_n is low");
    end
    if (core_judge && ($isunknown(err_ready) || $isunknown(m_axis_tvalid)))
      fail($sformatf("unknown handshake: err_ready %b m_axis_tvalid %b", err_ready, m_axis_tvalid));

    // error stream handshakes
    for (int stream = 0; stream < 4; stream++) begin
      stream_taken[stream] = err_valid[stream] && err_ready[stream] === 1'b1;
      if (!core_judge)
        stream_taken[stream] = 1'b0;
      if (stream_taken[stream]) begin
        if (offer_in_reset)
          fail($sformatf("stream %0d accepted a word while in reset or with invalid rows", stream));
        else if (!stream_busy[stream])
          fail($sformatf("stream %0d accepted a word that was not offered", stream));
        if (stream_last_cycle[stream] == edge_cycle - 1)
          fail($sformatf("stream %0d accepted words in two adjacent cycles", stream));
        if (in_flush())
          fail($sformatf("stream %0d accepted a word during a flush (beat %0d)", stream, beat_index));
        stream_last_cycle[stream] = edge_cycle;
        if (track_count[stream] < TRACK_WORDS) begin
          accept_cycle[stream][track_count[stream]] = edge_cycle;
          accept_time[stream][track_count[stream]] = edge_time;
        end
        track_count[stream]++;
        words_taken++;
        if (!segment_seen) begin
          segment_seen = 1'b1;
          segment_first_cycle = edge_cycle;
          segment_first_time = edge_time;
        end
        segment_last_cycle = edge_cycle;
        segment_last_time = edge_time;
      end
    end
    if (core_judge && in_flush() && err_ready !== 4'b0)
      fail($sformatf("err_ready %b during a flush", err_ready));

    // precoder stream
    if (core_judge && rst_n === 1'b1) begin
      if (axis_hold) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before m_axis_tready");
        else if (m_axis_tdata !== axis_data_held || m_axis_tlast !== axis_last_held || m_axis_tuser !== axis_user_held)
          fail("m_axis payload changed while waiting for m_axis_tready");
      end
      ready_low_run = m_axis_tready ? 0 : ready_low_run + 1;
      if (ready_low_run >= 32 && beat_index > 0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid waits for m_axis_tready in the middle of a flush");
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        check_beat(edge_cycle);
      axis_hold = m_axis_tvalid === 1'b1 && !m_axis_tready;
      axis_data_held = m_axis_tdata;
      axis_last_held = m_axis_tlast;
      axis_user_held = m_axis_tuser;
    end else begin
      axis_hold = 1'b0;
    end
  endtask

  task automatic check_beat(longint edge_cycle);
    logic [255:0] row;
    logic [127:0] expected;
    if (image_index >= image_count) begin
      fail($sformatf("unexpected flush beat, tuser %h", m_axis_tuser));
      return;
    end
    row = rows[image_index * IMAGE_ROWS + beat_index / 2];
    expected = beat_index % 2 == 1 ? row[255:128] : row[127:0];
    if (m_axis_tdata !== expected || m_axis_tlast !== 1'(beat_index % 2) || m_axis_tuser !== 11'(beat_index / 2)) begin
      beat_mismatches++;
      fail($sformatf("flush %0d beat %0d: tdata %h tlast %b tuser %h, expected %h %b %h", image_index, beat_index,
                     m_axis_tdata, m_axis_tlast, m_axis_tuser, expected, 1'(beat_index % 2), 11'(beat_index / 2)));
    end
    beat_index++;
    last_beat_cycle = edge_cycle;
    if (beat_index == IMAGE_BEATS) begin
      image_end_cycle = edge_cycle;
      image_index++;
      images_done++;
      beat_index = 0;
    end
  endtask

  task automatic core_drive();
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_taken[stream] && stream_busy[stream]) begin
        stream_pointer[stream]++;
        stream_accepted[stream]++;
        stream_gap[stream] = $urandom_range(99) < gap_percent ? $urandom_range(6, 1) : 0;
        err_valid[stream] = 1'b0;
        if (stream_pointer[stream] == stream_end[stream])
          stream_busy[stream] = 1'b0;
      end
      stream_taken[stream] = 1'b0;
      if (offer_in_reset) begin
        err_valid[stream] = 1'b1;
        err_data[32*stream +: 32] = 32'h8000_0000 | 32'(stream) << 26;
      end else if (!stream_busy[stream]) begin
        err_valid[stream] = 1'b0;
      end else if (stream_delay[stream] > 0) begin
        stream_delay[stream]--;
        err_valid[stream] = 1'b0;
      end else if (err_valid[stream]) begin
        err_valid[stream] = 1'b1;
      end else if (stream_gap[stream] > 0) begin
        stream_gap[stream]--;
      end else begin
        err_valid[stream] = 1'b1;
        err_data[32*stream +: 32] = words[stream_pointer[stream]];
      end
    end

    if (ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else if (ready_bursts) begin
      if (ready_run == 0) begin
        ready_run = $urandom_range(40, 1);
        ready_state = $urandom_range(99) < ready_percent;
      end
      ready_run--;
      m_axis_tready = ready_state;
    end else begin
      m_axis_tready = $urandom_range(99) < ready_percent;
    end
  endtask

  always begin
    @(posedge clk);
    cycle++;
    #(core_period * 0.2);
    core_drive();
    #(core_period * 0.6);
    core_sample();
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_segment(int segment);
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_busy[stream])
        fail($sformatf("segment %0d starts while stream %0d is busy", segment, stream));
      stream_pointer[stream] = segment_base[segment][stream];
      stream_end[stream] = segment_base[segment][stream] + segment_count[segment][stream];
      stream_accepted[stream] = 0;
      stream_gap[stream] = 0;
      stream_delay[stream] = stream == 0 ? 0 : start_delay;
      stream_busy[stream] = segment_count[segment][stream] > 0;
      track_count[stream] = 0;
      track_total[stream] = segment_count[segment][stream];
    end
    track_start_cycle = cycle;
    segment_seen = 1'b0;
  endtask

  task automatic wait_streams();
    while (stream_busy[0] || stream_busy[1] || stream_busy[2] || stream_busy[3])
      @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    for (int stream = 0; stream < 4; stream++)
      while (stream_busy[stream] && stream_accepted[stream] < count)
        @(posedge clk);
  endtask

  task automatic cancel_streams();
    for (int stream = 0; stream < 4; stream++)
      stream_busy[stream] = 1'b0;
  endtask

  // APB master: drive after the rising edge, sample before it; in test mode it runs on clk
  realtime apb_point;
  int      apb_slow;
  bit      apb_on_clk;

  task automatic apb_rise();
    if (apb_on_clk)
      @(posedge clk);
    else
      @(posedge apb_pclk);
  endtask

  task automatic apb_drive_point();
    apb_rise();
    #(apb_on_clk ? 1.0 : 2.0);
  endtask

  task automatic apb_strobe();
    if (apb_on_clk) begin
      @(negedge clk);
      #(core_period / 2.0 - 1.0);
    end else begin
      @(negedge apb_pclk);
      #(APB_PERIOD / 2.0 - 4.0);
    end
  endtask

  task automatic apb_align();
    if ($realtime != apb_point) begin
      apb_drive_point();
      apb_point = $realtime;
    end
  endtask

  task automatic apb_setup(bit write, logic [11:0] addr, logic [31:0] data);
    apb_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    transfer_begin = $realtime;
    apb_drive_point();
    apb_penable = 1'b1;
  endtask

  task automatic apb_finish(output logic [31:0] data, output logic error);
    int  waits;
    bit  done;
    bit  quiet;
    waits = 0;
    done = 1'b0;
    quiet = rst_n === 1'b1 && apb_presetn === 1'b1;
    while (!done) begin
      apb_strobe();
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      done = apb_pready === 1'b1;
      data = apb_prdata;
      error = apb_pslverr;
      quiet = quiet && rst_n === 1'b1;
      apb_rise();
      transfer_end = $realtime;
      #(apb_on_clk ? 1.0 : 2.0);
      if (!done) begin
        waits++;
        if (waits > 100000) begin
          fail($sformatf("APB transfer to %h never completes", apb_paddr));
          done = 1'b1;
        end
      end
    end
    if (quiet && waits > 6 && core_period < 10.0 && !apb_on_clk) begin
      apb_slow++;
      fail($sformatf("APB transfer to %h took %0d wait states", apb_paddr, waits));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_point = $realtime;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_setup(1'b1, addr, data);
    apb_finish(unused, error);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output logic error);
    apb_setup(1'b0, addr, 32'h0);
    apb_finish(data, error);
  endtask

  always begin
    @(negedge apb_pclk);
    #(APB_PERIOD / 2.0 - 4.0);
    if (apb_judge && apb_presetn === 1'b0 && apb_pready !== 1'b0)
      fail("apb_pready set while apb_presetn is low");
  end

  // JTAG: TMS and TDI after the rising edge, TDO before it; TDO itself moves on the falling edge
  tap_state_t tap_state;
  realtime    tck_fall_time;
  realtime    trst_fall_time;
  realtime    jtag_point;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, jtag_tms);
  end

  always @(negedge jtag_tck)
    tck_fall_time = $realtime;

  always @(negedge jtag_trst_n)
    trst_fall_time = $realtime;

  always @(jtag_tdo) begin
    if (jtag_judge && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail($sformatf("jtag_tdo changed to %b away from a falling edge of jtag_tck", jtag_tdo));
  end

  task automatic jtag_align();
    if ($realtime != jtag_point) begin
      @(posedge jtag_tck);
      #5.0;
      jtag_point = $realtime;
    end
  endtask

  task automatic tck(logic tms, logic tdi, output logic tdo);
    jtag_align();
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(negedge jtag_tck);
    #(tck_period / 2.0 - 5.0);
    tdo = jtag_tdo;
    if (jtag_judge && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0)
      fail($sformatf("jtag_tdo %b outside the shift states", jtag_tdo));
    @(posedge jtag_tck);
    #5.0;
    jtag_point = $realtime;
  endtask

  task automatic tck_move(logic tms);
    logic unused;
    tck(tms, 1'b0, unused);
  endtask

  // a pause splits the shift at bit pause_at through Exit1, Pause and Exit2
  task automatic jtag_shift(int length, logic [31:0] data, int pause_at, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int index = 0; index < length; index++) begin
      tck(index == length - 1 || index == pause_at - 1, data[index], bit_out);
      captured[index] = bit_out;
      if (index == pause_at - 1 && index != length - 1) begin
        repeat (3) tck_move(1'b0);
        tck_move(1'b1);
        tck_move(1'b0);
      end
    end
  endtask

  task automatic jtag_ir(logic [3:0] code, bit pause);
    logic [31:0] captured;
    tck_move(1'b1);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    jtag_shift(4, 32'(code), pause ? 2 : 0, captured);
    tck_move(1'b1);
    tck_move(1'b0);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic jtag_dr_shift(int length, logic [31:0] data, logic [31:0] expected, bit pause);
    logic [31:0] captured;
    logic [31:0] mask;
    jtag_shift(length, data, pause ? length / 2 : 0, captured);
    tck_move(1'b1);
    tck_move(1'b0);
    mask = length >= 32 ? 32'hFFFF_FFFF : (32'h1 << length) - 1;
    if ((captured & mask) !== (expected & mask))
      fail($sformatf("JTAG data register of %0d bits gave %h, expected %h", length, captured & mask, expected & mask));
  endtask

  task automatic jtag_dr(int length, logic [31:0] data, logic [31:0] expected, bit pause);
    tck_move(1'b1);
    tck_move(1'b0);
    tck_move(1'b0);
    jtag_dr_shift(length, data, expected, pause);
  endtask

  task automatic jtag_release();
    @(negedge jtag_tck);
    #5.0;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b1;
  endtask

  // resets; with keep_tap the TAP runs on untouched, as it must after leaving test mode through SCAN
  task automatic reset_all(bit keep_tap);
    cancel_streams();
    offer_in_reset = 1'b0;
    err_valid = '0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!keep_tap) begin
      jtag_tms = 1'b1;
      jtag_tdi = 1'b0;
    end
    #0.7;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    if (!keep_tap)
      jtag_trst_n = 1'b0;
    core_cycles(4);
    core_judge = 1'b1;
    apb_judge = 1'b1;
    beat_index = 0;
    axis_hold = 1'b0;
    core_cycles(8);
    @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    apb_point = $realtime;
    @(posedge clk);
    #(core_period * 0.3);
    rst_n = 1'b1;
    if (!keep_tap) begin
      jtag_release();
      jtag_judge = 1'b1;
      tck_move(1'b1);
      tck_move(1'b0);
    end
    core_cycles(10);
  endtask

  // apb read during a core reset, in a process of its own beside the reset task
  logic [11:0] reset_read_addr;
  logic [31:0] reset_read_expected;
  logic [31:0] reset_read_data;
  logic        reset_read_error;
  logic        reset_read_go = 1'b0;
  logic        reset_read_done = 1'b0;

  task automatic reset_read_request(logic [11:0] addr, logic [31:0] expected);
    reset_read_addr     = addr;
    reset_read_expected = expected;
    reset_read_done     = 1'b0;
    reset_read_go       = 1'b1;
  endtask

  always begin
    wait (reset_read_go);
    reset_read_go = 1'b0;
    core_cycles(3);
    apb_read(reset_read_addr, reset_read_data, reset_read_error);
    if (reset_read_error !== 1'b0 || reset_read_data !== reset_read_expected)
      fail($sformatf("read of %h through rst_n gave %h (error %b), expected %h", reset_read_addr, reset_read_data, reset_read_error, reset_read_expected));
    reset_read_done = 1'b1;
  end

  task automatic reset_core(int length, logic [7:0] flags, logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    @(posedge clk);
    #(core_period * 0.45);
    rst_n = 1'b0;
    cancel_streams();
    offer_in_reset = 1'b1;
    if (beat_index > 0) begin
      image_index++;
      images_done++;
      beat_index = 0;
    end
    if (flags[0]) begin
      reset_read_request(addr, expected);
      core_cycles(length);
      @(negedge apb_pclk);
      rst_n = 1'b1;
      wait (reset_read_done);
    end else begin
      core_cycles(length);
      if (flags[2]) begin
        apb_align();
        rst_n = 1'b1;
        apb_read(addr, data, error);
        if (error !== 1'b0 || data !== expected)
          fail($sformatf("read of %h in the first cycle after rst_n gave %h (error %b), expected %h", addr, data,
                         error, expected));
      end else begin
        @(negedge clk);
        #(core_period * 0.13);
        rst_n = 1'b1;
      end
    end
    core_cycles(64);
    offer_in_reset = 1'b0;
  endtask

  task automatic reset_apb(logic [7:0] flags, logic [11:0] addr, logic [31:0] data);
    apb_setup(!flags[0], addr, data);
    @(posedge apb_pclk);
    #3.0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #2.0;
    apb_presetn = 1'b1;
    apb_point = $realtime;
  endtask

  task automatic reset_jtag(int length);
    jtag_align();
    #3.0;
    jtag_trst_n = 1'b0;
    repeat (length) begin
      @(negedge jtag_tck);
      #(tck_period / 2.0 - 5.0);
      if (jtag_tdo !== 1'b0)
        fail("jtag_tdo set while jtag_trst_n is low");
    end
    jtag_release();
    tck_move(1'b1);
    tck_move(1'b0);
  endtask

  // TRST released with TMS high, then TMS 0, 1, 0, 0 on the first four edges
  task automatic trst_idcode(logic [31:0] expected);
    jtag_align();
    #3.0;
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge jtag_tck);
    jtag_release();
    #2.0;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
    #5.0;
    jtag_point = $realtime;
    if (tap_state != TAP_IDLE)
      fail("bench TAP tracking lost after TRST");
    jtag_dr(32, 32'h0, expected, 1'b0);
  endtask

  // program
  task automatic register_write(logic [11:0] addr, logic [31:0] data, logic [7:0] flags);
    logic error;
    apb_write(addr, data, error);
    last_error = error;
    if (!flags[1] && error !== flags[0])
      fail($sformatf("write of %h to %h: pslverr %b, expected %b", data, addr, error, flags[0]));
  endtask

  task automatic register_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, logic [7:0] flags);
    logic [31:0] data;
    logic        error;
    apb_read(addr, data, error);
    if (error !== flags[0])
      fail($sformatf("read of %h: pslverr %b, expected %b", addr, error, flags[0]));
    else if (!flags[0] && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // two status reads in a row that see a clear, BIST or row access bound a time with no word accepted
  task automatic register_poll(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    logic        error;
    int          tries;
    bit          quiesced;
    longint      taken;
    longint      taken_before;
    tries = 0;
    quiesced = 1'b0;
    taken = 0;
    do begin
      taken_before = words_taken;
      apb_read(addr, data, error);
      if (addr == 12'h00C && error === 1'b0 && (data & 32'h1C) != 0) begin
        if (quiesced && taken_before != taken)
          fail($sformatf("a word was accepted while STATUS read %h", data));
        quiesced = 1'b1;
        taken = words_taken;
      end else begin
        quiesced = 1'b0;
      end
      tries++;
      if (tries > 20000) begin
        fail($sformatf("register %h never reads %h under mask %h (last %h)", addr, value, mask, data));
        break;
      end
    end while (error !== 1'b0 || (data & mask) !== value);
  endtask

  // core cycles from a mark, to bound the length of a run of the memory test
  longint mark_cycle;

  task automatic check_elapsed(int least, int most);
    longint elapsed;
    elapsed = cycle - mark_cycle;
    if (elapsed < least || elapsed > most)
      fail($sformatf("%0d cycles since the mark, expected %0d to %0d", elapsed, least, most));
  endtask

  task automatic wait_images(int count);
    while (images_done < count)
      @(posedge clk);
  endtask

  task automatic cut_flush();
    while (cycle - last_beat_cycle < 200)
      @(posedge clk);
    if (beat_index == 0 || beat_index % 2 != 0)
      fail($sformatf("abandoned flush stopped after %0d beats, expected a whole number of rows", beat_index));
    image_index++;
    images_done++;
    beat_index = 0;
  endtask

  // orders allowed by the rules, one bit an outcome, narrowed by what the bench measures and reads
  task automatic narrow(int space, logic [63:0] allowed, string cause);
    if ((outcome_set[space] & allowed) == 0)
      fail($sformatf("%s allows outcomes %h, none of the %h still open", cause, allowed, outcome_set[space]));
    else
      outcome_set[space] &= allowed;
  endtask

  function automatic logic [63:0] outcome_range(int low, int high);
    logic [63:0] bits;
    bits = '0;
    for (int index = low; index <= high && index < OUTCOMES; index++)
      bits[index] = 1'b1;
    return bits;
  endfunction

  // words a stream had accepted before its first pause of more than PAUSE_CYCLES, the start included
  function automatic int words_before_pause(int stream);
    longint previous;
    previous = track_start_cycle;
    for (int index = 0; index < track_count[stream] && index < TRACK_WORDS; index++) begin
      if (accept_cycle[stream][index] - previous > PAUSE_CYCLES)
        return index;
      previous = accept_cycle[stream][index];
    end
    return track_count[stream];
  endfunction

  task automatic pick_split(int space, logic [3:0] streams, int most);
    int count;
    count = 0;
    for (int stream = 0; stream < 4; stream++)
      if (streams[stream] && words_before_pause(stream) > count)
        count = words_before_pause(stream);
    if (count > most)
      count = most;
    narrow(space, 64'(1) << count, $sformatf("the pause after %0d words", count));
  endtask

  // words accepted before the last transfer began must precede its effect, words after it ended follow it;
  // with finish set, the effect may also come after the whole segment
  task automatic pick_window(int space, logic [3:0] streams, bit finish);
    int          low;
    int          high;
    int          first_low;
    int          first_high;
    bit          first;
    logic [63:0] allowed;
    first = 1'b1;
    allowed = '0;
    for (int stream = 0; stream < 4; stream++) begin
      if (!streams[stream])
        continue;
      low = 0;
      high = 0;
      for (int index = 0; index < track_count[stream] && index < TRACK_WORDS; index++) begin
        if (accept_time[stream][index] < transfer_begin)
          low++;
        if (accept_time[stream][index] < transfer_end)
          high++;
      end
      if (first) begin
        first_low = low;
        first_high = high;
        allowed = outcome_range(low, high);
        if (finish && high == track_total[stream])
          allowed[0] = 1'b1;
        first = 1'b0;
      end else if (low != first_low || high != first_high) begin
        fail($sformatf("streams out of step around the transfer: stream %0d took %0d to %0d words, stream 0 %0d to %0d",
                       stream, low, high, first_low, first_high));
      end
    end
    narrow(space, allowed, $sformatf("the transfer between words %0d and %0d", first_low, first_high));
  endtask

  task automatic read_outcome(logic [11:0] addr, int space, logic [31:0] mask, logic [7:0] flags);
    logic [31:0] data;
    logic        error;
    logic [63:0] allowed;
    logic [63:0] missing;
    string       expected;
    if (flags[1]) begin
      data = stored_data;
      error = 1'b0;
    end else begin
      apb_read(addr, data, error);
    end
    if (error !== 1'b0) begin
      fail($sformatf("read of %h: pslverr %b", addr, error));
      outcome_given = '0;
      return;
    end
    if (flags[0])
      data -= snapshot[flags[7:4]];
    missing = outcome_set[space] & ~outcome_given;
    if (missing != 0)
      fail($sformatf("no expected value of %h for outcomes %h", addr, missing));
    allowed = '0;
    expected = "";
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      if (!outcome_set[space][outcome] || !outcome_given[outcome])
        continue;
      if (((data ^ outcome_value[outcome]) & mask) == 0)
        allowed[outcome] = 1'b1;
      if (expected.len() < 120)
        expected = {expected, $sformatf(" %0d:%h", outcome, outcome_value[outcome] & mask)};
    end
    outcome_given = '0;
    if (allowed == 0 && flags[1])
      fail($sformatf("transfer of %h gave %h (mask %h), expected for the orders left%s", addr, data & mask, mask,
                     expected));
    else if (allowed == 0)
      fail($sformatf("read of %h gave %h (mask %h), expected for the orders left%s", addr, data & mask, mask,
                     expected));
    else
      outcome_set[space] = allowed;
  endtask

  task automatic snap(logic [11:0] addr, int slot);
    logic error;
    apb_read(addr, snapshot[slot], error);
    if (error !== 1'b0)
      fail($sformatf("read of %h: pslverr %b", addr, error));
  endtask

  function automatic string outcome_text(logic [63:0] set);
    string text;
    if (set == 0)
      return "none";
    text = "";
    for (int outcome = 0; outcome < OUTCOMES; outcome++)
      if (set[outcome])
        text = text.len() == 0 ? $sformatf("%0d", outcome) : $sformatf("%s|%0d", text, outcome);
    return text;
  endfunction

  task automatic sweep(logic [7:0] flags, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    string name;
    case (flags[1:0])
      2'd0: begin
        name = "";
        for (int index = 0; index < 12; index++) begin
          byte character;
          character = index < 4 ? a[8*index +: 8] : index < 8 ? b[8*(index-4) +: 8] : c[8*(index-8) +: 8];
          if (character != 0)
            name = {name, string'(character)};
        end
        sweep_name = name;
        sweep_open = 1'b1;
        sweep_trials = 0;
        sweep_errors = errors;
        sweep_trial_errors = errors;
        sweep_outcomes = "";
      end
      2'd1: begin
        sweep_outcomes = {sweep_outcomes, " ", outcome_text(outcome_set[a])};
        if (errors > sweep_trial_errors)
          sweep_outcomes = {sweep_outcomes, "!"};
        sweep_trial_errors = errors;
        sweep_trials++;
      end
      default: begin
        sweep_open = 1'b0;
        $display("SWEEP %s: %0d timings, %0d failures, outcomes%s", sweep_name, sweep_trials, errors - sweep_errors,
                 sweep_outcomes);
      end
    endcase
  endtask

  // a segment started some core cycles after the anchor, beside the program
  bit      race_pending = 1'b0;

  task automatic start_at(int segment, int cycles);
    fork
      begin
        repeat (cycles) @(posedge clk);
        start_segment(segment);
      end
    join_none
  endtask

  // Five apb_pclk edges in a row fall 3.33 ns apart within two core cycles, so taking the edge in
  // window w of the even cycle's two fixes the transfer's start against clk and the core's phase, and
  // windows 0 to 4 step it through both cycles; the bench's cycle count stands in for the core's phase.
  realtime even_edge_time;
  bit      even_cycle;

  always @(posedge clk) begin
    even_cycle = !even_cycle;
    if (even_cycle)
      even_edge_time = $realtime;
  end

  task automatic anchor(int window);
    realtime width;
    realtime phase;
    width = 2.0 * core_period / 5.0;
    do begin
      @(posedge apb_pclk);
      phase = $realtime - even_edge_time;
    end while (phase < window * width || phase >= (window + 1) * width);
    #2.0;
    apb_point = $realtime;
  endtask

  task automatic apb_wait(int count);
    repeat (count) @(posedge apb_pclk);
    #2.0;
    apb_point = $realtime;
  endtask

  // a flush against the first words of a report: refused, or no word until its last beat
  task automatic flush_race();
    int target;
    if (!last_error) begin
      target = images_done + 1;
      wait_images(target);
      for (int stream = 0; stream < 4; stream++)
        if (track_count[stream] > 0 && accept_cycle[stream][0] <= image_end_cycle)
          fail($sformatf("stream %0d had a word accepted in cycle %0d, before the flush that it did not refuse ended in %0d",
                         stream, accept_cycle[stream][0], image_end_cycle));
    end else begin
      bit early;
      early = 1'b0;
      for (int stream = 0; stream < 4; stream++)
        if (track_count[stream] > 0 && accept_time[stream][0] < transfer_end)
          early = 1'b1;
      if (!early)
        fail("flush refused with no word accepted before its transfer ended");
      image_index++;
      images_done++;
    end
  endtask

  // rst_n asserted a set time after the setup edge of a transfer, held for 400 ns; pready is strobed
  // just before each edge so that the strobe and the edge see the same rst_n
  localparam real CORE_RESET_NS = 400.0;

  task automatic reset_in_transfer(real offset, bit write, logic [11:0] addr, logic [31:0] data, int space);
    realtime setup_edge;
    realtime fall_time;
    realtime strobe;
    bit      done;
    int      waits;
    logic [31:0] read_data;
    logic        error;
    apb_align();
    setup_edge = $realtime - 2.0 + APB_PERIOD;
    fall_time = setup_edge + offset;
    race_pending = 1'b1;
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        race_pending = 1'b0;
      end
    join_none
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #2.0;
    apb_penable = 1'b1;
    done = 1'b0;
    waits = 0;
    while (!done) begin
      #(APB_PERIOD - 2.5);
      strobe = $realtime;
      done = apb_pready === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
      if (done && rst_n !== 1'b1)
        fail($sformatf("apb_pready set while rst_n is low, rst_n asserted %0.1f ns after the setup edge", offset));
      #0.5;
      #2.0;
      waits++;
      if (waits > 200) begin
        fail("APB transfer never completes after rst_n");
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_point = $realtime;
    if (error !== 1'b0)
      fail($sformatf("transfer to %h through rst_n ended with pslverr", addr));
    stored_data = read_data;
    narrow(space, 64'(1) << (strobe > fall_time), "the end of the transfer");
    wait (!race_pending);
    core_cycles(64);
  endtask

  // test mode: a read on clk with a short rst_n pulse placed phase ns after the rising clk edge that
  // follows the setup edge by cycles; the pulse must fit between two edges, so no edge samples it
  localparam real TEST_PULSE_NS = 3.0;

  realtime pulse_fall;

  task automatic pulse_in_test_read(int cycles, real phase, logic [11:0] addr, int space);
    realtime strobe;
    bit      done;
    int      waits;
    logic [31:0] read_data;
    logic        error;
    apb_align();
    race_pending = 1'b1;
    fork
      begin
        longint fall_cycle;
        repeat (cycles + 1) @(posedge clk);
        #(phase);
        pulse_fall = $realtime;
        fall_cycle = cycle;

        // the simulator evaluates disable iff only at clock edges, so an assertion attempt across a
        // pulse between two edges would not be disabled as the standard requires; assertions are
        // therefore off from the pulse to just after the next edge
        $assertoff;
        rst_n = 1'b0;
        #(TEST_PULSE_NS / 2.0);
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready %b in the middle of the rst_n pulse", apb_pready));
        #(TEST_PULSE_NS / 2.0);
        rst_n = 1'b1;
        if (cycle != fall_cycle)
          fail("a rising clk edge fell inside the rst_n pulse");
        @(posedge clk);
        #1.0;
        $asserton;
        race_pending = 1'b0;
      end
    join_none
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    apb_pwdata = '0;
    apb_drive_point();
    apb_penable = 1'b1;
    done = 1'b0;
    waits = 0;
    while (!done) begin
      apb_strobe();
      strobe = $realtime;
      done = apb_pready === 1'b1;
      read_data = apb_prdata;
      error = apb_pslverr;
      if (done && rst_n !== 1'b1)
        fail($sformatf("apb_pready set at a rising clk edge while rst_n is low, pulse %0.1f ns into cycle %0d",
                       phase, cycles));
      apb_drive_point();
      waits++;
      if (waits > 200) begin
        fail("APB transfer in test mode never completes after rst_n");
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_point = $realtime;
    if (error !== 1'b0)
      fail($sformatf("transfer to %h through rst_n ended with pslverr", addr));
    stored_data = read_data;
    wait (!race_pending);
    narrow(space, 64'(1) << (strobe > pulse_fall), "the end of the transfer");
    core_cycles(4);
  endtask

  // a TAP read of MBIST with a start, an APB bist command or rst_n shortly before its Capture-DR;
  // done 1 must come with the fail bits that BIST_RESULT held
  localparam real TAP_RESET_NS = 100.0;

  task automatic jtag_race(real lead, int kind, logic [15:0] held_fail, int space);
    logic [31:0] captured;
    logic [31:0] first;
    realtime     capture_edge;
    int          extra;
    jtag_align();
    capture_edge = $realtime - 5.0 + 3.0 * tck_period;
    race_pending = 1'b0;
    extra = 0;
    while (kind != 0 && (3.0 + extra) * tck_period - 5.0 < lead + 1.0)
      extra++;
    capture_edge += extra * tck_period;
    if (kind == 0) begin
      tck_move(1'b1);
      tck_move(1'b0);
      tck_move(1'b0);
      jtag_shift(18, 32'h1, 0, first);
      if (first[17:0] !== {held_fail, 2'b01})
        fail($sformatf("MBIST before the start gave %h, expected %h", first[17:0], {held_fail, 2'b01}));
      tck_move(1'b1);
      tck_move(1'b1);
    end else begin
      race_pending = 1'b1;
      fork
        begin
          logic error;
          #(capture_edge - lead - $realtime);
          if (kind == 1) begin
            apb_write(12'h008, 32'h8, error);
            if (error !== 1'b0)
              fail("bist command refused");
          end else begin
            rst_n = 1'b0;
            #(TAP_RESET_NS);
            rst_n = 1'b1;
          end
          race_pending = 1'b0;
        end
      join_none
      repeat (extra) tck_move(1'b0);
      tck_move(1'b1);
    end
    tck_move(1'b0);
    tck_move(1'b0);
    jtag_shift(18, 32'h0, 0, captured);
    tck_move(1'b1);
    tck_move(1'b0);
    if (captured[0] && captured[17:2] !== held_fail)
      fail($sformatf("MBIST read %h: done with fail bits %h, while BIST_RESULT held %h", captured[17:0], captured[17:2],
                     held_fail));
    narrow(space, 64'(1) << {captured[0], captured[1]}, "the MBIST read");
    wait (!race_pending);
  endtask

  // the specified latency from handshake to row write splits the time between the two figures
  localparam int WRITE_LATENCY = 9;

  task automatic print_figures();
    $display("FIGURE report_cycles %0d", segment_last_cycle - segment_first_cycle + 1 + WRITE_LATENCY);
    $display("FIGURE flush_cycles %0d", image_end_cycle - (segment_last_cycle + WRITE_LATENCY));
    $display("FIGURE update_start_ns %0d", longint'(segment_first_time));
    $display("FIGURE update_end_ns %0d", longint'(segment_last_time));
  endtask

  // the operations of the ordering sweeps run in two processes of their own, one that reads and
  // judges and one that drives the requests that meet, which keeps each process small enough for
  // the simulator's compiler
  logic [127:0] meet_operation;
  logic         judge_go = 1'b0;
  logic         drive_go = 1'b0;
  logic         meet_done = 1'b0;

  always begin
    logic [31:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    wait (judge_go);
    judge_go = 1'b0;
    {code, a, b, c} = meet_operation;
    case (code[7:0])
      OP_SPLIT:         pick_split(int'(a), b[3:0], int'(c));
      OP_WINDOW:        pick_window(int'(a), b[3:0], code[8]);
      OP_OUTCOMES:      outcome_set[a] = {c, b};
      OP_EXPECT: begin
        logic [63:0] chosen;
        chosen = {c, a};
        for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
          if (chosen[outcome]) begin
            outcome_value[outcome] = b;
            outcome_given[outcome] = 1'b1;
          end
        end
      end
      OP_RD_OUTCOME:    read_outcome(a[11:0], int'(b), c, code[15:8]);
      OP_SNAP:          snap(a[11:0], int'(b));
      OP_SWEEP:         sweep(code[15:8], a, b, c);
      OP_PICK_ERROR:    narrow(int'(a), 64'(1) << !last_error, "the command's pslverr");
      default: ;
    endcase
    meet_done = 1'b1;
  end

  always begin
    logic [31:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    wait (drive_go);
    drive_go = 1'b0;
    {code, a, b, c} = meet_operation;
    case (code[7:0])
      OP_ANCHOR:        anchor(int'(a));
      OP_START_AT:      start_at(int'(a), int'(b));
      OP_APB_WAIT:      apb_wait(int'(a));
      OP_FLUSH_RACE:    flush_race();
      OP_RST_IN_APB:    reset_in_transfer(real'(a) / 1000.0, code[8], b[11:0], c, 0);
      OP_TCK_PERIOD: begin
        jtag_align();
        tck_period = real'(a) / 1000.0;
        jtag_point = -1.0;
      end
      OP_JTAG_RACE:     jtag_race(real'(a) / 1000.0, int'(b[1:0]), c[15:0], 0);
      OP_APB_CLOCK: begin
        apb_on_clk = a[0];
        apb_point = -1.0;
      end
      OP_PULSE_IN_TEST: pulse_in_test_read(int'(a), real'(b) / 1000.0, c[11:0], 0);
      default: ;
    endcase
    meet_done = 1'b1;
  end

  task automatic run_program();
    logic [31:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [7:0]  flags;
    int          pc;
    pc = 0;
    forever begin
      code = ops[4*pc];
      a = ops[4*pc+1];
      b = ops[4*pc+2];
      c = ops[4*pc+3];
      flags = code[15:8];
      if (verbose)
        $display("%0.3f ns: operation %0d, %h %h %h %h", $realtime, pc, code, a, b, c);
      pc++;
      if (code[7:0] == OP_SECTION) begin
        section_skip = section_only >= 0 && a != section_only;
        if (section_only >= 0) begin
          image_index = b;
          images_done = b;
        end
        continue;
      end
      if (section_skip && code[7:0] != OP_END)
        continue;
      case (code[7:0])
        OP_END:           return;
        OP_WR:            register_write(a[11:0], b, flags);
        OP_RD:            register_read(a[11:0], b, c, flags);
        OP_POLL:          register_poll(a[11:0], b, c);
        OP_SEND: begin
          start_segment(a);
          wait_streams();
        end
        OP_START:         start_segment(a);
        OP_WAIT:          wait_streams();
        OP_IDLE:          core_cycles(int'(a));
        OP_MODE: begin
          gap_percent = a;
          ready_percent = int'(b[7:0]);
          ready_bursts = b[8];
          start_delay = c;
        end
        OP_FLUSHES:       wait_images(a);
        OP_CUT:           cut_flush();
        OP_JIR:           jtag_ir(a[3:0], flags[0]);
        OP_JDR:           jtag_dr(a, b, c, flags[0]);
        OP_RESET:         reset_all(flags[0]);
        OP_FIGURES:       print_figures();
        OP_RST_CORE:      reset_core(a, flags, b[11:0], c);
        OP_RST_APB:       reset_apb(flags, a[11:0], b);
        OP_RST_JTAG:      reset_jtag(a);
        OP_TRST_IDCODE:   trst_idcode(a);
        OP_WAIT_ACCEPTED: wait_accepted(a);
        OP_JTAG_TLR: begin
          repeat (5) tck_move(1'b1);
          tck_move(1'b0);
        end
        OP_JTAG_TMS: begin
          for (int index = 0; index < int'(a); index++)
            tck_move(b[index]);
        end
        OP_MARK:          mark_cycle = cycle;
        OP_ELAPSED:       check_elapsed(int'(a), int'(b));
        OP_SPLIT, OP_WINDOW, OP_OUTCOMES, OP_EXPECT, OP_RD_OUTCOME, OP_SNAP, OP_SWEEP, OP_PICK_ERROR: begin
          meet_operation = {code, a, b, c};
          meet_done = 1'b0;
          judge_go = 1'b1;
          wait (meet_done);
        end
        OP_ANCHOR, OP_START_AT, OP_APB_WAIT, OP_FLUSH_RACE, OP_RST_IN_APB, OP_TCK_PERIOD, OP_JTAG_RACE, OP_APB_CLOCK,
        OP_PULSE_IN_TEST: begin
          meet_operation = {code, a, b, c};
          meet_done = 1'b0;
          drive_go = 1'b1;
          wait (meet_done);
        end
        default: begin
          fail($sformatf("unknown operation %h at %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic load_case();
    int index;
    int base;
    $readmemh($sformatf("tests/cases/%s_ops.hex", test), ops);
    $readmemh($sformatf("tests/cases/%s_meta.hex", test), meta);
    $readmemh($sformatf("tests/cases/%s_words.hex", test), words);
    if ($isunknown(meta[0]) || $isunknown(meta[1])) begin
      fail($sformatf("no case data for test %s", test));
      $finish;
    end
    watchdog_cycles = meta[0];
    index = 2;
    base = 0;
    for (int segment = 0; segment < meta[1]; segment++) begin
      for (int stream = 0; stream < 4; stream++) begin
        segment_base[segment][stream] = base;
        segment_count[segment][stream] = meta[index];
        base += meta[index];
        index++;
      end
    end
    image_count = meta[index];
    for (int image = 0; image < image_count; image++) begin
      for (int row = 0; row < IMAGE_ROWS; row++) begin
        rows[image * IMAGE_ROWS + row] = '0;
        rows[image * IMAGE_ROWS + row][32 * (row % 8) +: 32] = meta[index + 1 + image];
      end
    end
    $readmemh($sformatf("tests/cases/%s_rows.hex", test), rows);
  endtask

  // watchdog, armed while the test program runs
  logic program_running = 1'b0;

  initial begin
    wait (program_running);
    #(real'(watchdog_cycles) * core_period);
    if (program_running)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
  end

  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    err_valid = '0;
    err_data = '0;
    m_axis_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    max_errors = 10;
    void'($value$plusargs("max_errors=%d", max_errors));
    section_only = -1;
    void'($value$plusargs("section=%d", section_only));
    section_skip = 1'b0;
    sweep_open = 1'b0;
    outcome_given = '0;
    for (int space = 0; space < SPACES; space++)
      outcome_set[space] = '1;
    transfer_begin = 0;
    transfer_end = 0;
    last_error = 1'b0;
    stored_data = '0;
    track_start_cycle = 0;
    cycle = 0;
    mark_cycle = 0;
    core_judge = 1'b0;
    apb_judge = 1'b0;
    jtag_judge = 1'b0;
    offer_in_reset = 1'b0;
    words_taken = 0;
    gap_percent = 0;
    ready_percent = 100;
    ready_bursts = 1'b0;
    ready_run = 0;
    ready_state = 1'b1;
    start_delay = 0;
    segment_seen = 1'b0;
    segment_first_cycle = 0;
    segment_last_cycle = 0;
    segment_first_time = 0;
    segment_last_time = 0;
    image_index = 0;
    beat_index = 0;
    images_done = 0;
    last_beat_cycle = 0;
    image_end_cycle = 0;
    axis_hold = 1'b0;
    beat_mismatches = 0;
    ready_low_run = 0;
    apb_point = -1.0;
    apb_slow = 0;
    apb_on_clk = 1'b0;
    jtag_point = -1.0;
    tck_fall_time = -1.0;
    trst_fall_time = -1.0;
    for (int stream = 0; stream < 4; stream++) begin
      stream_busy[stream] = 1'b0;
      stream_pointer[stream] = 0;
      stream_end[stream] = 0;
      stream_accepted[stream] = 0;
      stream_gap[stream] = 0;
      stream_delay[stream] = 0;
      stream_taken[stream] = 1'b0;
      stream_last_cycle[stream] = -10;
      track_count[stream] = 0;
      track_total[stream] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    verbose = $test$plusargs("verbose");
    load_case();

    program_running = 1'b1;
    run_program();
    program_running = 1'b0;

    core_cycles(50);
    if (section_only < 0 && image_index != image_count)
      fail($sformatf("%0d of %0d flushes seen", image_index, image_count));
    if (stream_busy[0] || stream_busy[1] || stream_busy[2] || stream_busy[3])
      fail("words left unsent at the end");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
