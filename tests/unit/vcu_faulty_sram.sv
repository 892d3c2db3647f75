module vcu_faulty_sram #(
  parameter int          STUCK_ADDRESS = -1,
  parameter int          STUCK_BIT     = 0,
  parameter bit          STUCK_VALUE   = 1'b0,
  parameter int          ALIAS_FROM    = -1,
  parameter int          ALIAS_TO      = 0
) (
  input  logic        clk,
  input  logic        fault_on,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] cells [512];
  logic [8:0]  location;

  // address fault: one address decodes to another word, which then answers for both
  assign location = (fault_on && int'(addr) == ALIAS_FROM) ? 9'(ALIAS_TO) : addr;

  // stuck-at fault: one bit of one location reads and keeps a fixed value
  function automatic logic [63:0] faulty(logic [63:0] word, logic [8:0] index);
    faulty = word;
    if (fault_on && int'(index) == STUCK_ADDRESS) begin
      faulty[STUCK_BIT] = STUCK_VALUE;
    end
  endfunction

  // read data appears after the clock edge of the read and holds until the next read
  always_ff @(posedge clk) begin
    if (men && wen) begin
      cells[location] <= faulty(din, location);
    end else if (men && ren) begin
      dout <= faulty(cells[location], location);
    end
  end

endmodule
