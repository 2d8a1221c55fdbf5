module kv_admit
  import kv_pkg::*;
#(
  parameter int ROTATOR_PAIRS = 4
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  input  logic                   step_valid,
  input  logic [BUDGET_W-1:0]    step_budget,

  input  logic                   chunk_head_valid,
  input  logic [DATA_W-1:0]      chunk_head_data,
  input  logic [ROPE_W-1:0]      chunk_head_rope,
  input  logic [HEADER_W-1:0]    chunk_head_header,
  input  logic [HEADER_W-1:0]    chunk_head_header_next,
  output logic                   chunk_pop,
  input  logic                   append_head_valid,
  input  logic [DATA_W-1:0]      append_head_data,
  input  logic [ROPE_W-1:0]      append_head_rope,
  input  logic [HEADER_W-1:0]    append_head_header,
  input  logic [HEADER_W-1:0]    append_head_header_next,
  output logic                   append_pop,

  output logic [1:0]             wait_valid,
  output logic [2*PAGE_W-1:0]    wait_page,

  output logic [2*PAGE_W-1:0]    lookup_page,
  input  logic [1:0]             lookup_hit,
  input  logic [2*ENTRY_W-1:0]   lookup_entry,
  input  logic                   guard,
  input  logic                   free_one,
  input  logic                   free_two,
  input  logic [ENTRY_W-1:0]     free_low,
  input  logic [ENTRY_W-1:0]     free_high,
  output logic                   add_valid,
  output logic [ENTRY_W-1:0]     add_entry,
  output logic                   page_write,
  output logic [PAGE_W-1:0]      add_page,
  output logic                   add_tile,
  output logic                   reserve_valid,
  output logic [ENTRY_W-1:0]     reserve_entry,
  output logic                   release_reserved,

  output logic                   rot_valid,
  output logic [DATA_W-1:0]      rot_data,
  output logic [ROPE_W-1:0]      rot_rope,
  output beat_ctrl_t             rot_ctrl,

  input  logic [1:0]             bank_busy,
  output logic                   flush_push,
  output flush_cmd_t             flush_cmd,

  output logic                   token_dropped,
  output logic                   busy
);

  localparam int GAP    = (4 + ROTATOR_PAIRS - 1) / ROTATOR_PAIRS - 1;
  localparam int GAP_W  = 2;
  localparam int CHUNK  = 0;
  localparam int APPEND = 1;

  typedef enum logic [1:0] {
    TILE_NONE    = 2'd0,
    TILE_FILLING = 2'd1,
    TILE_OPEN    = 2'd2
  } tile_state_t;

  // port side
  logic                  head_valid       [2];
  logic [DATA_W-1:0]     head_data        [2];
  logic [ROPE_W-1:0]     head_rope        [2];
  logic [HEADER_W-1:0]   head_header      [2];
  logic [HEADER_W-1:0]   head_header_next [2];
  logic                  pop              [2];
  logic [4:0]            pop_beat         [2];

  assign head_valid[CHUNK]        = chunk_head_valid;
  assign head_data[CHUNK]         = chunk_head_data;
  assign head_rope[CHUNK]         = chunk_head_rope;
  assign head_header[CHUNK]       = chunk_head_header;
  assign head_header_next[CHUNK]  = chunk_head_header_next;
  assign head_valid[APPEND]       = append_head_valid;
  assign head_data[APPEND]        = append_head_data;
  assign head_rope[APPEND]        = append_head_rope;
  assign head_header[APPEND]      = append_head_header;
  assign head_header_next[APPEND] = append_head_header_next;
  assign chunk_pop                = pop[CHUNK];
  assign append_pop               = pop[APPEND];

  // held beat of each port
  logic                  held_valid    [2];
  logic [4:0]            held_beat     [2];
  logic                  held_first    [2];
  logic                  held_middle   [2];
  logic                  held_last     [2];
  logic                  held_decision [2];
  logic [DATA_W-1:0]     held_data     [2];
  logic [ROPE_W-1:0]     held_rope     [2];
  logic [HEADER_W-1:0]   held_header   [2];
  logic                  leave         [2];
  logic                  leave_ready   [2];

  // token at the issue point
  logic                  token_active;
  logic                  token_idle;
  logic                  token_passing;
  logic                  token_dropping;
  logic                  token_port;
  logic                  dropping;
  logic                  token_tile;
  logic                  token_bank;
  logic [PAGE_W-1:0]     k_page;
  logic [SLOT_W-1:0]     k_slot;
  logic [ENTRY_W-1:0]    k_entry;
  logic [PAGE_W-1:0]     v_page;
  logic [SLOT_W-1:0]     v_slot;
  logic [ENTRY_W-1:0]    v_entry;
  logic [ENTRY_W-1:0]    reserved_entry;
  logic                  last_flush;
  flush_cmd_t            last_cmd;

  // tile kept by admission
  tile_state_t           tile_state;
  logic                  tile_bank;
  logic [PAGE_W-1:0]     tile_page;
  logic [5:0]            tile_fill;
  logic [ENTRY_W-1:0]    tile_entry;

  logic [BUDGET_W-1:0]   allowance;
  logic [GAP_W-1:0]      gap;
  logic                  gap_clear;

  assign gap_clear = gap == '0;

  // verdict, worked out one cycle ahead
  logic                  verdict_start;
  logic                  verdict_drop;
  logic                  verdict_v;
  logic                  verdict_port;
  logic                  verdict_tile;
  logic                  verdict_join;
  logic                  verdict_alloc;
  logic [ENTRY_W-1:0]    verdict_entry;
  logic [ENTRY_W-1:0]    verdict_reserve;
  logic                  verdict_bank;
  logic                  verdict_first_flush;

  // ingress to held registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign pop[p] = advance & head_valid[p] & (~held_valid[p] | leave_ready[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_beat[p]      <= '0;
        held_valid[p]    <= 1'b0;
        held_decision[p] <= 1'b0;
      end else begin
        if (pop[p]) begin
          pop_beat[p] <= pop_beat[p] + 1'b1;
        end
        if (pop[p]) begin
          held_valid[p]    <= 1'b1;
          held_decision[p] <= (pop_beat[p] == 5'd0) | (pop_beat[p] == 5'd16);
        end else if (leave[p]) begin
          held_valid[p]    <= 1'b0;
          held_decision[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop[p]) begin
        held_beat[p]   <= pop_beat[p];
        held_first[p]  <= pop_beat[p] == 5'd0;
        held_middle[p] <= pop_beat[p] == 5'd16;
        held_last[p]   <= pop_beat[p] == 5'd31;
        held_data[p]   <= head_data[p];
        held_header[p] <= head_header[p];
      end
    end

    always_ff @(posedge clk) begin
      if (pop[p] & ~pop_beat[p][4]) begin
        held_rope[p] <= head_rope[p];
      end
    end

    assign wait_valid[p]                 = held_valid[p];
    assign wait_page[p*PAGE_W +: PAGE_W] = held_header[p][HDR_PAGE_LSB +: PAGE_W];
  end

  // beat at the issue point
  logic                  front_port;
  logic                  front_valid;
  logic [4:0]            front_beat;
  logic [HEADER_W-1:0]   front_header;
  logic [PAGE_W-1:0]     front_page;
  logic [SLOT_W-1:0]     front_slot;
  logic                  front_end;
  logic                  front_middle;
  logic                  front_last;

  assign front_valid   = held_valid[front_port];
  assign front_beat    = held_beat[front_port];
  assign front_header  = held_header[front_port];
  assign front_page    = front_header[HDR_PAGE_LSB +: PAGE_W];
  assign front_slot    = front_header[HDR_SLOT_LSB +: SLOT_W];
  assign front_end     = front_header[HDR_END_BIT];
  assign front_middle  = held_middle[front_port];
  assign front_last    = held_last[front_port];

  logic                  start;
  logic                  start_drop;
  logic                  v_take;
  logic                  issue;
  logic                  discard;

  // each held beat is judged on its own registers and the port choice comes last,
  // because leave drives the pop and every held data enable. advance arrives late from
  // its large fanout tree, so it enters last too.
  logic [1:0]            go_start;
  logic [1:0]            go_drop;
  logic [1:0]            go_v;
  logic [1:0]            go_issue;
  logic [1:0]            go_discard;
  logic [1:0]            selected;

  for (genvar p = 0; p < 2; p++) begin : g_go
    assign selected[p]    = front_port == p[0];
    assign go_start[p]    = token_idle & held_valid[p] & held_first[p] & verdict_start & gap_clear;
    assign go_drop[p]     = token_idle & held_valid[p] & held_first[p] & verdict_drop;
    assign go_v[p]        = token_passing & held_valid[p] & held_middle[p] & verdict_v & gap_clear;
    assign go_issue[p]    = go_start[p] | go_v[p] | (token_passing & held_valid[p] & ~held_middle[p] & gap_clear);
    assign go_discard[p]  = go_drop[p] | (token_dropping & held_valid[p]);
    assign leave_ready[p] = selected[p] & (go_issue[p] | go_discard[p]);
    assign leave[p]       = advance & leave_ready[p];
  end

  assign start      = advance & |(selected & go_start);
  assign start_drop = advance & |(selected & go_drop);
  assign v_take     = advance & |(selected & go_v);
  assign issue      = advance & |(selected & go_issue);
  assign discard    = advance & |(selected & go_discard);

  // the verdict is for the beat at the issue point in the next cycle. Between the two
  // cycles only acks and finished flushes change what it reads, and both only free
  // resources. Each port is looked up on its own so that the port choice stays off the
  // compare path.
  logic                  candidate_valid  [2];
  logic                  candidate_first  [2];
  logic                  candidate_middle [2];
  logic [HEADER_W-1:0]   candidate_header [2];

  for (genvar p = 0; p < 2; p++) begin : g_candidate
    logic keep_held;

    assign keep_held = pop[p] ? (pop_beat[p] == 5'd0) | (pop_beat[p] == 5'd16) : held_decision[p] & ~leave[p];

    always_ff @(posedge clk) begin
      if (keep_held & pop[p]) begin
        candidate_header[p] <= head_header[p];
      end else if (~keep_held) begin
        candidate_header[p] <= head_header_next[p];
      end
    end

    assign candidate_valid[p]  = held_decision[p] | head_valid[p];
    assign candidate_first[p]  = held_decision[p] ? held_first[p] : pop_beat[p] == 5'd0;
    assign candidate_middle[p] = held_decision[p] ? held_middle[p] : pop_beat[p] == 5'd16;
    assign lookup_page[p*PAGE_W +: PAGE_W] = candidate_header[p][HDR_PAGE_LSB +: PAGE_W];
  end

  logic                  boundary;
  logic                  append_first;
  logic                  chunk_first;
  logic                  candidate_port;
  logic                  candidate_start;
  logic                  candidate_v;
  logic                  candidate_hit;
  logic [ENTRY_W-1:0]    candidate_entry;
  logic [PAGE_W-1:0]     chunk_page;
  logic [SLOT_W-1:0]     chunk_slot;
  logic                  chunk_layout;

  assign boundary        = ~token_active | (front_valid & front_last);
  assign append_first    = candidate_valid[APPEND] & candidate_first[APPEND];
  assign chunk_first     = candidate_valid[CHUNK] & candidate_first[CHUNK];
  assign candidate_port  = boundary ? append_first : token_port;
  assign candidate_start = boundary & (append_first | chunk_first);
  assign candidate_v     = ~boundary & ~dropping & candidate_valid[token_port] & candidate_middle[token_port];
  assign candidate_hit   = lookup_hit[candidate_port];
  assign candidate_entry = lookup_entry[candidate_port*ENTRY_W +: ENTRY_W];
  assign chunk_page      = candidate_header[CHUNK][HDR_PAGE_LSB +: PAGE_W];
  assign chunk_slot      = candidate_header[CHUNK][HDR_SLOT_LSB +: SLOT_W];
  assign chunk_layout    = candidate_header[CHUNK][HDR_LAYOUT_BIT];

  // front_port equals token_active ? token_port : verdict_port, kept as a register
  // because it selects every data bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_port <= 1'b0;
    end else if (start | start_drop) begin
      front_port <= verdict_port;
    end else if (~token_active | ((issue | discard) & front_last)) begin
      front_port <= candidate_port;
    end
  end

  logic                  push_soon;
  logic [1:0]            bank_blocked;

  // a flush pushed by the last beat leaving now shows in bank_busy only a cycle later
  assign push_soon       = token_active & ~dropping & front_valid & front_last & last_flush;
  assign bank_blocked[0] = bank_busy[0] | (push_soon & ~last_cmd.bank);
  assign bank_blocked[1] = bank_busy[1] | (push_soon & last_cmd.bank);

  // tile rules, for a chunk candidate only
  logic                  candidate_tile;
  logic                  same_page;
  logic                  same_fill;
  logic                  rule_join;
  logic                  rule_resume;
  logic                  rule_fresh;
  logic                  rule_drop;
  logic                  fresh_bank;
  logic                  fresh_bank_free;
  logic                  tile_ready;

  assign candidate_tile = ~candidate_port & ~chunk_layout;
  assign same_page      = tile_page == chunk_page;
  assign same_fill      = tile_fill == {1'b0, chunk_slot};
  assign rule_join      = (tile_state == TILE_FILLING) & same_page & same_fill;
  assign rule_resume    = (tile_state == TILE_OPEN) & same_page & same_fill;
  assign rule_fresh     = ~rule_join & ~rule_resume & (chunk_slot == '0);
  assign rule_drop      = ~rule_join & ~rule_resume & ~rule_fresh;

  always_comb begin
    if (tile_state == TILE_NONE) begin
      fresh_bank      = bank_blocked[0];
      fresh_bank_free = ~(bank_blocked[0] & bank_blocked[1]);
    end else begin
      fresh_bank      = ~tile_bank;
      fresh_bank_free = ~bank_blocked[~tile_bank];
    end
  end

  assign tile_ready = rule_join | (rule_resume & ~bank_blocked[tile_bank]) | (rule_fresh & fresh_bank_free);

  // admission checks
  logic [BUDGET_W-1:0]   allowance_soon;
  logic                  allowance_ok;
  logic                  tracker_ok;

  assign allowance_soon = step_valid ? step_budget : allowance;
  assign allowance_ok   = candidate_port | (allowance_soon != '0);

  // any count above the guard blocks a start, because the V entry is not known yet
  assign tracker_ok     = ~guard & (candidate_hit ? free_one : free_two);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_start <= 1'b0;
      verdict_drop  <= 1'b0;
      verdict_v     <= 1'b0;
      verdict_port  <= 1'b0;
    end else begin
      verdict_start <= candidate_start & allowance_ok & (candidate_tile ? tile_ready : 1'b1) & tracker_ok;
      verdict_drop  <= candidate_start & allowance_ok & candidate_tile & rule_drop;
      verdict_v     <= candidate_v;
      verdict_port  <= candidate_port;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_start | candidate_v) begin
      verdict_tile        <= candidate_tile;
      verdict_join        <= candidate_tile & rule_join;
      verdict_alloc       <= ~candidate_hit;
      verdict_reserve     <= candidate_hit ? free_low : free_high;
      verdict_bank        <= rule_fresh ? fresh_bank : tile_bank;
      verdict_first_flush <= candidate_tile & rule_fresh & (tile_state == TILE_FILLING);
      if (candidate_v) begin
        verdict_entry <= candidate_hit ? candidate_entry : reserved_entry;
      end else if (candidate_tile & rule_join) begin
        verdict_entry <= tile_entry;
      end else if (candidate_hit) begin
        verdict_entry <= candidate_entry;
      end else begin
        verdict_entry <= free_low;
      end
    end
  end

  // tracker requests
  assign add_valid        = (start & ~verdict_join) | v_take;
  assign page_write       = verdict_alloc & (verdict_start | verdict_v);
  assign add_entry        = verdict_entry;
  assign add_page         = front_page;
  assign add_tile         = ~token_active & verdict_tile;
  assign reserve_valid    = start;
  assign reserve_entry    = verdict_reserve;
  assign release_reserved = v_take;

  // control of the beat at the issue point
  beat_ctrl_t            front_ctrl;

  always_comb begin
    front_ctrl.key       = ~front_beat[4];
    front_ctrl.half_beat = front_beat[3:0];
    front_ctrl.cm        = token_active ? token_tile & ~front_beat[4] : verdict_tile;
    front_ctrl.bank      = token_active ? token_bank : verdict_bank;
    front_ctrl.flush     = token_active ? front_last & last_flush : verdict_first_flush;
    if (~token_active | front_middle) begin
      front_ctrl.page  = front_page;
      front_ctrl.slot  = front_slot;
      front_ctrl.entry = verdict_entry;
    end else if (front_beat[4]) begin
      front_ctrl.page  = v_page;
      front_ctrl.slot  = v_slot;
      front_ctrl.entry = v_entry;
    end else begin
      front_ctrl.page  = k_page;
      front_ctrl.slot  = k_slot;
      front_ctrl.entry = k_entry;
    end
  end

  // rotator input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else if (advance) begin
      rot_valid <= issue;
    end
  end

  // data and control load whenever a beat is at the issue point, so the admission
  // decision drives only the valid bit
  always_ff @(posedge clk) begin
    if (advance & front_valid) begin
      rot_data <= held_data[front_port];
      rot_ctrl <= front_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & front_valid & ~front_beat[4]) begin
      rot_rope <= held_rope[front_port];
    end
  end

  // token registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_active <= 1'b0;
      dropping     <= 1'b0;
    end else if (start | start_drop) begin
      token_active <= 1'b1;
      dropping     <= start_drop;
    end else if ((issue | discard) & front_last) begin
      token_active <= 1'b0;
      dropping     <= 1'b0;
    end
  end

  // one-hot copy of token_active and dropping for the issue terms only, to keep the
  // wide fanout of token_active off the pop path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_idle     <= 1'b1;
      token_passing  <= 1'b0;
      token_dropping <= 1'b0;
    end else if (start | start_drop) begin
      token_idle     <= 1'b0;
      token_passing  <= start;
      token_dropping <= start_drop;
    end else if ((issue | discard) & front_last) begin
      token_idle     <= 1'b1;
      token_passing  <= 1'b0;
      token_dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start | start_drop) begin
      token_port <= verdict_port;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      token_tile     <= verdict_tile;
      token_bank     <= verdict_bank;
      k_page         <= front_page;
      k_slot         <= front_slot;
      k_entry        <= verdict_entry;
      reserved_entry <= verdict_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (v_take) begin
      v_page  <= front_page;
      v_slot  <= front_slot;
      v_entry <= verdict_entry;
    end
  end

  // flush planned at the start of a token
  logic                  allowance_empty;
  logic                  tile_last;
  logic                  plan_flush;
  logic                  plan_keep;

  assign allowance_empty = step_valid ? (step_budget == '0) : (allowance <= BUDGET_W'(1));
  assign tile_last       = front_slot == 5'd31;

  always_comb begin
    if (verdict_tile) begin
      plan_flush = tile_last | front_end | allowance_empty;
      plan_keep  = ~tile_last;
    end else begin
      plan_flush = (tile_state == TILE_FILLING) & allowance_empty;
      plan_keep  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_flush <= 1'b0;
    end else if (start) begin
      last_flush <= plan_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (start & plan_flush) begin
      if (verdict_tile) begin
        last_cmd.bank  <= verdict_bank;
        last_cmd.count <= {1'b0, front_slot} + 1'b1;
        last_cmd.page  <= front_page;
        last_cmd.entry <= verdict_entry;
      end else begin
        last_cmd.bank  <= tile_bank;
        last_cmd.count <= tile_fill;
        last_cmd.page  <= tile_page;
        last_cmd.entry <= tile_entry;
      end
      last_cmd.keep <= plan_keep;
    end
  end

  // flush command push
  always_comb begin
    flush_push = issue & front_ctrl.flush;
    if (token_active) begin
      flush_cmd = last_cmd;
    end else begin
      flush_cmd.bank  = tile_bank;
      flush_cmd.count = tile_fill;
      flush_cmd.page  = tile_page;
      flush_cmd.entry = tile_entry;
      flush_cmd.keep  = 1'b0;
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state <= TILE_NONE;
    end else if (start & verdict_tile) begin
      if (tile_last) begin
        tile_state <= TILE_NONE;
      end else if (plan_flush) begin
        tile_state <= TILE_OPEN;
      end else begin
        tile_state <= TILE_FILLING;
      end
    end else if (start & plan_flush) begin
      tile_state <= TILE_OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (start & verdict_tile) begin
      tile_bank  <= verdict_bank;
      tile_page  <= front_page;
      tile_fill  <= {1'b0, front_slot} + 1'b1;
      tile_entry <= verdict_entry;
    end
  end

  // step allowance, the step load wins over a token started in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowance <= '0;
    end else if (step_valid) begin
      allowance <= step_budget;
    end else if (start & (allowance != '0)) begin
      allowance <= allowance - 1'b1;
    end
  end

  // rotator throttle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (advance) begin
      if (issue & front_ctrl.key & (GAP != 0)) begin
        gap <= GAP_W'(GAP);
      end else if (!gap_clear) begin
        gap <= gap - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_dropped <= 1'b0;
    end else begin
      token_dropped <= start_drop;
    end
  end

  assign busy = held_valid[CHUNK] | held_valid[APPEND] | (pop_beat[CHUNK] != '0) | (pop_beat[APPEND] != '0)
              | token_active | rot_valid | (tile_state != TILE_NONE);

endmodule
