module kv_rotator_tb;
  import kv_pkg::*;

  parameter int ROTATOR_PAIRS = 4;
  localparam int LATENCY = (ROTATOR_PAIRS >= 4) ? 3 : 4;
  localparam int GAP = (ROTATOR_PAIRS >= 4) ? 0 : 1;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [127:0] in_rope = '0;
  beat_ctrl_t in_ctrl = '0;
  logic out_valid;
  logic [127:0] out_data;
  beat_ctrl_t out_ctrl;
  logic busy;

  kv_rotator #(.ROTATOR_PAIRS(ROTATOR_PAIRS)) dut (.*);

  always #1 clk = !clk;

  logic [387:0] vectors [MAX_BEATS];
  beat_ctrl_t sent_ctrl [MAX_BEATS];
  longint sent_tick [MAX_BEATS];
  int beats;
  int sent;
  int checked;
  int errors;
  int latency_errors;
  longint tick;
  int quiet;

  function automatic beat_ctrl_t random_ctrl(input logic key);
    beat_ctrl_t ctrl;
    ctrl = beat_ctrl_t'({$urandom, $urandom});
    ctrl.key = key;
    return ctrl;
  endfunction

  // drive
  initial begin
    string path;
    int seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/rotator.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    beats = 0;
    // unread entries keep the all-ones fill, which no vector line has
    while (beats < MAX_BEATS && vectors[beats][387:384] != 4'hF) begin
      beats++;
    end
    if (beats == 0) begin
      $display("kv_rotator_tb FAIL: no vectors in %s", path);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    quiet = 0;
    while (sent < beats) begin
      @(negedge clk);
      advance = ($urandom_range(99) < 85);
      if (quiet > 0) begin
        in_valid = 1'b0;
      end else begin
        in_valid = ($urandom_range(99) < 80);
      end
      if (in_valid) begin
        in_data = vectors[sent][383:256];
        in_rope = vectors[sent][255:128];
        in_ctrl = random_ctrl(vectors[sent][384]);
      end else begin
        in_data = {4{$urandom}};
        in_rope = {4{$urandom}};
        in_ctrl = random_ctrl(1'($urandom));
      end
      @(posedge clk);
      if (advance) begin
        if (quiet > 0) begin
          quiet--;
        end
        if (in_valid) begin
          sent_ctrl[sent] = in_ctrl;
          sent_tick[sent] = tick;
          sent++;
          if (in_ctrl.key) begin
            quiet = GAP;
          end
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    advance = 1'b1;
    repeat (LATENCY + 4) @(posedge clk);
    if (busy) begin
      $display("kv_rotator_tb: busy still asserted after the last beat");
      errors++;
    end
    if (checked != beats) begin
      $display("kv_rotator_tb: %0d of %0d beats came out", checked, beats);
      errors++;
    end
    $display("kv_rotator_tb ROTATOR_PAIRS=%0d: %0d beats, %0d data or control mismatches, %0d latency errors",
             ROTATOR_PAIRS, checked, errors, latency_errors);
    if (errors == 0 && latency_errors == 0 && checked == beats) begin
      $display("kv_rotator_tb PASS");
    end else begin
      $display("kv_rotator_tb FAIL");
    end
    $finish;
  end

  // check
  always @(posedge clk) begin
    if (!rst_n) begin
      tick <= 0;
    end else if (advance) begin
      tick <= tick + 1;
      if (out_valid) begin
        if (checked >= sent) begin
          $display("kv_rotator_tb: unexpected beat %h", out_data);
          errors++;
        end else begin
          if (out_data !== vectors[checked][127:0] || out_ctrl !== sent_ctrl[checked]) begin
            if (errors < 10) begin
              $display("kv_rotator_tb: beat %0d key %0d data %h rope %h", checked, vectors[checked][384],
                       vectors[checked][383:256], vectors[checked][255:128]);
              $display("    got %h expected %h", out_data, vectors[checked][127:0]);
            end
            errors++;
          end
          if (tick - sent_tick[checked] != LATENCY) begin
            if (latency_errors < 10) begin
              $display("kv_rotator_tb: beat %0d left after %0d advance cycles", checked, tick - sent_tick[checked]);
            end
            latency_errors++;
          end
          checked++;
        end
      end
    end
  end

  initial begin
    #2000000;
    $display("kv_rotator_tb FAIL: watchdog");
    $finish;
  end

endmodule
