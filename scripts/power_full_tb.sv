// Full-load activity: the bench's sustained workload, traced from the first burst word on
module power_full_tb;

  amethyst_str_tb bench ();

  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "power_full_tb: no +trace file");
    end
    // A netlist's output flops may start with ones, so the mask must first clear in reset.
    wait (bench.dut.sym0_mask == '0);
    wait (bench.dut.sym0_mask != '0);
    $display("power_full_tb: tracing from %0d ps", longint'($realtime * 1000.0));
    $dumpfile(trace_file);
    $dumpvars(0, bench.dut);
  end

  final begin
    $display("power_full_tb: traced until %0t", $time);
  end

endmodule
