module kv_quantizer_tb;
  import kv_pkg::*;

  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic advance = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  beat_ctrl_t in_ctrl = '0;
  logic out_valid;
  logic [63:0] out_fp8;
  logic [7:0] out_scale;
  beat_ctrl_t out_ctrl;
  logic busy;

  kv_quantizer dut (.*);

  always #1 clk = !clk;

  // line: half beat (2 digits), data (32), codes (16), scale (2)
  logic [207:0] vectors [MAX_BEATS];
  beat_ctrl_t sent_ctrl [MAX_BEATS];
  int beats;
  int sent;
  int checked;
  int errors;
  int stalls;
  int bursty;
  int streak;
  int longest;

  function automatic beat_ctrl_t random_ctrl(input logic [3:0] half_beat);
    beat_ctrl_t ctrl;
    ctrl = beat_ctrl_t'({$urandom, $urandom});
    ctrl.half_beat = half_beat;
    return ctrl;
  endfunction

  // drive
  // The first half of the run sends beats back to back with advance held high, which
  // must give one output beat per cycle. The second half adds empty cycles and stalls.
  initial begin
    string path;
    int seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/datapath/vectors/quantizer.hex";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    // unread entries keep the all-ones fill, which no vector line has
    while (beats < MAX_BEATS && vectors[beats][207:200] != 8'hFF) begin
      beats++;
    end
    if (beats == 0) begin
      $display("kv_quantizer_tb FAIL: no vectors in %s", path);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while (sent < beats) begin
      @(negedge clk);
      bursty = (sent < beats / 2);
      advance = bursty ? 1'b1 : ($urandom_range(99) < 80);
      in_valid = bursty ? 1'b1 : ($urandom_range(99) < 60);
      if (in_valid) begin
        in_data = vectors[sent][199:72];
        in_ctrl = random_ctrl(vectors[sent][203:200]);
      end else begin
        in_data = {4{$urandom}};
        in_ctrl = random_ctrl(4'($urandom));
      end
      @(posedge clk);
      if (advance && in_valid) begin
        sent_ctrl[sent] = in_ctrl;
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    advance = 1'b1;
    repeat (12) @(posedge clk);
    if (busy) begin
      $display("kv_quantizer_tb: busy still asserted after the last beat");
      errors++;
    end
    if (checked != beats) begin
      $display("kv_quantizer_tb: %0d of %0d beats came out", checked, beats);
      errors++;
    end
    if (longest < beats / 2 - 8) begin
      $display("kv_quantizer_tb: longest run of output beats %0d, expected at least %0d", longest, beats / 2 - 8);
      errors++;
    end
    $display("kv_quantizer_tb: %0d beats, %0d mismatches, longest back-to-back output run %0d",
             checked, errors, longest);
    if (errors == 0 && checked == beats) begin
      $display("kv_quantizer_tb PASS");
    end else begin
      $display("kv_quantizer_tb FAIL");
    end
    $finish;
  end

  // check
  always @(posedge clk) begin
    if (rst_n && advance) begin
      if (out_valid) begin
        streak <= streak + 1;
        if (streak + 1 > longest) begin
          longest <= streak + 1;
        end
        if (checked >= sent) begin
          $display("kv_quantizer_tb: unexpected beat %h", out_fp8);
          errors++;
        end else begin
          if (out_fp8 !== vectors[checked][71:8] || out_scale !== vectors[checked][7:0]
              || out_ctrl !== sent_ctrl[checked]) begin
            if (errors < 10) begin
              $display("kv_quantizer_tb: beat %0d data %h", checked, vectors[checked][199:72]);
              $display("    got %h scale %h, expected %h scale %h", out_fp8, out_scale,
                       vectors[checked][71:8], vectors[checked][7:0]);
            end
            errors++;
          end
          checked++;
        end
      end else begin
        streak <= 0;
      end
    end
  end

  initial begin
    #2000000;
    $display("kv_quantizer_tb FAIL: watchdog");
    $finish;
  end

endmodule
