module kv_write_scheduler_tb;
  import kv_ref_pkg::*;

  localparam logic [11:0] REG_STEP_PERIOD  = 12'h000;
  localparam logic [11:0] REG_STEP_BUDGET  = 12'h004;
  localparam logic [11:0] REG_SCALE_BASE   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h010;
  localparam logic [11:0] REG_EPOCH        = 12'h014;
  localparam int CHUNK = 0;
  localparam int APPEND = 1;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts out of phase and never lines up with clk
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic [7:0] chunk_valid;
  logic [7:0] chunk_ready;
  logic [1023:0] chunk_data;
  logic [1023:0] chunk_rope;
  logic [319:0] chunk_header;
  logic [7:0] append_valid;
  logic [7:0] append_ready;
  logic [1023:0] append_data;
  logic [1023:0] append_rope;
  logic [319:0] append_header;
  logic [3:0] wr_valid;
  logic [3:0] wr_ready;
  logic [123:0] wr_addr;
  logic [1023:0] wr_data;
  logic [35:0] wr_tag;
  logic [3:0] ack_valid;
  logic [35:0] ack_tag;
  logic gather_query_valid;
  logic [23:0] gather_query_page;
  logic gather_query_ready;
  logic gather_resp_valid;
  logic gather_resp_hold;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  kv_write_scheduler dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .chunk_valid(chunk_valid),
    .chunk_ready(chunk_ready),
    .chunk_data(chunk_data),
    .chunk_rope(chunk_rope),
    .chunk_header(chunk_header),
    .append_valid(append_valid),
    .append_ready(append_ready),
    .append_data(append_data),
    .append_rope(append_rope),
    .append_header(append_header),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_tag(wr_tag),
    .ack_valid(ack_valid),
    .ack_tag(ack_tag),
    .gather_query_valid(gather_query_valid),
    .gather_query_page(gather_query_page),
    .gather_query_ready(gather_query_ready),
    .gather_resp_valid(gather_resp_valid),
    .gather_resp_hold(gather_resp_hold),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  int cycle;
  int errors;
  int max_cycles;
  kv_ref_model model;

  // ingress drivers, port 0 is chunk_ and port 1 is append_
  kv_token tokens [8][2][$];
  int beat_of [8][2];
  bit offering [8][2];
  int pace [8][2];
  int jitter [8][2];
  int next_offer [8][2];
  int beats_accepted [8][2];
  int page_counter [8];
  int pages_of [8][$];
  bit named [int];

  // dropped tokens leave their pages in a skid buffer for an unknown time
  int unsure [int];
  int unsure_page [8][2][$];
  int unsure_until [8][2][$];

  // write ports and acks
  typedef struct {
    int due;
    logic [8:0] tag;
    int page;
    bit scale;
    bit stale;
  } ack_t;
  ack_t acks_waiting [$];
  ack_t lane_ack [4];
  bit lane_busy [4];
  int wr_ready_permille;
  int wr_stall_until;
  int ack_latency_min;
  int ack_latency_max;
  int scale_ack_extra;
  bit hold_acks [8];
  bit stale_in_reset;
  logic [255:0] memory [int];
  int first_write [int];
  int entry_users [8][16];
  int entry_page [8][16];
  int page_entry [int];
  int page_unacked [int];
  int page_unacked_scale [int];
  bit previous_offer [4];
  logic [30:0] previous_addr [4];
  logic [255:0] previous_data [4];
  logic [8:0] previous_tag [4];
  int writes_seen;
  ack_t injected [$];

  // gathers
  typedef struct {
    int accepted;
    int page;
    int acked_before;
    bit known;
    bit hold;
  } query_t;
  query_t queries [$];
  typedef struct {
    int at;
    int page;
  } ack_event_t;
  ack_event_t recent_acks [$];
  int query_page_list [$];
  int query_every;
  int next_query;
  bit query_offered;
  int query_page_now;
  int query_direct [$];
  int gather_latency_max;
  int answers;
  int hold_answers [int];
  int free_answers [int];
  int scale_only_holds [int];
  int last_hold [int];
  int last_write [int];
  int page_written [int];
  int last_ack_at [int];

  // resets, steps and registers
  bit core_running;
  int reset_first_edge;
  int release_edge;
  int core_run_edge;
  int epoch;
  logic [31:0] status_expected;
  int step_period;
  int step_budget;
  int next_step;
  int presetn_release_edges;

  // clock gating
  int last_busy [8];
  bit valid_before [8][2];
  int gated_wakes;

  // The ports have no defined value before a reset has acted. A reset that is low from time 0
  // gives its synchronizer no assertion edge, so it acts on the first edge of its clock, and
  // the outputs are judged from the edge after.
  bit core_defined;
  bit apb_defined;

  // The slice assertions are disabled by the slice's own reset pin, which is defined only two
  // edges after the channel's synchronizer, so they are switched on once four edges of the
  // power-on reset have passed and every slice flop has been reset.
  int power_on_edges;
  bit assertions_on;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // tokens

  // Pages alternate between a high set (bit 23 set, the slice in bits 22:20, a scrambled low
  // part) and a low set below 2^17, so that every page bit toggles while data pages stay clear
  // of scale areas based anywhere between 2^25 and 2^28.
  function automatic int new_page(int s);
    int page;
    page_counter[s]++;
    if (page_counter[s] % 2 == 0) page = 32'h80_0000 | (s << 20) | ((page_counter[s] * 32'h9E3B5) & 32'hF_FFFF);
    else page = (s << 14) | page_counter[s];
    pages_of[s].push_back(page);
    return page;
  endfunction

  // a page of the low set whose low ten bits are the complement of the counter, so that the
  // upper bits of that field are set as well
  function automatic int new_dense_page(int s);
    int page;
    page_counter[s]++;
    page = (s << 14) | (page_counter[s] ^ 32'h3FF);
    pages_of[s].push_back(page);
    return page;
  endfunction

  function automatic kv_token make_token(bit chunk, int kpage, int kslot, int vpage, int vslot, bit last, bit layout);
    kv_token token;
    token = new();
    token.chunk = chunk;
    token.kpage = kpage;
    token.kslot = kslot;
    token.vpage = vpage;
    token.vslot = vslot;
    token.last = last;
    token.layout = layout;
    token.fill(100, 150);
    return token;
  endfunction

  function automatic kv_token send_chunk(int s, int kpage, int vpage, int first, int count, bit last, bit layout);
    kv_token token;
    for (int i = 0; i < count; i++) begin
      token = make_token(1, kpage, first + i, vpage, first + i, last && i == count - 1, layout);
      tokens[s][CHUNK].push_back(token);
    end
    return token;
  endfunction

  function automatic kv_token send_appends(int s, int kpage, int vpage, int first, int count);
    kv_token token;
    for (int i = 0; i < count; i++) begin
      token = make_token(0, kpage, first + i, vpage, first + i, 0, 0);
      tokens[s][APPEND].push_back(token);
    end
    return token;
  endfunction

  function automatic int queued_tokens();
    int count;
    count = 0;
    for (int s = 0; s < 8; s++) for (int p = 0; p < 2; p++) count += tokens[s][p].size();
    return count;
  endfunction

  function automatic bit ingress_empty();
    for (int s = 0; s < 8; s++) for (int p = 0; p < 2; p++) if (tokens[s][p].size() != 0) return 0;
    return 1;
  endfunction

  // per edge: resets and steps

  function automatic void check_quiet_ports(string when);
    if (chunk_ready != 0 || append_ready != 0) fail($sformatf("ingress ready %h/%h %s", chunk_ready, append_ready, when));
    if (wr_valid != 0) fail($sformatf("wr_valid %b %s", wr_valid, when));
    if (gather_resp_valid) fail($sformatf("gather_resp_valid %s", when));
    if (gather_query_ready) fail($sformatf("gather_query_ready %s", when));
  endfunction

  function automatic void track_core();
    if (!rst_n && cycle >= reset_first_edge) check_quiet_ports("during core reset");
    if (rst_n && cycle <= release_edge + 2) check_quiet_ports("right after core reset release");

    if (gather_query_ready && !core_running && rst_n && cycle > release_edge) begin
      core_running = 1;
      core_run_edge = cycle;
      for (int s = 0; s < 8; s++) model.step(s, step_budget);
      next_step = cycle + step_period;
    end else if (core_running && cycle == next_step) begin
      for (int s = 0; s < 8; s++) begin
        model.step(s, step_budget);
        last_busy[s] = cycle;
      end
      next_step = cycle + step_period;
    end
  endfunction

  // per edge: ingress

  // A slice whose work is all written and acknowledged, with no tile kept, no beat, ack, step
  // or query for 40 cycles, must have its clock gated, and its ingress closed with it.
  function automatic bit surely_gated(int s);
    if (!core_running || cycle - core_run_edge < 40 || cycle - last_busy[s] < 40) return 0;
    if (model.slice_pending[s] != 0 || model.tile_valid[s] || model.parked[s].size() != 0) return 0;
    for (int e = 0; e < 16; e++) if (entry_users[s][e] != 0) return 0;
    return 1;
  endfunction

  function automatic void take_ingress();
    logic [7:0] valid;
    logic [7:0] ready;
    kv_token token;
    int beat;
    int increment;

    // the first beat offered to a gated slice is taken one cycle after valid rises at the earliest
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 2; p++) begin
        valid = p == CHUNK ? chunk_valid : append_valid;
        ready = p == CHUNK ? chunk_ready : append_ready;
        if (valid[s] && !valid_before[s][p] && surely_gated(s)) begin
          gated_wakes++;
          if (ready[s]) fail($sformatf("slice %0d port %0d took a beat in the cycle valid rose, after %0d cycles idle", s, p, cycle - last_busy[s]));
        end
        valid_before[s][p] = valid[s];
      end
      if (chunk_valid[s] || append_valid[s]) last_busy[s] = cycle;
    end

    for (int p = 0; p < 2; p++) begin
      valid = p == CHUNK ? chunk_valid : append_valid;
      ready = p == CHUNK ? chunk_ready : append_ready;
      for (int s = 0; s < 8; s++) begin
        if (!(valid[s] && ready[s])) continue;
        if (cycle == reset_first_edge) continue;
        if (!offering[s][p]) begin
          fail($sformatf("slice %0d port %0d handshake without an offer", s, p));
          continue;
        end
        offering[s][p] = 0;
        token = tokens[s][p][0];
        beat = beat_of[s][p];
        beats_accepted[s][p]++;

        while (unsure_until[s][p].size() != 0 && unsure_until[s][p][0] <= beats_accepted[s][p]) begin
          unsure[unsure_page[s][p][0]]--;
          void'(unsure_page[s][p].pop_front());
          void'(unsure_until[s][p].pop_front());
        end

        named[token.kpage] = 1;
        named[token.vpage] = 1;
        if (beat == 0) begin
          token.first_accept = cycle;
          increment = model.offer(s, token);
          if (token.dropped) begin
            status_expected[16 + s] = 1'b1;
            mark_unsure(s, p, token.kpage, beats_accepted[s][p] + 18);
          end
        end
        if (beat == 16) begin
          if (token.dropped) mark_unsure(s, p, token.vpage, beats_accepted[s][p] + 18);
          else model.add_owed(token.vpage, TOKEN_BURSTS);
        end
        beat_of[s][p]++;
        if (beat_of[s][p] == 32) begin
          token.last_accept = cycle;
          beat_of[s][p] = 0;
          void'(tokens[s][p].pop_front());
        end
      end
    end
  endfunction

  function automatic void mark_unsure(int s, int p, int page, int release_count);
    if (!unsure.exists(page)) unsure[page] = 0;
    unsure[page]++;
    unsure_page[s][p].push_back(page);
    unsure_until[s][p].push_back(release_count);
  endfunction

  function automatic void plan_ingress();
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (offering[s][p] || tokens[s][p].size() == 0 || cycle < next_offer[s][p]) continue;
        offering[s][p] = 1;
        if (jitter[s][p] > 0) next_offer[s][p] = cycle + pace[s][p] + int'($urandom % (jitter[s][p] + 1));
        else if (pace[s][p] > 1) next_offer[s][p] = cycle + pace[s][p];
      end
    end
  endfunction

  // per edge: write ports

  function automatic void take_writes();
    logic [30:0] address;
    logic [255:0] data;
    logic [8:0] tag;
    burst_t burst;
    ack_t ack;
    int s;
    int e;
    for (int p = 0; p < 4; p++) begin
      address = wr_addr[31*p +: 31];
      data = wr_data[256*p +: 256];
      tag = wr_tag[9*p +: 9];
      if (previous_offer[p] && rst_n && cycle != reset_first_edge) begin
        if (!wr_valid[p]) fail($sformatf("port %0d withdrew a write", p));
        else if (address != previous_addr[p] || data != previous_data[p] || tag != previous_tag[p])
          fail($sformatf("port %0d changed an offered write", p));
      end
      previous_offer[p] = wr_valid[p] && !wr_ready[p];
      previous_addr[p] = address;
      previous_data[p] = data;
      previous_tag[p] = tag;
      if (!(wr_valid[p] && wr_ready[p])) continue;
      if (cycle == reset_first_edge) continue;

      writes_seen++;
      last_busy[int'(tag[6:4])] = cycle;
      if (address[1:0] != 2'(p)) fail($sformatf("address %h on port %0d", address, p));
      if (!model.expected.exists(int'(address)) || model.expected[int'(address)].size() == 0) begin
        fail($sformatf("unexpected write to %h tag %h", address, tag));
        continue;
      end
      burst = model.expected[int'(address)].pop_front();
      model.pending_bursts--;
      model.slice_pending[burst.slice]--;
      model.unwritten[burst.page]--;
      if (data !== burst.data) fail($sformatf("write %h page %h: data %h, expected %h", address, burst.page, data, burst.data));
      s = int'(tag[6:4]);
      e = int'(tag[3:0]);
      if (s != burst.slice) fail($sformatf("write %h of slice %0d carries slice %0d", address, burst.slice, s));
      if (int'(tag[8:7]) != epoch) fail($sformatf("write %h carries epoch %0d, current %0d", address, tag[8:7], epoch));
      if (entry_users[s][e] > 0 && entry_page[s][e] != burst.page)
        fail($sformatf("slice %0d entry %0d holds page %h and %h", s, e, entry_page[s][e], burst.page));
      if (page_unacked.exists(burst.page) && page_unacked[burst.page] > 0 && page_entry[burst.page] != e)
        fail($sformatf("page %h moved from entry %0d to %0d", burst.page, page_entry[burst.page], e));
      entry_users[s][e]++;
      entry_page[s][e] = burst.page;
      if (!page_unacked.exists(burst.page)) begin
        page_unacked[burst.page] = 0;
        page_unacked_scale[burst.page] = 0;
      end
      page_unacked[burst.page]++;
      if (burst.scale) page_unacked_scale[burst.page]++;
      page_entry[burst.page] = e;
      memory[int'(address)] = data;
      if (!first_write.exists(burst.page)) first_write[burst.page] = cycle;
      last_write[burst.page] = cycle;
      if (!page_written.exists(burst.page)) page_written[burst.page] = 0;
      page_written[burst.page]++;

      ack.tag = tag;
      ack.page = burst.page;
      ack.scale = burst.scale;
      ack.stale = 0;
      ack.due = cycle + ack_latency_min + int'($urandom % (ack_latency_max - ack_latency_min + 1));
      if (burst.scale) ack.due += scale_ack_extra;
      acks_waiting.push_back(ack);
    end
  endfunction

  // per edge: acks

  function automatic void take_acks();
    ack_t ack;
    int s;
    int e;
    while (recent_acks.size() != 0 && recent_acks[0].at < cycle - 3) void'(recent_acks.pop_front());
    for (int l = 0; l < 4; l++) begin
      if (!lane_busy[l]) continue;
      lane_busy[l] = 0;
      ack = lane_ack[l];
      last_busy[int'(ack.tag[6:4])] = cycle;
      if (cycle == reset_first_edge || !rst_n) continue;
      s = int'(ack.tag[6:4]);
      e = int'(ack.tag[3:0]);
      if (ack.stale) begin
        if (core_running) status_expected[0] = 1'b1;
        continue;
      end
      if (ack.page < 0) begin
        status_expected[8 + s] = 1'b1;
        continue;
      end
      if (!model.acked.exists(ack.page)) model.acked[ack.page] = 0;
      model.acked[ack.page]++;
      recent_acks.push_back('{at: cycle, page: ack.page});
      last_ack_at[ack.page] = cycle;
      entry_users[s][e]--;
      page_unacked[ack.page]--;
      if (ack.scale) page_unacked_scale[ack.page]--;
    end
  endfunction

  function automatic bit stale_allowed();
    if (stale_in_reset) return !rst_n && cycle > reset_first_edge + 2;
    return core_running && cycle > core_run_edge + 4;
  endfunction

  function automatic void plan_acks();
    int lane;
    int start;
    ack_t ack;
    start = int'($urandom % 4);
    lane = 0;
    while (lane < 4 && injected.size() != 0) begin
      lane_ack[(start + lane) % 4] = injected.pop_front();
      lane_busy[(start + lane) % 4] = 1;
      lane++;
    end
    for (int i = 0; i < acks_waiting.size() && lane < 4; i++) begin
      ack = acks_waiting[i];
      if (ack.due > cycle) continue;
      if (ack.stale && !stale_allowed()) continue;
      if (!ack.stale && (hold_acks[int'(ack.tag[6:4])] || !core_running)) continue;
      if ($urandom % 4 == 0) continue;
      lane_ack[(start + lane) % 4] = ack;
      lane_busy[(start + lane) % 4] = 1;
      lane++;
      acks_waiting.delete(i);
      i--;
    end
  endfunction

  // per edge: gathers

  function automatic int acks_since(int page, int from);
    int count;
    count = 0;
    foreach (recent_acks[i]) if (recent_acks[i].page == page && recent_acks[i].at >= from) count++;
    return count;
  endfunction

  function automatic void take_gathers();
    query_t query;
    int owed;
    if (gather_query_valid && gather_query_ready && query_offered) begin
      query_offered = 0;
      for (int s = 0; s < 8; s++) last_busy[s] = cycle;
      if (cycle != reset_first_edge) begin
        query.accepted = cycle;
        query.page = query_page_now;
        query.acked_before = (model.acked.exists(query.page) ? model.acked[query.page] : 0) - acks_since(query.page, cycle - 1);
        query.known = 0;
        query.hold = 0;
        queries.push_back(query);
      end
    end

    foreach (queries[i]) begin
      if (queries[i].known || queries[i].accepted + 1 != cycle) continue;
      owed = (model.owed.exists(queries[i].page) ? model.owed[queries[i].page] : 0)
           + (model.waiting.exists(queries[i].page) ? model.waiting[queries[i].page] : 0)
           - queries[i].acked_before;
      if (owed < 0) fail($sformatf("page %h acknowledged more often than written", queries[i].page));
      if (owed == 0 && unsure.exists(queries[i].page) && unsure[queries[i].page] > 0)
        fail($sformatf("query of page %h while a dropped token may name it", queries[i].page));
      queries[i].known = 1;
      queries[i].hold = owed > 0;
      if (owed > 0) begin
        if (!hold_answers.exists(queries[i].page)) hold_answers[queries[i].page] = 0;
        hold_answers[queries[i].page]++;
        last_hold[queries[i].page] = queries[i].accepted;
        if (model.unwritten.exists(queries[i].page) && model.unwritten[queries[i].page] == 0 &&
            page_unacked.exists(queries[i].page) && page_unacked[queries[i].page] == page_unacked_scale[queries[i].page] &&
            page_unacked[queries[i].page] > 0) begin
          if (!scale_only_holds.exists(queries[i].page)) scale_only_holds[queries[i].page] = 0;
          scale_only_holds[queries[i].page]++;
        end
      end else begin
        if (!free_answers.exists(queries[i].page)) free_answers[queries[i].page] = 0;
        free_answers[queries[i].page]++;
      end
    end

    if (gather_resp_valid && cycle != reset_first_edge) begin
      if (queries.size() == 0) begin
        fail("gather response without a query");
      end else begin
        query = queries.pop_front();
        answers++;
        if (cycle - query.accepted > gather_latency_max) gather_latency_max = cycle - query.accepted;
        if (cycle - query.accepted != 5)
          fail($sformatf("gather of page %h answered after %0d cycles", query.page, cycle - query.accepted));
        else if (gather_resp_hold !== query.hold)
          fail($sformatf("gather of page %h accepted at %0d: hold %b, expected %b", query.page, query.accepted, gather_resp_hold, query.hold));
      end
    end
    if (queries.size() != 0 && queries[0].accepted + 5 < cycle) begin
      fail($sformatf("gather of page %h accepted at %0d was never answered", queries[0].page, queries[0].accepted));
      void'(queries.pop_front());
    end
  endfunction

  function automatic void plan_gathers();
    if (query_offered) return;
    if (query_direct.size() != 0) begin
      query_page_now = query_direct.pop_front();
      query_offered = 1;
    end else if (query_every > 0 && cycle >= next_query && query_page_list.size() != 0) begin
      query_page_now = query_page_list[$urandom % query_page_list.size()];
      if (unsure.exists(query_page_now) && unsure[query_page_now] > 0) return;
      query_offered = 1;
      next_query = cycle + query_every;
    end
  endfunction

  // clock edge

  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d tokens queued, %0d bursts and %0d acks outstanding, %0d queries pending",
                     queued_tokens(), model.pending_bursts, acks_waiting.size(), queries.size()));
      $display("BENCH FAIL");
      $finish;
    end
    if (core_defined) begin
      track_core();
      take_acks();
      take_ingress();
      take_writes();
      take_gathers();
    end else if (!rst_n) begin
      core_defined = 1;
    end
    if (!assertions_on && !rst_n) begin
      power_on_edges++;
      if (power_on_edges == 4) begin
        $asserton;
        assertions_on = 1;
      end
    end
    plan_ingress();
    plan_acks();
    plan_gathers();
  end

  // inputs change at the falling edge, away from every sampling edge, from the first
  // rising edge on
  always @(negedge clk) begin
    kv_token token;
    if (cycle > 0) begin
      for (int s = 0; s < 8; s++) begin
        for (int p = 0; p < 2; p++) begin
          if (offering[s][p]) begin
            token = tokens[s][p][0];
            if (p == CHUNK) begin
              chunk_valid[s] <= 1'b1;
              chunk_data[128*s +: 128] <= token.data[beat_of[s][p]];
              chunk_rope[128*s +: 128] <= token.rope[beat_of[s][p]];
              chunk_header[40*s +: 40] <= token.header(beat_of[s][p]);
            end else begin
              append_valid[s] <= 1'b1;
              append_data[128*s +: 128] <= token.data[beat_of[s][p]];
              append_rope[128*s +: 128] <= token.rope[beat_of[s][p]];
              append_header[40*s +: 40] <= token.header(beat_of[s][p]);
            end
          end else if (p == CHUNK) begin
            chunk_valid[s] <= 1'b0;
          end else begin
            append_valid[s] <= 1'b0;
          end
        end
      end
      for (int p = 0; p < 4; p++) wr_ready[p] <= cycle >= wr_stall_until && int'($urandom % 1000) < wr_ready_permille;
      for (int l = 0; l < 4; l++) begin
        ack_valid[l] <= lane_busy[l];
        ack_tag[9*l +: 9] <= lane_ack[l].tag;
      end
      gather_query_valid <= query_offered;
      gather_query_page <= 24'(query_page_now);
    end
  end

  // apb

  always @(posedge pclk) begin
    if (apb_defined) begin
      if (!presetn && apb_pready) fail("apb_pready during APB reset");
      if (presetn && presetn_release_edges < 1 && apb_pready) fail("apb_pready in the first pclk cycle after APB reset");
    end else if (!presetn) begin
      apb_defined = 1;
    end
    if (presetn && presetn_release_edges < 8) presetn_release_edges++;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_value, output bit error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] read_value;
    bit error;
    int waits;
    apb_access(1, address, value, read_value, error, waits);
    if (waits != 0 && presetn) fail($sformatf("APB write to %h took %0d wait states", address, waits));
    if (error != expect_error) fail($sformatf("APB write to %h: pslverr %b", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit error;
    int waits;
    apb_access(0, address, 0, value, error, waits);
    if (waits != 0 && presetn) fail($sformatf("APB read of %h took %0d wait states", address, waits));
    if (error != expect_error) fail($sformatf("APB read of %h: pslverr %b", address, error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("APB %h reads %h, expected %h", address, value, expected));
  endtask

  // register values need a few pclk cycles to reach the core
  task automatic settle();
    repeat (12) @(posedge pclk);
  endtask

  task automatic set_scale_base(input int base);
    apb_write(REG_SCALE_BASE, base);
    settle();
    model.scale_base = base;
  endtask

  task automatic set_budget(input int budget);
    apb_write(REG_STEP_BUDGET, budget);
    step_budget = budget;
  endtask

  task automatic check_status();
    settle();
    apb_expect(REG_STATUS, status_expected);
    apb_expect(REG_EPOCH, epoch, 32'h3);
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS_CLEAR, 1);
    settle();
    status_expected = 0;
    apb_expect(REG_STATUS, 0);
  endtask

  // waiting

  function automatic void phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_ingress(input int s, input int p);
    while (tokens[s][p].size() != 0) @(posedge clk);
  endtask

  // every token taken, every burst written and every ack returned
  task automatic wait_drained();
    while (!ingress_empty() || model.pending_bursts != 0 || acks_waiting.size() != 0 || injected.size() != 0 ||
           lane_busy[0] || lane_busy[1] || lane_busy[2] || lane_busy[3])
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_drained();
    query_every = 0;
    while (queries.size() != 0 || query_offered || query_direct.size() != 0) @(posedge clk);
    wait_cycles(20);
  endtask

  // resets

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_edge = cycle + 1;
    wait_core();
  endtask

  task automatic wait_core();
    int limit;
    limit = cycle + 2000;
    while (!core_running && cycle < limit) @(posedge clk);
    if (!core_running) fail("core never left reset");
  endtask

  task automatic abandon_work();
    model.core_reset();
    queries.delete();
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 2; p++) begin
        tokens[s][p].delete();
        offering[s][p] = 0;
        beat_of[s][p] = 0;
        unsure_page[s][p].delete();
        unsure_until[s][p].delete();
      end
      for (int e = 0; e < 16; e++) entry_users[s][e] = 0;
    end
    unsure.delete();
    page_unacked.delete();
    page_unacked_scale.delete();
    foreach (acks_waiting[i]) acks_waiting[i].stale = 1;
  endtask

  task automatic core_reset_begin(input int period = 0);
    @(negedge clk);
    rst_n = 1'b0;
    reset_first_edge = cycle + 1;
    core_running = 0;
    epoch = (epoch + 1) % 4;
    status_expected = 0;
    if (period != 0) step_period = period < 64 ? 64 : period;
    abandon_work();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 1;
  endtask

  task automatic core_reset(input int length, input int period = 0);
    core_reset_begin(period);
    wait_cycles(length);
    core_reset_end();
    wait_core();
  endtask

  // runs

  task automatic common_start();
    power_on();
    apb_expect(REG_STEP_PERIOD, 4096);
    apb_expect(REG_STEP_BUDGET, 4095);
    apb_expect(REG_SCALE_BASE, 0);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_EPOCH, 0, 32'h3);
    set_scale_base(32'h0200_0000);
  endtask

  function automatic void figure_window(string name, real start_ns, real end_ns);
    $display("FIGURE %s_start_ns %0d", name, longint'(start_ns));
    $display("FIGURE %s_end_ns %0d", name, longint'(end_ns));
  endfunction

  task automatic finish_run();
    int mismatches;
    query_every = 0;
    wait_quiet();

    // every page named in the run must now read free
    unsure.delete();
    foreach (named[page]) query_direct.push_back(page);
    wait_quiet();
    check_status();
    foreach (model.expected[address])
      if (model.expected[address].size() != 0) fail($sformatf("write to %h never came", address));
    foreach (model.owed[page])
      if (model.outstanding(page) != 0) fail($sformatf("page %h still owes %0d acks", page, model.outstanding(page)));
    mismatches = 0;
    foreach (model.final_image[address]) begin
      if (!memory.exists(address) || memory[address] !== model.final_image[address]) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("%0d bursts differ from the model in the final memory image", mismatches));
    $display("%0d writes, %0d pages, %0d gathers answered, %0d tokens offered to a gated slice", writes_seen, model.owed.size(), answers, gated_wakes);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Gate-level runs start from random or all-ones variables, so every piece of bench state
  // and every input is set here before the first clock edge.
  function automatic void clear_bench();
    rst_n = 1'b0;
    presetn = 1'b0;
    chunk_valid = '0;
    chunk_data = '0;
    chunk_rope = '0;
    chunk_header = '0;
    append_valid = '0;
    append_data = '0;
    append_rope = '0;
    append_header = '0;
    wr_ready = '0;
    ack_valid = '0;
    ack_tag = '0;
    gather_query_valid = 1'b0;
    gather_query_page = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    errors = 0;
    max_cycles = 60000;
    for (int s = 0; s < 8; s++) begin
      page_counter[s] = 0;
      pages_of[s].delete();
      hold_acks[s] = 0;
      last_busy[s] = 0;
      for (int p = 0; p < 2; p++) begin
        valid_before[s][p] = 0;
        beat_of[s][p] = 0;
        offering[s][p] = 0;
        pace[s][p] = 1;
        jitter[s][p] = 0;
        next_offer[s][p] = 0;
        beats_accepted[s][p] = 0;
      end
      for (int e = 0; e < 16; e++) begin
        entry_users[s][e] = 0;
        entry_page[s][e] = -1;
      end
    end
    for (int l = 0; l < 4; l++) begin
      lane_busy[l] = 0;
      lane_ack[l] = '{due: 0, tag: '0, page: -1, scale: 0, stale: 0};
      previous_offer[l] = 0;
      previous_addr[l] = '0;
      previous_data[l] = '0;
      previous_tag[l] = '0;
    end
    wr_ready_permille = 1000;
    wr_stall_until = 0;
    ack_latency_min = 10;
    ack_latency_max = 60;
    scale_ack_extra = 0;
    stale_in_reset = 0;
    writes_seen = 0;
    gated_wakes = 0;
    query_every = 0;
    next_query = 0;
    query_offered = 0;
    query_page_now = 0;
    gather_latency_max = 0;
    answers = 0;
    core_running = 0;
    core_defined = 0;
    apb_defined = 0;
    power_on_edges = 0;
    assertions_on = 0;
    reset_first_edge = 2;
    release_edge = 1 << 30;
    core_run_edge = 0;
    epoch = 0;
    status_expected = 0;
    step_period = 4096;
    step_budget = 4095;
    next_step = 0;
    presetn_release_edges = 0;
  endfunction

  initial begin
    int seed;
    $assertoff;
    clear_bench();
    model = new();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s", test_name);
    case (test_name)
      "workload": run_workload();
      "appends": run_appends();
      "tiles": run_tiles();
      "steps": run_steps();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reload_race": run_reload_race();
      "gating": run_gating();
      "numbers": run_numbers();
      "findings": run_findings();
      "mixed": run_mixed();
      default: begin
        fail({"unknown test ", test_name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

  // workload

  task automatic run_workload();
    int start_cycle;
    int start_beats;
    int beats;
    int kpage;
    int vpage;
    real start_ns;
    max_cycles = 20000;
    common_start();
    ack_latency_min = 20;
    ack_latency_max = 80;

    phase("idle window");
    start_ns = $realtime;
    wait_cycles(1000);
    figure_window("idle", start_ns, $realtime);

    phase("full load window");
    for (int s = 0; s < 8; s++) begin
      for (int tile = 0; tile < 3; tile++) begin
        kpage = new_page(s);
        vpage = new_page(s);
        void'(send_chunk(s, kpage, vpage, 0, 32, 0, 0));
        query_page_list.push_back(kpage);
        query_page_list.push_back(vpage);
      end
      query_page_list.push_back(new_page(s));
    end
    query_every = 6;
    next_query = cycle;
    wait_cycles(128);
    start_cycle = cycle;
    start_ns = $realtime;
    start_beats = 0;
    for (int s = 0; s < 8; s++) start_beats += beats_accepted[s][CHUNK];
    wait_cycles(2560);
    beats = -start_beats;
    for (int s = 0; s < 8; s++) beats += beats_accepted[s][CHUNK];
    figure_window("full_load", start_ns, $realtime);
    $display("FIGURE prefill_beats_permille %0d", beats * 1000 / (8 * (cycle - start_cycle)));
    wait_ingress_all();
    query_every = 0;
    wait_quiet();

    phase("decode-only window");
    for (int s = 0; s < 8; s++) begin
      pace[s][APPEND] = 8;
      void'(send_appends(s, new_page(s), new_page(s), 0, 8));
    end
    start_ns = $realtime;
    wait_cycles(2048);
    figure_window("decode", start_ns, $realtime);
    wait_quiet();
    $display("FIGURE gather_latency_cycles %0d", gather_latency_max);
  endtask

  task automatic wait_ingress_all();
    while (!ingress_empty()) @(posedge clk);
  endtask

  // appends

  task automatic run_appends();
    int start_cycle;
    int start_beats;
    int beats;
    int kpages [8];
    int vpages [8];
    int beats_before [8];
    int first_page [8];
    kv_token blocked [8];
    kv_token tile_heads [8][4];
    max_cycles = 20000;
    common_start();
    ack_latency_min = 20;
    ack_latency_max = 60;

    phase("back-to-back appends on every slice");
    for (int s = 0; s < 8; s++) void'(send_appends(s, new_page(s), new_page(s), 0, 32));
    wait_cycles(64);
    start_cycle = cycle;
    start_beats = 0;
    for (int s = 0; s < 8; s++) start_beats += beats_accepted[s][APPEND];
    wait_cycles(768);
    beats = -start_beats;
    for (int s = 0; s < 8; s++) beats += beats_accepted[s][APPEND];
    beats = beats * 1000 / (8 * (cycle - start_cycle));
    $display("FIGURE append_beats_permille %0d", beats);
    if (beats < 990) fail($sformatf("back-to-back appends reach %0d beats per 1000 cycles", beats));
    wait_quiet();

    // fifteen tracker entries on every slice, then a token that matches one and needs the last
    phase("fifteen tracker entries, then a token that matches one and needs the last");
    for (int s = 0; s < 8; s++) begin
      hold_acks[s] = 1;
      for (int i = 0; i < 7; i++) begin
        kpages[i] = new_page(s);
        vpages[i] = new_page(s);
        void'(send_appends(s, kpages[i], vpages[i], 0, 1));
      end
      kpages[7] = new_page(s);
      void'(send_appends(s, kpages[7], vpages[0], 1, 1));

      // with fifteen entries in use, tokens that match two of them look up each one, on both ports
      for (int i = 0; i < 7; i++) begin
        void'(send_appends(s, kpages[i], vpages[i], 2, 1));
        void'(send_chunk(s, kpages[i], vpages[i], 5, 1, 0, 1));
      end
      void'(send_appends(s, kpages[7], vpages[0], 3, 1));
      void'(send_chunk(s, kpages[7], vpages[0], 6, 1, 0, 1));
      first_page[s] = kpages[0];
    end
    wait_ingress_all();
    wait_written(1500);
    for (int s = 0; s < 8; s++) void'(send_appends(s, first_page[s], new_page(s), 4, 1));
    wait_ingress_all();
    wait_written(1500);
    if (model.pending_bursts != 0) fail("a token whose K page matches an entry was not admitted with one entry free");

    // sixteen entries in use: the next token waits for acks
    for (int s = 0; s < 8; s++) begin
      beats_before[s] = beats_accepted[s][APPEND];
      blocked[s] = send_appends(s, new_page(s), new_page(s), 0, 1);
    end
    query_page_list = '{blocked[0].kpage, blocked[0].vpage, blocked[7].kpage, blocked[7].vpage};
    query_every = 7;
    next_query = cycle;
    wait_cycles(100);

    // each of slice 0's sixteen entries answers for its own page
    foreach (pages_of[0][i]) if (page_written.exists(pages_of[0][i]) && model.outstanding(pages_of[0][i]) > 0) query_direct.push_back(pages_of[0][i]);
    wait_cycles(200);
    for (int s = 0; s < 8; s++) begin
      if (beats_accepted[s][APPEND] - beats_before[s] > 3)
        fail($sformatf("%0d beats of a token taken with the tracker of slice %0d full", beats_accepted[s][APPEND] - beats_before[s], s));
      if (first_write.exists(blocked[s].kpage) || first_write.exists(blocked[s].vpage))
        fail($sformatf("token admitted with the tracker of slice %0d full", s));
    end

    // release the acks page by page, up to four for one entry in a cycle
    for (int s = 0; s < 8; s++) begin
      foreach (pages_of[s][i]) release_acks(pages_of[s][i], 1000);
      hold_acks[s] = 0;
    end
    wait_drained();
    wait_cycles(20);

    // back-to-back tokens on both ports against write ports that are mostly not ready,
    // so that beats pile up in every skid buffer at every beat position
    phase("ingress stalls on both ports");
    wr_ready_permille = 250;
    for (int s = 0; s < 8; s++) begin
      void'(send_appends(s, new_page(s), new_page(s), 0, 6));
      void'(send_chunk(s, new_page(s), new_page(s), 0, 6, 1, 1));
    end
    wait_drained();

    // appends offered with random gaps, so that the write port stalls catch every beat
    // position at admission, on pages that repeat from token to token
    phase("appends with random gaps against mostly unready write ports");
    for (int s = 0; s < 8; s++) begin
      jitter[s][APPEND] = 3;
      void'(send_appends(s, new_dense_page(s), new_dense_page(s), 0, 12));
    end
    wait_drained();
    for (int s = 0; s < 8; s++) jitter[s][APPEND] = 0;
    wr_ready_permille = 1000;
    wait_cycles(20);

    // Back-to-back partial tiles on every slice, each new tile taking the bank that the tile
    // before the last has left, must follow each other without a lost cycle in either bank.
    // Twenty-four tokens leave time for the flush of the tile before the last.
    phase("partial tiles back to back in alternate banks");
    for (int group = 0; group < 2; group++) begin
      for (int s = 4 * group; s < 4 * group + 4; s++) begin
        for (int tile = 0; tile < 4; tile++) begin
          void'(send_chunk(s, new_page(s), new_page(s), 0, 24, 1, 0));
          tile_heads[s][tile] = tokens[s][CHUNK][24 * tile];
        end
      end
      wait_drained();
    end
    wait_cycles(20);
    for (int s = 0; s < 8; s++) begin
      $display("slice %0d tile spans %0d %0d %0d", s, tile_heads[s][1].first_accept - tile_heads[s][0].first_accept,
        tile_heads[s][2].first_accept - tile_heads[s][1].first_accept, tile_heads[s][3].first_accept - tile_heads[s][2].first_accept);
      for (int tile = 1; tile < 3; tile++) begin
        if (tile_heads[s][tile + 1].first_accept - tile_heads[s][tile].first_accept != tile_heads[s][1].first_accept - tile_heads[s][0].first_accept)
          fail($sformatf("slice %0d partial tile %0d took %0d cycles at the port, tile 0 took %0d", s, tile,
                         tile_heads[s][tile + 1].first_accept - tile_heads[s][tile].first_accept,
                         tile_heads[s][1].first_accept - tile_heads[s][0].first_accept));
      end
    end
  endtask

  task automatic wait_written(input int limit);
    int stop;
    stop = cycle + limit;
    while (model.pending_bursts != 0 && cycle < stop) @(posedge clk);
  endtask

  // partial tiles and budgets

  task automatic run_tiles();
    int start;
    int kpage [3];
    int vpage [3];
    int append_k [2];
    int append_v [2];
    int xk;
    int xv;
    int yk;
    int yv;
    int tail_k;
    int tail_v;
    int idle_k;
    int idle_v;
    int free_in_step;
    max_cycles = 16000;
    common_start();
    wr_ready_permille = 900;
    apb_write(REG_STEP_PERIOD, 1400);
    set_budget(32);
    settle();
    core_reset(16, 1400);
    start = core_run_edge;
    for (int i = 0; i < 2; i++) begin
      kpage[i] = new_page(i);
      vpage[i] = new_page(i);
      append_k[i] = new_page(i);
      append_v[i] = new_page(i);
    end
    xk = new_page(2);
    xv = new_page(2);
    tail_k = new_page(3);
    tail_v = new_page(3);
    idle_k = new_page(4);
    idle_v = new_page(4);
    yk = new_page(2);
    yv = new_page(2);

    // step 0: slice 1 is cut at slot 26, slice 2 gets a closed page resumed
    phase("step 0: slice 1 is cut at slot 26, slice 2 gets a closed page resumed");
    wait_until_cycle(start + 40);
    void'(send_appends(1, append_k[1], append_v[1], 0, 5));
    void'(send_chunk(2, xk, xv, 0, 10, 1, 0));
    void'(send_chunk(2, yk, yv, 0, 4, 0, 0));
    tokens[2][CHUNK].push_back(make_token(1, xk, 10, new_page(2), 10, 0, 0));
    void'(send_chunk(2, yk, yv, 4, 2, 1, 0));
    void'(send_chunk(2, xk, new_page(2), 0, 2, 1, 0));
    query_page_list = '{kpage[1], vpage[1], yk, yv};
    query_every = 9;
    next_query = cycle;
    wait_ingress(1, APPEND);
    void'(send_chunk(1, kpage[1], vpage[1], 0, 27, 0, 0));

    // slice 3: an append takes the last of the allowance while a tile fills
    void'(send_chunk(3, tail_k, tail_v, 0, 31, 0, 0));

    // slice 4: a tile still filling when the zero-budget step arrives
    void'(send_chunk(4, idle_k, idle_v, 0, 5, 0, 0));
    wait_until_cycle(start + 700);
    set_budget(0);
    wait_ingress(3, CHUNK);
    void'(send_appends(3, new_page(3), new_page(3), 0, 1));

    // step 1: no budget, the partial tile drains and its page reads free
    phase("step 1: no budget, the partial tile drains and its page reads free");
    wait_until_cycle(start + 1400 + 40);
    void'(send_appends(1, append_k[1], append_v[1], 5, 2));

    // slice 4: an append started at no allowance flushes the filling tile
    void'(send_appends(4, new_page(4), new_page(4), 0, 1));
    query_page_list = '{kpage[1], idle_k};
    query_every = 5;
    wait_until_cycle(start + 2100);
    set_budget(32);
    wait_until_cycle(start + 2800 - 20);
    free_in_step = free_answers.exists(kpage[1]) ? free_answers[kpage[1]] : 0;
    if (free_in_step == 0) fail("the acknowledged partial tile still reads held in the zero-budget step");
    if (!hold_answers.exists(kpage[1])) fail("the partial tile never read held");
    free_in_step = free_answers.exists(idle_k) ? free_answers[idle_k] : 0;
    if (free_in_step == 0) fail("the tile flushed by an append at no allowance still reads held in the zero-budget step");

    // step 2: slice 1 resumes, slice 0 is cut at slot 26
    phase("step 2: slice 1 resumes, slice 0 is cut at slot 26");
    wait_until_cycle(start + 2800 + 40);
    void'(send_chunk(1, kpage[1], vpage[1], 27, 5, 0, 0));
    void'(send_chunk(3, tail_k, tail_v, 31, 1, 0, 0));
    void'(send_chunk(4, idle_k, idle_v, 5, 3, 1, 0));
    void'(send_appends(0, append_k[0], append_v[0], 0, 5));
    query_page_list = '{kpage[0], vpage[0], kpage[1], vpage[1]};
    query_every = 7;
    wait_ingress(0, APPEND);
    void'(send_chunk(0, kpage[0], vpage[0], 0, 32, 0, 0));

    // step 3: the waiting token resumes slice 0's tile
    phase("step 3: the waiting token resumes slice 0's tile");
    wait_until_cycle(start + 4200 + 40);
    query_every = 0;
    wait_quiet();
    if (!model.final_image.exists(xk << 7)) fail("closed page has no image");
  endtask

  task automatic run_steps();
    int start;
    int index;
    int stall [2];
    int expected;
    int counted [8];
    kv_token tail [2];
    kv_token next [2];
    max_cycles = 20000;
    common_start();
    apb_write(REG_STEP_PERIOD, 4000);
    set_budget(64);
    settle();
    core_reset(16, 4000);
    start = core_run_edge;
    wait_until_cycle(start + 40);
    for (int s = 0; s < 8; s++) counted[s] = beats_accepted[s][CHUNK];

    // slice 3: twenty appends leave 44 chunk tokens
    phase("slice 3: twenty appends leave 44 chunk tokens");
    void'(send_appends(3, new_page(3), new_page(3), 0, 20));

    // slices 4 and 5: a short tail after a full tile, channel-major and token-major
    phase("slices 4 and 5: a short tail after a full tile, channel-major and token-major");
    for (int i = 0; i < 2; i++) begin
      void'(send_chunk(4 + i, new_page(4 + i), new_page(4 + i), 0, 32, 0, 0));
      tail[i] = send_chunk(4 + i, new_page(4 + i), new_page(4 + i), 0, 4, 1, i);
      index = tokens[4 + i][CHUNK].size();
      void'(send_chunk(4 + i, new_page(4 + i), new_page(4 + i), 0, 16, 1, 0));
      next[i] = tokens[4 + i][CHUNK][index];
    end

    // every slice keeps chunk tokens waiting through two steps, the others once the tails are measured
    wait_ingress(3, APPEND);
    for (int page = 0; page < 4; page++) void'(send_chunk(3, new_page(3), new_page(3), 0, 32, page == 3, 0));
    while (next[0].last_accept < 0 || next[1].last_accept < 0) @(posedge clk);
    for (int s = 0; s < 8; s++) begin
      if (s == 3) continue;
      for (int page = 0; page < 4; page++) void'(send_chunk(s, new_page(s), new_page(s), 0, 32, page == 3, 0));
    end
    wait_until_cycle(start + 2500);
    set_budget(63);
    wait_until_cycle(start + 4000 - 30);
    for (int s = 0; s < 8; s++) begin
      counted[s] = beats_accepted[s][CHUNK] - counted[s];
      expected = s == 3 ? 44 : 64;
      if (counted[s] < expected * 32 || counted[s] > expected * 32 + 3)
        fail($sformatf("slice %0d took %0d chunk beats in a step of budget 64, expected %0d tokens", s, counted[s], expected));
      counted[s] = beats_accepted[s][CHUNK];
    end

    for (int i = 0; i < 2; i++) begin
      if (next[i].last_accept < 0) fail("tail measurement incomplete");
      stall[i] = next[i].last_accept - tail[i].last_accept - 32;
    end
    $display("FIGURE tail_stall_cycles_channel_major %0d", stall[0]);
    $display("FIGURE tail_stall_cycles_token_major %0d", stall[1]);
    if (stall[1] != 0) fail($sformatf("token-major tail stalled the next chunk %0d cycles", stall[1]));
    if (stall[0] > 640 - 32 * 4) fail($sformatf("channel-major tail stalled the next chunk %0d cycles", stall[0]));

    // step 1 has a budget of 63, every low bit of the count set
    phase("step 1: budget 63");
    wait_until_cycle(start + 2 * 4000 - 30);
    for (int s = 0; s < 8; s++) begin
      counted[s] = beats_accepted[s][CHUNK] - counted[s];
      if (counted[s] < 63 * 32 - 3 || counted[s] > 63 * 32 + 3)
        fail($sformatf("slice %0d took %0d chunk beats in a step of budget 63", s, counted[s]));
    end
  endtask

  // resets

  task automatic run_core_reset();
    int pages [$];
    int page;
    max_cycles = 16000;
    common_start();
    ack_latency_min = 150;
    ack_latency_max = 150;

    // mid-traffic reset of 16 cycles, with late acks of the old epoch
    phase("mid-traffic reset of 16 cycles, with late acks of the old epoch");
    void'(send_appends(0, new_page(0), new_page(0), 0, 16));
    void'(send_chunk(1, new_page(1), new_page(1), 0, 32, 0, 0));
    void'(send_chunk(2, new_page(2), new_page(2), 0, 16, 0, 1));
    void'(send_appends(3, new_page(3), new_page(3), 0, 16));
    query_page_list = '{};
    for (int s = 0; s < 4; s++) foreach (pages_of[s][i]) query_page_list.push_back(pages_of[s][i]);
    query_every = 5;
    next_query = cycle;
    wait_cycles(690);
    query_every = 1;
    wait_cycles(10);
    core_reset_begin();
    pages = '{new_page(0), new_page(0), new_page(1), new_page(1), new_page(4), new_page(4), new_page(2), new_page(2)};
    void'(send_appends(0, pages[0], pages[1], 0, 4));
    void'(send_chunk(1, pages[2], pages[3], 0, 8, 1, 0));
    void'(send_chunk(4, pages[4], pages[5], 0, 8, 1, 0));
    void'(send_appends(2, pages[6], pages[7], 0, 4));
    query_page_list = pages;
    query_every = 3;
    wait_cycles(16);
    core_reset_end();
    wait_core();
    wait_cycles(400);
    query_every = 0;
    wait_quiet();
    if (status_expected[0] !== 1'b1) fail("no stale ack reached the core after the reset");
    check_status();
    clear_status();

    // acks for free entries, one for a slice whose clock is gated
    phase("acks for free entries, one for a slice whose clock is gated");
    ack_latency_min = 10;
    ack_latency_max = 40;
    wait_cycles(200);
    injected.push_back('{due: 0, tag: {2'(epoch), 3'd0, 4'd5}, page: -1, scale: 0, stale: 0});
    wait_cycles(40);
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 16; e++) injected.push_back('{due: 0, tag: {2'(epoch), 3'(s), 4'(e)}, page: -1, scale: 0, stale: 0});
    end
    wait_cycles(60);

    // the trackers must be as they were
    for (int s = 0; s < 8; s++) void'(send_appends(s, new_page(s), new_page(s), 0, 2));
    wait_quiet();
    check_status();
    clear_status();

    // reset while every slice is idle and chunk_valid is high
    phase("reset while every slice is idle and chunk_valid is high");
    wait_cycles(200);
    core_reset_begin();
    for (int s = 0; s < 8; s++) void'(send_chunk(s, new_page(s), new_page(s), 0, 2, 1, 0));
    wait_cycles(16);
    core_reset_end();
    wait_core();
    wait_quiet();

    // held reset with APB writes, late acks arrive inside it
    phase("held reset with APB writes, late acks arrive inside it");
    for (int s = 4; s < 8; s++) begin
      void'(send_appends(s, new_page(s), new_page(s), 0, 8));
      void'(send_chunk(s, new_page(s), new_page(s), 0, 12, 1, 0));
    end
    wait_cycles(300);
    stale_in_reset = 1;
    core_reset_begin();
    apb_write(REG_SCALE_BASE, 32'h0500_0000);
    apb_write(REG_STEP_BUDGET, 4000);
    step_budget = 4000;
    model.scale_base = 32'h0500_0000;
    wait_until_cycle(reset_first_edge + 300);
    void'(send_chunk(4, new_page(4), new_page(4), 0, 32, 0, 0));
    void'(send_appends(5, new_page(5), new_page(5), 0, 4));
    core_reset_end();
    wait_core();
    stale_in_reset = 0;
    wait_quiet();
    apb_expect(REG_SCALE_BASE, 32'h0500_0000);
    apb_expect(REG_STEP_BUDGET, 4000);
  endtask

  task automatic apb_reset_pulse(input int length);
    @(negedge pclk);
    presetn = 1'b0;
    presetn_release_edges = 0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    max_cycles = 16000;
    common_start();

    // registers
    phase("registers");
    apb_write(REG_STEP_PERIOD, 5000);
    set_budget(4000);
    apb_expect(REG_STEP_PERIOD, 5000);
    apb_expect(REG_STEP_BUDGET, 4000);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    apb_write(REG_EPOCH, 3, 1);
    apb_read(12'h018, value, 1);
    if (value != 0) fail("unmapped offset reads nonzero");
    apb_write(12'h100, 1, 1);
    set_scale_base(32'h0300_0000);
    apb_expect(REG_SCALE_BASE, 32'h0300_0000);
    apb_expect(REG_STATUS, 0);
    apb_expect(REG_STATUS_CLEAR, 0);

    // a status bit set before the APB reset must survive it
    injected.push_back('{due: 0, tag: {2'(epoch), 3'd6, 4'd9}, page: -1, scale: 0, stale: 0});
    check_status();

    // APB reset in mid-traffic, with a read held across its release
    phase("APB reset in mid-traffic, with a read held across its release");
    for (int s = 0; s < 4; s++) void'(send_chunk(s, new_page(s), new_page(s), 0, 20, 1, 0));
    for (int s = 4; s < 8; s++) void'(send_appends(s, new_page(s), new_page(s), 0, 12));
    wait_cycles(500);
    fork
      apb_reset_pulse(6);
      begin
        @(negedge presetn);
        apb_access(0, REG_STEP_PERIOD, 0, value, error, waits);
      end
    join
    if (value != 4096 || error) fail($sformatf("read across APB reset returned %0d", value));
    if (waits == 0) fail("read completed while APB reset was asserted");

    // an access in the first cycle after release
    phase("an access in the first cycle after release");
    apb_reset_pulse(3);
    apb_access(0, REG_SCALE_BASE, 0, value, error, waits);
    if (value != 0 || error) fail($sformatf("SCALE_BASE reads %h after APB reset", value));

    // the core keeps the base it had
    phase("the core keeps the base it had");
    for (int s = 0; s < 4; s++) void'(send_chunk(s, new_page(s), new_page(s), 0, 6, 1, 0));
    wait_quiet();
    apb_expect(REG_STEP_PERIOD, 4096);
    apb_expect(REG_STEP_BUDGET, 4095);
    step_budget = 4095;

    // a write moves the whole set
    phase("a write moves the whole set");
    set_scale_base(32'h0400_0000);
    void'(send_chunk(6, new_page(6), new_page(6), 0, 5, 1, 0));
    void'(send_appends(7, new_page(7), new_page(7), 0, 2));
  endtask

  // core reset around the reload

  // both resets together with clk running, as at power-on
  task automatic power_cycle(input int length);
    core_reset_begin(4096);
    presetn = 1'b0;
    presetn_release_edges = 0;
    epoch = 0;
    step_budget = 4095;
    model.scale_base = 0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_edge = cycle + 1;
  endtask

  // rst_n falls in the cycle that ends at the given edge
  task automatic core_reset_at(input int first_edge, input int period = 0);
    while (cycle < first_edge - 2) @(negedge clk);
    core_reset_begin(period);
  endtask

  // rst_n held for 30 pclk periods, with registers written from its third cycle on
  task automatic hold_core_reset(input int base, input int budget);
    fork
      begin
        wait_cycles(3);
        apb_write(REG_SCALE_BASE, base);
        model.scale_base = base;
        if (budget >= 0) begin
          apb_write(REG_STEP_BUDGET, budget);
          step_budget = budget;
        end
      end
      repeat (30) @(posedge pclk);
    join
    core_reset_end();
  endtask

  // The reload request passes two pclk flops and starts a transfer on the next edge, which
  // passes two clk flops on its way back, so no reload ends within 20 ns and two cycles.
  task automatic check_reload_time();
    wait_core();
    $display("cycle %0d: gather_query_ready %0d cycles after the release", cycle, core_run_edge - release_edge);
    if ((core_run_edge - release_edge) * period_ns < 20.0 + 2.0 * period_ns)
      fail($sformatf("gather_query_ready rose %0d cycles after the rst_n release, sooner than a reload", core_run_edge - release_edge));
  endtask

  // An append on slice 0 puts its K scale burst at base + 32 p + t. With a budget, as many chunk
  // tokens on slice 1 must all be written in the first step.
  task automatic check_first_traffic(input int base, input int budget);
    int kpage;
    int slot;
    int address;
    int last_page;
    kpage = 1103536;
    slot = 29;
    address = (base + 32 * kpage + slot) & 32'h7FFF_FFFF;
    void'(send_appends(0, kpage, kpage + 1, slot, 1));
    for (int i = 0; i < budget; i++) begin
      last_page = new_dense_page(1);
      void'(send_chunk(1, last_page, new_dense_page(1), 0, 1, 1, 1));
    end
    wait_ingress(0, APPEND);
    wait_ingress(1, CHUNK);
    wait_written(400);

    if (!model.expected.exists(address) || model.expected[address].size() != 0)
      fail($sformatf("K scale burst of page %0d slot %0d not written at %h, base %h", kpage, slot, address, base));
    else if (model.pending_bursts != 0)
      fail($sformatf("%0d bursts of the first traffic never written", model.pending_bursts));
    if (budget > 0 && (!first_write.exists(last_page) || first_write[last_page] >= core_run_edge + step_period))
      fail($sformatf("chunk token %0d of a budget of %0d not written in the first step", budget, budget));

    // after a miss the acks of what was written still return before the next reset
    if (model.pending_bursts == 0) wait_quiet();
    else wait_cycles(ack_latency_max + 40);
  endtask

  task automatic run_reload_race();
    int base;
    int first_release;
    int offsets [$];
    max_cycles = 12000;
    common_start();

    // rst_n asserted just after the reload that follows power-on
    for (int k = 2; k <= 4; k++) begin
      phase($sformatf("rst_n asserted in cycle r + %0d after the power-on reload, SCALE_BASE written while it is held", k));
      power_cycle(20);
      wait (core_running);
      core_reset_at(core_run_edge + k - 1);
      hold_core_reset(32'h4000_0000, -1);
      check_reload_time();
      check_first_traffic(32'h4000_0000, 0);
    end

    // rst_n asserted again while the reload after a core reset is under way, which takes
    // 30 cycles here. The budget is 1 before each reset and 2 after it, so that a stale
    // budget holds the second chunk token back to the next step.
    apb_write(REG_STEP_PERIOD, 256);
    set_budget(1);
    settle();
    offsets = '{7, 10, 15, 20, 25};
    foreach (offsets[i]) begin
      base = 32'h4100_0000 + i * 32'h0100_0000;
      phase($sformatf("rst_n asserted %0d cycles after a release, SCALE_BASE and STEP_BUDGET written while it is held", offsets[i]));
      core_reset_begin(256);
      wait_cycles(16);
      core_reset_end();
      first_release = release_edge;
      core_reset_at(first_release + offsets[i], 256);
      if (core_run_edge > first_release) fail($sformatf("the reload ended before rst_n was asserted %0d cycles after the release", offsets[i]));
      hold_core_reset(base, 2);
      check_reload_time();
      check_first_traffic(base, 2);
      set_budget(1);
      settle();
    end
  endtask

  // clock gating

  task automatic run_gating();
    int kpage;
    int vpage;
    int wakes;
    max_cycles = 16000;
    common_start();

    // a gated slice still answers for its page while the acks are away
    phase("a gated slice still answers for its page while the acks are away");
    ack_latency_min = 200;
    ack_latency_max = 200;
    kpage = new_page(3);
    vpage = new_page(3);
    void'(send_appends(3, kpage, vpage, 0, 1));
    query_page_list = '{kpage, vpage};
    query_every = 15;
    next_query = cycle;
    wait_drained();
    wait_cycles(40);
    wait_quiet();
    if (!last_hold.exists(kpage) || !last_write.exists(kpage) || last_hold[kpage] < last_write[kpage] + 100)
      fail("no held answer while the slice was idle");

    // the first beat to a gated slice, then one beat in eight so that valid falls after each
    phase("the first beat to a gated slice, then one beat in eight so that valid falls after each");
    ack_latency_min = 10;
    ack_latency_max = 40;
    wakes = gated_wakes;
    for (int s = 0; s < 8; s++) begin
      pace[s][APPEND] = 8;
      pace[s][CHUNK] = 8;
      for (int p = 0; p < 2; p++) begin
        wait_cycles(60);
        kpage = new_page(s);
        vpage = new_page(s);
        if (p == CHUNK) void'(send_chunk(s, kpage, vpage, 0, 1, 1, 1));
        else void'(send_appends(s, kpage, vpage, 0, 1));
        query_page_list = '{kpage, vpage};
        query_every = 2;
        next_query = cycle;
        wait_ingress(s, p);
        query_every = 0;
        wait_quiet();
      end
      pace[s][APPEND] = 1;
      pace[s][CHUNK] = 1;
    end
    if (gated_wakes - wakes < 16) fail($sformatf("only %0d of 16 tokens were offered to a gated slice", gated_wakes - wakes));

    // slow appends to one value page, scale acks late
    phase("slow appends to one value page, scale acks late");
    scale_ack_extra = 120;
    pace[5][APPEND] = 12;
    vpage = new_page(5);
    void'(send_appends(5, new_page(5), vpage, 0, 3));
    query_page_list = '{vpage};
    query_every = 4;
    next_query = cycle;
    wait_drained();
    wait_cycles(20);
    wait_quiet();
    scale_ack_extra = 0;
    if (!scale_only_holds.exists(vpage)) fail("no gather asked while only scale bursts were unacknowledged");

    // write ports stalled for 300 cycles in decode-only traffic
    phase("write ports stalled for 300 cycles in decode-only traffic");
    for (int s = 0; s < 8; s++) begin
      pace[s][APPEND] = 8;
      void'(send_appends(s, new_page(s), new_page(s), 0, 4));
    end
    wait_cycles(300);
    wr_stall_until = cycle + 300;
    wait_quiet();
  endtask

  // number formats

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) fail($sformatf("reference %s gives %h, expected %h", what, got, expected));
  endtask

  task automatic check_reference();
    logic [511:0] block;
    logic [255:0] codes;
    logic [7:0] scale;
    check_value("1*1", 32'(bf16_dot(16'h3F80, 16'h3F80, 16'h0000, 16'h3F80, 1)), 32'h3F80);
    check_value("1*1-1*1", 32'(bf16_dot(16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 1)), 32'h0000);
    check_value("-1*1-(-1*-1)... sign", 32'(bf16_dot(16'hBF80, 16'h3F80, 16'h3F80, 16'h0000, 1)), 32'hBF80);
    check_value("1+1", 32'(bf16_dot(16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 0)), 32'h4000);
    check_value("tie to even", 32'(bf16_dot(16'h3F80, 16'h3F80, 16'h3B80, 16'h3F80, 0)), 32'h3F80);
    check_value("tie up", 32'(bf16_dot(16'h3F81, 16'h3F80, 16'h3B80, 16'h3F80, 0)), 32'h3F82);
    check_value("saturation", 32'(bf16_dot(16'h7F7F, 16'h3F80, 16'h7F7F, 16'h3F80, 0)), 32'h7F7F);
    check_value("negative saturation", 32'(bf16_dot(16'hFF7F, 16'h3F80, 16'h7F7F, 16'h3F80, 1)), 32'hFF7F);
    check_value("flush", 32'(bf16_dot(16'h0080, 16'h3F00, 16'h0000, 16'h0000, 0)), 32'h0000);
    check_value("subnormal input", 32'(bf16_dot(16'h0040, 16'h3F80, 16'h3F80, 16'h3F80, 0)), 32'h3F80);
    check_value("far operands", 32'(bf16_dot(16'h7000, 16'h3F80, 16'h1000, 16'h3F80, 1)), 32'h7000);
    check_value("e4m3 one", 32'(e4m3(16'h3F80, 127)), 32'h38);
    check_value("e4m3 448", 32'(e4m3(16'h43E0, 127)), 32'h7E);
    check_value("e4m3 saturation", 32'(e4m3(16'h43F0, 127)), 32'h7E);
    check_value("e4m3 smallest", 32'(e4m3(16'h3B00, 127)), 32'h01);
    check_value("e4m3 signed zero", 32'(e4m3(16'h9200, 127)), 32'h80);
    for (int j = 0; j < 32; j++) block[16*j +: 16] = 16'h3F80;
    quantize_block(block, codes, scale);
    check_value("scale of ones", 32'(scale), 32'd119);
    check_value("code of ones", 32'(codes[7:0]), 32'h78);
    for (int j = 0; j < 32; j++) block[16*j +: 16] = 16'h0380;
    quantize_block(block, codes, scale);
    check_value("scale below 2^-119", 32'(scale), 32'd0);
    check_value("code below 2^-119", 32'(codes[15:8]), 32'h70);
  endtask

  function automatic kv_token special_token(bit chunk, int kpage, int kslot, int vpage, bit layout);
    kv_token token;
    token = make_token(chunk, kpage, kslot, vpage, kslot, 0, layout);
    token.fill_special();
    return token;
  endfunction

  task automatic run_numbers();
    int kpage [4];
    int vpage [4];
    max_cycles = 12000;
    check_reference();
    common_start();
    for (int s = 0; s < 4; s++) begin
      kpage[s] = new_page(s);
      vpage[s] = new_page(s);
    end
    for (int t = 0; t < 24; t++) begin
      tokens[0][APPEND].push_back(special_token(0, kpage[0], t, vpage[0], 0));
      tokens[1][CHUNK].push_back(special_token(1, kpage[1], t, vpage[1], 0));
      tokens[3][CHUNK].push_back(special_token(1, kpage[3], t, vpage[3], 1));
    end

    // rotations that a far sticky bit decides, on every path
    for (int t = 24; t < 26; t++) begin
      kv_token token;
      token = make_token(0, kpage[0], t, vpage[0], t, 0, 0);
      token.fill_near_ties(4 * (t - 24));
      tokens[0][APPEND].push_back(token);
      token = make_token(1, kpage[1], t, vpage[1], t, 0, 0);
      token.fill_near_ties(4 * (t - 24) + 1);
      tokens[1][CHUNK].push_back(token);
      token = make_token(1, kpage[3], t, vpage[3], t, 0, 1);
      token.fill_near_ties(4 * (t - 24) + 2);
      tokens[3][CHUNK].push_back(token);
    end
    tokens[1][CHUNK][$].last = 1;
    for (int t = 0; t < 8; t++) begin
      kv_token token;
      token = make_token(0, kpage[2], t, vpage[2], t, 0, 0);
      token.fill(1, 254);
      tokens[2][APPEND].push_back(token);
    end
  endtask

  // model-checker counterexamples

  // hand acks of one page straight to the lanes, whatever their due cycle
  function automatic void release_acks(int page, int count);
    for (int i = 0; i < acks_waiting.size() && count > 0; i++) begin
      if (acks_waiting[i].page != page || acks_waiting[i].stale) continue;
      injected.push_back(acks_waiting[i]);
      acks_waiting.delete(i);
      i--;
      count--;
    end
  endfunction

  task automatic wait_page_written(input int page, input int count, input int limit = 2000);
    int stop;
    stop = cycle + limit;
    while ((!page_written.exists(page) || page_written[page] < count) && cycle < stop) @(posedge clk);
    if (cycle >= stop) fail($sformatf("page %h never reached %0d writes", page, count));
  endtask

  task automatic run_findings();
    int guard_k [8];
    int guard_v [8];
    int kpage;
    int vpage;
    int other;
    int unused;
    int last_ack;
    kv_token token;
    max_cycles = 30000;
    common_start();
    ack_latency_min = 10;
    ack_latency_max = 20;

    phase("T1: one beat wakes a gated slice, queries around it");
    for (int offset = -1; offset <= 2; offset++) begin
      wait_cycles(80);
      kpage = new_page(0);
      unused = new_page(0);
      pace[0][APPEND] = 9;
      if (offset < 0) query_direct = '{kpage, kpage, unused, kpage, kpage};
      wait_cycles(offset < 0 ? 1 : 0);
      void'(send_appends(0, kpage, new_page(0), 0, 1));
      if (offset >= 0) begin
        wait_cycles(offset);
        query_direct = '{kpage, kpage, unused, kpage, kpage};
      end
      wait_cycles(6);
      pace[0][APPEND] = 1;
      wait_quiet();
    end

    phase("T3: a value page's scale burst waits at the write port");
    ack_latency_min = 4;
    ack_latency_max = 4;
    kpage = new_page(0);
    vpage = new_page(0);
    void'(send_appends(0, kpage, vpage, 0, 1));
    query_page_list = '{vpage};
    query_every = 1;
    next_query = cycle;
    wait_page_written(vpage, 4);
    wr_stall_until = cycle + 40;
    wait_drained();
    wait_cycles(10);
    wait_quiet();
    if (!scale_only_holds.exists(vpage)) fail("no gather asked while only the scale burst was owed");

    phase("T4: slow appends whose acks outrun their bursts");
    pace[0][APPEND] = 8;
    kpage = new_page(0);
    vpage = new_page(0);
    other = new_page(0);
    unused = new_page(0);
    void'(send_appends(0, kpage, vpage, 0, 1));
    void'(send_appends(0, other, unused, 0, 1));
    query_page_list = '{kpage, vpage, other, unused};
    query_every = 2;
    next_query = cycle;
    wait_drained();
    wait_cycles(10);
    wait_quiet();
    pace[0][APPEND] = 1;

    phase("T6: the same page restarted at slot 0 while filling, on every slice");
    ack_latency_min = 10;
    ack_latency_max = 40;
    query_page_list = '{};
    for (int s = 0; s < 8; s++) begin
      kpage = new_page(s);
      void'(send_chunk(s, kpage, new_page(s), 0, 1 + s % 4, 0, 0));
      void'(send_chunk(s, kpage, new_page(s), 0, 2, 1, 0));
      query_page_list.push_back(kpage);
    end
    query_every = 3;
    next_query = cycle;
    wait_drained();
    wait_cycles(10);
    wait_quiet();

    phase("T8: two acks for one entry in one cycle");
    hold_acks[2] = 1;
    kpage = new_page(2);
    vpage = new_page(2);
    void'(send_appends(2, kpage, vpage, 0, 1));
    wait_ingress(2, APPEND);
    wait_page_written(vpage, 5);
    query_page_list = '{vpage};
    query_every = 1;
    next_query = cycle;
    release_acks(vpage, 3);
    wait_cycles(10);
    release_acks(vpage, 2);
    wait_cycles(10);
    hold_acks[2] = 0;
    wait_drained();
    wait_cycles(10);
    wait_quiet();

    phase("count guard: a tile page resumed until it owes more than 880 bursts, on every slice");
    for (int s = 0; s < 8; s++) begin
      hold_acks[s] = 1;
      guard_k[s] = new_page(s);
      guard_v[s] = new_page(s);
      void'(send_chunk(s, guard_k[s], guard_v[s], 0, 8, 0, 0));
      foreach (tokens[s][CHUNK][i]) tokens[s][CHUNK][i].last = 1;
    end
    for (int s = 0; s < 8; s++) wait_page_written(guard_k[s], 7 * 132, 6000);
    wait_cycles(300);
    for (int s = 0; s < 8; s++) begin
      if (page_written[guard_v[s]] > 7 * 5) fail($sformatf("slice %0d admitted a token onto a page that owes more than 880 bursts", s));
      hold_acks[s] = 0;
    end
    wait_drained();
    wait_cycles(10);
    wait_quiet();

    phase("T9: an append joins its page in the cycles around the page's last ack");
    for (int offset = 1; offset <= 5; offset++) begin
      hold_acks[3] = 1;
      kpage = new_page(3);
      vpage = new_page(3);
      void'(send_appends(3, kpage, vpage, 0, 1));
      wait_ingress(3, APPEND);
      wait_page_written(kpage, 5);
      wait_page_written(vpage, 5);
      release_acks(vpage, 5);
      release_acks(kpage, 4);
      wait_cycles(10);
      query_page_list = '{kpage};
      query_every = 1;
      next_query = cycle;
      release_acks(kpage, 1);
      wait_cycles(offset);
      token = send_appends(3, kpage, vpage, 1, 1);
      wait_ingress(3, APPEND);
      $display("T9: second token's beat 0 taken %0d cycles after the page's last ack", token.first_accept - last_ack_at[kpage]);
      hold_acks[3] = 0;
      wait_drained();
      wait_cycles(10);
      wait_quiet();
    end
  endtask

  // random traffic

  task automatic run_mixed();
    int length;
    int choice;
    max_cycles = 20000;
    common_start();
    wr_ready_permille = 700;
    ack_latency_min = 5;
    ack_latency_max = 300;
    for (int s = 0; s < 8; s++) begin
      kv_token tile_end;
      tile_end = null;
      pace[s][CHUNK] = 1 + $urandom % 3;
      pace[s][APPEND] = 1 + $urandom % 6;
      for (int item = 0; item < 5; item++) begin
        choice = $urandom % 3;
        length = 1 + $urandom % 12;
        if (choice == 0) tile_end = send_chunk(s, new_page(s), new_page(s), 0, length, $urandom % 2, 0);
        else if (choice == 1) void'(send_chunk(s, new_page(s), new_page(s), 0, length, $urandom % 2, 1));
        else void'(send_appends(s, new_page(s), new_page(s), 0, length));
        query_page_list.push_back(pages_of[s][$ - 1]);
        query_page_list.push_back(pages_of[s][$]);
      end

      // an unfinished tile waits for more tokens, so every slice ends its chunk
      if (tile_end != null) tile_end.last = 1;
    end
    query_every = 5;
    next_query = cycle;
    wait_ingress_all();
    query_every = 0;
  endtask
endmodule
