module kv_rotator
  import kv_pkg::*;
#(
  parameter int ROTATOR_PAIRS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic [ROPE_W-1:0] in_rope,
  input  beat_ctrl_t        in_ctrl,
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output beat_ctrl_t        out_ctrl,
  output logic              busy
);

  // With fewer than four pair units a K beat is split into two pieces. The second piece
  // is taken from a holding register in the next advance cycle, which admission keeps
  // free of beats, so every beat leaves one cycle later than at four pairs.
  localparam int PIECES = (ROTATOR_PAIRS >= 4) ? 1 : 2;
  localparam int DEPTH = 2 + PIECES;
  localparam int LATE_PAIRS = 4 - ROTATOR_PAIRS * (PIECES - 1);

  logic key_in;

  assign key_in = in_valid && in_ctrl.key;

  // beat control and V data delay line
  logic [DEPTH-1:0] line_valid;
  beat_ctrl_t [DEPTH-1:0] line_ctrl;
  logic [DEPTH-1:0][DATA_W-1:0] line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (advance) begin
      line_valid <= {line_valid[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && advance) begin
      line_ctrl[0] <= in_ctrl;
    end
    if (in_valid && !in_ctrl.key && advance) begin
      line_data[0] <= in_data;
    end
    for (int i = 1; i < DEPTH; i++) begin
      if (line_valid[i-1] && advance) begin
        line_ctrl[i] <= line_ctrl[i-1];
      end
      if (line_valid[i-1] && !line_ctrl[i-1].key && advance) begin
        line_data[i] <= line_data[i-1];
      end
    end
  end

  assign out_valid = line_valid[DEPTH-1];
  assign out_ctrl = line_ctrl[DEPTH-1];
  assign busy = |line_valid;

  // pair units
  logic [ROTATOR_PAIRS-1:0] unit_valid;
  logic [ROTATOR_PAIRS-1:0][15:0] unit_x;
  logic [ROTATOR_PAIRS-1:0][15:0] unit_y;
  logic [ROTATOR_PAIRS-1:0][15:0] unit_cos;
  logic [ROTATOR_PAIRS-1:0][15:0] unit_sin;
  logic [ROTATOR_PAIRS-1:0][31:0] unit_result;

  for (genvar u = 0; u < ROTATOR_PAIRS; u++) begin : g_unit
    logic [15:0] result_x;
    logic [15:0] result_y;

    kv_rotate_pair u_pair (
      .clk      (clk),
      .rst_n    (rst_n),
      .advance  (advance),
      .in_valid (unit_valid[u]),
      .in_x     (unit_x[u]),
      .in_y     (unit_y[u]),
      .in_cos   (unit_cos[u]),
      .in_sin   (unit_sin[u]),
      .out_valid(),
      .out_x    (result_x),
      .out_y    (result_y)
    );

    assign unit_result[u] = {result_y, result_x};
  end

  logic [3:0][31:0] rotated;

  if (PIECES == 1) begin : g_whole
    always_comb begin
      for (int u = 0; u < ROTATOR_PAIRS; u++) begin
        unit_valid[u] = key_in;
        unit_x[u] = in_data[32*u +: 16];
        unit_y[u] = in_data[32*u+16 +: 16];
        unit_cos[u] = in_rope[32*u +: 16];
        unit_sin[u] = in_rope[32*u+16 +: 16];
      end
    end

    assign rotated = unit_result;

  end else begin : g_split
    logic pending;
    logic [LATE_PAIRS-1:0][31:0] held_data;
    logic [LATE_PAIRS-1:0][31:0] held_rope;
    logic [ROTATOR_PAIRS-1:0][31:0] early_result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (advance) begin
        pending <= key_in;
      end
    end

    always_ff @(posedge clk) begin
      if (key_in && advance) begin
        held_data <= in_data[DATA_W-1 -: 32*LATE_PAIRS];
        held_rope <= in_rope[ROPE_W-1 -: 32*LATE_PAIRS];
      end
    end

    always_comb begin
      for (int u = 0; u < ROTATOR_PAIRS; u++) begin
        unit_valid[u] = key_in || (pending && u < LATE_PAIRS);
        unit_x[u] = in_data[32*u +: 16];
        unit_y[u] = in_data[32*u+16 +: 16];
        unit_cos[u] = in_rope[32*u +: 16];
        unit_sin[u] = in_rope[32*u+16 +: 16];
        if (pending && u < LATE_PAIRS) begin
          unit_x[u] = held_data[u][15:0];
          unit_y[u] = held_data[u][31:16];
          unit_cos[u] = held_rope[u][15:0];
          unit_sin[u] = held_rope[u][31:16];
        end
      end
    end

    // first piece leaves the pair units one cycle ahead of its beat
    always_ff @(posedge clk) begin
      if (line_valid[DEPTH-2] && line_ctrl[DEPTH-2].key && advance) begin
        early_result <= unit_result;
      end
    end

    assign rotated = {unit_result[LATE_PAIRS-1:0], early_result};
  end

  assign out_data = out_ctrl.key ? rotated : line_data[DEPTH-1];

endmodule
