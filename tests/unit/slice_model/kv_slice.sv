// traffic model of the slice for the top unit testbench: every accepted
// beat becomes one burst (address header[30:0], entry header[34:31], data
// {rope, data}); header[39] asks for a dropped token instead
module kv_slice
  import kv_pkg::*;
#(
  parameter int ROTATOR_PAIRS = 4
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic                     chunk_valid,
  output logic                     chunk_ready,
  input  logic [DATA_W-1:0]        chunk_data,
  input  logic [ROPE_W-1:0]        chunk_rope,
  input  logic [HEADER_W-1:0]      chunk_header,
  input  logic                     append_valid,
  output logic                     append_ready,
  input  logic [DATA_W-1:0]        append_data,
  input  logic [ROPE_W-1:0]        append_rope,
  input  logic [HEADER_W-1:0]      append_header,
  output logic                     egress_valid,
  output logic                     egress_last,
  output logic [127:0]             egress_data,
  output logic [ADDR_W-1:0]        egress_addr,
  output logic [ENTRY_W-1:0]       egress_entry,
  input  logic                     credit,
  input  logic [PORTS-1:0]         ack_valid,
  input  logic [PORTS*ENTRY_W-1:0] ack_entry,
  input  logic                     gather_query_valid,
  input  logic [PAGE_W-1:0]        gather_query_page,
  output logic                     gather_hit,
  input  logic                     step_valid,
  input  logic [BUDGET_W-1:0]      step_budget,
  input  logic [ADDR_W-1:0]        scale_base,
  output logic                     idle,
  output logic                     ack_dropped,
  output logic                     token_dropped
);

  assign scan_out = '0;

  typedef struct packed {
    logic [ADDR_W-1:0]  addr;
    logic [ENTRY_W-1:0] entry;
    logic [255:0]       data;
  } burst_t;

  burst_t     fifo [$];
  int         credits;
  int         count [16];
  int         accepted;
  int         steps;
  int         last_budget;
  int         credit_errors;
  int         edges;
  logic       second_beat;
  burst_t     sending;
  logic [PORTS-1:0]         held_ack_valid;
  logic [PORTS*ENTRY_W-1:0] held_ack_entry;
  logic                     query_valid;
  logic [PAGE_W-1:0]        query_page;

  function automatic logic page_valid(logic [PAGE_W-1:0] page);
    for (int e = 0; e < 16; e++) begin
      if (count[e] > 0 && page == PAGE_W'(24'h100 + e)) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take(logic [DATA_W-1:0] data, logic [ROPE_W-1:0] rope, logic [HEADER_W-1:0] header);
    burst_t b;
    accepted++;
    if (header[39]) begin
      token_dropped <= 1'b1;
    end else begin
      b.addr = header[30:0];
      b.entry = header[34:31];
      b.data = {rope, data};
      fifo.push_back(b);
      count[b.entry]++;
    end
  endtask

  // idle is taken from the state before this edge, like a registered idle
  logic idle_now;

  always @(posedge clk) begin
    edges++;
    idle_now = fifo.size() == 0 && !second_beat && credits == CREDITS && !gather_hit && held_ack_valid == '0
               && (count.sum() == 0);
    token_dropped <= 1'b0;
    ack_dropped <= 1'b0;
    if (!rst_n) begin
      fifo.delete();
      credits = CREDITS;
      for (int e = 0; e < 16; e++) count[e] = 0;
      chunk_ready <= 1'b0;
      append_ready <= 1'b0;
      egress_valid <= 1'b0;
      egress_last <= 1'b0;
      second_beat <= 1'b0;
      held_ack_valid <= '0;
      query_valid <= 1'b0;
      gather_hit <= 1'b0;
      idle <= 1'b0;
    end else begin
      // gather compare first, on the state before this edge
      gather_hit <= query_valid & page_valid(query_page);
      query_valid <= gather_query_valid;
      query_page <= gather_query_page;

      if (chunk_valid && chunk_ready) take(chunk_data, chunk_rope, chunk_header);
      if (append_valid && append_ready) take(append_data, append_rope, append_header);
      chunk_ready <= fifo.size() < 48;
      append_ready <= fifo.size() < 48;

      if (credit) credits++;
      if (credits > CREDITS) credit_errors++;

      // egress, one beat a cycle, a burst only with a credit
      egress_valid <= 1'b0;
      egress_last <= 1'b0;
      if (second_beat) begin
        egress_valid <= 1'b1;
        egress_last <= 1'b1;
        egress_data <= sending.data[255:128];
        second_beat <= 1'b0;
      end else if (fifo.size() > 0 && credits > 0) begin
        sending = fifo.pop_front();
        credits--;
        egress_valid <= 1'b1;
        egress_data <= sending.data[127:0];
        egress_addr <= sending.addr;
        egress_entry <= sending.entry;
        second_beat <= 1'b1;
      end

      // acks are applied the cycle after the slice ack register
      for (int l = 0; l < PORTS; l++) begin
        if (held_ack_valid[l]) begin
          if (count[held_ack_entry[4*l +: 4]] == 0) begin
            ack_dropped <= 1'b1;
          end else begin
            count[held_ack_entry[4*l +: 4]]--;
          end
        end
      end
      held_ack_valid <= ack_valid;
      held_ack_entry <= ack_entry;


      if (step_valid) begin
        steps++;
        last_budget = int'(step_budget);
      end

      idle <= idle_now;
    end
  end

endmodule
