`timescale 1ns / 1ps

module kv_buffer_tb;
  import kv_pkg::*;

  localparam int STAGES = 6;
  localparam int PROMPT_CREDIT = 4;

  typedef struct packed {
    logic       valid;
    logic [63:0] fp8;
    logic [7:0]  scale;
    beat_ctrl_t  ctrl;
  } beat_t;

  typedef struct {
    logic [ADDR_W-1:0]  addr;
    logic [ENTRY_W-1:0] entry;
    logic [255:0]       data;
    int                 command;
  } burst_t;

  typedef struct {
    bit                 tile;
    bit [PAGE_W-1:0]    k_page;
    bit [4:0]           k_slot;
    bit [ENTRY_W-1:0]   k_entry;
    bit [PAGE_W-1:0]    v_page;
    bit [4:0]           v_slot;
    bit [ENTRY_W-1:0]   v_entry;
    int                 ending;
    int                 gap;
  } token_t;

  localparam int END_NONE = 0;
  localparam int END_FULL = 1;
  localparam int END_KEEP = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  beat_t              pipe [STAGES];
  beat_t              stage0;
  logic               flush_push;
  flush_cmd_t         flush_cmd;
  logic [ADDR_W-1:0]  scale_base;
  logic               credit;
  logic [1:0]         bank_busy;
  logic               egress_valid;
  logic               egress_last;
  logic [127:0]       egress_data;
  logic [ADDR_W-1:0]  egress_addr;
  logic [ENTRY_W-1:0] egress_entry;
  logic               advance;
  logic               busy;
  logic               credits_full;

  kv_buffer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (pipe[STAGES-1].valid),
    .in_fp8       (pipe[STAGES-1].fp8),
    .in_scale     (pipe[STAGES-1].scale),
    .in_ctrl      (pipe[STAGES-1].ctrl),
    .flush_push   (flush_push),
    .flush_cmd    (flush_cmd),
    .scale_base   (scale_base),
    .credit       (credit),
    .bank_busy    (bank_busy),
    .egress_valid (egress_valid),
    .egress_last  (egress_last),
    .egress_data  (egress_data),
    .egress_addr  (egress_addr),
    .egress_entry (egress_entry),
    .advance      (advance),
    .busy         (busy),
    .credits_full (credits_full)
  );

  // pipeline in front of the buffer, moving only with advance
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        pipe[s].valid <= 1'b0;
      end
    end else if (advance) begin
      pipe[0] <= stage0;
      for (int s = 1; s < STAGES; s++) begin
        pipe[s] <= pipe[s-1];
      end
    end
  end

  // reference state
  logic [63:0] tile_words [2][32][16];
  logic [31:0] tile_records [2][32];
  burst_t      expect_token [$];
  burst_t      expect_flush [$];
  flush_cmd_t  pushed_commands [$];
  int          marker_times [$];
  int          errors = 0;
  int          token_bursts = 0;
  int          flush_bursts = 0;
  int          commands_checked = 0;
  int          cycle = 0;
  int          command_number = 0;
  int          pipe_stalls = 0;
  int          bank_waits = 0;
  int          link_beats = 0;
  int          longest_flush = 0;
  int          shortest_flush = 1 << 30;
  int          decode_macro_enables = 0;
  int          record_collisions = 0;
  bit          count_stalls = 0;
  bit          decode_only = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [ADDR_W-1:0] scale_address(input logic [PAGE_W-1:0] page, input int slot);
    logic [ADDR_W-1:0] area;
    area = scale_base + ADDR_W'({page, 5'd0});
    return area + ADDR_W'(slot);
  endfunction

  // expected flush of a tile, taken from the written words when its marker is admitted
  task automatic expect_tile_flush(input flush_cmd_t command);
    burst_t burst;
    command_number++;
    for (int j = 0; j < 16; j++) begin
      for (int e = 0; e < 8; e++) begin
        burst.addr    = {command.page, 7'(8 * j + e)};
        burst.entry   = command.entry;
        burst.command = 0;
        for (int t = 0; t < 32; t++) begin
          burst.data[8*t +: 8] = (t < command.count) ? tile_words[command.bank][t][j][8*e +: 8] : 8'd0;
        end
        expect_flush.push_back(burst);
      end
    end
    for (int k = 0; k < 4; k++) begin
      burst.addr    = scale_address(command.page, k);
      burst.entry   = command.entry;
      burst.command = (k == 3) ? command_number : 0;
      for (int u = 0; u < 8; u++) begin
        burst.data[32*u +: 32] = (8 * k + u < command.count) ? tile_records[command.bank][8*k+u] : 32'd0;
      end
      expect_flush.push_back(burst);
    end
  endtask

  // admission
  token_t      tokens [$];
  bit          current_valid = 0;
  bit          current_open = 0;
  bit          current_bank = 0;
  int          current_count = 0;
  logic [PAGE_W-1:0] current_page;
  logic [ENTRY_W-1:0] current_entry;
  token_t      token;
  bit          token_active = 0;
  int          beat_number = 0;
  int          gap_left = 0;
  logic [63:0] block_words [4];
  logic [7:0]  block_scale;
  logic [7:0]  half_scales [4];

  function automatic beat_t make_beat(input token_t tok, input int number);
    beat_t beat;
    bit    key;
    beat.valid          = 1'b1;
    beat.fp8            = {$urandom, $urandom};
    beat.scale          = 8'h00;
    key                 = number < 16;
    beat.ctrl.key       = key;
    beat.ctrl.half_beat = 4'(number % 16);
    beat.ctrl.cm        = key & tok.tile;
    beat.ctrl.page      = key ? tok.k_page : tok.v_page;
    beat.ctrl.slot      = key ? tok.k_slot : tok.v_slot;
    beat.ctrl.entry     = key ? tok.k_entry : tok.v_entry;
    beat.ctrl.bank      = key & tok.tile ? current_bank : 1'b0;
    beat.ctrl.flush     = 1'b0;
    return beat;
  endfunction

  task automatic start_flush(input bit bank, input int count, input logic [PAGE_W-1:0] page,
                             input logic [ENTRY_W-1:0] entry, input bit keep);
    flush_cmd_t command;
    command.bank  = bank;
    command.count = 6'(count);
    command.page  = page;
    command.entry = entry;
    command.keep  = keep;
    flush_push    = 1'b1;
    flush_cmd     = command;
    pushed_commands.push_back(command);
  endtask

  task automatic take_marker();
    flush_cmd_t command;
    command = pushed_commands.pop_front();
    expect_tile_flush(command);
  endtask

  // one admission decision per cycle in which the pipeline moves
  task automatic admit();
    beat_t beat;
    bit    wait_bank;
    int    number;
    flush_push   = 1'b0;
    stage0.valid = 1'b0;

    if (!token_active) begin
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (tokens.size() == 0) begin
        return;
      end
      token = tokens[0];

      // tile bookkeeping at beat 0
      if (token.tile) begin
        wait_bank = 0;
        if (current_valid && token.k_page == current_page && int'(token.k_slot) == current_count) begin
          if (current_open) begin
            wait_bank = bank_busy[current_bank];
          end
        end else if (token.k_slot == 0) begin
          if (bank_busy[current_valid ? !current_bank : 1'b0] && bank_busy[current_valid ? !current_bank : 1'b1]) begin
            wait_bank = 1;
          end
        end else begin
          fail("generator produced a token that no tile takes");
        end
        if (wait_bank) begin
          if (count_stalls) begin
            bank_waits++;
          end
          return;
        end
      end

      void'(tokens.pop_front());
      token_active = 1;
      beat_number  = 0;
      gap_left     = token.gap;

      if (token.tile) begin
        if (current_valid && token.k_page == current_page && int'(token.k_slot) == current_count) begin
          current_open = 0;
        end else begin
          if (current_valid && !current_open) begin
            start_flush(current_bank, current_count, current_page, current_entry, 1'b0);
          end
          if (current_valid) begin
            current_bank = !current_bank;
          end else begin
            current_bank = bank_busy[0] ? 1'b1 : 1'b0;
          end
          current_valid = 1;
          current_open  = 0;
          current_page  = token.k_page;
          current_entry = token.k_entry;
          current_count = 0;
        end
      end
    end

    number = beat_number;
    beat   = make_beat(token, number);
    if (number % 4 == 0) begin
      block_scale = 8'($urandom);
    end
    beat.scale = block_scale;

    // marker for a replaced tile rides on beat 0
    if (number == 0 && flush_push) begin
      beat.ctrl.flush = 1'b1;
      take_marker();
    end

    // reference of what the buffer stores or emits
    block_words[number % 4]   = beat.fp8;
    half_scales[(number % 16) / 4] = block_scale;
    if (beat.ctrl.cm) begin
      tile_words[current_bank][token.k_slot][number] = beat.fp8;
      if (number == 15) begin
        tile_records[current_bank][token.k_slot] = {half_scales[3], half_scales[2], half_scales[1], half_scales[0]};
        current_count = int'(token.k_slot) + 1;
      end
    end else if (number % 4 == 3) begin
      burst_t burst;
      burst.addr    = {beat.ctrl.page, beat.ctrl.slot, 2'((number % 16) / 4)};
      burst.entry   = beat.ctrl.entry;
      burst.data    = {block_words[3], block_words[2], block_words[1], block_words[0]};
      burst.command = 0;
      expect_token.push_back(burst);
      if (number % 16 == 15) begin
        burst.addr  = scale_address(beat.ctrl.page, int'(beat.ctrl.slot));
        burst.data  = {224'd0, half_scales[3], half_scales[2], half_scales[1], half_scales[0]};
        expect_token.push_back(burst);
      end
    end

    // tile flush at the end of the token
    if (number == 31 && token.tile && token.ending != END_NONE) begin
      start_flush(current_bank, current_count, current_page, current_entry, token.ending == END_KEEP);
      beat.ctrl.flush = 1'b1;
      take_marker();
      if (token.ending == END_FULL) begin
        current_valid = 0;
      end else begin
        current_open = 1;
      end
    end

    stage0 = beat;
    beat_number++;
    if (beat_number == 32) begin
      token_active = 0;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      flush_push   = 1'b0;
      stage0.valid = 1'b0;
    end else if (advance) begin
      admit();
    end else begin
      flush_push = 1'b0;
    end
  end

  // credit return, in order and at most one a cycle
  int credit_times [$];
  int credit_delay_max = 0;
  int last_credit_time = 0;
  int in_flight = 0;

  always @(negedge clk) begin
    credit = 1'b0;
    if (rst_n && credit_times.size() > 0 && credit_times[0] <= cycle) begin
      void'(credit_times.pop_front());
      credit = 1'b1;
      in_flight--;
    end
  end

  // link monitor
  logic [127:0]       low_half;
  logic [ADDR_W-1:0]  low_addr;
  logic [ENTRY_W-1:0] low_entry;
  bit                 low_seen = 0;
  int                 return_time;

  task automatic check_burst(input logic [ADDR_W-1:0] addr, input logic [ENTRY_W-1:0] entry,
                             input logic [255:0] data);
    burst_t expected;
    if (expect_token.size() > 0 && expect_token[0].addr == addr) begin
      expected = expect_token.pop_front();
      token_bursts++;
    end else if (expect_flush.size() > 0) begin
      expected = expect_flush.pop_front();
      flush_bursts++;
    end else begin
      fail($sformatf("unexpected burst at %h", addr));
      return;
    end
    if (expected.addr != addr || expected.entry != entry || expected.data != data) begin
      fail($sformatf("burst at %h entry %0d, expected %h entry %0d, data %s", addr, entry,
                     expected.addr, expected.entry, expected.data == data ? "equal" : "differs"));
    end
    if (expected.command != 0) begin
      int duration;
      duration = cycle - marker_times.pop_front();
      commands_checked++;
      if (count_stalls && duration > longest_flush) begin
        longest_flush = duration;
      end
      if (count_stalls && duration < shortest_flush) begin
        shortest_flush = duration;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (pipe[STAGES-1].valid && advance && pipe[STAGES-1].ctrl.flush) begin
        marker_times.push_back(cycle);
      end
      if (pipe[STAGES-1].valid && !advance && count_stalls) begin
        pipe_stalls++;
      end
      if (dut.record_write && dut.active && dut.reading && dut.scale_phase) begin
        record_collisions++;
      end
      if (decode_only) begin
        decode_macro_enables += int'(dut.g_tile_ram[0].u_ram.enable);
        decode_macro_enables += int'(dut.g_tile_ram[1].u_ram.enable);
        decode_macro_enables += int'(dut.g_tile_ram[2].u_ram.enable);
        decode_macro_enables += int'(dut.g_tile_ram[3].u_ram.enable);
        decode_macro_enables += int'(dut.u_scale_ram.enable);
      end
      if (egress_valid) begin
        link_beats++;
        if (!egress_last) begin
          if (low_seen) begin
            fail("first beat while a burst is open");
          end
          if (in_flight >= CREDITS) begin
            fail("burst sent without a credit");
          end
          in_flight++;
          return_time = cycle + PROMPT_CREDIT + $urandom_range(credit_delay_max, 0);
          if (return_time <= last_credit_time) begin
            return_time = last_credit_time + 1;
          end
          credit_times.push_back(return_time);
          last_credit_time = return_time;
          low_seen  = 1;
          low_half  = egress_data;
          low_addr  = egress_addr;
          low_entry = egress_entry;
        end else begin
          if (!low_seen) begin
            fail("last beat without a first beat");
          end
          if (egress_addr != low_addr || egress_entry != low_entry) begin
            fail("address or entry changed within a burst");
          end
          low_seen = 0;
          check_burst(egress_addr, egress_entry, {egress_data, low_half});
        end
      end
    end
  end

  // stimulus
  logic [PAGE_W-1:0] next_page = 24'h000100;

  function automatic logic [PAGE_W-1:0] new_page();
    next_page = next_page + PAGE_W'($urandom_range(7, 1));
    return next_page;
  endfunction

  task automatic add_token(input bit tile, input logic [PAGE_W-1:0] k_page, input int k_slot,
                           input logic [ENTRY_W-1:0] k_entry, input int ending, input int gap);
    token_t tok;
    tok.tile    = tile;
    tok.k_page  = k_page;
    tok.k_slot  = 5'(k_slot);
    tok.k_entry = k_entry;
    tok.v_page  = new_page();
    tok.v_slot  = 5'($urandom);
    tok.v_entry = 4'($urandom);
    tok.ending  = ending;
    tok.gap     = gap;
    tokens.push_back(tok);
  endtask

  task automatic add_tile(input logic [PAGE_W-1:0] page, input int first, input int last,
                          input logic [ENTRY_W-1:0] entry, input int ending, input int max_gap);
    for (int s = first; s <= last; s++) begin
      add_token(1, page, s, entry, s == last ? ending : END_NONE, $urandom_range(max_gap, 0));
    end
  endtask

  task automatic add_decode(input int count, input int max_gap);
    for (int i = 0; i < count; i++) begin
      add_token(0, new_page(), $urandom_range(31, 0), 4'($urandom), END_NONE, $urandom_range(max_gap, 0));
    end
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((tokens.size() > 0 || token_active || busy || pipe_busy()) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (limit >= 200000) begin
      fail("drain timed out");
    end
  endtask

  function automatic bit pipe_busy();
    for (int s = 0; s < STAGES; s++) begin
      if (pipe[s].valid) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // random tiles, partial and resumed, with decode tokens and credit stalls between them
  task automatic random_traffic(input int tiles, input int max_gap);
    logic [PAGE_W-1:0] page;
    logic [ENTRY_W-1:0] entry;
    int filled;
    int last;
    int choice;
    for (int n = 0; n < tiles; n++) begin
      page   = new_page();
      entry  = 4'($urandom);
      filled = 0;
      while (filled < 32) begin
        choice = $urandom_range(3, 0);
        last   = (choice == 0) ? 31 : $urandom_range(31, filled);
        if (last == 31) begin
          add_tile(page, filled, 31, entry, END_FULL, max_gap);
          filled = 32;
        end else if (choice == 1) begin
          add_tile(page, filled, last, entry, END_NONE, max_gap);
          add_decode($urandom_range(2, 0), max_gap);
          filled = 32;
        end else begin
          add_tile(page, filled, last, entry, END_KEEP, max_gap);
          add_decode($urandom_range(2, 0), max_gap);
          filled = last + 1;
          if ($urandom_range(3, 0) == 0) begin
            filled = 32;
          end
        end
      end
    end
  endtask

  initial begin
    flush_push   = 1'b0;
    stage0.valid = 1'b0;
    credit       = 1'b0;
    scale_base   = 31'h7FFF_FFFE;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // sustained full tiles with prompt credits
    count_stalls = 1;
    for (int n = 0; n < 5; n++) begin
      add_tile(new_page(), 0, 31, 4'(n), END_FULL, 0);
    end
    drain();
    count_stalls = 0;
    $display("FIGURE sustained_pipe_stalls %0d", pipe_stalls);
    $display("FIGURE sustained_bank_waits %0d", bank_waits);
    $display("FIGURE longest_flush_cycles %0d", longest_flush);
    $display("FIGURE shortest_flush_cycles %0d", shortest_flush);
    $display("FIGURE sustained_link_beats %0d in %0d cycles", link_beats, cycle);
    if (pipe_stalls != 0 || bank_waits != 0 || longest_flush > 1024) begin
      fail("sustained tiles stalled or a flush overran the next fill");
    end

    // random tiles with credit stalls
    credit_delay_max = 12;
    random_traffic(6, 3);
    drain();
    credit_delay_max = 40;
    random_traffic(4, 0);
    drain();

    // decode appends alone must leave the macros off
    credit_delay_max = 2;
    decode_only = 1;
    add_decode(24, 2);
    drain();
    decode_only = 0;
    $display("FIGURE decode_macro_enables %0d", decode_macro_enables);
    if (decode_macro_enables != 0) begin
      fail("decode appends enabled a macro");
    end

    // a new scale base, then partial tiles again
    scale_base = 31'h0000_005D;
    credit_delay_max = 6;
    random_traffic(3, 1);
    drain();

    if (expect_token.size() != 0 || expect_flush.size() != 0) begin
      fail($sformatf("%0d token and %0d flush bursts never arrived", expect_token.size(), expect_flush.size()));
    end
    if (!credits_full || busy) begin
      fail("buffer not idle at the end");
    end

    $display("FIGURE record_collisions %0d", record_collisions);
    $display("SUMMARY token_bursts=%0d flush_bursts=%0d flush_commands=%0d link_beats=%0d cycles=%0d errors=%0d",
             token_bursts, flush_bursts, commands_checked, link_beats, cycle, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
