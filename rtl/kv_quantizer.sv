module kv_quantizer
  import kv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              advance,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  beat_ctrl_t        in_ctrl,
  output logic              out_valid,
  output logic [63:0]       out_fp8,
  output logic [7:0]        out_scale,
  output beat_ctrl_t        out_ctrl,
  output logic              busy
);

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // beat maximum
  logic [7:0] beat_max;

  always_comb begin
    logic [3:0][7:0] level_one;
    logic [1:0][7:0] level_two;

    for (int i = 0; i < 4; i++) begin
      level_one[i] = larger(in_data[32*i+14 -: 8], in_data[32*i+30 -: 8]);
    end
    level_two[0] = larger(level_one[0], level_one[1]);
    level_two[1] = larger(level_one[2], level_one[3]);
    beat_max = larger(level_two[0], level_two[1]);
  end

  logic first_beat;
  logic last_beat;

  assign first_beat = in_ctrl.half_beat[1:0] == 2'd0;
  assign last_beat = in_ctrl.half_beat[1:0] == 2'd3;

  // beat store
  // Four entries are enough: a full store always holds a whole block or the end of one,
  // so a beat leaves in every cycle in which one arrives.
  logic [3:0][DATA_W-1:0] store_data;
  beat_ctrl_t [3:0] store_ctrl;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] stored;
  logic block_ready;
  logic push;
  logic pop;
  logic head_last;

  assign push = in_valid && advance;
  assign pop = block_ready && advance;
  assign head_last = store_ctrl[read_pointer].half_beat[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      block_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + 3'(push) - 3'(pop);
      block_ready <= (block_ready && !(pop && head_last)) || (push && last_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store_data[write_pointer] <= in_data;
      store_ctrl[write_pointer] <= in_ctrl;
    end
  end

  // block scale
  // The block maximum is merged one cycle after the store write. The first beat of the
  // block is converted one cycle after that at the earliest, and the last beat of the
  // previous block has been converted by then, so one scale register serves both.
  logic merge_valid;
  logic merge_first;
  logic merge_last;
  logic [7:0] merge_beat_max;
  logic [7:0] running_max;
  logic [7:0] block_max;
  logic [7:0] block_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (advance) begin
      merge_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      merge_first <= first_beat;
      merge_last <= last_beat;
      merge_beat_max <= beat_max;
    end
  end

  assign block_max = merge_first ? merge_beat_max : larger(running_max, merge_beat_max);

  always_ff @(posedge clk) begin
    if (merge_valid && advance) begin
      running_max <= block_max;
    end
    if (merge_valid && merge_last && advance) begin
      block_scale <= (block_max >= 8'd8) ? block_max - 8'd8 : 8'd0;
    end
  end

  // read stage
  logic read_valid;
  logic [DATA_W-1:0] read_data;
  beat_ctrl_t read_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= block_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_data <= store_data[read_pointer];
      read_ctrl <= store_ctrl[read_pointer];
    end
  end

  // conversion stage
  logic [7:0][7:0] code;

  for (genvar j = 0; j < 8; j++) begin : g_lane
    kv_e4m3 u_e4m3 (
      .value(read_data[16*j +: 16]),
      .scale(block_scale),
      .code (code[j])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && advance) begin
      out_fp8 <= code;
      out_scale <= block_scale;
      out_ctrl <= read_ctrl;
    end
  end

  assign busy = (stored != 3'd0) || merge_valid || read_valid || out_valid;

endmodule
