module kv_e4m3 (
  input  logic [15:0] value,
  input  logic [7:0]  scale,
  output logic [7:0]  code
);

  logic [7:0] exponent;
  logic [9:0] offset;
  logic [9:0] depth;
  logic normal;
  logic [2:0] shift;
  logic [12:0] shifted;
  logic [6:0] truncated;
  logic round_up;
  logic [7:0] magnitude;

  assign exponent = value[14:7];

  // offset = exponent - scale stays within -247..8 because the scale follows the block maximum
  assign offset = {2'b00, exponent} - {2'b00, scale};
  assign depth = {2'b00, scale} - {2'b00, exponent} - 10'd6;
  assign normal = depth[9] || (depth == 10'd0);

  // subnormal results lose one more bit per step below 2^-6, five steps clear every bit
  assign shift = normal ? 3'd0 : (depth > 10'd5) ? 3'd5 : depth[2:0];
  assign shifted = {1'b1, value[6:0], 5'b00000} >> shift;

  assign truncated = normal ? {offset[3:0] + 4'd7, shifted[11:9]} : {4'b0000, shifted[11:9]};
  assign round_up = shifted[8] && (|shifted[7:0] || shifted[9]);
  assign magnitude = {1'b0, truncated} + 8'(round_up);

  always_comb begin
    if (exponent == 8'd0) begin
      code = 8'h00;
    end else if (magnitude > 8'h7E) begin
      code = {value[15], 7'h7E};
    end else begin
      code = {value[15], magnitude[6:0]};
    end
  end

endmodule
