module vcu_flush_unit (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       credit,
  input  logic       pipe_busy,
  input  logic       bist_busy,

  output logic       read,
  output logic [8:0] read_row,

  input  logic       row_ready,
  output logic       beat_valid,
  output logic       beat_last
);

  logic [9:0] row_count;
  logic [3:0] credits;
  logic       read_last;
  logic       second_beat;

  // one row every two cycles, only with credit and with the pipeline empty
  assign read = credits != '0 && !row_count[9] && !pipe_busy && !bist_busy && !read_last && !start;

  assign read_row = row_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      credits   <= '0;
      read_last <= 1'b0;
    end else begin
      read_last <= read;
      if (start) begin
        row_count <= '0;
      end else if (read) begin
        row_count <= row_count + 10'd1;
      end
      if (start) begin
        credits <= {3'd0, credit};
      end else begin
        credits <= credits + {3'd0, credit} - {3'd0, read};
      end
    end
  end

  // two half rows in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= row_ready;
    end
  end

  assign beat_valid = row_ready || second_beat;
  assign beat_last  = second_beat;

  credits_in_range: assert property (@(posedge clk) credit |-> credits != 4'hf);

endmodule
