module vcu_flush_merge #(
  parameter int POINTER_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [3:0]             fl_valid,
  input  logic [3:0][127:0]      fl_data,
  input  logic [3:0]             fl_last,
  input  logic [3:0][8:0]        fl_row,

  input  logic                   row_return,
  output logic                   row_beat_valid,
  output logic                   row_beat_last,
  output logic [127:0]           row_beat_data,

  output logic                   beat_written,
  output logic [POINTER_BITS:0]  fifo_count,
  output logic                   output_idle,

  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic [10:0]            m_axis_tuser
);

  localparam int WIDTH = 140;

  logic [3:0]         capture_valid_q;
  logic [3:0][127:0]  capture_data_q;
  logic [3:0]         capture_last_q;
  logic [3:0][8:0]    capture_row_q;

  logic               merge_valid_q;
  logic [127:0]       merge_data_q;
  logic               merge_last_q;
  logic [10:0]        merge_user_q;

  logic [127:0]       merge_data;
  logic               merge_last;
  logic [8:0]         merge_row;
  logic [1:0]         merge_slice;

  logic               fifo_empty;
  logic               fifo_read;
  logic [WIDTH-1:0]   fifo_head;
  logic               out_load;
  logic               out_clk;

  // capture at the slice pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_q <= '0;
      capture_data_q  <= '0;
      capture_last_q  <= '0;
      capture_row_q   <= '0;
    end else begin
      capture_valid_q <= fl_valid;
      capture_data_q  <= fl_data;
      capture_last_q  <= fl_last;
      capture_row_q   <= fl_row;
    end
  end

  // merge: the credits let only one slice send at a time
  always_comb begin
    merge_data = '0;
    merge_last = 1'b0;
    merge_row  = '0;
    for (int s = 0; s < 4; s++) begin
      if (capture_valid_q[s]) begin
        merge_data = merge_data | capture_data_q[s];
        merge_last = merge_last | capture_last_q[s];
        merge_row  = merge_row | capture_row_q[s];
      end
    end
  end

  assign merge_slice = {capture_valid_q[3] || capture_valid_q[2], capture_valid_q[3] || capture_valid_q[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_data_q  <= '0;
      merge_last_q  <= 1'b0;
      merge_user_q  <= '0;
    end else begin
      merge_valid_q <= |capture_valid_q;
      merge_data_q  <= merge_data;
      merge_last_q  <= merge_last;
      merge_user_q  <= {merge_slice, merge_row};
    end
  end

  // a row read returns to ROW_DATA, a flush row goes to the precoder
  assign row_beat_valid = merge_valid_q && row_return;
  assign row_beat_last  = merge_last_q;
  assign row_beat_data  = merge_data_q;
  assign beat_written   = merge_valid_q && !row_return;

  vcu_credit_fifo #(
    .WIDTH        (WIDTH),
    .POINTER_BITS (POINTER_BITS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (beat_written),
    .write_data ({merge_user_q, merge_last_q, merge_data_q}),
    .read       (fifo_read),
    .read_data  (fifo_head),
    .empty      (fifo_empty),
    .count      (fifo_count)
  );

  // output register: tvalid from a flop, the beat held while it waits for tready
  assign out_load  = !m_axis_tvalid || m_axis_tready;
  assign fifo_read = out_load && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= !fifo_empty;
    end
  end

  // the gate also opens in reset, so simulation applies the reset values without an edge on rst_n
  vcu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (fifo_read || !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else begin
      {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= fifo_head;
    end
  end

  assign output_idle = fifo_empty && !m_axis_tvalid;

  // checks
  one_slice_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(capture_valid_q));
  axi_held: assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser));

endmodule
