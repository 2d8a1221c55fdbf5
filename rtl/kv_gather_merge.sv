module kv_gather_merge
  import kv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gather_query_valid,
  input  logic [PAGE_W-1:0] gather_query_page,
  output logic              query_ready,
  output logic              slice_query_valid,
  output logic [PAGE_W-1:0] slice_query_page,
  input  logic [SLICES-1:0] slice_hit,
  output logic              response_valid,
  output logic              response_hold
);

  logic              compare_valid;
  logic              hit_valid;
  logic              merge_valid;
  logic [SLICES-1:0] merge_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= 1'b1;
    end
  end

  // top query register, broadcast to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_query_valid <= 1'b0;
    end else begin
      slice_query_valid <= gather_query_valid & query_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_query_valid && query_ready) begin
      slice_query_page <= gather_query_page;
    end
  end

  // a slice gated on these edges was idle, so its frozen hit register is 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      hit_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      compare_valid <= slice_query_valid;
      hit_valid <= compare_valid;
      merge_valid <= hit_valid;
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (hit_valid) begin
      merge_hit <= slice_hit;
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_hold <= 1'b0;
    end else begin
      response_valid <= merge_valid;
      response_hold <= merge_valid & (|merge_hit);
    end
  end

endmodule
