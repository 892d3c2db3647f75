module vcu_step_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load_step,
  input  logic             load_sum,
  input  logic             sample,
  input  logic [15:0]      error,
  input  logic             rule,
  input  logic [7:0]       mu,

  input  logic             load_product,
  input  logic [31:0]      power,

  input  logic [15:0]      cfg_pilot,
  input  logic [4:0]       cfg_p_shift,

  output logic [7:0][13:0] product_re,
  output logic [7:0][13:0] product_im,
  output logic [31:0]      energy_scaled,
  output logic [3:0]       shift
);

  logic signed [7:0] error_re;
  logic signed [7:0] error_im;

  assign error_re = error[7:0];
  assign error_im = error[15:8];

  // unscaled step x: mu * e, or mu * csgn(e), or zero for other operations
  logic               step_clk;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [15:0] step_re_next;
  logic signed [15:0] step_im_next;
  logic signed [15:0] step_re;
  logic signed [15:0] step_im;

  assign scaled_re = $signed({1'b0, mu}) * error_re;
  assign scaled_im = $signed({1'b0, mu}) * error_im;

  always_comb begin
    step_re_next = '0;
    step_im_next = '0;
    if (sample && rule) begin
      step_re_next = scaled_re;
      step_im_next = scaled_im;
    end else if (sample) begin
      if (error_re > 0) begin
        step_re_next = {8'd0, mu};
      end else if (error_re < 0) begin
        step_re_next = -$signed({8'd0, mu});
      end
      if (error_im > 0) begin
        step_im_next = {8'd0, mu};
      end else if (error_im < 0) begin
        step_im_next = -$signed({8'd0, mu});
      end
    end
  end

  vcu_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (load_step),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_re <= step_re_next;
    step_im <= step_im_next;
  end

  // x_r + x_i and x_r - x_i, of which every pilot product is made, and |e|^2 (at most 2^15)
  logic               sum_clk;
  logic signed [16:0] sum_next;
  logic signed [16:0] difference_next;
  logic signed [15:0] square_re;
  logic signed [15:0] square_im;
  logic [15:0]        energy_next;
  logic signed [16:0] sum;
  logic signed [16:0] difference;
  logic [15:0]        energy;
  logic               normalized;

  assign sum_next        = step_re + step_im;
  assign difference_next = step_re - step_im;
  assign square_re       = error_re * error_re;
  assign square_im       = error_im * error_im;
  assign energy_next     = square_re + square_im;

  vcu_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (load_sum),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum        <= sum_next;
    difference <= difference_next;
    energy     <= energy_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalized <= 1'b0;
    end else if (load_sum) begin
      normalized <= sample && rule;
    end
  end

  // products with the conjugate pilots: -x / 8 rounded down, since the three low bits
  // never reach a rounded step (h is at least 4)
  logic [13:0]      sum_negated;
  logic [13:0]      difference_negated;
  logic [7:0][13:0] product_re_next;
  logic [7:0][13:0] product_im_next;

  assign sum_negated        = ~sum[16:3] + 14'(sum[2:0] == 3'd0);
  assign difference_negated = ~difference[16:3] + 14'(difference[2:0] == 3'd0);

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      case (cfg_pilot[2*line +: 2])
        2'b00: begin
          product_re_next[line] = sum[16:3];
          product_im_next[line] = difference_negated;
        end
        2'b10: begin
          product_re_next[line] = difference[16:3];
          product_im_next[line] = sum[16:3];
        end
        2'b01: begin
          product_re_next[line] = difference_negated;
          product_im_next[line] = sum_negated;
        end
        default: begin
          product_re_next[line] = sum_negated;
          product_im_next[line] = difference[16:3];
        end
      endcase
    end
  end

  // normalization shift from the leading one of P; a shift past 13 leaves only the sign
  // of a 14-bit product, so the shift of 16 for P = 0 is sent as 15
  logic [3:0] leading_one;
  logic [3:0] normal_shift;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (power[16 + bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  always_comb begin
    if (power[31:16] != '0) begin
      normal_shift = leading_one;
    end else if (power[15:0] != '0) begin
      normal_shift = 4'd0;
    end else begin
      normal_shift = 4'd15;
    end
  end

  // energy term of the average, (E + r) / 2^k without its fraction
  logic [31:0] energy_scaled_next;

  assign energy_scaled_next = {16'd0, energy} << (5'd16 - cfg_p_shift);

  logic product_clk;

  vcu_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (load_product),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_re    <= product_re_next;
    product_im    <= product_im_next;
    energy_scaled <= energy_scaled_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (load_product) begin
      shift <= normalized ? normal_shift : 4'd0;
    end
  end

endmodule
