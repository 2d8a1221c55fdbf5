module kv_buffer
  import kv_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [63:0]        in_fp8,
  input  logic [7:0]         in_scale,
  input  beat_ctrl_t         in_ctrl,
  input  logic               flush_push,
  input  flush_cmd_t         flush_cmd,
  input  logic [ADDR_W-1:0]  scale_base,
  input  logic               credit,
  output logic [1:0]         bank_busy,
  output logic               egress_valid,
  output logic               egress_last,
  output logic [127:0]       egress_data,
  output logic [ADDR_W-1:0]  egress_addr,
  output logic [ENTRY_W-1:0] egress_entry,
  output logic               advance,
  output logic               busy,
  output logic               credits_full
);

  localparam int COMMANDS = 4;

  // tile writes
  logic       take;
  logic       tile_write;
  logic       record_write;
  logic [1:0] block;
  logic [7:0] tile_scales [3];

  assign take         = in_valid & advance;
  assign tile_write   = take & in_ctrl.key & in_ctrl.cm;
  assign record_write = tile_write & (in_ctrl.half_beat == 4'd15);
  assign block        = in_ctrl.half_beat[3:2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (tile_write && in_ctrl.half_beat[1:0] == 2'd3 && block == b[1:0]) begin
        tile_scales[b] <= in_scale;
      end
    end
  end

  // flush command queue
  flush_cmd_t command_queue [COMMANDS];
  logic [COMMANDS-1:0] command_valid;
  logic [1:0] command_write_pointer;
  logic [1:0] command_read_pointer;
  logic [2:0] released;
  logic       marker;
  logic       active;
  logic       start;

  assign marker = take & in_ctrl.flush;
  assign start  = ~active & (released != 3'd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMANDS; i++) begin
      if (flush_push && command_write_pointer == i[1:0]) begin
        command_queue[i] <= flush_cmd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid         <= '0;
      command_write_pointer <= 2'd0;
      command_read_pointer  <= 2'd0;
      released              <= 3'd0;
    end else begin
      for (int i = 0; i < COMMANDS; i++) begin
        if (flush_push && command_write_pointer == i[1:0]) begin
          command_valid[i] <= 1'b1;
        end else if (start && command_read_pointer == i[1:0]) begin
          command_valid[i] <= 1'b0;
        end
      end
      command_write_pointer <= command_write_pointer + {1'b0, flush_push};
      command_read_pointer  <= command_read_pointer + {1'b0, start};
      released              <= released + {2'b00, marker} - {2'b00, start};
    end
  end

  // running command
  logic               run_bank;
  logic [5:0]         run_count;
  logic [PAGE_W-1:0]  run_page;
  logic [ENTRY_W-1:0] run_entry;

  always_ff @(posedge clk) begin
    if (start) begin
      run_bank   <= command_queue[command_read_pointer].bank;
      run_count  <= command_queue[command_read_pointer].count;
      run_page   <= command_queue[command_read_pointer].page;
      run_entry  <= command_queue[command_read_pointer].entry;
    end
  end

  // scale area of the page above bit 5, summed in two halves with and without a carry in, because a
  // 26-bit add does not fit the cycle at SS and the scale bursts follow at least 256 cycles later
  logic        area_step1;
  logic        area_step2;
  logic [13:0] area_low [2];
  logic [25:0] area [2];
  logic [5:0]  scale_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      area_step1 <= 1'b0;
      area_step2 <= 1'b0;
    end else begin
      area_step1 <= start;
      area_step2 <= area_step1;
    end
  end

  always_ff @(posedge clk) begin
    if (area_step1) begin
      area_low[0] <= {1'b0, scale_base[17:5]} + {1'b0, run_page[12:0]};
      area_low[1] <= {1'b0, scale_base[17:5]} + {1'b0, run_page[12:0]} + 14'd1;
    end
    if (area_step2) begin
      area[0] <= {scale_base[30:18] + {2'b00, run_page[23:13]} + {12'd0, area_low[0][13]}, area_low[0][12:0]};
      area[1] <= {scale_base[30:18] + {2'b00, run_page[23:13]} + {12'd0, area_low[1][13]}, area_low[1][12:0]};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = active & (run_bank == b[0]);
      for (int i = 0; i < COMMANDS; i++) begin
        bank_busy[b] = bank_busy[b] | (command_valid[i] & (command_queue[i].bank == b[0]));
      end
    end
  end

  // flush engine
  logic       scale_phase;
  logic       reading;
  logic       emitting;
  logic [4:0] read_index;
  logic [3:0] kbeat;
  logic [2:0] emit_index;
  logic [7:0] byte_select;
  logic [3:0] record_select;
  logic [15:0] pair_capture;
  logic [31:0] record_capture;
  logic       capture_even;
  logic       capture_odd;
  logic       flush_valid;
  logic       flush_ready;
  logic       flush_taken;
  logic       pair_read;
  logic       even_present;
  logic       odd_present;
  logic       record_read;
  logic       record_present;
  logic       last_capture;
  logic       last_emit;

  assign even_present   = {1'b0, read_index[3:0], 1'b0} < run_count;
  assign odd_present    = {1'b0, read_index[3:0], 1'b1} < run_count;
  assign record_present = {1'b0, read_index} < run_count;
  assign pair_read      = active & reading & ~scale_phase;

  // record writes win the scale macro, so a record read waits for a free cycle
  assign record_read = active & reading & scale_phase & ~record_write;

  assign last_capture = pair_capture[15] | record_capture[31];
  assign flush_valid  = emitting;
  assign flush_taken  = flush_valid & flush_ready;
  assign last_emit    = flush_taken & (scale_phase ? (emit_index == 3'd3) : (emit_index == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      scale_phase   <= 1'b0;
      reading       <= 1'b0;
      emitting      <= 1'b0;
      read_index    <= 5'd0;
      kbeat         <= 4'd0;
      emit_index    <= 3'd0;
      byte_select   <= 8'd0;
      record_select <= 4'd0;
      pair_capture   <= '0;
      record_capture <= '0;
    end else begin
      pair_capture   <= pair_read ? 16'(1) << read_index[3:0] : '0;
      record_capture <= record_read ? 32'(1) << read_index : '0;

      if (start) begin
        active      <= 1'b1;
        scale_phase <= 1'b0;
        reading     <= 1'b1;
        read_index  <= 5'd0;
        kbeat       <= 4'd0;
      end

      if (pair_read) begin
        read_index <= read_index + 5'd1;
        if (read_index[3:0] == 4'd15) begin
          reading <= 1'b0;
        end
      end

      if (record_read) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'd31) begin
          reading <= 1'b0;
        end
      end

      if (last_capture) begin
        emitting      <= 1'b1;
        emit_index    <= 3'd0;
        byte_select   <= scale_phase ? 8'd0 : 8'd1;
        record_select <= scale_phase ? 4'd1 : 4'd0;
      end

      if (flush_taken) begin
        emit_index    <= emit_index + 3'd1;
        byte_select   <= {byte_select[6:0], 1'b0};
        record_select <= {record_select[2:0], 1'b0};
      end

      if (last_emit) begin
        emitting   <= 1'b0;
        read_index <= 5'd0;
        if (scale_phase) begin
          active <= 1'b0;
        end else begin
          reading <= 1'b1;
          kbeat   <= kbeat + 4'd1;
          if (kbeat == 4'd15) begin
            scale_phase <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_read || record_read) begin
      capture_even <= scale_phase ? record_present : even_present;
      capture_odd  <= odd_present;
    end
  end

  // macros
  logic [63:0] tile_read [4];
  logic [31:0] record_read_data;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  for (genvar m = 0; m < 4; m++) begin : g_tile_ram
    logic       write;
    logic       read;
    logic [7:0] address;

    assign write   = tile_write & (in_ctrl.bank == m[1]) & (in_ctrl.slot[0] == m[0]);
    assign read    = pair_read & (run_bank == m[1]) & (m[0] ? odd_present : even_present);
    assign address = write ? {in_ctrl.slot[4:1], in_ctrl.half_beat} : {read_index[3:0], kbeat};

    kv_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (write | read),
      .write      (write),
      .address    (address),
      .write_data (in_fp8),
      .read_data  (tile_read[m])
    );
  end

  kv_ram_256x32 u_scale_ram (
    .clk        (clk),
    .enable     (record_write | (record_read & record_present)),
    .write      (record_write),
    .address    (record_write ? {2'b00, in_ctrl.bank, in_ctrl.slot} : {2'b00, run_bank, read_index}),
    .write_data ({in_scale, tile_scales[2], tile_scales[1], tile_scales[0]}),
    .read_data  (record_read_data)
  );

  assign even_word = run_bank ? tile_read[2] : tile_read[0];
  assign odd_word  = run_bank ? tile_read[3] : tile_read[1];

  // corner-turn register, two tile words or one scale record a cycle
  logic [63:0] corner [32];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      if (pair_capture[t/2]) begin
        if (t[0]) begin
          corner[t] <= capture_odd ? odd_word : 64'd0;
        end else begin
          corner[t] <= capture_even ? even_word : 64'd0;
        end
      end else if (record_capture[t]) begin
        corner[t][31:0] <= capture_even ? record_read_data : 32'd0;
      end
    end
  end

  // flush bursts, selected by one-hot registers to keep the select fanout off the decode
  logic [BURST_W-1:0] flush_data;
  logic [ADDR_W-1:0]  flush_addr;

  always_comb begin
    flush_data = '0;
    for (int t = 0; t < 32; t++) begin
      for (int e = 0; e < 8; e++) begin
        flush_data[8*t +: 8] = flush_data[8*t +: 8] | ({8{byte_select[e]}} & corner[t][8*e +: 8]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int u = 0; u < 8; u++) begin
        flush_data[32*u +: 32] = flush_data[32*u +: 32] | ({32{record_select[k]}} & corner[8*k+u][31:0]);
      end
    end
  end

  assign scale_low  = {1'b0, scale_base[4:0]} + {4'd0, emit_index[1:0]};
  assign flush_addr = scale_phase ? {area[scale_low[5]], scale_low[4:0]} : {run_page, kbeat, emit_index};

  // token-major bursts and egress
  logic               token_possible;
  logic               token_request;
  logic               token_valid;
  logic [BURST_W-1:0] token_data;
  logic [ADDR_W-1:0]  token_addr;
  logic [ENTRY_W-1:0] token_entry;
  logic [1:0]         token_reserve;
  logic               combiner_busy;
  logic               egress_busy;

  kv_token_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_fp8        (in_fp8),
    .in_scale      (in_scale),
    .in_ctrl       (in_ctrl),
    .scale_base    (scale_base),
    .push_possible (token_possible),
    .push_request  (token_request),
    .push_valid    (token_valid),
    .push_data     (token_data),
    .push_addr     (token_addr),
    .push_entry    (token_entry),
    .reserve       (token_reserve),
    .busy          (combiner_busy)
  );

  kv_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .token_possible (token_possible),
    .token_request  (token_request),
    .token_valid    (token_valid),
    .token_data     (token_data),
    .token_addr     (token_addr),
    .token_entry    (token_entry),
    .token_reserve  (token_reserve),
    .flush_valid    (flush_valid),
    .flush_data     (flush_data),
    .flush_addr     (flush_addr),
    .flush_entry    (run_entry),
    .flush_ready    (flush_ready),
    .credit         (credit),
    .egress_valid   (egress_valid),
    .egress_last    (egress_last),
    .egress_data    (egress_data),
    .egress_addr    (egress_addr),
    .egress_entry   (egress_entry),
    .advance        (advance),
    .credits_full   (credits_full),
    .busy           (egress_busy)
  );

  assign busy = (|command_valid) | active | combiner_busy | egress_busy;

  marker_has_command: assert property (@(posedge clk) disable iff (!rst_n) !(marker && released == 3'(COMMANDS)));
  no_write_to_flushing_bank: assert property (@(posedge clk) disable iff (!rst_n) !(tile_write && active && in_ctrl.bank == run_bank));

endmodule
