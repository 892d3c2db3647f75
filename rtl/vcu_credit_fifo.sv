module vcu_credit_fifo #(
  parameter int WIDTH = 140,
  parameter int POINTER_BITS = 4,
  localparam int DEPTH = 1 << POINTER_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read,
  output logic [WIDTH-1:0]        read_data,

  output logic                    empty,
  output logic [POINTER_BITS:0]   count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0]            entry_clk;
  logic [POINTER_BITS-1:0]     write_pointer_q;
  logic [POINTER_BITS-1:0]     read_pointer_q;
  logic [POINTER_BITS:0]       count_q;

  // one gated clock an entry, so the write data needs no hold multiplexers; entries are read only after a write and have no reset
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] value_q;

    vcu_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write && write_pointer_q == POINTER_BITS'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      value_q <= write_data;
    end

    assign entry_q[k] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  assign read_data = entry_q[read_pointer_q];
  assign empty     = count_q == '0;
  assign count     = count_q;

  // checks
  never_overflows: assert property (@(posedge clk) disable iff (!rst_n) write |-> count_q != (POINTER_BITS + 1)'(DEPTH) || read);
  never_underflows: assert property (@(posedge clk) disable iff (!rst_n) read |-> !empty);

endmodule
