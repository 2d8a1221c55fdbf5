module kv_ack_return
  import kv_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [PORTS-1:0]                      ack_valid,
  input  logic [PORTS*TAG_W-1:0]                ack_tag,
  input  logic [EPOCH_W-1:0]                    epoch,
  output logic [SLICES-1:0]                     wake,
  output logic [SLICES-1:0][PORTS-1:0]          slice_ack_valid,
  output logic [SLICES-1:0][PORTS*ENTRY_W-1:0]  slice_ack_entry,
  output logic                                  stale_dropped
);

  logic [PORTS-1:0]            held_valid;
  logic [PORTS-1:0][TAG_W-1:0] held_tag;
  logic [PORTS-1:0]            current;

  // ack register, with a decoded copy that opens the slice gates a cycle early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      wake <= '0;
    end else begin
      held_valid <= ack_valid;
      for (int s = 0; s < SLICES; s++) begin
        wake[s] <= 1'b0;
        for (int l = 0; l < PORTS; l++) begin
          if (ack_valid[l] && ack_tag[TAG_W*l+ENTRY_W +: SLICE_W] == SLICE_W'(s)) begin
            wake[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PORTS; l++) begin
      if (ack_valid[l]) begin
        held_tag[l] <= ack_tag[TAG_W*l +: TAG_W];
      end
    end
  end

  // epoch check
  always_comb begin
    for (int l = 0; l < PORTS; l++) begin
      current[l] = held_tag[l][TAG_W-1 -: EPOCH_W] == epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_dropped <= 1'b0;
    end else begin
      stale_dropped <= |(held_valid & ~current);
    end
  end

  // per slice lane registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < PORTS; l++) begin
        if (!rst_n) begin
          slice_ack_valid[s][l] <= 1'b0;
        end else begin
          slice_ack_valid[s][l] <= held_valid[l] & current[l] & (held_tag[l][ENTRY_W +: SLICE_W] == SLICE_W'(s));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < PORTS; l++) begin
        if (held_valid[l] && held_tag[l][ENTRY_W +: SLICE_W] == SLICE_W'(s)) begin
          slice_ack_entry[s][ENTRY_W*l +: ENTRY_W] <= held_tag[l][ENTRY_W-1:0];
        end
      end
    end
  end

endmodule
