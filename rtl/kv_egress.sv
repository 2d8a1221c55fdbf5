module kv_egress
  import kv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               token_possible,
  input  logic               token_request,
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
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [DEPTH-1:0]   read_select_next;
  logic [2*DEPTH-1:0] half_select;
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
  assign flush_ready = ~token_request & ((occupancy - {2'b00, pop}) <= 3'd1);
  assign push        = token_valid | (flush_valid & flush_ready);

  // the free entry at the write pointer loads whenever a burst may be offered, and the pointer moves
  // only on a push, so the wide load enable comes from registers and not from the push decision
  logic offer;

  assign offer = (token_possible | flush_valid) & ~occupancy[2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (offer && write_select[i]) begin
        queue_data[i]  <= token_request ? token_data : flush_data;
        queue_addr[i]  <= token_request ? token_addr : flush_addr;
        queue_entry[i] <= token_request ? token_entry : flush_entry;
      end
    end
  end

  logic [2:0] occupancy_next;

  assign read_select_next = pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  assign occupancy_next = occupancy + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select  <= DEPTH'(1);
      read_select   <= DEPTH'(1);
      half_select   <= (2*DEPTH)'(1);
      occupancy     <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select   <= read_select_next;
      for (int i = 0; i < DEPTH; i++) begin
        half_select[2*i]   <= read_select_next[i] & ~start;
        half_select[2*i+1] <= read_select_next[i] & start;
      end
      occupancy     <= occupancy_next;
    end
  end

  // link beats and credits
  // start is decided a cycle ahead from the next queue and credit state, because it loads the
  // whole output register and must not wait for the push decision
  logic [1:0] credits_next;

  assign credits_next = credits - {1'b0, start} + {1'b0, credit_returned};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start           <= 1'b0;
      second_beat     <= 1'b0;
      egress_valid    <= 1'b0;
      egress_last     <= 1'b0;
      credits         <= 2'(CREDITS);
      credit_returned <= 1'b0;
    end else begin
      start           <= ~start & (occupancy_next != 3'd0) & ((credits_next != 2'd0) | credit);
      second_beat     <= start;
      egress_valid    <= start | second_beat;
      egress_last     <= second_beat;
      credits         <= credits_next;
      credit_returned <= credit;
    end
  end

  logic [127:0]       head_half;
  logic [ADDR_W-1:0]  head_addr;
  logic [ENTRY_W-1:0] head_entry;

  always_comb begin
    head_half  = '0;
    head_addr  = '0;
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_half  = head_half | ({128{half_select[2*i]}} & queue_data[i][127:0]) | ({128{half_select[2*i+1]}} & queue_data[i][255:128]);
      head_addr  = head_addr | ({ADDR_W{read_select[i]}} & queue_addr[i]);
      head_entry = head_entry | ({ENTRY_W{read_select[i]}} & queue_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (start || second_beat) begin
      egress_data <= head_half;
    end
    if (start) begin
      egress_addr  <= head_addr;
      egress_entry <= head_entry;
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

  token_offered: assert property (@(posedge clk) disable iff (!rst_n) !(token_valid && !token_request));
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(token_valid && occupancy == 3'(DEPTH)));
  no_credit_overrun: assert property (@(posedge clk) disable iff (!rst_n) !(credit_returned && credits == 2'(CREDITS)));

endmodule
