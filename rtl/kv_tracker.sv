module kv_tracker
  import kv_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [2*PAGE_W-1:0]      lookup_page,
  output logic [1:0]               lookup_hit,
  output logic [2*ENTRY_W-1:0]     lookup_entry,
  output logic                     guard,
  output logic                     free_one,
  output logic                     free_two,
  output logic [ENTRY_W-1:0]       free_low,
  output logic [ENTRY_W-1:0]       free_high,

  input  logic                     add_valid,
  input  logic [ENTRY_W-1:0]       add_entry,
  input  logic                     page_write,
  input  logic [PAGE_W-1:0]        add_page,
  input  logic                     add_tile,
  input  logic                     reserve_valid,
  input  logic [ENTRY_W-1:0]       reserve_entry,
  input  logic                     release_reserved,

  input  logic [PORTS-1:0]         ack_valid,
  input  logic [PORTS*ENTRY_W-1:0] ack_entry,

  input  logic                     query_valid,
  input  logic [PAGE_W-1:0]        query_page,
  input  logic [3:0]               skid_valid,
  input  logic [4*PAGE_W-1:0]      skid_page,
  input  logic [1:0]               wait_valid,
  input  logic [2*PAGE_W-1:0]      wait_page,
  output logic                     gather_hit,

  output logic                     ack_dropped,
  output logic                     busy
);

  logic [PAGE_W-1:0]  page     [ENTRIES];
  logic [COUNT_W-1:0] count    [ENTRIES];
  logic [ENTRIES-1:0] reserved;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] over;
  logic [ENTRIES-1:0] match [2];
  logic [ENTRIES-1:0] short;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [2:0]         acks;
    logic [COUNT_W-1:0] base;
    logic [COUNT_W-1:0] increment;
    logic [COUNT_W-1:0] added;
    logic               add_here;

    assign valid[e] = count[e] != '0;
    assign free[e]  = ~valid[e] & ~reserved[e];
    assign over[e]  = valid[e] & (count[e] > COUNT_W'(COUNT_GUARD));
    assign match[0][e] = valid[e] & (page[e] == lookup_page[0 +: PAGE_W]);
    assign match[1][e] = valid[e] & (page[e] == lookup_page[PAGE_W +: PAGE_W]);

    // acks to this entry, any number of lanes
    always_comb begin
      acks = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        if (ack_valid[lane] && ack_entry[lane*ENTRY_W +: ENTRY_W] == ENTRY_W'(e)) begin
          acks = acks + 1'b1;
        end
      end
    end

    // acks beyond the count are dropped and the count stops at zero, and an add of the
    // same cycle is applied in full on top. The add is folded into one offset, so one
    // adder follows the ack count and the late add decision only selects.
    assign short[e]  = {7'b0, acks} > count[e];
    assign base      = short[e] ? '0 : count[e] - {7'b0, acks};
    assign increment = add_tile ? COUNT_W'(TILE_BURSTS) : COUNT_W'(TOKEN_MAJOR_BURSTS);
    assign added     = short[e] ? increment : count[e] + (increment - {7'b0, acks});
    assign add_here  = add_valid & (add_entry == ENTRY_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else begin
        count[e] <= add_here ? added : base;
      end
    end

    // the page of the chosen free entry is written before the start is certain. A free
    // entry's page is never compared, so a write without the add is harmless.
    always_ff @(posedge clk) begin
      if (page_write & ~valid[e] & (add_entry == ENTRY_W'(e))) begin
        page[e] <= add_page;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[e] <= 1'b0;
      end else if (reserve_valid & (reserve_entry == ENTRY_W'(e))) begin
        reserved[e] <= 1'b1;
      end else if (release_reserved) begin
        reserved[e] <= 1'b0;
      end
    end
  end

  // admission lookup, one per port, at most one match each
  always_comb begin
    lookup_entry = '0;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (match[p][e]) begin
          lookup_entry[p*ENTRY_W +: ENTRY_W] = lookup_entry[p*ENTRY_W +: ENTRY_W] | ENTRY_W'(e);
        end
      end
    end
  end

  always_comb begin
    free_low  = '0;
    free_high = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_low = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (free[e]) begin
        free_high = ENTRY_W'(e);
      end
    end
  end

  assign lookup_hit = {|match[1], |match[0]};
  assign guard      = |over;
  assign free_one   = |free;
  assign free_two   = free_one & (free_low != free_high);

  // gather compare
  logic              query_valid_q;
  logic [PAGE_W-1:0] query_page_q;
  logic              query_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid_q <= 1'b0;
    end else begin
      query_valid_q <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_page_q <= query_page;
    end
  end

  always_comb begin
    query_match = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      query_match = query_match | (valid[e] & (page[e] == query_page_q));
    end
    for (int i = 0; i < 4; i++) begin
      query_match = query_match | (skid_valid[i] & (skid_page[i*PAGE_W +: PAGE_W] == query_page_q));
    end
    for (int i = 0; i < 2; i++) begin
      query_match = query_match | (wait_valid[i] & (wait_page[i*PAGE_W +: PAGE_W] == query_page_q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_hit  <= 1'b0;
      ack_dropped <= 1'b0;
    end else begin
      gather_hit  <= query_valid_q & query_match;
      ack_dropped <= |short;
    end
  end

  assign busy = (|valid) | (|reserved);

endmodule
