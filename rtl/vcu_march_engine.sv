module vcu_march_engine (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [3:0][63:0] read_row,
  output logic             busy,
  output logic             done,
  output logic [3:0]       fail,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic             bist_read
);

  // the macros need MEN and BIST_MEN low in the cycle before, at and after each change of BIST_EN
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    OPEN,
    SETTLE,
    RUN,
    CLOSE,
    LEAVE,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       pattern;

  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  logic two_ops;
  logic write_op;
  logic value;
  logic descending;
  logic last_address;

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign write_op     = element == 3'd0 || (two_ops && second);
  assign value        = write_op ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign descending   = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      element   <= '0;
      address   <= '0;
      second    <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
      bist_en   <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      pattern   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= ENTER;
            busy    <= 1'b1;
            done    <= 1'b0;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
          end
        end
        ENTER: begin
          state <= OPEN;
        end
        OPEN: begin
          state   <= SETTLE;
          bist_en <= 1'b1;
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          bist_men  <= 1'b1;
          bist_wen  <= write_op;
          bist_ren  <= !write_op;
          bist_addr <= address;
          pattern   <= value;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
            if (last_address && element == 3'd5) begin
              state <= CLOSE;
            end
          end
        end
        CLOSE: begin
          state    <= LEAVE;
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
        end
        LEAVE: begin
          state   <= FINISH;
          bist_en <= 1'b0;
        end
        default: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign bist_din  = {64{pattern}};
  assign bist_read = bist_men && bist_ren;

  // compare the read registers, which take the data a cycle after the read
  logic compare_next;
  logic compare;
  logic expect_next;
  logic expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_next <= 1'b0;
      compare      <= 1'b0;
      expect_next  <= 1'b0;
      expected     <= 1'b0;
    end else begin
      compare_next <= bist_read;
      compare      <= compare_next;
      expect_next  <= pattern;
      expected     <= expect_next;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_compare
    logic mismatch;

    assign mismatch = expected ? !(&read_row[q]) : |read_row[q];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[q] <= 1'b0;
      end else if (state == IDLE && start) begin
        fail[q] <= 1'b0;
      end else if (compare && mismatch) begin
        fail[q] <= 1'b1;
      end
    end
  end

endmodule
