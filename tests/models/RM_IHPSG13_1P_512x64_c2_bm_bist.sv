module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int SESSIONS = 8;

  logic [63:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Stuck read data bits, selected by +sram_fault=ENTRY[,ENTRY...] with ENTRY = sliceS.sramQ:BIT:VALUE[:SESSION].
  // An entry with a session holds only from that rise of A_BIST_EN (counted from 1) until the next one, so that
  // one run can test every macro both faulty and sound.
  logic [63:0] always_mask = '0;
  logic [63:0] always_ones = '0;
  logic [63:0] session_mask [SESSIONS];
  logic [63:0] session_ones [SESSIONS];
  int          session = 0;
  logic        bist_en_seen = 1'b1;

  // the digit after a word of the instance path, which a netlist may write with escaped generate brackets
  function automatic int number_after(string text, string word);
    int position;
    position = -1;
    for (int index = 0; index + word.len() <= text.len(); index++) begin
      if (text.substr(index, index + word.len() - 1) == word) begin
        position = index + word.len();
        break;
      end
    end
    if (position < 0)
      return -1;
    while (position < text.len() && (text[position] < "0" || text[position] > "9")) begin
      if (text[position] != "[" && text[position] != "\\" && text[position] != "_")
        return -1;
      position++;
    end
    if (position >= text.len())
      return -1;
    return text[position] - "0";
  endfunction

  function automatic void add_fault(string entry, string path, string place);
    string field [4];
    int    count;
    int    start;
    int    bit_index;
    int    value;
    int    when;
    count = 0;
    start = 0;
    for (int index = 0; index <= entry.len(); index++) begin
      if (index == entry.len() || entry[index] == ":") begin
        if (count < 4)
          field[count] = entry.substr(start, index - 1);
        count++;
        start = index + 1;
      end
    end
    if (count < 3 || count > 4) begin
      $error("sram_fault entry '%s' is not sliceS.sramQ:BIT:VALUE[:SESSION]", entry);
      return;
    end
    if (field[0] != place)
      return;
    bit_index = field[1].atoi();
    value = field[2].atoi();
    when = count == 4 ? field[3].atoi() : 0;
    if (bit_index < 0 || bit_index > 63 || value < 0 || value > 1 || when < 0 || when >= SESSIONS) begin
      $error("sram_fault entry '%s' is out of range", entry);
      return;
    end
    if (when == 0) begin
      always_mask[bit_index] = 1'b1;
      always_ones[bit_index] = value[0];
    end else begin
      session_mask[when][bit_index] = 1'b1;
      session_ones[when][bit_index] = value[0];
    end
    $display("%s: read data bit %0d stuck at %0d%s", path, bit_index, value,
             when == 0 ? "" : $sformatf(" in BIST session %0d", when));
  endfunction

  initial begin
    string list;
    string path;
    string place;
    int    slice_index;
    int    sram_index;
    int    start;
    for (int index = 0; index < SESSIONS; index++) begin
      session_mask[index] = '0;
      session_ones[index] = '0;
    end
    path = $sformatf("%m");
    slice_index = number_after(path, "slice");
    sram_index = number_after(path, "sram");
    place = $sformatf("slice%0d.sram%0d", slice_index, sram_index);
    if ($value$plusargs("sram_fault=%s", list)) begin
      start = 0;
      for (int index = 0; index <= list.len(); index++) begin
        if (index == list.len() || list[index] == ",") begin
          if (index > start)
            add_fault(list.substr(start, index - 1), path, place);
          start = index + 1;
        end
      end
    end
  end

  // sessions counted at the BIST clock, so that no start state counts as a rise
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && bist_en_seen === 1'b0)
      session <= session + 1;
    bist_en_seen <= A_BIST_EN;
  end

  logic [63:0] stuck_mask;
  logic [63:0] stuck_ones;

  always_comb begin
    stuck_mask = always_mask;
    stuck_ones = always_ones;
    if (session < SESSIONS) begin
      stuck_mask = stuck_mask | session_mask[session];
      stuck_ones = stuck_ones | session_ones[session];
    end
  end

  assign A_DOUT = (core_dout & ~stuck_mask) | (stuck_ones & stuck_mask);

endmodule
