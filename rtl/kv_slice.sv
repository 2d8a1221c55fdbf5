module kv_slice
  import kv_pkg::*;
#(
  parameter int ROTATOR_PAIRS = 4
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  // scan insertion after synthesis connects these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   chunk_valid,
  output logic                   chunk_ready,
  input  logic [DATA_W-1:0]      chunk_data,
  input  logic [ROPE_W-1:0]      chunk_rope,
  input  logic [HEADER_W-1:0]    chunk_header,

  input  logic                   append_valid,
  output logic                   append_ready,
  input  logic [DATA_W-1:0]      append_data,
  input  logic [ROPE_W-1:0]      append_rope,
  input  logic [HEADER_W-1:0]    append_header,

  output logic                   egress_valid,
  output logic                   egress_last,
  output logic [127:0]           egress_data,
  output logic [ADDR_W-1:0]      egress_addr,
  output logic [ENTRY_W-1:0]     egress_entry,
  input  logic                   credit,

  input  logic [PORTS-1:0]       ack_valid,
  input  logic [PORTS*ENTRY_W-1:0] ack_entry,

  input  logic                   gather_query_valid,
  input  logic [PAGE_W-1:0]      gather_query_page,
  output logic                   gather_hit,

  input  logic                   step_valid,
  input  logic [BUDGET_W-1:0]    step_budget,
  input  logic [ADDR_W-1:0]      scale_base,

  output logic                   idle,
  output logic                   ack_dropped,
  output logic                   token_dropped
);

  assign scan_out = 4'b0000;

  logic                   advance;

  // ingress
  logic                   chunk_head_valid;
  logic [DATA_W-1:0]      chunk_head_data;
  logic [ROPE_W-1:0]      chunk_head_rope;
  logic [HEADER_W-1:0]    chunk_head_header;
  logic [HEADER_W-1:0]    chunk_head_header_next;
  logic                   chunk_pop;
  logic [1:0]             chunk_entry_valid;
  logic [2*PAGE_W-1:0]    chunk_entry_page;
  logic                   chunk_busy;

  logic                   append_head_valid;
  logic [DATA_W-1:0]      append_head_data;
  logic [ROPE_W-1:0]      append_head_rope;
  logic [HEADER_W-1:0]    append_head_header;
  logic [HEADER_W-1:0]    append_head_header_next;
  logic                   append_pop;
  logic [1:0]             append_entry_valid;
  logic [2*PAGE_W-1:0]    append_entry_page;
  logic                   append_busy;

  kv_ingress u_ingress_chunk (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (chunk_valid),
    .ready            (chunk_ready),
    .data             (chunk_data),
    .rope             (chunk_rope),
    .header           (chunk_header),
    .pop              (chunk_pop),
    .head_valid       (chunk_head_valid),
    .head_data        (chunk_head_data),
    .head_rope        (chunk_head_rope),
    .head_header      (chunk_head_header),
    .head_header_next (chunk_head_header_next),
    .entry_valid      (chunk_entry_valid),
    .entry_page       (chunk_entry_page),
    .busy             (chunk_busy)
  );

  kv_ingress u_ingress_append (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (append_valid),
    .ready            (append_ready),
    .data             (append_data),
    .rope             (append_rope),
    .header           (append_header),
    .pop              (append_pop),
    .head_valid       (append_head_valid),
    .head_data        (append_head_data),
    .head_rope        (append_head_rope),
    .head_header      (append_head_header),
    .head_header_next (append_head_header_next),
    .entry_valid      (append_entry_valid),
    .entry_page       (append_entry_page),
    .busy             (append_busy)
  );

  // admission and tracker
  logic [2*PAGE_W-1:0]    lookup_page;
  logic [1:0]             lookup_hit;
  logic [2*ENTRY_W-1:0]   lookup_entry;
  logic                   guard;
  logic                   free_one;
  logic                   free_two;
  logic [ENTRY_W-1:0]     free_low;
  logic [ENTRY_W-1:0]     free_high;
  logic                   add_valid;
  logic [ENTRY_W-1:0]     add_entry;
  logic                   page_write;
  logic [PAGE_W-1:0]      add_page;
  logic                   add_tile;
  logic [1:0]             wait_valid;
  logic [2*PAGE_W-1:0]    wait_page;
  logic                   reserve_valid;
  logic [ENTRY_W-1:0]     reserve_entry;
  logic                   release_reserved;

  logic                   rot_valid;
  logic [DATA_W-1:0]      rot_data;
  logic [ROPE_W-1:0]      rot_rope;
  beat_ctrl_t             rot_ctrl;
  logic [1:0]             bank_busy;
  logic                   flush_push;
  flush_cmd_t             flush_cmd;
  logic                   admit_busy;

  kv_admit #(
    .ROTATOR_PAIRS (ROTATOR_PAIRS)
  ) u_admit (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .advance                 (advance),
    .step_valid              (step_valid),
    .step_budget             (step_budget),
    .chunk_head_valid        (chunk_head_valid),
    .chunk_head_data         (chunk_head_data),
    .chunk_head_rope         (chunk_head_rope),
    .chunk_head_header       (chunk_head_header),
    .chunk_head_header_next  (chunk_head_header_next),
    .chunk_pop               (chunk_pop),
    .append_head_valid       (append_head_valid),
    .append_head_data        (append_head_data),
    .append_head_rope        (append_head_rope),
    .append_head_header      (append_head_header),
    .append_head_header_next (append_head_header_next),
    .append_pop              (append_pop),
    .wait_valid              (wait_valid),
    .wait_page               (wait_page),
    .lookup_page             (lookup_page),
    .lookup_hit              (lookup_hit),
    .lookup_entry            (lookup_entry),
    .guard                   (guard),
    .free_one                (free_one),
    .free_two                (free_two),
    .free_low                (free_low),
    .free_high               (free_high),
    .add_valid               (add_valid),
    .add_entry               (add_entry),
    .page_write              (page_write),
    .add_page                (add_page),
    .add_tile                (add_tile),
    .reserve_valid           (reserve_valid),
    .reserve_entry           (reserve_entry),
    .release_reserved        (release_reserved),
    .rot_valid               (rot_valid),
    .rot_data                (rot_data),
    .rot_rope                (rot_rope),
    .rot_ctrl                (rot_ctrl),
    .bank_busy               (bank_busy),
    .flush_push              (flush_push),
    .flush_cmd               (flush_cmd),
    .token_dropped           (token_dropped),
    .busy                    (admit_busy)
  );

  // ack input register
  logic [PORTS-1:0]         ack_valid_q;
  logic [PORTS*ENTRY_W-1:0] ack_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= '0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++) begin
      if (ack_valid[lane]) begin
        ack_entry_q[lane*ENTRY_W +: ENTRY_W] <= ack_entry[lane*ENTRY_W +: ENTRY_W];
      end
    end
  end

  logic                   tracker_busy;

  kv_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_page      (lookup_page),
    .lookup_hit       (lookup_hit),
    .lookup_entry     (lookup_entry),
    .guard            (guard),
    .free_one         (free_one),
    .free_two         (free_two),
    .free_low         (free_low),
    .free_high        (free_high),
    .add_valid        (add_valid),
    .add_entry        (add_entry),
    .page_write       (page_write),
    .add_page         (add_page),
    .add_tile         (add_tile),
    .reserve_valid    (reserve_valid),
    .reserve_entry    (reserve_entry),
    .release_reserved (release_reserved),
    .ack_valid        (ack_valid_q),
    .ack_entry        (ack_entry_q),
    .query_valid      (gather_query_valid),
    .query_page       (gather_query_page),
    .skid_valid       ({append_entry_valid, chunk_entry_valid}),
    .skid_page        ({append_entry_page, chunk_entry_page}),
    .wait_valid       (wait_valid),
    .wait_page        (wait_page),
    .gather_hit       (gather_hit),
    .ack_dropped      (ack_dropped),
    .busy             (tracker_busy)
  );

  // datapath
  logic                   key_valid;
  logic [DATA_W-1:0]      key_data;
  beat_ctrl_t             key_ctrl;
  logic                   rotator_busy;

  kv_rotator #(
    .ROTATOR_PAIRS (ROTATOR_PAIRS)
  ) u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (rot_valid),
    .in_data   (rot_data),
    .in_rope   (rot_rope),
    .in_ctrl   (rot_ctrl),
    .out_valid (key_valid),
    .out_data  (key_data),
    .out_ctrl  (key_ctrl),
    .busy      (rotator_busy)
  );

  logic                   fp8_valid;
  logic [63:0]            fp8_data;
  logic [7:0]             fp8_scale;
  beat_ctrl_t             fp8_ctrl;
  logic                   quantizer_busy;

  kv_quantizer u_quantizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .in_valid  (key_valid),
    .in_data   (key_data),
    .in_ctrl   (key_ctrl),
    .out_valid (fp8_valid),
    .out_fp8   (fp8_data),
    .out_scale (fp8_scale),
    .out_ctrl  (fp8_ctrl),
    .busy      (quantizer_busy)
  );

  // buffer and egress
  logic                   buffer_busy;
  logic                   credits_full;

  kv_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (fp8_valid),
    .in_fp8       (fp8_data),
    .in_scale     (fp8_scale),
    .in_ctrl      (fp8_ctrl),
    .flush_push   (flush_push),
    .flush_cmd    (flush_cmd),
    .scale_base   (scale_base),
    .credit       (credit),
    .bank_busy    (bank_busy),
    .egress_valid (egress_valid),
    .egress_last  (egress_last),
    .egress_data  (egress_data),
    .egress_addr  (egress_addr),
    .egress_entry (egress_entry),
    .advance      (advance),
    .busy         (buffer_busy),
    .credits_full (credits_full)
  );

  // idle
  logic                   idle_next;

  // a valid at the pins keeps idle low too, so the top never closes the clock on a beat
  // that the skid buffer takes in the next cycle
  assign idle_next = ~chunk_valid & ~append_valid & ~chunk_busy & ~append_busy & ~admit_busy
                   & ~rotator_busy & ~quantizer_busy & ~buffer_busy & credits_full & ~tracker_busy
                   & ~gather_hit & ~|ack_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

endmodule
