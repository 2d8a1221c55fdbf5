`timescale 1ns / 1ps

module kv_slice_tb;
  import kv_pkg::*;
  import kv_ref_pkg::rotate_beat;
  import kv_ref_pkg::quantize_block;

  parameter int ROTATOR_PAIRS = 4;

  localparam int SCALE_BASE = 31'h0123_4560;

  class slice_token;
    int           id;
    bit           append;
    bit           layout;
    bit           last;
    int           kpage;
    int           kslot;
    int           vpage;
    int           vslot;
    logic [127:0] data [32];
    logic [127:0] rope [32];

    function logic [39:0] header(int beat);
      logic [39:0] value;
      value = '0;
      value[HDR_PAGE_LSB +: PAGE_W] = (beat < 16) ? kpage[23:0] : vpage[23:0];
      value[HDR_SLOT_LSB +: SLOT_W] = (beat < 16) ? kslot[4:0] : vslot[4:0];
      value[HDR_BEAT_LSB +: 5]      = beat[4:0];
      value[HDR_END_BIT]            = last;
      value[HDR_LAYOUT_BIT]         = layout;
      return value;
    endfunction

    function bit cm();
      return !append && !layout;
    endfunction
  endclass

  typedef struct {
    int           addr;
    logic [255:0] data;
    int           page;
    int           group;
    int           token;
  } burst_t;

  typedef struct {
    int token;
    int beat;
    int count;
    int page;
    bit keep;
  } flush_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // dut
  logic                   chunk_valid = 1'b0;
  logic                   chunk_ready;
  logic [127:0]           chunk_data = '0;
  logic [127:0]           chunk_rope = '0;
  logic [39:0]            chunk_header = '0;
  logic                   append_valid = 1'b0;
  logic                   append_ready;
  logic [127:0]           append_data = '0;
  logic [127:0]           append_rope = '0;
  logic [39:0]            append_header = '0;
  logic                   egress_valid;
  logic                   egress_last;
  logic [127:0]           egress_data;
  logic [ADDR_W-1:0]      egress_addr;
  logic [ENTRY_W-1:0]     egress_entry;
  logic                   credit = 1'b0;
  logic [3:0]             ack_valid = '0;
  logic [15:0]            ack_entry = '0;
  logic                   gather_query_valid = 1'b0;
  logic [23:0]            gather_query_page = '0;
  logic                   gather_hit;
  logic                   step_valid = 1'b0;
  logic [11:0]            step_budget = '0;
  logic                   idle;
  logic                   ack_dropped;
  logic                   token_dropped;
  logic [3:0]             scan_out;

  kv_slice #(
    .ROTATOR_PAIRS (ROTATOR_PAIRS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'b0000),
    .scan_out           (scan_out),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_data         (chunk_data),
    .chunk_rope         (chunk_rope),
    .chunk_header       (chunk_header),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_data        (append_data),
    .append_rope        (append_rope),
    .append_header      (append_header),
    .egress_valid       (egress_valid),
    .egress_last        (egress_last),
    .egress_data        (egress_data),
    .egress_addr        (egress_addr),
    .egress_entry       (egress_entry),
    .credit             (credit),
    .ack_valid          (ack_valid),
    .ack_entry          (ack_entry),
    .gather_query_valid (gather_query_valid),
    .gather_query_page  (gather_query_page),
    .gather_hit         (gather_hit),
    .step_valid         (step_valid),
    .step_budget        (step_budget),
    .scale_base         (31'(SCALE_BASE)),
    .idle               (idle),
    .ack_dropped        (ack_dropped),
    .token_dropped      (token_dropped)
  );

  // run control and error count
  int    cycle = 0;
  int    errors = 0;
  string break_kind = "";
  string phase = "reset";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d %s] %s", cycle, phase, message);
  endfunction

  // +break=NAME inverts the named check, to show that it can fail
  int broken = 0;

  function automatic void check(string name, bit ok, string message);
    if (break_kind == name) begin
      ok = !ok;
      broken++;
    end
    if (!ok) fail({name, ": ", message});
  endfunction

  // stimulus
  int         next_id = 0;
  slice_token send_queue  [2][$];
  slice_token admit_queue [2][$];
  int         send_beat [2] = '{0, 0};
  int         port_gap_percent = 0;
  bit         port_presenting [2] = '{0, 0};
  int         accepted_beats [2] = '{0, 0};
  int         first_accept [2] = '{-1, -1};
  int         last_accept [2] = '{-1, -1};

  // normal values with a zero or a subnormal now and then
  function automatic logic [127:0] random_beat();
    logic [127:0] beat;
    for (int e = 0; e < 8; e++) begin
      int pick;
      pick = $urandom % 64;
      beat[16*e +: 16] = {1'($urandom), 8'(100 + $urandom % 41), 7'($urandom)};
      if (pick == 0) beat[16*e +: 16] = {1'($urandom), 15'h0000};
      if (pick == 1) beat[16*e +: 16] = {1'($urandom), 8'h00, 7'($urandom)};
    end
    return beat;
  endfunction

  function automatic logic [127:0] random_rope();
    logic [127:0] rope;
    for (int i = 0; i < 8; i++) begin
      rope[16*i +: 16] = {1'($urandom), 8'(110 + $urandom % 17), 7'($urandom)};
    end
    return rope;
  endfunction

  function automatic slice_token make_token(bit append, bit layout, bit last, int kpage, int kslot, int vpage, int vslot);
    slice_token token;
    token = new();
    token.id = next_id++;
    token.append = append;
    token.layout = layout;
    token.last = last;
    token.kpage = kpage;
    token.kslot = kslot;
    token.vpage = vpage;
    token.vslot = vslot;
    for (int beat = 0; beat < 32; beat++) begin
      token.data[beat] = random_beat();
      token.rope[beat] = random_rope();
    end
    return token;
  endfunction

  function automatic void send(slice_token token);
    send_queue[token.append].push_back(token);
  endfunction

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic         valid;
      logic [127:0] data;
      logic [127:0] rope;
      logic [39:0]  header;
      valid = 1'b0;
      data = '0;
      rope = '0;
      header = '0;
      if (send_queue[port].size() != 0 && rst_n) begin
        if (port_presenting[port] || ($urandom % 100) >= port_gap_percent) begin
          valid = 1'b1;
          data = send_queue[port][0].data[send_beat[port]];
          rope = send_queue[port][0].rope[send_beat[port]];
          header = send_queue[port][0].header(send_beat[port]);
        end
      end
      port_presenting[port] = valid;
      if (port == 0) begin
        chunk_valid <= valid;
        chunk_data <= data;
        chunk_rope <= rope;
        chunk_header <= header;
      end else begin
        append_valid <= valid;
        append_data <= data;
        append_rope <= rope;
        append_header <= header;
      end
    end
  end

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic fire;
      fire = (port == 0) ? (chunk_valid & chunk_ready) : (append_valid & append_ready);
      if (fire && rst_n) begin
        accepted_beats[port]++;
        if (first_accept[port] < 0) first_accept[port] = cycle;
        last_accept[port] = cycle;
        port_presenting[port] = 1'b0;
        if (send_beat[port] == 0) begin
          admit_queue[port].push_back(send_queue[port][0]);
        end
        if (send_beat[port] == 31) begin
          send_beat[port] = 0;
          void'(send_queue[port].pop_front());
        end else begin
          send_beat[port]++;
        end
      end
    end
  end

  // expected bursts: token-major in admission order, channel-major in flush order
  burst_t expect_token_major [$];
  burst_t expect_tile [$];
  flush_t expect_flush [$];
  int     next_group = 0;

  function automatic void quantize_half(slice_token token, bit key, output logic [255:0] codes [4], output logic [7:0] scales [4]);
    logic [511:0] block;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 4; w++) begin
        int beat;
        beat = (key ? 0 : 16) + 4 * b + w;
        block[128*w +: 128] = key ? rotate_beat(token.data[beat], token.rope[beat]) : token.data[beat];
      end
      quantize_block(block, codes[b], scales[b]);
    end
  endfunction

  function automatic int scale_address(int page, int offset);
    return (SCALE_BASE + 32 * page + offset) & 32'h7FFF_FFFF;
  endfunction

  function automatic void expect_half(slice_token token, bit key);
    logic [255:0] codes [4];
    logic [7:0]   scales [4];
    logic [255:0] record;
    burst_t       burst;
    int           page;
    int           slot;
    page = key ? token.kpage : token.vpage;
    slot = key ? token.kslot : token.vslot;
    quantize_half(token, key, codes, scales);
    record = '0;
    burst.page = page;
    burst.group = next_group++;
    burst.token = token.id;
    for (int b = 0; b < 4; b++) begin
      burst.addr = (page << 7) + 4 * slot + b;
      burst.data = codes[b];
      expect_token_major.push_back(burst);
      record[8*b +: 8] = scales[b];
    end
    burst.addr = scale_address(page, slot);
    burst.data = record;
    expect_token_major.push_back(burst);
  endfunction

  // tile reference
  int           tile_state = 0;
  int           tile_page = 0;
  int           tile_fill = 0;
  logic [63:0]  tile_word [32][16];
  logic [7:0]   tile_scale [32][4];
  int           allowance = 0;
  int           current_token = -1;
  int           drops_expected = 0;
  int           drops_seen = 0;
  int           starts_seen [2] = '{0, 0};
  int           first_start_port = -1;

  localparam int TILE_NONE    = 0;
  localparam int TILE_FILLING = 1;
  localparam int TILE_OPEN    = 2;

  function automatic void expect_tile_flush(int token, int beat, bit keep);
    flush_t       flush;
    burst_t       burst;
    logic [255:0] record;
    flush.token = token;
    flush.beat = beat;
    flush.count = tile_fill;
    flush.page = tile_page;
    flush.keep = keep;
    expect_flush.push_back(flush);
    burst.page = tile_page;
    burst.group = next_group++;
    burst.token = token;
    for (int channel = 0; channel < 128; channel++) begin
      burst.addr = (tile_page << 7) + channel;
      burst.data = '0;
      for (int slot = 0; slot < tile_fill; slot++) begin
        burst.data[8*slot +: 8] = tile_word[slot][channel / 8][8*(channel % 8) +: 8];
      end
      expect_tile.push_back(burst);
    end
    for (int k = 0; k < 4; k++) begin
      record = '0;
      for (int u = 0; u < 8; u++) begin
        for (int b = 0; b < 4; b++) begin
          if (8 * k + u < tile_fill) begin
            record[32*u + 8*b +: 8] = tile_scale[8*k+u][b];
          end
        end
      end
      burst.addr = scale_address(tile_page, k);
      burst.data = record;
      expect_tile.push_back(burst);
    end
  endfunction

  function automatic void model_start(slice_token token, bit dropped, bit step, int budget);
    bit           empty;
    bit           joining;
    bit           resuming;
    bit           fresh;
    logic [255:0] codes [4];
    logic [7:0]   scales [4];

    empty = step ? (budget == 0) : (allowance <= 1);

    if (token.cm()) begin
      joining = tile_state == TILE_FILLING && tile_page == token.kpage && tile_fill == token.kslot;
      resuming = tile_state == TILE_OPEN && tile_page == token.kpage && tile_fill == token.kslot;
      fresh = !joining && !resuming && token.kslot == 0;
      if (!joining && !resuming && !fresh) begin
        drops_expected++;
        check("drop_rule", dropped, $sformatf("token %0d (page %0h slot %0d) started but must be dropped", token.id, token.kpage, token.kslot));
        return;
      end
    end
    check("admit_rule", !dropped, $sformatf("token %0d (page %0h slot %0d) dropped but must be admitted", token.id, token.kpage, token.kslot));
    if (dropped) return;

    if (!step && allowance > 0) begin
      allowance--;
    end

    if (token.cm()) begin
      if (fresh) begin
        if (tile_state == TILE_FILLING) begin
          expect_tile_flush(token.id, 0, 1'b0);
        end
        for (int slot = 0; slot < 32; slot++) begin
          for (int j = 0; j < 16; j++) tile_word[slot][j] = 'x;
          for (int b = 0; b < 4; b++) tile_scale[slot][b] = 'x;
        end
      end
      quantize_half(token, 1'b1, codes, scales);
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 4; w++) begin
          tile_word[token.kslot][4*b+w] = codes[b][64*w +: 64];
        end
        tile_scale[token.kslot][b] = scales[b];
      end
      tile_page = token.kpage;
      tile_fill = token.kslot + 1;
      tile_state = TILE_FILLING;
      if (token.kslot == 31) begin
        expect_tile_flush(token.id, 31, 1'b0);
        tile_state = TILE_NONE;
      end else if (token.last || empty) begin
        expect_tile_flush(token.id, 31, 1'b1);
        tile_state = TILE_OPEN;
      end
    end else begin
      expect_half(token, 1'b1);
      if (tile_state == TILE_FILLING && empty) begin
        expect_tile_flush(token.id, 31, 1'b1);
        tile_state = TILE_OPEN;
      end
    end
    expect_half(token, 1'b0);
  endfunction

  // admission and flush markers, seen at the admission unit
  always @(posedge clk) begin
    if (rst_n) begin
      bit step;
      int budget;
      step = dut.step_valid;
      budget = int'(dut.step_budget);
      if (dut.u_admit.start || dut.u_admit.start_drop) begin
        int         port;
        slice_token token;
        port = int'(dut.u_admit.verdict_port);
        check("start_token", admit_queue[port].size() != 0, $sformatf("start on port %0d with no token sent", port));
        if (admit_queue[port].size() != 0) begin
          token = admit_queue[port].pop_front();
          if (first_start_port < 0) first_start_port = port;
          starts_seen[port]++;
          current_token = token.id;
          model_start(token, dut.u_admit.start_drop, step, budget);
        end
      end
      if (step) begin
        allowance = budget;
      end
      if (dut.u_admit.flush_push) begin
        check("flush_expected", expect_flush.size() != 0, "flush command with none expected");
        if (expect_flush.size() != 0) begin
          flush_t flush;
          int     beat;
          flush = expect_flush.pop_front();
          beat = int'(dut.u_admit.front_beat);
          check("marker", flush.token == current_token && flush.beat == beat,
                $sformatf("flush marker on token %0d beat %0d, expected token %0d beat %0d", current_token, beat, flush.token, flush.beat));
          check("flush_command", int'(dut.u_admit.flush_cmd.count) == flush.count && int'(dut.u_admit.flush_cmd.page) == flush.page
                && dut.u_admit.flush_cmd.keep == flush.keep,
                $sformatf("flush command count %0d page %0h keep %0d, expected %0d %0h %0d",
                          dut.u_admit.flush_cmd.count, dut.u_admit.flush_cmd.page, dut.u_admit.flush_cmd.keep,
                          flush.count, flush.page, flush.keep));
        end
      end
      if (token_dropped) drops_seen++;
    end
  end

  // egress, credits and acks
  int           ack_latency = 20;
  bit           ack_hold = 1'b0;
  bit           credit_hold = 1'b0;
  int           credit_due [$];
  int           ack_due [$];
  int           ack_due_entry [$];
  int           outstanding [16];
  int           outstanding_page [16];
  int           group_entry [int];
  int           bursts_seen = 0;
  int           last_burst_cycle = 0;
  logic [127:0] low_half;
  int           stray_acks [$];

  function automatic void check_burst(int addr, int entry, logic [255:0] data);
    burst_t expected;
    bit     found;
    found = 1'b0;
    if (expect_token_major.size() != 0 && expect_token_major[0].addr == addr) begin
      expected = expect_token_major.pop_front();
      found = 1'b1;
    end else if (expect_tile.size() != 0 && expect_tile[0].addr == addr) begin
      expected = expect_tile.pop_front();
      found = 1'b1;
    end
    check("order", found, $sformatf("unexpected burst at %0h (heads %0h %0h)", addr,
                                    expect_token_major.size() ? expect_token_major[0].addr : -1,
                                    expect_tile.size() ? expect_tile[0].addr : -1));
    if (!found) return;
    check("data", data === expected.data, $sformatf("burst %0h of token %0d: data %h, expected %h", addr, expected.token, data, expected.data));
    if (group_entry.exists(expected.group)) begin
      check("group_entry", group_entry[expected.group] == entry,
            $sformatf("burst %0h: entry %0d differs from %0d of its group", addr, entry, group_entry[expected.group]));
    end else begin
      group_entry[expected.group] = entry;
    end
    check("entry_page", outstanding[entry] == 0 || outstanding_page[entry] == expected.page,
          $sformatf("entry %0d carries page %0h while page %0h is outstanding on it", entry, expected.page, outstanding_page[entry]));
    outstanding[entry]++;
    outstanding_page[entry] = expected.page;
    bursts_seen++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && egress_valid) begin
      if (!egress_last) begin
        low_half = egress_data;
      end else begin
        check_burst(int'(egress_addr), int'(egress_entry), {egress_data, low_half});
        credit_due.push_back(cycle + 3);
        ack_due.push_back(cycle + ack_latency);
        ack_due_entry.push_back(int'(egress_entry));
        last_burst_cycle = cycle;
      end
    end
  end

  always @(negedge clk) begin
    credit <= 1'b0;
    if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit <= 1'b1;
    end
  end

  always @(negedge clk) begin
    logic [3:0]  lanes;
    logic [15:0] entries;
    lanes = '0;
    entries = '0;
    if (stray_acks.size() != 0) begin
      lanes[0] = 1'b1;
      entries[3:0] = 4'(stray_acks.pop_front());
    end else if (!ack_hold) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ack_due.size() != 0 && ack_due[0] <= cycle) begin
          lanes[lane] = 1'b1;
          entries[4*lane +: 4] = 4'(ack_due_entry[0]);
          outstanding[ack_due_entry[0]]--;
          void'(ack_due.pop_front());
          void'(ack_due_entry.pop_front());
        end
      end
    end
    ack_valid <= lanes;
    ack_entry <= entries;
  end

  int acks_dropped_seen = 0;
  int add_on_last_ack = 0;

  // coverage of an add to an entry in the cycle of its last ack
  always @(posedge clk) begin
    if (rst_n && dut.u_tracker.add_valid && !dut.u_admit.verdict_alloc) begin
      int entry;
      int acks;
      entry = int'(dut.u_tracker.add_entry);
      acks = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.ack_valid_q[lane] && int'(dut.ack_entry_q[4*lane +: 4]) == entry) acks++;
      end
      if (acks != 0 && int'(dut.u_tracker.count[entry]) == acks) add_on_last_ack++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && ack_dropped) acks_dropped_seen++;
  end

  // helpers
  task automatic step(int budget);
    @(negedge clk);
    step_valid <= 1'b1;
    step_budget <= 12'(budget);
    @(negedge clk);
    step_valid <= 1'b0;
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while ((send_queue[0].size() != 0 || send_queue[1].size() != 0 || admit_queue[0].size() != 0 ||
            admit_queue[1].size() != 0 || expect_token_major.size() != 0 || expect_tile.size() != 0 ||
            cycle - last_burst_cycle < 20) && cycle - start < limit) begin
      @(posedge clk);
    end
    check("drained", cycle - start < limit, $sformatf("not drained after %0d cycles: send %0d/%0d admit %0d/%0d expected %0d/%0d",
                     limit, send_queue[0].size(), send_queue[1].size(), admit_queue[0].size(),
                     admit_queue[1].size(), expect_token_major.size(), expect_tile.size()));
  endtask

  task automatic wait_acks(int limit);
    int start;
    start = cycle;
    while (ack_due.size() != 0 && cycle - start < limit) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // Counts are owed from admission, so a filling tile adds its 132 bursts before any is sent.
  task automatic check_tracker(string when);
    for (int e = 0; e < 16; e++) begin
      int count;
      int expected;
      int page;
      count = int'(dut.u_tracker.count[e]);
      expected = outstanding[e];
      page = outstanding_page[e];
      if (tile_state == TILE_FILLING && count != 0 && int'(dut.u_tracker.page[e]) == tile_page) begin
        check("tile_entry", outstanding[e] == 0 || outstanding_page[e] == tile_page,
              $sformatf("%s: entry %0d holds the filling tile and page %0h", when, e, outstanding_page[e]));
        expected += 132;
        page = tile_page;
      end
      check("count", count == expected, $sformatf("%s: entry %0d count %0d, expected %0d", when, e, count, expected));
      check("page", count == 0 || int'(dut.u_tracker.page[e]) == page,
            $sformatf("%s: entry %0d page %0h, expected %0h", when, e, dut.u_tracker.page[e], page));
      check("reserved", !dut.u_tracker.reserved[e], $sformatf("%s: entry %0d still reserved", when, e));
    end
  endtask

  task automatic query(int page, bit expected, string what);
    @(negedge clk);
    gather_query_valid <= 1'b1;
    gather_query_page <= 24'(page);
    @(negedge clk);
    gather_query_valid <= 1'b0;
    @(negedge clk);
    check("gather", gather_hit === expected, $sformatf("gather of %s page %0h: hit %0d, expected %0d", what, page, gather_hit, expected));
    @(negedge clk);
    check("hit_clear", gather_hit === 1'b0, "hit register not clear in the cycle after a query");
  endtask

  function automatic void check_rate(int port, int beats, real least);
    real rate;
    rate = real'(beats) / real'(last_accept[port] - first_accept[port] + 1);
    $display("RATE %s port %0d: %0d beats in %0d cycles = %0.4f per cycle", phase, port, beats,
             last_accept[port] - first_accept[port] + 1, rate);
    check("rate", rate >= least, $sformatf("port %0d sustained %0.4f beats per cycle, at least %0.4f needed", port, rate, least));
  endfunction

  function automatic void reset_rate();
    for (int port = 0; port < 2; port++) begin
      accepted_beats[port] = 0;
      first_accept[port] = -1;
      last_accept[port] = -1;
    end
  endfunction

  // phases
  task automatic phase_basic();
    phase = "basic";
    ack_latency = 30;
    for (int i = 0; i < 3; i++) begin
      send(make_token(1'b1, 1'b0, 1'b0, 'h100 + i, i, 'h200 + i, i));
      send(make_token(1'b0, 1'b1, 1'b0, 'h300 + i, i, 'h400 + i, i));
    end
    wait_drained(4000);
    wait_acks(1000);
    check_tracker("after basic");
  endtask

  task automatic phase_counts();
    phase = "counts";
    ack_hold = 1'b1;
    send(make_token(1'b1, 1'b0, 1'b0, 'hA10, 0, 'hA20, 0));
    send(make_token(1'b1, 1'b0, 1'b0, 'hB10, 3, 'hA20, 3));
    send(make_token(1'b0, 1'b1, 1'b0, 'hC10, 7, 'hC20, 7));
    wait_drained(4000);
    check_tracker("acks held");
    query('hA10, 1'b1, "append K");
    query('hA20, 1'b1, "shared V");
    query('hC10, 1'b1, "chunk K");
    query('hC20, 1'b1, "chunk V");
    query('h777777, 1'b0, "unknown");
    ack_hold = 1'b0;
    wait_acks(1000);
    check_tracker("acks returned");
    query('hA10, 1'b0, "acknowledged");
  endtask

  task automatic phase_tiles(int tiles, int first_page);
    phase = $sformatf("tiles%0d", tiles);
    ack_latency = 40;
    reset_rate();
    for (int t = 0; t < tiles; t++) begin
      for (int slot = 0; slot < 32; slot++) begin
        send(make_token(1'b0, 1'b0, 1'b0, first_page + t, slot, first_page + 'h40 + t, slot));
      end
    end
    wait_drained(40000);
    check_rate(0, accepted_beats[0], (ROTATOR_PAIRS == 4) ? 0.99 : 0.6);
    wait_acks(2000);
    check_tracker("after tiles");
  endtask

  task automatic phase_partial();
    phase = "partial";
    ack_latency = 60;
    for (int slot = 0; slot < 10; slot++) begin
      send(make_token(1'b0, 1'b0, slot == 9, 'h5000, slot, 'h5040, slot));
    end
    for (int slot = 10; slot < 13; slot++) begin
      send(make_token(1'b0, 1'b0, slot == 12, 'h5000, slot, 'h5040, slot));
    end
    wait_drained(20000);
    wait_acks(2000);
    check_tracker("after partial");
  endtask

  task automatic phase_allowance();
    int started;
    phase = "allowance";
    ack_latency = 30;
    step(4);
    started = starts_seen[0];
    for (int slot = 0; slot < 6; slot++) begin
      send(make_token(1'b0, 1'b0, slot == 5, 'h6000, slot, 'h6040, slot));
    end
    repeat (600) @(posedge clk);
    check("budget", starts_seen[0] - started == 4, $sformatf("%0d chunk tokens started on a budget of 4", starts_seen[0] - started));
    send(make_token(1'b1, 1'b0, 1'b0, 'h6100, 0, 'h6140, 0));
    repeat (200) @(posedge clk);
    check("append_budget", starts_seen[1] != 0, "append held back by an empty allowance");
    step(4095);
    wait_drained(20000);
    wait_acks(2000);
    check_tracker("after allowance");
  endtask

  task automatic phase_drop();
    int expected;
    phase = "drop";
    expected = drops_expected;
    send(make_token(1'b0, 1'b0, 1'b0, 'h7000, 5, 'h7040, 5));
    for (int slot = 0; slot < 3; slot++) begin
      send(make_token(1'b0, 1'b0, 1'b0, 'h7100, slot, 'h7140, slot));
    end
    send(make_token(1'b0, 1'b0, 1'b0, 'h7200, 0, 'h7240, 0));
    send(make_token(1'b0, 1'b0, 1'b0, 'h7100, 3, 'h7140, 3));
    send(make_token(1'b0, 1'b0, 1'b1, 'h7200, 1, 'h7240, 1));
    wait_drained(20000);
    wait_acks(2000);
    check("drop_reference", drops_expected - expected == 2, $sformatf("the reference expected %0d drops in this phase, not 2", drops_expected - expected));
    check("drop_pulse", drops_seen == drops_expected, $sformatf("token_dropped pulsed %0d times, %0d drops expected", drops_seen, drops_expected));
    check_tracker("after drop");
  endtask

  // a filling page restarted at slot 0 is flushed and closed, then written anew
  task automatic phase_restart();
    phase = "restart";
    for (int slot = 0; slot < 3; slot++) begin
      send(make_token(1'b0, 1'b0, 1'b0, 'h7300, slot, 'h7340, slot));
    end
    send(make_token(1'b0, 1'b0, 1'b0, 'h7300, 0, 'h7340, 0));
    send(make_token(1'b0, 1'b0, 1'b1, 'h7300, 1, 'h7340, 1));
    wait_drained(20000);
    wait_acks(2000);
    check_tracker("after restart");
  endtask

  // a second token of one page lands around the last ack of the first
  task automatic phase_last_ack();
    phase = "last_ack";
    ack_latency = 12;
    for (int delay = 0; delay < 90; delay++) begin
      send(make_token(1'b1, 1'b0, 1'b0, 'hF000, 0, 'hF100, 0));
      repeat (delay) @(posedge clk);
      send(make_token(1'b1, 1'b0, 1'b0, 'hF000, 1, 'hF100, 1));
      wait_drained(4000);
      wait_acks(1000);
      check_tracker($sformatf("second token %0d cycles later", delay));
    end
  endtask

  task automatic phase_arbitration();
    int chunk_starts;
    phase = "arbitration";
    first_start_port = -1;
    chunk_starts = starts_seen[0];
    @(negedge clk);
    send(make_token(1'b0, 1'b1, 1'b0, 'h8000, 0, 'h8040, 0));
    send(make_token(1'b1, 1'b0, 1'b0, 'h8100, 0, 'h8140, 0));
    wait_drained(4000);
    check("arbitration", first_start_port == 1, $sformatf("first start on port %0d, the append must go first", first_start_port));
    wait_acks(1000);
  endtask

  task automatic phase_tracker_full();
    int appends;
    phase = "tracker_full";
    ack_hold = 1'b1;
    for (int i = 0; i < 7; i++) begin
      send(make_token(1'b1, 1'b0, 1'b0, 'h9000 + i, 0, 'h9100 + i, 0));
    end
    send(make_token(1'b1, 1'b0, 1'b0, 'h9000, 1, 'h9200, 0));
    wait_drained(6000);
    check_tracker("fifteen entries");
    appends = starts_seen[1];
    send(make_token(1'b1, 1'b0, 1'b0, 'h9300, 0, 'h9400, 0));
    repeat (300) @(posedge clk);
    check("two_free", starts_seen[1] == appends, "token admitted with one free entry");
    query('h9300, 1'b1, "waiting K");
    query('h9200, 1'b1, "fifteenth entry");
    for (int i = 0; i < 7; i++) begin
      query('h9000 + i, 1'b1, "full tracker K");
    end
    ack_hold = 1'b0;
    wait_drained(6000);
    wait_acks(2000);
    check_tracker("after full tracker");
  endtask

  // The append port stalls mid-token on held credits, so a chunk token waits before admission.
  task automatic phase_skid_gather();
    slice_token waiting;
    phase = "skid_gather";
    credit_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send(make_token(1'b1, 1'b0, 1'b0, 'hA000 + i, 0, 'hA100 + i, 0));
    end
    repeat (400) @(posedge clk);
    send(make_token(1'b0, 1'b1, 1'b0, 'hA200, 0, 'hA300, 0));
    repeat (50) @(posedge clk);
    check("waiting", admit_queue[0].size() != 0, "no chunk token waits before admission while credits are held");
    if (admit_queue[0].size() != 0) begin
      waiting = admit_queue[0][0];
      for (int e = 0; e < 16; e++) begin
        check("not_tracked", dut.u_tracker.count[e] == 0 || int'(dut.u_tracker.page[e]) != waiting.kpage,
              "waiting token's page is already in the tracker");
      end
      query(waiting.kpage, 1'b1, "waiting before admission");
      query(waiting.vpage, 1'b0, "V page not yet accepted");
    end
    credit_hold = 1'b0;
    wait_drained(6000);
    wait_acks(2000);
    check_tracker("after stall");
  endtask

  task automatic phase_stray_ack();
    int seen;
    phase = "stray_ack";
    seen = acks_dropped_seen;
    stray_acks.push_back(5);
    repeat (10) @(posedge clk);
    check("stray_ack", acks_dropped_seen - seen == 1, $sformatf("ack for a free entry gave %0d ack_dropped pulses", acks_dropped_seen - seen));
    check_tracker("after stray ack");
  endtask

  task automatic phase_random(int tokens);
    int sequence_page;
    int sequence_slot;
    int append_page;
    phase = "random";
    port_gap_percent = 20;
    sequence_page = 'hB000;
    sequence_slot = 0;
    append_page = 'hC000;
    for (int i = 0; i < tokens; i++) begin
      int pick;
      pick = $urandom % 10;
      ack_latency = 10 + $urandom % 150;
      if (pick < 3) begin
        send(make_token(1'b1, 1'b0, 1'b0, append_page + $urandom % 6, $urandom % 32, append_page + 'h10 + $urandom % 4, $urandom % 32));
      end else if (pick < 4) begin
        send(make_token(1'b0, 1'b1, 1'b0, 'hD000 + $urandom % 8, $urandom % 32, 'hD100 + $urandom % 8, $urandom % 32));
      end else begin
        bit last;
        last = ($urandom % 8) == 0;
        send(make_token(1'b0, 1'b0, last, sequence_page, sequence_slot, sequence_page + 'h800, sequence_slot));
        sequence_slot++;
        if (sequence_slot == 32 || (last && ($urandom % 2) == 0)) begin
          sequence_page++;
          sequence_slot = 0;
        end
      end
    end
    wait_drained(200000);
    port_gap_percent = 0;
    wait_acks(4000);
    check_tracker("after random");
  endtask

  initial begin
    void'($value$plusargs("break=%s", break_kind));
    for (int e = 0; e < 16; e++) begin
      outstanding[e] = 0;
      outstanding_page[e] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    step(4095);

    phase_basic();
    phase_counts();
    phase_tiles(1, 'h4000);
    phase_tiles(2, 'h4010);
    phase_partial();
    phase_allowance();
    phase_drop();
    phase_restart();
    phase_arbitration();
    phase_tracker_full();
    phase_skid_gather();
    phase_stray_ack();
    phase_last_ack();
    phase_random(300);
    phase_tiles(1, 'hE000);

    phase = "idle";
    repeat (40) @(posedge clk);
    check("idle", idle === 1'b1, "slice not idle after all traffic");
    check("ack_dropped", acks_dropped_seen == 1, $sformatf("%0d ack_dropped pulses, only the stray ack should drop", acks_dropped_seen));

    $display("COVER add_on_last_ack %0d", add_on_last_ack);
    check("cover_last_ack", add_on_last_ack != 0, "no add landed in the cycle of its entry's last ack");
    $display("SUMMARY bursts %0d tokens %0d drops %0d errors %0d", bursts_seen, next_id, drops_seen, errors);
    if (break_kind != "" && broken == 0) begin
      fail({"no check is named ", break_kind});
    end
    if (errors != 0) begin
      $fatal(1, "kv_slice_tb FAILED with %0d errors", errors);
    end
    $display("kv_slice_tb PASSED");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "kv_slice_tb timed out in phase %s", phase);
  end

endmodule
