module kv_token_combiner
  import kv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               in_valid,
  input  logic [63:0]        in_fp8,
  input  logic [7:0]         in_scale,
  input  beat_ctrl_t         in_ctrl,
  input  logic [ADDR_W-1:0]  scale_base,
  output logic               push_possible,
  output logic               push_request,
  output logic               push_valid,
  output logic [BURST_W-1:0] push_data,
  output logic [ADDR_W-1:0]  push_addr,
  output logic [ENTRY_W-1:0] push_entry,
  output logic [1:0]         reserve,
  output logic               busy
);

  logic [63:0]        words [3];
  logic [7:0]         scales [3];
  logic               partial;
  logic               held_three;
  logic               held_last_block;
  logic               scale_pending;
  logic [31:0]        scale_word;
  logic [ADDR_W-1:0]  scale_addr;
  logic [ENTRY_W-1:0] scale_entry;

  logic       take;
  logic [1:0] word_index;
  logic [1:0] block;
  logic       data_push;
  logic       last_block_push;

  assign take            = in_valid & advance & ~(in_ctrl.key & in_ctrl.cm);
  assign word_index      = in_ctrl.half_beat[1:0];
  assign block           = in_ctrl.half_beat[3:2];
  assign data_push       = take & (word_index == 2'd3);
  assign last_block_push = data_push & (block == 2'd3);

  // first three words and scales of a block
  always_ff @(posedge clk) begin
    for (int w = 0; w < 3; w++) begin
      if (take && word_index == w[1:0]) begin
        words[w] <= in_fp8;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (data_push && block == b[1:0]) begin
        scales[b] <= in_scale;
      end
    end
  end

  // scale burst of a finished half
  always_ff @(posedge clk) begin
    if (last_block_push) begin
      scale_word  <= {in_scale, scales[2], scales[1], scales[0]};
      scale_entry <= in_ctrl.entry;
    end
  end

  // the scale address is summed in two halves after the first beat of each half, because a
  // 31-bit add does not fit the cycle at SS and the half's last beat is at least 15 cycles later
  logic               half_start;
  logic               sum_high_load;
  logic [ADDR_W-1:0]  page_slot;
  logic [16:0]        sum_low;
  logic [14:0]        offset_high;

  assign half_start = take & (in_ctrl.half_beat == 4'd0);
  assign page_slot  = {2'b00, in_ctrl.page, in_ctrl.slot};

  always_ff @(posedge clk) begin
    if (half_start) begin
      sum_low     <= {1'b0, scale_base[15:0]} + {1'b0, page_slot[15:0]};
      offset_high <= page_slot[30:16];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_high_load) begin
      scale_addr <= {scale_base[30:16] + offset_high + {14'd0, sum_low[16]}, sum_low[15:0]};
    end
  end

  // block state
  logic partial_next;
  logic held_three_next;
  logic held_last_block_next;

  always_comb begin
    partial_next         = partial;
    held_three_next      = held_three;
    held_last_block_next = held_last_block;
    if (take) begin
      partial_next    = word_index != 2'd3;
      held_three_next = word_index == 2'd2;
    end
    if (take && word_index == 2'd2) begin
      held_last_block_next = block == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial         <= 1'b0;
      held_three      <= 1'b0;
      held_last_block <= 1'b0;
      scale_pending   <= 1'b0;
      sum_high_load   <= 1'b0;
    end else begin
      partial         <= partial_next;
      held_three      <= held_three_next;
      held_last_block <= held_last_block_next;
      scale_pending   <= last_block_push;
      sum_high_load   <= half_start;
    end
  end

  // the scale burst always goes out in the cycle after the last data burst of its half, because the
  // next block's fourth beat is at least three beats away and the egress keeps a slot for it
  assign push_possible = held_three | scale_pending;
  assign push_request  = scale_pending | (in_valid & ~(in_ctrl.key & in_ctrl.cm) & (word_index == 2'd3));
  assign push_valid    = data_push | scale_pending;
  assign push_data     = scale_pending ? {224'd0, scale_word} : {in_fp8, words[2], words[1], words[0]};
  assign push_addr     = scale_pending ? scale_addr : {in_ctrl.page, in_ctrl.slot, block};
  assign push_entry    = scale_pending ? scale_entry : in_ctrl.entry;

  // slots that may be claimed from the next cycle on
  assign reserve = {1'b0, last_block_push} + {1'b0, held_three_next} + {1'b0, held_three_next & held_last_block_next};

  assign busy = partial | scale_pending;

  push_foreseen: assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && !push_possible));
  no_double_push: assert property (@(posedge clk) disable iff (!rst_n) !(data_push && scale_pending));

endmodule
