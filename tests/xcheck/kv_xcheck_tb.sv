`timescale 1ns/1ps

module kv_xcheck_tb;

  import kv_pkg::*;

  localparam int TOKEN_PAGE = 24'h000105;
  localparam int VALUE_PAGE = 24'h000106;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [SLICES-1:0]          chunk_valid = '0;
  logic [SLICES*DATA_W-1:0]   chunk_data = 'x;
  logic [SLICES*ROPE_W-1:0]   chunk_rope = 'x;
  logic [SLICES*HEADER_W-1:0] chunk_header = 'x;
  logic [SLICES-1:0]          append_valid = '0;
  logic [SLICES*DATA_W-1:0]   append_data = 'x;
  logic [SLICES*ROPE_W-1:0]   append_rope = 'x;
  logic [SLICES*HEADER_W-1:0] append_header = 'x;
  logic [PORTS-1:0]           wr_ready = '0;
  logic [PORTS-1:0]           ack_valid = '0;
  logic [PORTS*TAG_W-1:0]     ack_tag = 'x;
  logic                       gather_query_valid = 1'b0;
  logic [PAGE_W-1:0]          gather_query_page = 'x;
  logic                       apb_psel = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite = 1'bx;
  logic [11:0]                apb_paddr = 'x;
  logic [31:0]                apb_pwdata = 'x;

  logic [SLICES-1:0]          chunk_ready;
  logic [SLICES-1:0]          append_ready;
  logic [PORTS-1:0]           wr_valid;
  logic [PORTS*ADDR_W-1:0]    wr_addr;
  logic [PORTS*BURST_W-1:0]   wr_data;
  logic [PORTS*TAG_W-1:0]     wr_tag;
  logic                       gather_query_ready;
  logic                       gather_resp_valid;
  logic                       gather_resp_hold;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;
  logic [36:0]                scan_out;

  kv_write_scheduler dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_data         (chunk_data),
    .chunk_rope         (chunk_rope),
    .chunk_header       (chunk_header),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_data        (append_data),
    .append_rope        (append_rope),
    .append_header      (append_header),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_tag             (wr_tag),
    .ack_valid          (ack_valid),
    .ack_tag            (ack_tag),
    .gather_query_valid (gather_query_valid),
    .gather_query_page  (gather_query_page),
    .gather_query_ready (gather_query_ready),
    .gather_resp_valid  (gather_resp_valid),
    .gather_resp_hold   (gather_resp_hold),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_in            (37'd0),
    .scan_out           (scan_out)
  );

  // control outputs, read mid-cycle on their own clock
  logic checking = 1'b0;
  int   unknown = 0;
  int   samples = 0;

  task automatic report(input string name, input string value);
    unknown++;
    if (unknown <= 10) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(chunk_ready)) report("chunk_ready", $sformatf("%b", chunk_ready));
      if ($isunknown(append_ready)) report("append_ready", $sformatf("%b", append_ready));
      if ($isunknown(wr_valid)) report("wr_valid", $sformatf("%b", wr_valid));
      if ($isunknown(gather_query_ready)) report("gather_query_ready", $sformatf("%b", gather_query_ready));
      if ($isunknown(gather_resp_valid)) report("gather_resp_valid", $sformatf("%b", gather_resp_valid));
      if ($isunknown(gather_resp_hold)) report("gather_resp_hold", $sformatf("%b", gather_resp_hold));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // every burst is acknowledged on its own port in the next cycle
  int bursts = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ack_valid[p] <= wr_valid[p] & wr_ready[p];
      ack_tag[p*TAG_W +: TAG_W] <= (wr_valid[p] & wr_ready[p]) ? wr_tag[p*TAG_W +: TAG_W] : 'x;
      if (wr_valid[p] === 1'b1 && wr_ready[p]) begin
        bursts++;
      end
    end
  end

  // gather answer
  int responses = 0;
  logic last_hold;

  always @(posedge clk) begin
    if (gather_resp_valid === 1'b1) begin
      responses++;
      last_hold = gather_resp_hold;
    end
  end

  function automatic logic [15:0] bf16();
    return {1'($urandom), 8'(120 + $urandom_range(0, 12)), 7'($urandom)};
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = value;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // one decode token of 32 beats on slice 0, K then V
  task automatic append_token();
    int beat = 0;
    int waited = 0;
    while (beat < 32 && waited < 500) begin
      waited++;
      @(negedge clk);
      append_valid[0] = 1'b1;
      for (int e = 0; e < 8; e++) begin
        append_data[16*e +: 16] = bf16();
        append_rope[16*e +: 16] = bf16();
      end
      append_header[HEADER_W-1:0] = '0;
      append_header[HDR_PAGE_LSB +: PAGE_W] = beat < 16 ? TOKEN_PAGE : VALUE_PAGE;
      append_header[HDR_BEAT_LSB +: 5] = beat;
      append_header[HDR_LAYOUT_BIT] = 1'b1;
      #0.5;
      if (append_ready[0] === 1'b1) begin
        beat++;
      end
    end
    @(negedge clk);
    append_valid[0] = 1'b0;
    append_data[DATA_W-1:0] = 'x;
    append_rope[ROPE_W-1:0] = 'x;
    append_header[HEADER_W-1:0] = 'x;
    if (beat < 32) begin
      $display("only %0d beats of the token were taken", beat);
      unknown++;
    end
  endtask

  task automatic gather(input logic [PAGE_W-1:0] page);
    int seen = responses;
    int waited = 0;
    @(negedge clk);
    gather_query_valid = 1'b1;
    gather_query_page = page;
    #0.5;
    while (gather_query_ready !== 1'b1 && waited < 50) begin
      waited++;
      @(negedge clk);
      #0.5;
    end
    @(negedge clk);
    gather_query_valid = 1'b0;
    gather_query_page = 'x;
    repeat (8) @(negedge clk);
    if (responses != seen + 1) begin
      $display("no gather response for page %h", page);
      unknown++;
    end
  endtask

  initial begin
    int failed;
    failed = 0;

    // both resets from power-up, presetn released first
    #50;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // idle, then one token whose writes wait until a gather has seen it
    #3000;
    apb_write(12'h004, 32'd16);
    append_token();
    repeat (40) @(negedge clk);
    gather(TOKEN_PAGE);
    if (last_hold !== 1'b1) begin
      $display("gather of a page in flight was not held");
      failed++;
    end
    wr_ready = '1;
    #1000;
    gather(TOKEN_PAGE);
    if (last_hold !== 1'b0) begin
      $display("gather of an acknowledged page was held");
      failed++;
    end
    #1000;

    $display("%0d core samples, %0d write bursts, %0d gather responses, %0d unknown", samples, bursts, responses, unknown);
    if (bursts != 2 * TOKEN_MAJOR_BURSTS) begin
      $display("expected %0d write bursts", 2 * TOKEN_MAJOR_BURSTS);
      failed++;
    end
    $display("XCHECK %s", (unknown == 0 && failed == 0) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #12000;
    $display("timeout");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
