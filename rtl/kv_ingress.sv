module kv_ingress
  import kv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   valid,
  output logic                   ready,
  input  logic [DATA_W-1:0]      data,
  input  logic [ROPE_W-1:0]      rope,
  input  logic [HEADER_W-1:0]    header,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [DATA_W-1:0]      head_data,
  output logic [ROPE_W-1:0]      head_rope,
  output logic [HEADER_W-1:0]    head_header,
  output logic [HEADER_W-1:0]    head_header_next,

  output logic [1:0]             entry_valid,
  output logic [2*PAGE_W-1:0]    entry_page,
  output logic                   busy
);

  logic [DATA_W-1:0]   slot_data   [2];
  logic [ROPE_W-1:0]   slot_rope   [2];
  logic [HEADER_W-1:0] slot_header [2];
  logic [1:0]          slot_valid;
  logic                write_pointer;
  logic                read_pointer;

  logic                push;
  logic                take;
  logic [1:0]          slot_valid_next;

  assign push = valid & ready;
  assign take = pop & head_valid;

  // entry storage
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_pointer]   <= data;
      slot_rope[write_pointer]   <= rope;
      slot_header[write_pointer] <= header;
    end
  end

  // occupancy
  always_comb begin
    slot_valid_next = slot_valid;
    if (take) begin
      slot_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      slot_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (take) begin
        read_pointer <= ~read_pointer;
      end
      ready <= ~&slot_valid_next;
    end
  end

  // the head header has a register of its own, so the admission compare starts from a
  // flop and not from the read pointer, which also selects every data and rope bit
  logic                other_valid;
  logic                head_load;

  assign other_valid = slot_valid[~read_pointer];
  assign head_load   = take ? (other_valid | push) : (~|slot_valid & push);

  always_comb begin
    head_header_next = head_header;
    if (head_load) begin
      head_header_next = (take & other_valid) ? slot_header[~read_pointer] : header;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_header <= head_header_next;
    end
  end

  // head and gather view
  assign head_valid  = |slot_valid;
  assign head_data   = slot_data[read_pointer];
  assign head_rope   = slot_rope[read_pointer];

  assign entry_valid = slot_valid;
  assign entry_page  = {slot_header[1][HDR_PAGE_LSB +: PAGE_W], slot_header[0][HDR_PAGE_LSB +: PAGE_W]};
  // a beat accepted now keeps the slice from reporting idle in the next cycle
  assign busy        = (|slot_valid) | push;

endmodule
