module kv_power_tb;

  kv_write_scheduler_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // the simulator writes the SAIF only when the run ends and counts from time zero, so the run
  // stops at the end of the window and the file is shifted to the window afterwards
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("power_dump=%s", dump_file)) dump_file = "window.saif";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0d %0d", longint'(from_ns), longint'(to_ns));
      $finish;
    end
  end

endmodule
