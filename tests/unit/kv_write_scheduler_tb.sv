`timescale 1ps/1ps
module kv_write_scheduler_tb;

  localparam int CLK_HALF = 588;
  localparam int PCLK_HALF = 5000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [7:0]    chunk_valid = '0;
  logic [7:0]    chunk_ready;
  logic [1023:0] chunk_data = '0;
  logic [1023:0] chunk_rope = '0;
  logic [319:0]  chunk_header = '0;
  logic [7:0]    append_valid = '0;
  logic [7:0]    append_ready;
  logic [1023:0] append_data = '0;
  logic [1023:0] append_rope = '0;
  logic [319:0]  append_header = '0;
  logic [3:0]    wr_valid;
  logic [3:0]    wr_ready = '0;
  logic [123:0]  wr_addr;
  logic [1023:0] wr_data;
  logic [35:0]   wr_tag;
  logic [3:0]    ack_valid = '0;
  logic [35:0]   ack_tag = '0;
  logic          gather_query_valid = 1'b0;
  logic [23:0]   gather_query_page = '0;
  logic          gather_query_ready;
  logic          gather_resp_valid;
  logic          gather_resp_hold;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  kv_write_scheduler dut (.*);

  always #(CLK_HALF) clk = ~clk;
  initial begin
    #3300;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  int errors = 0;
  int checks = 0;

  // +break=NAME turns one expectation wrong, to show that its check can fail
  string break_name = "";
  function automatic int broken(string name);
    return (break_name == name) ? 1 : 0;
  endfunction
  longint cycle = 0;
  string test;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(logic condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ingress sources
  typedef struct {
    logic [30:0]  addr;
    logic [3:0]   entry;
    logic [255:0] data;
  } burst_t;

  burst_t expected [8][4][$];
  logic [7:0] source_on = '0;
  logic [7:0] drop_next = '0;
  int         source_mode = 0;
  int         source_count [8];
  int         accepted_total = 0;
  logic [1:0] current_epoch = 2'd0;

  function automatic logic [39:0] make_header(int s, int n);
    logic [30:0] addr;
    logic [3:0]  entry;
    if (source_mode == 0) begin
      addr = 31'(n);
    end else begin
      addr = 31'($urandom);
    end
    entry = 4'($urandom % 16);
    return {1'b0, 4'd0, entry, addr};
  endfunction

  logic [7:0] taken;

  always @(posedge clk) begin
    taken = chunk_valid & chunk_ready;
    for (int s = 0; s < 8; s++) begin
      if (taken[s]) begin
        burst_t b;
        accepted_total++;
        if (!chunk_header[40*s+39]) begin
          b.addr = chunk_header[40*s +: 31];
          b.entry = chunk_header[40*s+31 +: 4];
          b.data = {chunk_rope[128*s +: 128], chunk_data[128*s +: 128]};
          expected[s][b.addr[1:0]].push_back(b);
        end
      end
    end
    #1;
    for (int s = 0; s < 8; s++) begin
      if (!chunk_valid[s] || taken[s] || !source_on[s]) begin
        chunk_valid[s] = source_on[s] && (source_mode != 2 || ($urandom % 3 != 0));
        chunk_data[128*s +: 128] = {$urandom, $urandom, $urandom, $urandom};
        chunk_rope[128*s +: 128] = {$urandom, $urandom, $urandom, $urandom};
        chunk_header[40*s +: 40] = make_header(s, source_count[s]);
        if (drop_next[s] && chunk_valid[s]) begin
          chunk_header[40*s+39] = 1'b1;
          drop_next[s] = 1'b0;
        end
        if (chunk_valid[s]) source_count[s]++;
      end
    end
  end

  // write port sink and ack return
  int  ready_percent = 100;
  int  ack_latency = 20;
  int  writes = 0;
  longint ack_due [4][$];
  logic [8:0] ack_pending [4][$];
  logic [8:0] injected_ack = '0;
  logic [3:0] inject_lane = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (wr_valid[p] && wr_ready[p]) begin
        logic [8:0] tag;
        int s;
        tag = wr_tag[9*p +: 9];
        s = int'(tag[6:4]);
        writes++;
        check(tag[8:7] == current_epoch, $sformatf("port %0d write tag epoch %0d, expected %0d", p, tag[8:7], current_epoch));
        check(wr_addr[31*p +: 2] == 2'(p), $sformatf("port %0d carried address %h", p, wr_addr[31*p +: 31]));
        if (expected[s][p].size() == 0) begin
          fail($sformatf("port %0d wrote a burst for slice %0d that was never sent", p, s));
        end else begin
          burst_t b;
          b = expected[s][p].pop_front();
          check(b.addr == wr_addr[31*p +: 31] && b.entry == tag[3:0] && b.data == (wr_data[256*p +: 256] ^ 256'(broken("data"))),
                $sformatf("port %0d slice %0d burst differs: address %h entry %0d", p, s, wr_addr[31*p +: 31], tag[3:0]));
        end
        ack_due[p].push_back(cycle + ack_latency);
        ack_pending[p].push_back(tag);
      end
    end
    #1;
    for (int p = 0; p < 4; p++) begin
      wr_ready[p] = ($urandom % 100) < ready_percent;
      ack_valid[p] = 1'b0;
      if (ack_due[p].size() > 0 && ack_due[p][0] <= cycle) begin
        void'(ack_due[p].pop_front());
        ack_valid[p] = 1'b1;
        ack_tag[9*p +: 9] = ack_pending[p].pop_front();
      end else if (inject_lane[p]) begin
        ack_valid[p] = 1'b1;
        ack_tag[9*p +: 9] = injected_ack;
      end
    end
    inject_lane = '0;
  end

  // no port may take a transfer while the core is in reset or reloading
  always @(posedge clk) begin
    if (!rst_n || !dut.core_run || (broken("ports") && rst_n && dut.core_run && cycle > 200)) begin
      checks++;
      if ((chunk_ready | append_ready) != 0 || wr_valid != 0 || gather_query_ready || gather_resp_valid) begin
        fail($sformatf("port open in reset or reload: chunk_ready %b wr_valid %b query_ready %b", chunk_ready, wr_valid, gather_query_ready));
      end
    end
  end

  // gather: answer exactly 5 cycles after acceptance, from the slice state two cycles after it
  logic   answer_expected [longint];
  logic   query_pending [longint];
  logic [23:0] query_page_at [longint];
  int     queries = 0;
  int     held_answers = 0;
  logic   gather_on = 1'b0;

  function automatic logic page_held(logic [23:0] page);
    logic held;
    held = 1'b0;
    held |= dut.u_slice0.page_valid(page);
    held |= dut.u_slice1.page_valid(page);
    held |= dut.u_slice2.page_valid(page);
    held |= dut.u_slice3.page_valid(page);
    held |= dut.u_slice4.page_valid(page);
    held |= dut.u_slice5.page_valid(page);
    held |= dut.u_slice6.page_valid(page);
    held |= dut.u_slice7.page_valid(page);
    return held;
  endfunction

  always @(posedge clk) begin
    if (gather_query_valid && gather_query_ready) begin
      query_pending[cycle] = 1'b1;
      query_page_at[cycle] = gather_query_page;
      queries++;
    end
    if (gather_resp_valid) begin
      checks++;
      if (!query_pending.exists(cycle - 5 + broken("latency"))) begin
        fail("gather response without a query five cycles before");
      end else begin
        check(gather_resp_hold == (answer_expected[cycle - 5] ^ (broken("hold") == 1)),
              $sformatf("gather hold %0d for page %h, expected %0d", gather_resp_hold, query_page_at[cycle - 5], answer_expected[cycle - 5]));
        if (gather_resp_hold) held_answers++;
        query_pending.delete(cycle - 5);
      end
    end
    if (query_pending.exists(cycle - 6)) begin
      fail("gather query got no response after five cycles");
      query_pending.delete(cycle - 6);
    end
    #1;
    gather_query_valid = gather_on && ($urandom % 2 == 0);
    gather_query_page = 24'h100 + 24'($urandom % 20);
  end

  // slice state in cycle q+2, sampled between the edges
  always @(negedge clk) begin
    if (query_pending.exists(cycle - 2)) begin
      answer_expected[cycle - 2] = page_held(query_page_at[cycle - 2]);
    end
  end

  // step and scale base delivery from the channel copies
  // a step reaches every slice exactly two cycles after its boundary, with the budget latched
  // there, and each slice's scale base is one cycle behind the core copy
  longint      live_cycles = 0;
  logic        boundary_at [longint];
  logic [11:0] budget_at [longint];
  logic [30:0] scale_at [longint];

  function automatic logic [11:0] slice_budget(int s);
    case (s)
      0: return dut.u_slice0.step_budget;
      1: return dut.u_slice1.step_budget;
      2: return dut.u_slice2.step_budget;
      3: return dut.u_slice3.step_budget;
      4: return dut.u_slice4.step_budget;
      5: return dut.u_slice5.step_budget;
      6: return dut.u_slice6.step_budget;
      default: return dut.u_slice7.step_budget;
    endcase
  endfunction

  function automatic logic [30:0] slice_scale_base(int s);
    case (s)
      0: return dut.u_slice0.scale_base;
      1: return dut.u_slice1.scale_base;
      2: return dut.u_slice2.scale_base;
      3: return dut.u_slice3.scale_base;
      4: return dut.u_slice4.scale_base;
      5: return dut.u_slice5.scale_base;
      6: return dut.u_slice6.scale_base;
      default: return dut.u_slice7.scale_base;
    endcase
  endfunction

  int step_offset;
  int scale_offset;
  int steps_delivered = 0;
  int scale_changes = 0;

  always @(negedge clk) begin
    step_offset = 2 - broken("offset");
    scale_offset = 1 - broken("scale");
    live_cycles = (rst_n && dut.live) ? live_cycles + 1 : 0;
    boundary_at[cycle] = dut.live && dut.u_step_scheduler.boundary;
    budget_at[cycle] = dut.core_step_budget;
    scale_at[cycle] = dut.core_scale_base;
    if (live_cycles > 2) begin
      checks++;
      if (dut.step_valid !== (boundary_at[cycle - step_offset] ? 8'hff : 8'h00)) begin
        fail($sformatf("step_valid %b, boundary two cycles before %0d", dut.step_valid, boundary_at[cycle - step_offset]));
      end
      if (boundary_at[cycle - step_offset]) begin
        steps_delivered++;
        for (int s = 0; s < 8; s++) begin
          check(slice_budget(s) === budget_at[cycle - step_offset],
                $sformatf("slice %0d step budget %0d, latched %0d", s, slice_budget(s), budget_at[cycle - step_offset]));
        end
      end
      if (scale_at[cycle - 1] !== scale_at[cycle - 2]) scale_changes++;
      for (int s = 0; s < 8; s++) begin
        check(slice_scale_base(s) === scale_at[cycle - scale_offset],
              $sformatf("slice %0d scale base %h, core copy %h a cycle before", s, slice_scale_base(s), scale_at[cycle - scale_offset]));
      end
    end
    boundary_at.delete(cycle - 3);
    budget_at.delete(cycle - 3);
    scale_at.delete(cycle - 3);
  end

  // APB master
  task automatic apb_access(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb_access(1'b1, addr, wdata, rdata, error, waits);
    check(error == expect_error, $sformatf("APB write %h: pslverr %0d", addr, error));
    check(waits == 0, $sformatf("APB write %h waited %0d cycles", addr, waits));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input logic expect_error = 1'b0);
    logic error;
    int waits;
    apb_access(1'b0, addr, 32'd0, rdata, error, waits);
    check(error == expect_error, $sformatf("APB read %h: pslverr %0d", addr, error));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check(rdata == value, $sformatf("APB read %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic clocks(int n);
    repeat (n) @(posedge clk);
  endtask

  // power-on and reload
  longint released_at;
  int reload_cycles;

  task automatic core_release();
    @(negedge clk);
    rst_n = 1'b1;
    released_at = cycle;
    wait (dut.core_run === 1'b1);
    reload_cycles = int'(cycle - released_at);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int left;
      left = 0;
      for (int s = 0; s < 8; s++) for (int p = 0; p < 4; p++) left += expected[s][p].size();
      for (int p = 0; p < 4; p++) left += ack_due[p].size();
      if (left == 0 && dut.slice_idle == 8'hff) break;
      clocks(1);
      waited++;
    end
    clocks(20);
  endtask

  task automatic check_drained();
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 4; p++) check(expected[s][p].size() == 0, $sformatf("slice %0d port %0d: %0d bursts never written", s, p, expected[s][p].size()));
    end
    check(dut.u_slice0.credit_errors + dut.u_slice1.credit_errors + dut.u_slice2.credit_errors + dut.u_slice3.credit_errors
          + dut.u_slice4.credit_errors + dut.u_slice5.credit_errors + dut.u_slice6.credit_errors + dut.u_slice7.credit_errors == 0,
          "a slice received more credits than it has");
    check(dut.u_slice0.credits == 3 && dut.u_slice7.credits == 3, "credits not all returned");
    check(dut.slice_idle == 8'hff, $sformatf("slices not idle after draining: %b", dut.slice_idle));
    check(dut.gate_enable == 8'h00, $sformatf("slice gates still open when idle: %b", dut.gate_enable));
  endtask

  // tests
  int first_steps;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "credit";
    void'($value$plusargs("break=%s", break_name));
    for (int s = 0; s < 8; s++) source_count[s] = 0;

    // power-on: both resets together
    clocks(5);
    presetn = 1'b1;
    clocks(3);
    core_release();
    $display("reload took %0d clk cycles after rst_n release", reload_cycles);
    check(reload_cycles > 8 && reload_cycles < 200, "reload length out of range");
    clocks(6);
    check(dut.u_slice0.steps == 1 && dut.u_slice7.steps == 1, "one step must follow the reload");
    check(dut.u_slice3.last_budget == 4095, $sformatf("first step budget %0d, expected 4095", dut.u_slice3.last_budget));
    apb_expect(12'h014, 32'd0);

    if (test == "credit") begin
      longint start;
      int beats;
      // one slice alone: the credit loop must carry one egress beat per cycle
      source_mode = 0;
      source_on = 8'h01;
      clocks(100);
      beats = 0;
      for (int c = 0; c < 1000; c++) begin
        @(negedge clk);
        if (dut.egress_valid[0] && dut.clocked[0]) beats++;
      end
      $display("slice 0 alone: %0d egress beats in 1000 cycles", beats);
      check(beats >= 990 + 11 * broken("credit"), $sformatf("slice 0 egress ran at %0d beats per 1000 cycles", beats));
      source_on = 8'h00;
      drain(2000);
      check_drained();

      // all slices, random addresses
      source_mode = 1;
      source_on = 8'hff;
      clocks(200);
      start = writes;
      clocks(2000);
      $display("all slices, ports always ready: %0d bursts in 2000 cycles", writes - start);
      ready_percent = 60;
      ack_latency = 40;
      clocks(4000);
      source_on = 8'h00;
      drain(20000);
      check_drained();
    end

    if (test == "gather") begin
      gather_on = 1'b1;
      source_mode = 2;
      ack_latency = 30;
      for (int round = 0; round < 40; round++) begin
        source_on = 8'($urandom);
        ready_percent = 50 + ($urandom % 50);
        ack_latency = 5 + ($urandom % 60);
        clocks(100 + ($urandom % 200));
        source_on = 8'h00;
        clocks($urandom % 300);
      end
      gather_on = 1'b0;
      drain(20000);
      check_drained();
      $display("gather: %0d queries, %0d answered hold", queries, held_answers);
      check(queries > 4000 && held_answers > 200, "gather test too weak");
    end

    if (test == "config") begin
      logic [31:0] status;
      // registers and the transfer to the core
      apb_expect(12'h000, 32'd4096);
      apb_expect(12'h004, 32'd4095);
      apb_write(12'h000, 32'd10);
      apb_write(12'h004, 32'd100);
      apb_write(12'h008, 32'h1234567);
      apb_expect(12'h000, 32'd10);
      apb_expect(12'h008, 32'h1234567);
      apb_read(12'h020, value, 1'b1);
      check(value == 0, "unmapped offset must read 0");
      apb_write(12'h00c, 32'hffff_ffff, 1'b1);
      apb_write(12'h014, 32'h3, 1'b1);
      clocks(400);
      check(dut.core_scale_base == 31'h1234567, $sformatf("core scale base %h", dut.core_scale_base));
      begin
        int s0;
        longint t0;
        wait (dut.u_slice0.steps > 1 && dut.u_slice0.last_budget == 100);
        s0 = dut.u_slice0.steps;
        t0 = cycle;
        wait (dut.u_slice0.steps == s0 + 1);
        $display("step interval with STEP_PERIOD 10: %0d cycles", cycle - t0);
        check(cycle - t0 == 64 + broken("period"), $sformatf("step interval %0d, expected 64", cycle - t0));
      end

      // held core reset, APB writes during it, reload after it
      @(negedge clk);
      rst_n = 1'b0;
      current_epoch = current_epoch + 2'd1;
      source_on = 8'h04;
      clocks(50);
      apb_write(12'h004, 32'd200);
      apb_write(12'h008, 32'h55);
      clocks(150);
      first_steps = dut.u_slice0.steps;
      core_release();
      $display("reload after a core reset took %0d cycles", reload_cycles);
      clocks(6);
      check(dut.core_scale_base == (broken("reload") ? 31'h1234567 : 31'h55), $sformatf("reloaded scale base %h", dut.core_scale_base));
      check(dut.u_slice4.last_budget == 200, $sformatf("first step after reload had budget %0d", dut.u_slice4.last_budget));
      check(dut.u_slice0.steps == first_steps + 1, "one step must follow the reload");
      apb_expect(12'h014, 32'd1 + 32'(broken("epoch")));
      clocks(200);
      source_on = 8'h00;
      drain(3000);
      check_drained();
      check(accepted_total > 0 && expected[2][0].size() == 0, "traffic after the core reset was not written");

      // stale ack, free-entry ack, dropped token, then a status clear
      injected_ack = {2'd0, 3'd1, 4'd5};
      inject_lane = 4'b0010;
      clocks(2);
      injected_ack = {current_epoch, 3'd3, 4'd9};
      inject_lane = 4'b0001;
      clocks(2);
      drop_next[5] = 1'b1;
      source_on = 8'h20;
      clocks(4);
      source_on = 8'h00;
      drain(2000);
      clocks(40);
      apb_read(12'h00c, status);
      check(status == (broken("status") ? 32'h0000_0801 : 32'h0020_0801), $sformatf("STATUS %h, expected 00200801", status));
      apb_write(12'h010, 32'd0);
      clocks(300);
      apb_read(12'h00c, status);
      check(status == 32'd0, $sformatf("STATUS %h after clear", status));

      // APB reset alone: registers to defaults, core keeps what it has
      begin
        logic transfer_seen;
        int steps_before;
        transfer_seen = 1'b0;
        @(negedge pclk);
        presetn = 1'b0;
        fork
          begin
            repeat (30) begin
              @(posedge pclk);
              if (dut.u_apb_regs.transfer_request) transfer_seen = 1'b1;
              check(apb_pready == 1'(broken("pready")), "pready high during the APB reset");
            end
          end
        join
        @(negedge pclk);
        presetn = 1'b1;
        // access in the first cycle after the release
        wait (apb_pready === 1'b1);
        apb_expect(12'h004, broken("defaults") ? 32'd200 : 32'd4095);
        apb_expect(12'h008, 32'd0);
        steps_before = dut.u_slice1.steps;
        repeat (40) begin
          @(posedge pclk);
          if (dut.u_apb_regs.transfer_request) transfer_seen = 1'b1;
        end
        check(transfer_seen == 1'(broken("transfer")), "the APB reset started a transfer");
        check(dut.core_scale_base == 31'h55, "core lost its scale base in an APB reset");
        check(dut.u_slice1.steps > steps_before && dut.u_slice1.last_budget == 200, "core lost its budget in an APB reset");
      end

      // core reset mid-traffic with late acks from the old epoch
      ack_latency = 150;
      source_mode = 1;
      source_on = 8'hff;
      clocks(300);
      @(negedge clk);
      rst_n = 1'b0;
      clocks(16);
      for (int s = 0; s < 8; s++) for (int p = 0; p < 4; p++) expected[s][p].delete();
      current_epoch = current_epoch + 2'd1;
      core_release();
      clocks(600);
      source_on = 8'h00;
      drain(20000);
      check_drained();
      apb_read(12'h00c, status);
      check(status == 32'h1 + 32'(broken("stale")), $sformatf("STATUS %h after a core reset with late acks, expected 1", status));
      apb_expect(12'h014, 32'd2);
    end

    $display("steps delivered %0d, scale base changes while running %0d", steps_delivered, scale_changes);
    check(steps_delivered > 0, "no step was delivered");
    if (test == "config") check(scale_changes > 0, "the scale base never changed while the core ran");
    $display("test %s: %0d checks, %0d writes, %0d beats accepted", test, checks, writes, accepted_total);
    if (errors == 0 && checks > 10) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
