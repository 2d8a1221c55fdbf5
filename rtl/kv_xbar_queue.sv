module kv_xbar_queue
  import kv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_valid,
  input  logic               beat_last,
  input  logic [DATA_W-1:0]  beat_data,
  input  logic [ADDR_W-1:0]  beat_addr,
  input  logic [ENTRY_W-1:0] beat_entry,
  input  logic               pop,
  output logic [PORTS-1:0]   head_request,
  output logic [3:0]         head_group,
  output logic [ADDR_W-1:0]  head_addr,
  output logic [BURST_W-1:0] head_data,
  output logic [ENTRY_W-1:0] head_entry,
  output logic               credit
);

  localparam int DEPTH = CREDITS;

  logic               in_valid;
  logic               in_last;
  logic [DATA_W-1:0]  in_data;
  logic [ADDR_W-1:0]  in_addr;
  logic [ENTRY_W-1:0] in_entry;

  logic [DEPTH-1:0]               full;
  logic [DEPTH-1:0][DATA_W-1:0]   low_half;
  logic [DEPTH-1:0][DATA_W-1:0]   high_half;
  logic [DEPTH-1:0][ADDR_W-1:0]   addr;
  logic [DEPTH-1:0][ENTRY_W-1:0]  entry;
  logic [1:0]                     write_pointer;
  logic [1:0]                     read_pointer;

  logic                           completing;
  logic [DEPTH-1:0]               full_next;
  logic [1:0]                     read_next;
  logic [3:0]                     addr_next;

  // top side egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      in_last <= beat_last;
      in_data <= beat_data;
      in_addr <= beat_addr;
      in_entry <= beat_entry;
    end
  end

  // burst assembly, low half first
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && !in_last && write_pointer == 2'(i)) begin
        low_half[i] <= in_data;
      end
      if (in_valid && in_last && write_pointer == 2'(i)) begin
        high_half[i] <= in_data;
        addr[i] <= in_addr;
        entry[i] <= in_entry;
      end
    end
  end

  assign completing = in_valid & in_last;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (completing && write_pointer == 2'(i)) begin
        full_next[i] = 1'b1;
      end else if (pop && read_pointer == 2'(i)) begin
        full_next[i] = 1'b0;
      end else begin
        full_next[i] = full[i];
      end
    end
  end

  always_comb begin
    read_next = read_pointer;
    if (pop) begin
      read_next = (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_comb begin
    addr_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_next == 2'(i)) begin
        addr_next = (completing && write_pointer == 2'(i)) ? in_addr[3:0] : addr[i][3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      credit <= 1'b0;
    end else begin
      full <= full_next;
      if (completing) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      read_pointer <= read_next;
      credit <= pop;
    end
  end

  // the arbiters read the head request per port and the bank group one-hot, from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
    end else begin
      head_request <= {PORTS{full_next[read_next]}} & (PORTS'(1) << addr_next[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (full_next[read_next]) begin
      head_group <= 4'b0001 << addr_next[3:2];
    end
  end

  // head
  always_comb begin
    head_addr = '0;
    head_data = '0;
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head_addr = addr[i];
        head_data = {high_half[i], low_half[i]};
        head_entry = entry[i];
      end
    end
  end

endmodule
