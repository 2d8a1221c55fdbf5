module kv_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic stage;

  // the only flops in the design with an asynchronous reset
  // keep stops synthesis from merging copies that share a reset input, because each copy
  // is placed beside the logic that it resets
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_reset_n <= stage;
    end
  end

endmodule
