module bench_trace;

  holme_ibp_tb bench ();

  string file = "bench.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", file));
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
