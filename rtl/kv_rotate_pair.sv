module kv_rotate_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  input  logic [15:0] in_cos,
  input  logic [15:0] in_sin,
  output logic        out_valid,
  output logic [15:0] out_x,
  output logic [15:0] out_y
);

  // The smaller product is aligned to the larger one with two extra fraction bits, and the
  // bits shifted out are folded into the lowest bit. That is enough for one correct
  // round-to-nearest-even: a loss only happens at distances of 3 or more, where the sum
  // keeps its leading one at bit 15 or above.
  localparam int EXTRA = 2;
  localparam int WIDE = 19;

  function automatic logic [2:0] trailing_zeros(input logic [6:0] fraction);
    trailing_zeros = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (fraction[i]) begin
        trailing_zeros = 3'(i);
      end
    end
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [WIDE-1:0] value);
    leading_zeros = 5'(WIDE);
    for (int i = 0; i < WIDE; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(WIDE - 1 - i);
      end
    end
  endfunction

  // product terms x*c, y*s, x*s, y*c
  logic [3:0][15:0] left;
  logic [3:0][15:0] right;

  assign left = {in_y, in_x, in_y, in_x};
  assign right = {in_cos, in_sin, in_sin, in_cos};

  logic [3:0][15:0] product;
  logic [3:0][8:0] exponent_sum;
  logic [3:0] product_sign;
  logic [3:0] product_zero;
  logic [3:0][3:0] product_trailing;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product[p] = {1'b1, left[p][6:0]} * {1'b1, right[p][6:0]};
      exponent_sum[p] = {1'b0, left[p][14:7]} + {1'b0, right[p][14:7]};
      product_sign[p] = left[p][15] ^ right[p][15];
      product_zero[p] = (left[p][14:7] == 8'd0) || (right[p][14:7] == 8'd0);
      product_trailing[p] = {1'b0, trailing_zeros(left[p][6:0])} + {1'b0, trailing_zeros(right[p][6:0])};
    end
  end

  // alignment, x' = xc - ys and y' = xs + yc
  logic [1:0][1:0][17:0] aligned;
  logic [1:0][1:0] term_sign;
  logic [1:0] subtract;
  logic [1:0][9:0] base_exponent;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [9:0] forward;
      logic [9:0] backward;
      logic [4:0] first_shift;
      logic [4:0] second_shift;
      logic first_sticky;
      logic second_sticky;
      logic second_later;
      logic any_zero;

      forward = {1'b0, exponent_sum[2*o]} - {1'b0, exponent_sum[2*o+1]};
      backward = {1'b0, exponent_sum[2*o+1]} - {1'b0, exponent_sum[2*o]};
      second_later = forward[9];
      any_zero = product_zero[2*o] || product_zero[2*o+1];

      first_shift = 5'd0;
      second_shift = 5'd0;
      if (!any_zero && second_later) begin
        first_shift = (backward > 10'd31) ? 5'd31 : backward[4:0];
      end
      if (!any_zero && !second_later) begin
        second_shift = (forward > 10'd31) ? 5'd31 : forward[4:0];
      end
      // The bits a product loses in the shift are known before the product itself, because
      // its trailing zeros are the sum of those of its two significands.
      first_sticky = !any_zero && second_later && (backward > {6'd0, product_trailing[2*o]} + 10'(EXTRA));
      second_sticky = !any_zero && !second_later && (forward > {6'd0, product_trailing[2*o+1]} + 10'(EXTRA));

      aligned[o][0] = {product[2*o], 2'b00} >> first_shift;
      aligned[o][1] = {product[2*o+1], 2'b00} >> second_shift;
      if (product_zero[2*o]) begin
        aligned[o][0] = '0;
      end
      if (product_zero[2*o+1]) begin
        aligned[o][1] = '0;
      end
      aligned[o][0][0] = aligned[o][0][0] | first_sticky;
      aligned[o][1][0] = aligned[o][1][0] | second_sticky;

      term_sign[o][0] = product_sign[2*o];
      term_sign[o][1] = product_sign[2*o+1] ^ (o == 0);
      subtract[o] = term_sign[o][0] ^ term_sign[o][1];

      // exponent of a sum whose leading one is at the top bit of the window
      if (product_zero[2*o] || (!product_zero[2*o+1] && second_later)) begin
        base_exponent[o] = {1'b0, exponent_sum[2*o+1]} - 10'd125;
      end else begin
        base_exponent[o] = {1'b0, exponent_sum[2*o]} - 10'd125;
      end
    end
  end

  // multiply stage
  logic multiply_valid;
  logic [1:0][1:0][17:0] multiply_aligned;
  logic [1:0][1:0] multiply_sign;
  logic [1:0] multiply_subtract;
  logic [1:0][9:0] multiply_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (advance) begin
      multiply_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && advance) begin
      multiply_aligned <= aligned;
      multiply_sign <= term_sign;
      multiply_subtract <= subtract;
      multiply_exponent <= base_exponent;
    end
  end

  // sum and leading zeros
  logic [1:0][WIDE-1:0] magnitude;
  logic [1:0] magnitude_sign;
  logic [1:0][4:0] magnitude_zeros;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [WIDE:0] first;
      logic [WIDE:0] second;
      logic [WIDE:0] total;
      logic [WIDE:0] difference;
      logic [WIDE:0] reverse;

      first = {2'b00, multiply_aligned[o][0]};
      second = {2'b00, multiply_aligned[o][1]};
      total = first + second;
      difference = first - second;
      reverse = second - first;

      if (!multiply_subtract[o]) begin
        magnitude[o] = total[WIDE-1:0];
        magnitude_sign[o] = multiply_sign[o][0];
      end else if (difference[WIDE]) begin
        magnitude[o] = reverse[WIDE-1:0];
        magnitude_sign[o] = multiply_sign[o][1];
      end else begin
        magnitude[o] = difference[WIDE-1:0];
        magnitude_sign[o] = multiply_sign[o][0];
      end
      magnitude_zeros[o] = leading_zeros(magnitude[o]);
    end
  end

  // add stage
  logic add_valid;
  logic [1:0][WIDE-1:0] add_magnitude;
  logic [1:0][4:0] add_zeros;
  logic [1:0] add_sign;
  logic [1:0][9:0] add_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else if (advance) begin
      add_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid && advance) begin
      add_magnitude <= magnitude;
      add_zeros <= magnitude_zeros;
      add_sign <= magnitude_sign;
      add_exponent <= multiply_exponent;
    end
  end

  // normalize and round
  logic [1:0][15:0] result;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      logic [WIDE-1:0] normal;
      logic [7:0] significand;
      logic guard;
      logic rest;
      logic [8:0] rounded;
      logic [9:0] exponent_low;
      logic [9:0] exponent_high;
      logic [9:0] exponent;
      logic underflow;
      logic overflow;

      normal = add_magnitude[o] << add_zeros[o];
      significand = normal[WIDE-1:WIDE-8];
      guard = normal[WIDE-9];
      rest = |normal[WIDE-10:0];
      rounded = {1'b0, significand} + 9'(guard && (rest || significand[0]));

      exponent_low = add_exponent[o] - {5'd0, add_zeros[o]};
      exponent_high = exponent_low + 10'd1;
      exponent = rounded[8] ? exponent_high : exponent_low;
      underflow = exponent[9] || (exponent == 10'd0) || (add_zeros[o] == 5'(WIDE));
      overflow = !exponent[9] && (exponent > 10'd254);

      if (underflow) begin
        result[o] = 16'h0000;
      end else if (overflow) begin
        result[o] = {add_sign[o], 15'h7F7F};
      end else begin
        result[o] = {add_sign[o], exponent[7:0], rounded[6:0]};
      end
    end
  end

  // round stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid && advance) begin
      out_x <= result[0];
      out_y <= result[1];
    end
  end

endmodule
