module kv_slice_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic scan_en,
  input  logic chunk_valid,
  input  logic append_valid,
  input  logic step_wake,
  input  logic step_pending,
  input  logic ack_wake,
  input  logic slice_idle,
  output logic gate_enable,
  output logic clocked,
  output logic ingress_open,
  output logic slice_clk
);

  logic ingress_seen;
  logic enable_next;

  // one more cycle after an ingress valid covers the lag of the registered idle
  // step_wake comes a cycle before step_valid, so the gate is open for its delivery
  assign enable_next = !run | chunk_valid | append_valid | ingress_seen | step_wake | step_pending
                     | ack_wake | !slice_idle;

  // the gate is forced open from the first edge of a core reset until reload is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
      ingress_seen <= 1'b0;
      ingress_open <= 1'b0;
    end else begin
      gate_enable <= enable_next;
      ingress_seen <= chunk_valid | append_valid;
      ingress_open <= enable_next & run;
    end
  end

  // clocked is high in a cycle whose slice outputs were launched by a clocked edge,
  // so a status pulse frozen in a gated slice is counted once
  always_ff @(posedge clk) begin
    clocked <= gate_enable;
  end

  kv_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

endmodule
