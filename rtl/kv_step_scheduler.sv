module kv_step_scheduler
  import kv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [PERIOD_W-1:0] step_period,
  input  logic [BUDGET_W-1:0] step_budget,
  input  logic [SLICES-1:0]   gate_enable,
  output logic [SLICES-1:0]   step_pending,
  output logic [SLICES-1:0]   step_valid,
  output logic [BUDGET_W-1:0] broadcast_budget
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

  // a step waits for its slice gate, so the slice sees step_valid on a clocked edge
  assign step_valid = step_pending & gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= '0;
    end else if (boundary) begin
      step_pending <= '1;
    end else begin
      step_pending <= step_pending & ~gate_enable;
    end
  end

endmodule
