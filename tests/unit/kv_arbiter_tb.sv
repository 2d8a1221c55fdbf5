module kv_arbiter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  request = '0;
  logic [15:0] bank_group = '0;
  logic        room = 1'b0;
  logic [7:0]  grant;
  logic [7:0]  select;
  logic        granted;
  logic [7:0][3:0] group;

  // the queues deliver the bank group one-hot
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group[i] = 4'b0001 << bank_group[2*i +: 2];
    end
  end

  int errors = 0;
  int checks = 0;

  // +break=NAME turns one expectation wrong, to show that its check can fail
  string break_name = "";
  function automatic int broken(string name);
    return (break_name == name) ? 1 : 0;
  endfunction

  kv_arbiter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .group      (group),
    .room       (room),
    .grant      (grant),
    .select     (select),
    .granted    (granted)
  );

  always #5 clk = ~clk;

  // reference model of the grant rules
  int          model_pointer;
  logic [1:0]  model_last_group;
  int          model_wait [8];
  logic [7:0]  model_grant;
  logic [7:0]  expected_next;
  int          longest_wait;
  int          waited [8];

  function automatic logic [7:0] model_pick();
    logic [7:0] eligible;
    logic [7:0] urgent;
    logic [7:0] other;
    logic [7:0] pool;
    eligible = request & ~model_grant;
    urgent = '0;
    other = '0;
    for (int i = 0; i < 8; i++) begin
      urgent[i] = eligible[i] && model_wait[i] >= 8;
      other[i] = eligible[i] && bank_group[2*i +: 2] != model_last_group;
    end
    pool = (urgent != 0) ? urgent : ((other != 0) ? other : eligible);
    for (int k = 0; k < 8; k++) begin
      int i;
      i = (model_pointer + k) % 8;
      if (pool[i]) return 8'(1 << i);
    end
    return 8'd0;
  endfunction

  always @(negedge clk) begin
    expected_next = room ? model_pick() : 8'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      model_pointer <= 0;
      model_last_group <= 2'd0;
      model_grant <= '0;
      for (int i = 0; i < 8; i++) model_wait[i] <= 0;
      for (int i = 0; i < 8; i++) waited[i] = 0;
    end else begin
      model_grant <= (broken("model") && expected_next == 8'h01) ? 8'h02 : expected_next;
      for (int i = 0; i < 8; i++) begin
        if (expected_next[i]) begin
          model_pointer <= (i + 1) % 8;
          model_last_group <= bank_group[2*i +: 2];
        end
        if (expected_next[i] || !request[i]) begin
          if (waited[i] > longest_wait) longest_wait = waited[i];
          waited[i] = 0;
          model_wait[i] <= 0;
        end else if (!model_grant[i]) begin
          waited[i] = waited[i] + 1;
          if (model_wait[i] < 8) model_wait[i] <= model_wait[i] + 1;
        end
      end
    end
  end

  // compare every cycle
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (grant !== model_grant) begin
        errors++;
        if (errors < 10) $display("mismatch at %0t: grant %b, expected %b", $time, grant, model_grant);
      end
      if ((granted && select !== grant) || granted !== (grant != 0)) begin
        errors++;
        if (errors < 10) $display("copies differ at %0t: grant %b, select %b, granted %b", $time, grant, select, granted);
      end
      if ($countones(grant) > 1) begin
        errors++;
        $display("grant not one-hot at %0t: %b", $time, grant);
      end
    end
  end

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  int counts [8];
  logic [7:0] sequence_seen [16];

  initial begin
    void'($value$plusargs("break=%s", break_name));
    step(3);
    rst_n = 1'b1;

    // fairness: all requesting, one bank group, grants rotate in index order
    request = 8'hff;
    bank_group = '0;
    room = 1'b1;
    for (int i = 0; i < 8; i++) counts[i] = 0;
    for (int c = 0; c < 80; c++) begin
      step(1);
      if (c < 16) sequence_seen[c] = grant;
      for (int i = 0; i < 8; i++) if (grant[i]) counts[i]++;
    end
    for (int c = 0; c < 8; c++) begin
      checks++;
      if (sequence_seen[c] != 8'(1 << ((c + broken("fairness")) % 8))) begin
        errors++;
        $display("fairness: grant %0d was %b, expected input %0d", c, sequence_seen[c], c);
      end
    end
    for (int i = 0; i < 8; i++) begin
      checks++;
      if (counts[i] != 10) begin
        errors++;
        $display("fairness: input %0d granted %0d times in 80 cycles, expected 10", i, counts[i]);
      end
    end

    // bank group avoidance: with inputs 2 and 5 in group 1 and the rest in
    // group 0, every grant alternates groups while both groups request
    room = 1'b0;
    request = '0;
    step(2);
    bank_group = 16'b00_00_01_00_00_01_00_00;
    request = 8'hff;
    room = 1'b1;
    begin
      logic [1:0] previous;
      logic       have_previous;
      have_previous = 1'b0;
      for (int c = 0; c < 6; c++) begin
        step(1);
        if (grant != 0) begin
          logic [1:0] group;
          group = 2'd0;
          for (int i = 0; i < 8; i++) if (grant[i]) group = bank_group[2*i +: 2];
          if (have_previous) begin
            checks++;
            if ((group == previous) != (broken("group") == 1)) begin
              errors++;
              $display("bank group: two grants in a row to group %0d at %0t", group, $time);
            end
          end
          previous = group;
          have_previous = 1'b1;
        end
      end
    end

    // wait-8 priority: input 6 waits behind a full port, then beats newer
    // requests that the pointer and bank group would prefer
    room = 1'b0;
    request = '0;
    step(2);
    bank_group = '0;
    request = 8'b0100_0000;
    step(10);
    request = 8'b0100_0110;
    bank_group = 16'b00_00_00_00_00_01_01_00;
    room = 1'b1;
    step(1);
    checks++;
    if (grant != (broken("wait") ? 8'b0000_0010 : 8'b0100_0000)) begin
      errors++;
      $display("wait-8: first grant after the stall was %b, expected input 6", grant);
    end

    // random traffic against the reference model
    for (int c = 0; c < 20000; c++) begin
      @(posedge clk);
      #1;
      request = request | 8'($urandom);
      request = request & ~(model_grant & 8'($urandom));
      if (c % 7 == 0) bank_group = 16'($urandom);
      room = ($urandom % 4) != 0;
    end
    request = '0;
    step(4);

    $display("checks %0d, longest wait %0d cycles", checks, longest_wait);
    if (errors == 0 && checks > 20000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
