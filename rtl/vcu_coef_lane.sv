module vcu_coef_lane (
  input  logic [31:0] coef,
  input  logic [13:0] product_re,
  input  logic [13:0] product_im,
  input  logic [3:0]  shift,
  input  logic        replace,
  input  logic [31:0] value,
  output logic [31:0] coef_next
);

  // c + floor((y + 2^(h-1)) / 2^h), saturated; product is y / 8 and shift is h - 4
  function automatic logic [15:0] accumulate(logic [15:0] part, logic [13:0] product, logic [3:0] shift_by);
    logic signed [13:0] scaled;
    logic signed [12:0] step;
    logic signed [16:0] total;
    scaled = $signed(product) >>> shift_by;
    step   = scaled[13:1];
    total  = 17'($signed(part)) + 17'(step) + 17'(scaled[0]);
    if (total[16] != total[15]) begin
      accumulate = total[16] ? 16'h8000 : 16'h7fff;
    end else begin
      accumulate = total[15:0];
    end
  endfunction

  logic [15:0] re_next;
  logic [15:0] im_next;

  assign re_next = accumulate(coef[15:0], product_re, shift);
  assign im_next = accumulate(coef[31:16], product_im, shift);

  assign coef_next = replace ? value : {im_next, re_next};

endmodule
