module kv_write_port
  import kv_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SLICES-1:0]                 select,
  input  logic                              granted,
  input  logic [SLICES-1:0][ADDR_W-1:0]     head_addr,
  input  logic [SLICES-1:0][BURST_W-1:0]    head_data,
  input  logic [SLICES-1:0][ENTRY_W-1:0]    head_entry,
  input  logic [EPOCH_W-1:0]                epoch,
  output logic                              room,
  output logic                              wr_valid,
  input  logic                              wr_ready,
  output logic [ADDR_W-1:0]                 wr_addr,
  output logic [BURST_W-1:0]                wr_data,
  output logic [TAG_W-1:0]                  wr_tag
);

  logic [ADDR_W-1:0]    load_addr;
  logic [BURST_W-1:0]   load_data;
  logic [TAG_W-1:0]     load_tag;

  logic                 skid_valid;
  logic [ADDR_W-1:0]    skid_addr;
  logic [BURST_W-1:0]   skid_data;
  logic [TAG_W-1:0]     skid_tag;

  logic                 taken;
  logic                 output_free;
  logic [1:0]           committed;

  // crossbar, the select is one-hot
  always_comb begin
    load_addr = '0;
    load_data = '0;
    load_tag = '0;
    for (int s = 0; s < SLICES; s++) begin
      load_addr = load_addr | ({ADDR_W{select[s]}} & head_addr[s]);
      load_data = load_data | ({BURST_W{select[s]}} & head_data[s]);
      load_tag = load_tag | ({TAG_W{select[s]}} & {epoch, SLICE_W'(s), head_entry[s]});
    end
  end

  // a grant lands one cycle after it is decided, so room counts the burst in flight
  assign committed = 2'(wr_valid) + 2'(skid_valid) + 2'(granted);
  assign taken = wr_valid & wr_ready;
  assign room = (committed <= 2'd1) | (committed == 2'd2 & taken);

  assign output_free = !wr_valid | taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        wr_valid <= skid_valid | granted;
        skid_valid <= skid_valid & granted;
      end else begin
        skid_valid <= skid_valid | granted;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      wr_addr <= skid_addr;
      wr_data <= skid_data;
      wr_tag <= skid_tag;
    end else if (output_free && granted) begin
      wr_addr <= load_addr;
      wr_data <= load_data;
      wr_tag <= load_tag;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (granted && (skid_valid || !output_free)) begin
      skid_addr <= load_addr;
      skid_data <= load_data;
      skid_tag <= load_tag;
    end
  end

endmodule
