module kv_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  request,
  input  logic [15:0] bank_group,
  input  logic        room,
  output logic [7:0]  grant
);

  logic [2:0]      pointer;
  logic [1:0]      last_group;
  logic [7:0][3:0] wait_count;

  logic [7:0] eligible;
  logic [7:0] urgent;
  logic [7:0] other_group;
  logic [7:0] candidates;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] any_first;
  logic [7:0] pick;
  logic [7:0] grant_next;
  logic [2:0] pick_index;
  logic [1:0] pick_group;

  // a requester granted last cycle is popped this cycle, so it is not eligible
  assign eligible = request & ~grant;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      urgent[i] = eligible[i] & wait_count[i][3];
      other_group[i] = eligible[i] & (bank_group[2*i +: 2] != last_group);
    end
  end

  // priority classes
  always_comb begin
    if (|urgent) begin
      candidates = urgent;
    end else if (|other_group) begin
      candidates = other_group;
    end else begin
      candidates = eligible;
    end
  end

  // round robin from the pointer
  assign upper = candidates & (8'hff << pointer);
  assign upper_first = upper & (~upper + 8'd1);
  assign any_first = candidates & (~candidates + 8'd1);
  assign pick = (|upper) ? upper_first : any_first;
  assign grant_next = room ? pick : 8'd0;

  always_comb begin
    pick_index = 3'd0;
    pick_group = 2'd0;
    for (int i = 0; i < 8; i++) begin
      if (pick[i]) begin
        pick_index = 3'(i);
        pick_group = bank_group[2*i +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      pointer <= 3'd0;
      last_group <= 2'd0;
    end else begin
      grant <= grant_next;
      if (|grant_next) begin
        pointer <= pick_index + 3'd1;
        last_group <= pick_group;
      end
    end
  end

  // wait counters saturate at 8
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || grant_next[i] || !request[i]) begin
        wait_count[i] <= 4'd0;
      end else if (!grant[i] && !wait_count[i][3]) begin
        wait_count[i] <= wait_count[i] + 4'd1;
      end
    end
  end

endmodule
