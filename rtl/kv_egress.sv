module kv_egress
  import kv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               token_valid,
  input  logic [BURST_W-1:0] token_data,
  input  logic [ADDR_W-1:0]  token_addr,
  input  logic [ENTRY_W-1:0] token_entry,
  input  logic [1:0]         token_reserve,
  input  logic               flush_valid,
  input  logic [BURST_W-1:0] flush_data,
  input  logic [ADDR_W-1:0]  flush_addr,
  input  logic [ENTRY_W-1:0] flush_entry,
  output logic               flush_ready,
  input  logic               credit,
  output logic               egress_valid,
  output logic               egress_last,
  output logic [127:0]       egress_data,
  output logic [ADDR_W-1:0]  egress_addr,
  output logic [ENTRY_W-1:0] egress_entry,
  output logic               advance,
  output logic               credits_full,
  output logic               busy
);

  localparam int DEPTH = 4;

  logic [BURST_W-1:0] queue_data  [DEPTH];
  logic [ADDR_W-1:0]  queue_addr  [DEPTH];
  logic [ENTRY_W-1:0] queue_entry [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         occupancy;
  logic               second_beat;
  logic [1:0]         credits;
  logic               credit_returned;

  // flush bursts may fill the queue only to two entries, leaving two slots for a token data burst
  // and its scale burst, so the flush never stops the pipeline
  logic push;
  logic pop;
  logic start;

  assign pop         = second_beat;
  assign flush_ready = ~token_valid & ((occupancy - {2'b00, pop}) <= 3'd1);
  assign push        = token_valid | (flush_valid & flush_ready);

  // queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == i[1:0]) begin
        queue_data[i]  <= token_valid ? token_data : flush_data;
        queue_addr[i]  <= token_valid ? token_addr : flush_addr;
        queue_entry[i] <= token_valid ? token_entry : flush_entry;
      end
    end
  end

  logic [2:0] occupancy_next;

  assign occupancy_next = occupancy + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      occupancy     <= occupancy_next;
    end
  end

  // link beats and credits
  assign start = ~second_beat & (occupancy != 3'd0) & ((credits != 2'd0) | credit_returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat     <= 1'b0;
      egress_valid    <= 1'b0;
      egress_last     <= 1'b0;
      credits         <= 2'(CREDITS);
      credit_returned <= 1'b0;
    end else begin
      second_beat     <= start;
      egress_valid    <= start | second_beat;
      egress_last     <= second_beat;
      credits         <= credits - {1'b0, start} + {1'b0, credit_returned};
      credit_returned <= credit;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      egress_data  <= queue_data[read_pointer][127:0];
      egress_addr  <= queue_addr[read_pointer];
      egress_entry <= queue_entry[read_pointer];
    end else if (second_beat) begin
      egress_data  <= queue_data[read_pointer][255:128];
    end
  end

  // the pipeline moves next cycle only if the queue can take every burst the combiner may still push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ({1'b0, occupancy_next} + {2'b00, token_reserve}) <= 4'(DEPTH);
    end
  end

  assign credits_full = credits == 2'(CREDITS);
  assign busy         = (occupancy != 3'd0) | egress_valid;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(token_valid && occupancy == 3'(DEPTH)));
  no_credit_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(credit_returned && credits == 2'(CREDITS)));

endmodule
