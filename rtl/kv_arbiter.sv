module kv_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      request,
  input  logic [7:0][3:0] group,
  input  logic            room,
  output logic [7:0]      grant,
  output logic [7:0]      select,
  output logic            granted
);

  logic [7:0]      upper;
  logic [3:0]      last_group;
  logic [7:0][3:0] wait_count;

  logic [7:0] eligible;
  logic [7:0] urgent;
  logic [7:0] other_group;
  logic       any_eligible;
  logic       any_urgent;
  logic       any_other;
  logic [7:0] pick_urgent;
  logic [7:0] pick_other;
  logic [7:0] pick_eligible;
  logic [7:0] pick;
  logic [7:0] upper_next;
  logic [3:0] group_next;
  logic [7:0] grant_next;
  logic       update;

  // first candidate at or above the pointer, else the first one overall
  function automatic logic [7:0] round_robin(logic [7:0] candidates, logic [7:0] mask);
    logic [15:0] doubled;
    logic [15:0] earlier;
    logic [15:0] first;
    doubled = {candidates, candidates & mask};

    // exclusive prefix OR in four doubling steps
    earlier = {doubled[14:0], 1'b0};
    for (int span = 1; span < 16; span = span * 2) begin
      earlier = earlier | (earlier << span);
    end

    first = doubled & ~earlier;
    return first[15:8] | first[7:0];
  endfunction

  // pointer one past the pick, as a mask of the inputs at or above it
  function automatic logic [7:0] mask_after(logic [7:0] one_hot);
    logic [7:0] mask;
    mask[0] = one_hot[7];
    for (int j = 1; j < 8; j++) begin
      mask[j] = mask[j-1] | one_hot[j-1];
    end
    return mask;
  endfunction

  // a requester granted last cycle is popped this cycle, so it is not eligible
  assign eligible = request & ~grant;

  // request classes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      urgent[i] = eligible[i] & wait_count[i][3];
      other_group[i] = eligible[i] & ~|(group[i] & last_group);
    end
  end

  assign any_eligible = |eligible;
  assign any_urgent = |urgent;
  assign any_other = |other_group;

  // one pick per class, chosen at the end
  assign pick_urgent = round_robin(urgent, upper);
  assign pick_other = round_robin(other_group, upper);
  assign pick_eligible = round_robin(eligible, upper);

  always_comb begin
    if (any_urgent) begin
      pick = pick_urgent;
      upper_next = mask_after(pick_urgent);
    end else if (any_other) begin
      pick = pick_other;
      upper_next = mask_after(pick_other);
    end else begin
      pick = pick_eligible;
      upper_next = mask_after(pick_eligible);
    end
  end

  always_comb begin
    group_next = '0;
    for (int i = 0; i < 8; i++) begin
      group_next = group_next | ({4{pick[i]}} & group[i]);
    end
  end

  assign grant_next = room ? pick : 8'd0;
  assign update = room & any_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      granted <= 1'b0;
      upper <= 8'hff;
      last_group <= 4'b0001;
    end else begin
      grant <= grant_next;
      granted <= update;
      if (update) begin
        upper <= upper_next;
        last_group <= group_next;
      end
    end
  end

  // The crossbar takes its own copy of the grant, so that grant feeds only the decision and the
  // pop. The copy has no reset and loads only with a grant, because granted qualifies it, and
  // this also keeps synthesis from merging it back into grant.
  always_ff @(posedge clk) begin
    if (update) begin
      select <= pick;
    end
  end

  // wait counters saturate at 8
  // the granted requester is cleared a cycle late, from grant, which is harmless because it is
  // not eligible in that cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || grant[i] || !request[i]) begin
        wait_count[i] <= 4'd0;
      end else if (!wait_count[i][3]) begin
        wait_count[i] <= wait_count[i] + 4'd1;
      end
    end
  end

endmodule
