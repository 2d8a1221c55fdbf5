module kv_step_scheduler
  import kv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PERIOD_W-1:0] step_period,
  input  logic [BUDGET_W-1:0] step_budget,
  output logic [BUDGET_W-1:0] broadcast_budget,
  output logic                budget_latched
);

  localparam logic [PERIOD_W-1:0] SHORTEST_PERIOD = PERIOD_W'(64);

  logic                started;
  logic [PERIOD_W-1:0] remaining;
  logic [PERIOD_W-1:0] period_used;
  logic                boundary;

  assign period_used = (step_period < SHORTEST_PERIOD) ? SHORTEST_PERIOD : step_period;

  // the first cycle out of reload is a boundary, so every slice starts with a step
  assign boundary = !started || remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      remaining <= '0;
    end else begin
      started <= 1'b1;
      if (boundary) begin
        remaining <= period_used - PERIOD_W'(1);
      end else begin
        remaining <= remaining - PERIOD_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      broadcast_budget <= step_budget;
    end
  end

  // the channel copies load from broadcast_budget while this is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_latched <= 1'b0;
    end else begin
      budget_latched <= boundary;
    end
  end

endmodule
