module vcu_coef_pipe #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             op_valid,
  input  logic [1:0]       op,
  input  logic [8:0]       op_row,
  input  logic [2:0]       op_slot,
  input  logic [31:0]      op_data,

  input  logic [31:0]      cfg_p_init,
  input  logic [4:0]       cfg_p_shift,
  input  logic [15:0]      cfg_p_fraction,

  input  logic             flush_read,
  input  logic [8:0]       flush_row,
  output logic             busy,
  output logic             row_ready,
  output logic [8:0]       row_ready_row,
  input  logic             half_select,
  output logic [127:0]     row_half,

  output logic             step_load,
  output logic             sum_load,
  output logic             step_sample,
  output logic             product_load,
  output logic [31:0]      power_select,
  input  logic [7:0][13:0] product_re,
  input  logic [7:0][13:0] product_im,
  input  logic [31:0]      energy_scaled,
  input  logic [3:0]       shift,

  input  logic             bist_busy,
  input  logic             bist_read,
  output logic [3:0][63:0] read_row,

  output logic [3:0]       sram_men,
  output logic [3:0]       sram_wen,
  output logic [3:0]       sram_ren,
  output logic [3:0][8:0]  sram_addr,
  output logic [3:0][63:0] sram_din,
  output logic [3:0][63:0] sram_bm,
  input  logic [3:0][63:0] sram_dout
);

  localparam logic [1:0] OP_SAMPLE = 2'd0;
  localparam logic [1:0] OP_SLOT   = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

  // stage pulses, stage 2 being the input register
  logic stage3;
  logic stage4;
  logic stage5;
  logic stage6;
  logic stage7;
  logic stage8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      stage5 <= 1'b0;
      stage6 <= 1'b0;
      stage7 <= 1'b0;
      stage8 <= 1'b0;
    end else begin
      stage3 <= op_valid;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
      stage7 <= stage6;
      stage8 <= stage7;
    end
  end

  assign busy = op_valid || stage3 || stage4 || stage5 || stage6 || stage7;

  // operation of stages 3-4, 5-6 and 7-8
  logic [1:0] fetch_op;
  logic [8:0] fetch_row;
  logic [2:0] fetch_slot;
  logic [1:0] update_op;
  logic [8:0] update_row;
  logic [2:0] update_slot;
  logic [1:0] write_op;
  logic [8:0] write_row;
  logic [2:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_op    <= OP_SAMPLE;
      fetch_row   <= '0;
      fetch_slot  <= '0;
      update_op   <= OP_SAMPLE;
      update_row  <= '0;
      update_slot <= '0;
      write_op    <= OP_SAMPLE;
      write_row   <= '0;
      write_slot  <= '0;
    end else begin
      if (op_valid) begin
        fetch_op   <= op;
        fetch_row  <= op_row;
        fetch_slot <= op_slot;
      end
      if (stage4) begin
        update_op   <= fetch_op;
        update_row  <= fetch_row;
        update_slot <= fetch_slot;
      end
      if (stage6) begin
        write_op   <= update_op;
        write_row  <= update_row;
        write_slot <= update_slot;
      end
    end
  end

  // slot write data, stages 4-5 and 6-7
  logic        slot_value_early_clk;
  logic        slot_value_clk;
  logic [31:0] slot_value_early;
  logic [31:0] slot_value;

  vcu_clock_gate u_slot_value_early_gate (
    .clk     (clk),
    .enable  (stage3 && fetch_op == OP_SLOT),
    .scan_en (scan_en),
    .gclk    (slot_value_early_clk)
  );

  vcu_clock_gate u_slot_value_gate (
    .clk     (clk),
    .enable  (stage5 && update_op == OP_SLOT),
    .scan_en (scan_en),
    .gclk    (slot_value_clk)
  );

  always_ff @(posedge slot_value_early_clk) begin
    slot_value_early <= op_data;
  end

  always_ff @(posedge slot_value_clk) begin
    slot_value <= slot_value_early;
  end

  // step unit timing
  assign step_load    = op_valid;
  assign sum_load     = stage3;
  assign step_sample  = op == OP_SAMPLE;
  assign product_load = stage5;

  // sram access: reads at stage 3, writes at stage 8
  logic       read_request;
  logic       write_request;
  logic [8:0] address_next;

  assign read_request  = (op_valid && op != OP_CLEAR) || flush_read;
  assign write_request = stage7 && write_op != OP_READ;
  assign address_next  = write_request ? write_row : (op_valid ? op_row : flush_row);

  logic [7:0][31:0] read_slots;
  logic [7:0][31:0] pending;
  logic             pending_load;
  logic [7:0][31:0] pending_next;

  assign pending_load = stage7 && write_op != OP_READ;

  for (genvar q = 0; q < 4; q++) begin : g_sram
    logic        selected;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  address;
    logic        mask_low;
    logic        mask_high;
    logic        capture;
    logic        read_clk;
    logic        pending_clk;
    logic [63:0] read_data;
    logic [63:0] write_data;

    assign selected = write_op != OP_SLOT || write_slot[2:1] == 2'(q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men       <= 1'b0;
        wen       <= 1'b0;
        ren       <= 1'b0;
        address   <= '0;
        mask_low  <= 1'b0;
        mask_high <= 1'b0;
        capture   <= 1'b0;
      end else begin
        men       <= !bist_busy && (read_request || (write_request && selected));
        wen       <= !bist_busy && write_request && selected;
        ren       <= !bist_busy && read_request;
        address   <= address_next;
        mask_low  <= !(write_op == OP_SLOT && write_slot[0]);
        mask_high <= !(write_op == OP_SLOT && !write_slot[0]);
        capture   <= (men && ren) || bist_read;
      end
    end

    // read registers at the macro outputs, with nothing else on the path
    vcu_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (capture),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data <= sram_dout[q];
    end

    vcu_clock_gate u_pending_gate (
      .clk     (clk),
      .enable  (pending_load),
      .scan_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      write_data <= {pending_next[2*q+1], pending_next[2*q]};
    end

    assign read_slots[2*q]   = read_data[31:0];
    assign read_slots[2*q+1] = read_data[63:32];
    assign pending[2*q]      = write_data[31:0];
    assign pending[2*q+1]    = write_data[63:32];

    assign sram_men[q]  = men;
    assign sram_wen[q]  = wen;
    assign sram_ren[q]  = ren;
    assign sram_addr[q] = address;
    assign sram_din[q]  = write_data;
    assign sram_bm[q]   = {{32{mask_high}}, {32{mask_low}}};
  end

  assign read_row = read_slots;

  // rows for the flush unit, in the read registers at stage 5
  logic       row_read_request;
  logic       return3;
  logic       return4;
  logic [8:0] return_row;

  assign row_read_request = (op_valid && op == OP_READ) || flush_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return3    <= 1'b0;
      return4    <= 1'b0;
      row_ready  <= 1'b0;
      return_row <= '0;
    end else begin
      return3   <= row_read_request;
      return4   <= return3;
      row_ready <= return4;
      if (return3) begin
        return_row <= sram_addr[0];
      end
    end
  end

  assign row_ready_row = return_row;

  // half rows are muxed beside the first two macros, so one 128-bit bus leaves the lanes
  assign row_half = half_select ? read_slots[7:4] : read_slots[3:0];

  // newer copies of the row in flight, compared a cycle ahead of the select
  logic take_result;
  logic take_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_result  <= 1'b0;
      take_pending <= 1'b0;
    end else if (stage4) begin
      take_result  <= stage6 && update_op != OP_READ && update_row == fetch_row;
      take_pending <= stage8 && write_op != OP_READ && write_row == fetch_row;
    end
  end

  // update stage: stage 6, and stage 7 for the second half with four lanes
  logic                   second;
  logic [1:0]             lane_op;
  logic [2:0]             lane_victim;
  logic [2:0]             lane_slot;
  logic [31:0]            power_next;
  logic [31:0]            power_held;
  logic                   select_load;
  logic                   result_load;
  logic [LANES-1:0][31:0] select_next;
  logic [LANES-1:0][31:0] selected_row;
  logic [LANES-1:0][31:0] lane_next;
  logic [LANES-1:0][31:0] result;

  assign second      = LANES == 4 && stage7;
  assign lane_op     = second ? write_op : update_op;
  assign lane_victim = second ? write_row[2:0] : update_row[2:0];
  assign lane_slot   = second ? write_slot : update_slot;
  assign result_load = stage6 && update_op != OP_READ;

  if (LANES == 8) begin : g_full
    for (genvar k = 0; k < 8; k++) begin : g_slot
      assign select_next[k] = take_result ? result[k] : (take_pending ? pending[k] : read_slots[k]);
    end

    // P takes a path of its own: the diagonal of each row in flight is kept in a 32-bit register
    // beside the power unit, and own copies of the take selects drive it, so P reaches the
    // leading-one search without the 256-bit select tree and the mux across both lane bands
    logic        take_result_power;
    logic        take_pending_power;
    logic [31:0] result_power;
    logic [31:0] result_power_next;
    logic [31:0] pending_power;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_result_power  <= 1'b0;
        take_pending_power <= 1'b0;
      end else if (stage4) begin
        take_result_power  <= stage6 && update_op != OP_READ && update_row == fetch_row;
        take_pending_power <= stage8 && write_op != OP_READ && write_row == fetch_row;
      end
    end

    always_comb begin
      case (update_op)
        OP_SAMPLE: result_power_next = power_next;
        OP_SLOT:   result_power_next = update_slot == update_row[2:0] ? slot_value : power_held;
        default:   result_power_next = cfg_p_init;
      endcase
    end

    always_ff @(posedge clk) begin
      if (result_load) begin
        result_power <= result_power_next;
      end
      if (pending_load) begin
        pending_power <= result_power;
      end
    end

    assign power_select = take_result_power ? result_power : (take_pending_power ? pending_power : read_slots[update_row[2:0]]);
    assign select_load  = stage5 && (update_op == OP_SAMPLE || update_op == OP_SLOT);
    assign pending_next = result;
  end else begin : g_half
    // the half holding the diagonal goes first, so the next sample finds its P updated
    logic             staged_clk;
    logic [3:0][31:0] staged;
    logic [3:0][31:0] staged_next;
    logic [3:0][31:0] first_next;

    for (genvar q = 0; q < 4; q++) begin : g_pair
      logic [2:0] first_slot;
      logic [2:0] second_slot;

      assign first_slot  = {2'(q), update_row[0]};
      assign second_slot = {2'(q), !update_row[0]};

      assign first_next[q]  = take_result ? result[q] : (take_pending ? pending[first_slot] : read_slots[first_slot]);
      assign staged_next[q] = take_pending ? pending[second_slot] : read_slots[second_slot];
      assign select_next[q] = stage6 ? (take_result ? pending[second_slot] : staged[q]) : first_next[q];
    end

    for (genvar k = 0; k < 8; k++) begin : g_slot
      assign pending_next[k] = (write_row[0] == 1'(k % 2)) ? result[k / 2] : lane_next[k / 2];
    end

    vcu_clock_gate u_staged_gate (
      .clk     (clk),
      .enable  (stage5 && (update_op == OP_SAMPLE || update_op == OP_SLOT)),
      .scan_en (scan_en),
      .gclk    (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged <= staged_next;
    end

    assign power_select = first_next[update_row[2:1]];
    assign select_load  = (stage5 || stage6) && (update_op == OP_SAMPLE || update_op == OP_SLOT);
  end

  logic select_clk;
  logic result_clk;

  vcu_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_load),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_row <= select_next;
  end

  // P of the selected row, averaged in one unit for the diagonal slot
  vcu_power_unit u_power (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (stage5),
    .power_select  (power_select),
    .energy_scaled (energy_scaled),
    .shift         (cfg_p_shift),
    .fraction      (cfg_p_fraction),
    .power_held    (power_held),
    .power_next    (power_next)
  );

  for (genvar q = 0; q < LANES; q++) begin : g_lane
    logic [2:0]  slot;
    logic        diagonal;
    logic        replace;
    logic [31:0] value;

    assign slot     = (LANES == 8) ? 3'(q) : {2'(q), lane_victim[0] ^ second};
    assign diagonal = slot == lane_victim;

    always_comb begin
      case (lane_op)
        OP_SAMPLE: begin
          replace = diagonal;
          value   = power_next;
        end
        OP_SLOT: begin
          replace = slot == lane_slot;
          value   = slot_value;
        end
        default: begin
          replace = 1'b1;
          value   = diagonal ? cfg_p_init : 32'd0;
        end
      endcase
    end

    vcu_coef_lane u_lane (
      .coef       (selected_row[q]),
      .product_re (product_re[slot]),
      .product_im (product_im[slot]),
      .shift      (shift),
      .replace    (replace),
      .value      (value),
      .coef_next  (lane_next[q])
    );
  end

  vcu_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= lane_next;
  end

  // the top issues at most one operation every two cycles, so a read never meets a write
  read_apart_from_write: assert property (@(posedge clk) !(read_request && write_request));

  // a row for the flush unit stays two cycles in the read registers
  row_out_undisturbed: assert property (@(posedge clk) !(op_valid && return3));

  no_operation_in_bist: assert property (@(posedge clk) !(op_valid && bist_busy));

endmodule
