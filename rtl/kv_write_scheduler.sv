module kv_write_scheduler
  import kv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  input  logic [SLICES-1:0]             chunk_valid,
  output logic [SLICES-1:0]             chunk_ready,
  input  logic [SLICES*DATA_W-1:0]      chunk_data,
  input  logic [SLICES*ROPE_W-1:0]      chunk_rope,
  input  logic [SLICES*HEADER_W-1:0]    chunk_header,

  input  logic [SLICES-1:0]             append_valid,
  output logic [SLICES-1:0]             append_ready,
  input  logic [SLICES*DATA_W-1:0]      append_data,
  input  logic [SLICES*ROPE_W-1:0]      append_rope,
  input  logic [SLICES*HEADER_W-1:0]    append_header,

  output logic [PORTS-1:0]              wr_valid,
  input  logic [PORTS-1:0]              wr_ready,
  output logic [PORTS*ADDR_W-1:0]       wr_addr,
  output logic [PORTS*BURST_W-1:0]      wr_data,
  output logic [PORTS*TAG_W-1:0]        wr_tag,

  input  logic [PORTS-1:0]              ack_valid,
  input  logic [PORTS*TAG_W-1:0]        ack_tag,

  input  logic                          gather_query_valid,
  input  logic [PAGE_W-1:0]             gather_query_page,
  output logic                          gather_query_ready,
  output logic                          gather_resp_valid,
  output logic                          gather_resp_hold,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  input  logic                          scan_en,
  input  logic [36:0]                   scan_in,
  output logic [36:0]                   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_reset_clk_n;
  logic core_run;
  logic live;

  kv_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_rst_n)
  );

  kv_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n      (presetn),
    .sync_reset_n (apb_rst_n)
  );

  // presetn seen on clk, used only by the reset epoch rule
  kv_reset_sync u_apb_reset_core (
    .clk          (clk),
    .reset_n      (presetn),
    .sync_reset_n (apb_reset_clk_n)
  );

  // the crossbar, ack return, gather and step logic stay cleared until the reload is done
  assign live = core_run & core_rst_n;

  // configuration
  logic                  transfer_request;
  logic [PERIOD_W-1:0]   transfer_period;
  logic [BUDGET_W-1:0]   transfer_budget;
  logic [ADDR_W-1:0]     transfer_scale_base;
  logic                  transfer_clear;
  logic                  transfer_reload;
  logic                  transfer_ack;
  logic                  reload_request;
  logic                  config_loaded;
  logic [PERIOD_W-1:0]   core_step_period;
  logic [BUDGET_W-1:0]   core_step_budget;
  logic [ADDR_W-1:0]     core_scale_base;
  logic [2*SLICES:0]     core_status;
  logic [EPOCH_W-1:0]    epoch;
  logic [EPOCH_W-1:0]    epoch_gray;
  logic                  stale_dropped;

  logic [SLICES-1:0]     slice_ack_dropped;
  logic [SLICES-1:0]     slice_token_dropped;
  logic [SLICES-1:0]     status_ack_dropped;
  logic [SLICES-1:0]     status_token_dropped;
  logic [SLICES-1:0]     clocked;

  kv_apb_regs u_apb_regs (
    .pclk                (pclk),
    .rst_n               (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .transfer_request    (transfer_request),
    .transfer_period     (transfer_period),
    .transfer_budget     (transfer_budget),
    .transfer_scale_base (transfer_scale_base),
    .transfer_clear      (transfer_clear),
    .transfer_reload     (transfer_reload),
    .transfer_ack        (transfer_ack),
    .reload_request      (reload_request),
    .core_status         (core_status),
    .core_epoch_gray     (epoch_gray)
  );

  kv_config_core u_config_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_reset_n         (apb_reset_clk_n),
    .transfer_request    (transfer_request),
    .transfer_period     (transfer_period),
    .transfer_budget     (transfer_budget),
    .transfer_scale_base (transfer_scale_base),
    .transfer_clear      (transfer_clear),
    .transfer_reload     (transfer_reload),
    .transfer_ack        (transfer_ack),
    .reload_request      (reload_request),
    .core_run            (core_run),
    .config_loaded       (config_loaded),
    .step_period         (core_step_period),
    .step_budget         (core_step_budget),
    .scale_base          (core_scale_base),
    .stale_dropped       (stale_dropped),
    .ack_dropped         (status_ack_dropped),
    .token_dropped       (status_token_dropped),
    .status              (core_status),
    .epoch               (epoch),
    .epoch_gray          (epoch_gray)
  );

  // step scheduler
  logic [BUDGET_W-1:0]   broadcast_budget;
  logic                  budget_latched;

  kv_step_scheduler u_step_scheduler (
    .clk              (clk),
    .rst_n            (live),
    .step_period      (core_step_period),
    .step_budget      (core_step_budget),
    .broadcast_budget (broadcast_budget),
    .budget_latched   (budget_latched)
  );

  // ack return
  logic [SLICES-1:0]                     ack_wake;
  logic [SLICES-1:0][PORTS-1:0]          slice_ack_valid;
  logic [SLICES-1:0][PORTS*ENTRY_W-1:0]  slice_ack_entry;

  kv_ack_return u_ack_return (
    .clk             (clk),
    .rst_n           (live),
    .ack_valid       (ack_valid),
    .ack_tag         (ack_tag),
    .epoch           (epoch),
    .wake            (ack_wake),
    .slice_ack_valid (slice_ack_valid),
    .slice_ack_entry (slice_ack_entry),
    .stale_dropped   (stale_dropped)
  );

  // gather
  logic                  query_ready;
  logic                  slice_query_valid;
  logic [PAGE_W-1:0]     slice_query_page;
  logic [SLICES-1:0]     slice_hit;
  logic                  response_valid;
  logic                  response_hold;

  kv_gather_merge u_gather_merge (
    .clk                (clk),
    .rst_n              (live),
    .gather_query_valid (gather_query_valid),
    .gather_query_page  (gather_query_page),
    .query_ready        (query_ready),
    .slice_query_valid  (slice_query_valid),
    .slice_query_page   (slice_query_page),
    .slice_hit          (slice_hit),
    .response_valid     (response_valid),
    .response_hold      (response_hold)
  );

  // registered outputs are also cut by the synchronized reset, which falls with rst_n
  assign gather_query_ready = query_ready & core_rst_n;
  assign gather_resp_valid = response_valid & core_rst_n;
  assign gather_resp_hold = response_hold & core_rst_n;

  // slices
  logic [SLICES-1:0]                 slice_clk;
  logic [SLICES-1:0]                 gate_enable;
  logic [SLICES-1:0]                 step_valid;
  logic [SLICES-1:0]                 ingress_open;
  logic [SLICES-1:0]                 slice_chunk_ready;
  logic [SLICES-1:0]                 slice_append_ready;
  logic [SLICES-1:0]                 slice_idle;
  logic [SLICES-1:0][3:0]            slice_scan_out;

  logic [SLICES-1:0]                 egress_valid;
  logic [SLICES-1:0]                 egress_last;
  logic [SLICES-1:0][DATA_W-1:0]     egress_data;
  logic [SLICES-1:0][ADDR_W-1:0]     egress_addr;
  logic [SLICES-1:0][ENTRY_W-1:0]    egress_entry;
  logic [SLICES-1:0]                 credit;
  logic [SLICES-1:0]                 pop;

  logic [SLICES-1:0][PORTS-1:0]      head_request;
  logic [SLICES-1:0][3:0]            head_group;
  logic [SLICES-1:0][ADDR_W-1:0]     head_addr;
  logic [SLICES-1:0][BURST_W-1:0]    head_data;
  logic [SLICES-1:0][ENTRY_W-1:0]    head_entry;

  // channel beside each slice
  // The far slices are up to 700 um from the center band. Everything in this block is placed
  // in the channel beside its slice, so a slice pin sees a register or one gate after it.
  for (genvar s = 0; s < SLICES; s++) begin : g_channel
    logic                reset_n;
    logic                run;
    logic                slice_rst_n;
    logic [ADDR_W-1:0]   scale_base;
    logic [BUDGET_W-1:0] step_budget;
    logic                step_pending;
    logic                ack_dropped;
    logic                token_dropped;

    // own synchronizer, so the ready outputs fall at the assertion of rst_n
    kv_reset_sync u_reset (
      .clk          (clk),
      .reset_n      (rst_n),
      .sync_reset_n (reset_n)
    );

    // the eight copies have the same inputs, and keep stops synthesis from merging them
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n <= reset_n;
      if (!reset_n) begin
        run <= 1'b0;
      end else begin
        run <= core_run;
      end
    end

    // scale base one cycle behind the core copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (config_loaded) begin
        scale_base <= core_scale_base;
      end
    end

    // step delivery
    // step_valid follows the budget copy by a cycle, so the allowance never loads from the
    // center band in one cycle
    (* keep *)
    always_ff @(posedge clk) begin
      if (budget_latched) begin
        step_budget <= broadcast_budget;
      end
    end

    always_ff @(posedge clk) begin
      if (!run) begin
        step_pending <= 1'b0;
      end else if (budget_latched) begin
        step_pending <= 1'b1;
      end else if (gate_enable[s]) begin
        step_pending <= 1'b0;
      end
    end

    // a step waits for its slice gate, so the slice sees step_valid on a clocked edge
    assign step_valid[s] = step_pending & gate_enable[s];

    // status pulses
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ack_dropped <= 1'b0;
        token_dropped <= 1'b0;
      end else begin
        ack_dropped <= slice_ack_dropped[s] & clocked[s];
        token_dropped <= slice_token_dropped[s] & clocked[s];
      end
    end

    assign status_ack_dropped[s] = ack_dropped;
    assign status_token_dropped[s] = token_dropped;

    // The two ack terms are joined before the port, because synthesis would otherwise name the
    // wake register after it, and that register belongs in the center band.
    kv_slice_clock u_clock (
      .clk          (clk),
      .rst_n        (reset_n),
      .run          (run),
      .scan_en      (scan_en),
      .chunk_valid  (chunk_valid[s]),
      .append_valid (append_valid[s]),
      .step_wake    (budget_latched),
      .step_pending (step_pending),
      .ack_wake     (ack_wake[s] | (|slice_ack_valid[s])),
      .slice_idle   (slice_idle[s]),
      .gate_enable  (gate_enable[s]),
      .clocked      (clocked[s]),
      .ingress_open (ingress_open[s]),
      .slice_clk    (slice_clk[s])
    );

    // ingress handshake
    // valid is masked as well as ready, because the slice sees the raw port
    // while its gate is held open during reload
    assign chunk_ready[s] = slice_chunk_ready[s] & ingress_open[s] & reset_n;
    assign append_ready[s] = slice_append_ready[s] & ingress_open[s] & reset_n;

  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    kv_xbar_queue u_queue (
      .clk          (clk),
      .rst_n        (live),
      .beat_valid   (egress_valid[s]),
      .beat_last    (egress_last[s]),
      .beat_data    (egress_data[s]),
      .beat_addr    (egress_addr[s]),
      .beat_entry   (egress_entry[s]),
      .pop          (pop[s]),
      .head_request (head_request[s]),
      .head_group   (head_group[s]),
      .head_addr    (head_addr[s]),
      .head_data    (head_data[s]),
      .head_entry   (head_entry[s]),
      .credit       (credit[s])
    );

  end

  kv_slice u_slice0 (
    .clk                (slice_clk[0]),
    .rst_n              (g_channel[0].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (slice_scan_out[0]),
    .chunk_valid        (chunk_valid[0] & ingress_open[0]),
    .chunk_ready        (slice_chunk_ready[0]),
    .chunk_data         (chunk_data[DATA_W*0 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*0 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*0 +: HEADER_W]),
    .append_valid       (append_valid[0] & ingress_open[0]),
    .append_ready       (slice_append_ready[0]),
    .append_data        (append_data[DATA_W*0 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*0 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*0 +: HEADER_W]),
    .egress_valid       (egress_valid[0]),
    .egress_last        (egress_last[0]),
    .egress_data        (egress_data[0]),
    .egress_addr        (egress_addr[0]),
    .egress_entry       (egress_entry[0]),
    .credit             (credit[0]),
    .ack_valid          (slice_ack_valid[0]),
    .ack_entry          (slice_ack_entry[0]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[0]),
    .step_valid         (step_valid[0]),
    .step_budget        (g_channel[0].step_budget),
    .scale_base         (g_channel[0].scale_base),
    .idle               (slice_idle[0]),
    .ack_dropped        (slice_ack_dropped[0]),
    .token_dropped      (slice_token_dropped[0])
  );

  kv_slice u_slice1 (
    .clk                (slice_clk[1]),
    .rst_n              (g_channel[1].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (slice_scan_out[1]),
    .chunk_valid        (chunk_valid[1] & ingress_open[1]),
    .chunk_ready        (slice_chunk_ready[1]),
    .chunk_data         (chunk_data[DATA_W*1 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*1 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*1 +: HEADER_W]),
    .append_valid       (append_valid[1] & ingress_open[1]),
    .append_ready       (slice_append_ready[1]),
    .append_data        (append_data[DATA_W*1 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*1 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*1 +: HEADER_W]),
    .egress_valid       (egress_valid[1]),
    .egress_last        (egress_last[1]),
    .egress_data        (egress_data[1]),
    .egress_addr        (egress_addr[1]),
    .egress_entry       (egress_entry[1]),
    .credit             (credit[1]),
    .ack_valid          (slice_ack_valid[1]),
    .ack_entry          (slice_ack_entry[1]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[1]),
    .step_valid         (step_valid[1]),
    .step_budget        (g_channel[1].step_budget),
    .scale_base         (g_channel[1].scale_base),
    .idle               (slice_idle[1]),
    .ack_dropped        (slice_ack_dropped[1]),
    .token_dropped      (slice_token_dropped[1])
  );

  kv_slice u_slice2 (
    .clk                (slice_clk[2]),
    .rst_n              (g_channel[2].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (slice_scan_out[2]),
    .chunk_valid        (chunk_valid[2] & ingress_open[2]),
    .chunk_ready        (slice_chunk_ready[2]),
    .chunk_data         (chunk_data[DATA_W*2 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*2 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*2 +: HEADER_W]),
    .append_valid       (append_valid[2] & ingress_open[2]),
    .append_ready       (slice_append_ready[2]),
    .append_data        (append_data[DATA_W*2 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*2 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*2 +: HEADER_W]),
    .egress_valid       (egress_valid[2]),
    .egress_last        (egress_last[2]),
    .egress_data        (egress_data[2]),
    .egress_addr        (egress_addr[2]),
    .egress_entry       (egress_entry[2]),
    .credit             (credit[2]),
    .ack_valid          (slice_ack_valid[2]),
    .ack_entry          (slice_ack_entry[2]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[2]),
    .step_valid         (step_valid[2]),
    .step_budget        (g_channel[2].step_budget),
    .scale_base         (g_channel[2].scale_base),
    .idle               (slice_idle[2]),
    .ack_dropped        (slice_ack_dropped[2]),
    .token_dropped      (slice_token_dropped[2])
  );

  kv_slice u_slice3 (
    .clk                (slice_clk[3]),
    .rst_n              (g_channel[3].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (slice_scan_out[3]),
    .chunk_valid        (chunk_valid[3] & ingress_open[3]),
    .chunk_ready        (slice_chunk_ready[3]),
    .chunk_data         (chunk_data[DATA_W*3 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*3 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*3 +: HEADER_W]),
    .append_valid       (append_valid[3] & ingress_open[3]),
    .append_ready       (slice_append_ready[3]),
    .append_data        (append_data[DATA_W*3 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*3 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*3 +: HEADER_W]),
    .egress_valid       (egress_valid[3]),
    .egress_last        (egress_last[3]),
    .egress_data        (egress_data[3]),
    .egress_addr        (egress_addr[3]),
    .egress_entry       (egress_entry[3]),
    .credit             (credit[3]),
    .ack_valid          (slice_ack_valid[3]),
    .ack_entry          (slice_ack_entry[3]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[3]),
    .step_valid         (step_valid[3]),
    .step_budget        (g_channel[3].step_budget),
    .scale_base         (g_channel[3].scale_base),
    .idle               (slice_idle[3]),
    .ack_dropped        (slice_ack_dropped[3]),
    .token_dropped      (slice_token_dropped[3])
  );

  kv_slice u_slice4 (
    .clk                (slice_clk[4]),
    .rst_n              (g_channel[4].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (slice_scan_out[4]),
    .chunk_valid        (chunk_valid[4] & ingress_open[4]),
    .chunk_ready        (slice_chunk_ready[4]),
    .chunk_data         (chunk_data[DATA_W*4 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*4 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*4 +: HEADER_W]),
    .append_valid       (append_valid[4] & ingress_open[4]),
    .append_ready       (slice_append_ready[4]),
    .append_data        (append_data[DATA_W*4 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*4 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*4 +: HEADER_W]),
    .egress_valid       (egress_valid[4]),
    .egress_last        (egress_last[4]),
    .egress_data        (egress_data[4]),
    .egress_addr        (egress_addr[4]),
    .egress_entry       (egress_entry[4]),
    .credit             (credit[4]),
    .ack_valid          (slice_ack_valid[4]),
    .ack_entry          (slice_ack_entry[4]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[4]),
    .step_valid         (step_valid[4]),
    .step_budget        (g_channel[4].step_budget),
    .scale_base         (g_channel[4].scale_base),
    .idle               (slice_idle[4]),
    .ack_dropped        (slice_ack_dropped[4]),
    .token_dropped      (slice_token_dropped[4])
  );

  kv_slice u_slice5 (
    .clk                (slice_clk[5]),
    .rst_n              (g_channel[5].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (slice_scan_out[5]),
    .chunk_valid        (chunk_valid[5] & ingress_open[5]),
    .chunk_ready        (slice_chunk_ready[5]),
    .chunk_data         (chunk_data[DATA_W*5 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*5 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*5 +: HEADER_W]),
    .append_valid       (append_valid[5] & ingress_open[5]),
    .append_ready       (slice_append_ready[5]),
    .append_data        (append_data[DATA_W*5 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*5 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*5 +: HEADER_W]),
    .egress_valid       (egress_valid[5]),
    .egress_last        (egress_last[5]),
    .egress_data        (egress_data[5]),
    .egress_addr        (egress_addr[5]),
    .egress_entry       (egress_entry[5]),
    .credit             (credit[5]),
    .ack_valid          (slice_ack_valid[5]),
    .ack_entry          (slice_ack_entry[5]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[5]),
    .step_valid         (step_valid[5]),
    .step_budget        (g_channel[5].step_budget),
    .scale_base         (g_channel[5].scale_base),
    .idle               (slice_idle[5]),
    .ack_dropped        (slice_ack_dropped[5]),
    .token_dropped      (slice_token_dropped[5])
  );

  kv_slice u_slice6 (
    .clk                (slice_clk[6]),
    .rst_n              (g_channel[6].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (slice_scan_out[6]),
    .chunk_valid        (chunk_valid[6] & ingress_open[6]),
    .chunk_ready        (slice_chunk_ready[6]),
    .chunk_data         (chunk_data[DATA_W*6 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*6 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*6 +: HEADER_W]),
    .append_valid       (append_valid[6] & ingress_open[6]),
    .append_ready       (slice_append_ready[6]),
    .append_data        (append_data[DATA_W*6 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*6 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*6 +: HEADER_W]),
    .egress_valid       (egress_valid[6]),
    .egress_last        (egress_last[6]),
    .egress_data        (egress_data[6]),
    .egress_addr        (egress_addr[6]),
    .egress_entry       (egress_entry[6]),
    .credit             (credit[6]),
    .ack_valid          (slice_ack_valid[6]),
    .ack_entry          (slice_ack_entry[6]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[6]),
    .step_valid         (step_valid[6]),
    .step_budget        (g_channel[6].step_budget),
    .scale_base         (g_channel[6].scale_base),
    .idle               (slice_idle[6]),
    .ack_dropped        (slice_ack_dropped[6]),
    .token_dropped      (slice_token_dropped[6])
  );

  kv_slice u_slice7 (
    .clk                (slice_clk[7]),
    .rst_n              (g_channel[7].slice_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (slice_scan_out[7]),
    .chunk_valid        (chunk_valid[7] & ingress_open[7]),
    .chunk_ready        (slice_chunk_ready[7]),
    .chunk_data         (chunk_data[DATA_W*7 +: DATA_W]),
    .chunk_rope         (chunk_rope[ROPE_W*7 +: ROPE_W]),
    .chunk_header       (chunk_header[HEADER_W*7 +: HEADER_W]),
    .append_valid       (append_valid[7] & ingress_open[7]),
    .append_ready       (slice_append_ready[7]),
    .append_data        (append_data[DATA_W*7 +: DATA_W]),
    .append_rope        (append_rope[ROPE_W*7 +: ROPE_W]),
    .append_header      (append_header[HEADER_W*7 +: HEADER_W]),
    .egress_valid       (egress_valid[7]),
    .egress_last        (egress_last[7]),
    .egress_data        (egress_data[7]),
    .egress_addr        (egress_addr[7]),
    .egress_entry       (egress_entry[7]),
    .credit             (credit[7]),
    .ack_valid          (slice_ack_valid[7]),
    .ack_entry          (slice_ack_entry[7]),
    .gather_query_valid (slice_query_valid),
    .gather_query_page  (slice_query_page),
    .gather_hit         (slice_hit[7]),
    .step_valid         (step_valid[7]),
    .step_budget        (g_channel[7].step_budget),
    .scale_base         (g_channel[7].scale_base),
    .idle               (slice_idle[7]),
    .ack_dropped        (slice_ack_dropped[7]),
    .token_dropped      (slice_token_dropped[7])
  );

  // crossbar and write ports
  logic [PORTS-1:0][SLICES-1:0]      request;
  logic [PORTS-1:0][SLICES-1:0]      grant;
  logic [PORTS-1:0][SLICES-1:0]      select;
  logic [PORTS-1:0]                  granted;
  logic [PORTS-1:0]                  room;
  logic [PORTS-1:0]                  port_valid;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = head_request[s][p];
      end
    end
  end

  // the head of a queue requests exactly one port, so the grants never collide
  always_comb begin
    pop = '0;
    for (int p = 0; p < PORTS; p++) begin
      pop = pop | grant[p];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    kv_arbiter u_arbiter (
      .clk        (clk),
      .rst_n      (live),
      .request    (request[p]),
      .group      (head_group),
      .room       (room[p]),
      .grant      (grant[p]),
      .select     (select[p]),
      .granted    (granted[p])
    );

    kv_write_port u_write_port (
      .clk        (clk),
      .rst_n      (live),
      .select     (select[p]),
      .granted    (granted[p]),
      .head_addr  (head_addr),
      .head_data  (head_data),
      .head_entry (head_entry),
      .epoch      (epoch),
      .room       (room[p]),
      .wr_valid   (port_valid[p]),
      .wr_ready   (wr_ready[p]),
      .wr_addr    (wr_addr[ADDR_W*p +: ADDR_W]),
      .wr_data    (wr_data[BURST_W*p +: BURST_W]),
      .wr_tag     (wr_tag[TAG_W*p +: TAG_W])
    );

    assign wr_valid[p] = port_valid[p] & core_rst_n;

  end

endmodule
