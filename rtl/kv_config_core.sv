module kv_config_core
  import kv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                apb_reset_n,
  input  logic                transfer_request,
  input  logic [PERIOD_W-1:0] transfer_period,
  input  logic [BUDGET_W-1:0] transfer_budget,
  input  logic [ADDR_W-1:0]   transfer_scale_base,
  input  logic                transfer_clear,
  input  logic                transfer_reload,
  output logic                transfer_ack,
  output logic                reload_request,
  output logic                core_run,
  output logic                config_loaded,
  output logic [PERIOD_W-1:0] step_period,
  output logic [BUDGET_W-1:0] step_budget,
  output logic [ADDR_W-1:0]   scale_base,
  input  logic                stale_dropped,
  input  logic [SLICES-1:0]   ack_dropped,
  input  logic [SLICES-1:0]   token_dropped,
  output logic [2*SLICES:0]   status,
  output logic [EPOCH_W-1:0]  epoch,
  output logic [EPOCH_W-1:0]  epoch_gray
);

  logic request_sync;
  logic capture;
  logic reload_armed;
  logic reload_done;
  logic previous_reset_n;

  kv_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (transfer_request),
    .q   (request_sync)
  );

  // four-phase receiver: the transfer registers are stable while the request is high
  assign capture = request_sync & !transfer_ack;

  // A core reset clears the acknowledge but not the pclk side's request, which can still be
  // high for a transfer started before or during the reset, marked from a reload request that
  // the pclk side saw before the reset. The reload is armed once the core has seen request and
  // acknowledge low together after the release, so a transfer that ends it was started after the
  // release and carries every write made before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_armed <= 1'b0;
    end else if (!request_sync && !transfer_ack) begin
      reload_armed <= 1'b1;
    end
  end

  assign reload_done = capture & transfer_reload & reload_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
      core_run <= 1'b0;
      reload_request <= 1'b0;
    end else begin
      transfer_ack <= request_sync;
      if (reload_done) begin
        core_run <= 1'b1;
      end
      reload_request <= !core_run & !reload_done;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      step_period <= transfer_period;
      step_budget <= transfer_budget;
      scale_base <= transfer_scale_base;
    end
  end

  // load enable of the copies beside the slices
  always_ff @(posedge clk) begin
    config_loaded <= capture;
  end

  // sticky status, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (capture && transfer_clear) begin
      status <= {token_dropped, ack_dropped, stale_dropped};
    end else begin
      status <= status | {token_dropped, ack_dropped, stale_dropped};
    end
  end

  // reset epoch, kept through a core reset
  // both resets together mean power-on and clear it, a core reset alone advances it
  always_ff @(posedge clk) begin
    previous_reset_n <= rst_n;
    if (!rst_n && !apb_reset_n) begin
      epoch <= '0;
    end else if (!rst_n && previous_reset_n) begin
      epoch <= epoch + EPOCH_W'(1);
    end
    epoch_gray <= epoch ^ (epoch >> 1);
  end

endmodule
