`timescale 1ns / 1ps

module ibp_tap_status_tb;

  localparam real TCK_HALF_NS = 10.0;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B1D_0001;
  localparam logic [23:0] IDLE = 24'h000000;
  localparam logic [23:0] RUNNING = 24'h800000;
  localparam logic [23:0] PASSED = 24'h000001;

  logic tck = 1'b0;
  logic trst_n;
  logic tms;
  logic tdi;
  wire  tdo;
  wire  mbist_start;
  logic mbist_done;
  logic mbist_running;

  int reads;
  int errors;

  always #(TCK_HALF_NS) tck = !tck;

  ibp_tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_running(mbist_running),
    .mbist_fail(10'b0),
    .mbist_fail_addr(8'b0),
    .mbist_fail_macro(4'b0)
  );

  // tms and tdi change on the falling edge, each task starts and ends on one
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    @(negedge tck);
  endtask

  task automatic tap_reset();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // The status inputs are sampled at the first rising edge of the read, the one that leaves Run-Test/Idle. The two
  // synchronizer flops carry that sample to the capture at the third edge.
  task automatic shift_dr(input int length, output logic [31:0] data, output logic [1:0] sampled);
    data = '0;
    tms = 1'b1;
    tdi = 1'b0;
    @(posedge tck);
    sampled = {mbist_running, mbist_done};
    @(negedge tck);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      data[i] = tdo;
      tap_step(i == length - 1, 1'b0);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic read_status(output logic [23:0] status, output logic [23:0] expected);
    logic [31:0] data;
    logic [1:0] sampled;
    shift_dr(24, data, sampled);
    status = data[23:0];
    if (sampled[0]) begin
      expected = PASSED;
    end else if (sampled[1]) begin
      expected = RUNNING;
    end else begin
      expected = IDLE;
    end
  endtask

  task automatic check(input string name, input logic [23:0] status, input logic [23:0] expected);
    reads++;
    if (status[23] === 1'b1 && status[0] === 1'b1) begin
      $display("ERROR %s: read 0x%06x, running and done both set", name, status);
      errors++;
    end else if (status !== expected) begin
      $display("ERROR %s: read 0x%06x, expected 0x%06x", name, status, expected);
      errors++;
    end
  endtask

  // End of a run with done rising and running falling at the given offsets from a rising edge of tck. The first read
  // starts that many edges later, and the read after it must find the pass.
  task automatic run_end(input string name, input int done_ps, input int running_ps, input int edges);
    logic [23:0] status;
    logic [23:0] expected;

    mbist_running = 1'b1;
    mbist_done = 1'b0;
    repeat (4) @(negedge tck);

    fork
      #(TCK_HALF_NS + done_ps / 1000.0) mbist_done = 1'b1;
      #(TCK_HALF_NS + running_ps / 1000.0) mbist_running = 1'b0;
    join_none
    repeat (edges) @(negedge tck);

    read_status(status, expected);
    check(name, status, expected);
    read_status(status, expected);
    check({name, ", next read"}, status, PASSED);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] sampled;
    logic [23:0] status;
    logic [23:0] expected;

    reads = 0;
    errors = 0;
    tms = 1'b1;
    tdi = 1'b0;
    mbist_done = 1'b0;
    mbist_running = 1'b0;
    trst_n = 1'b1;
    #1.0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;

    // reset, IDCODE, select status
    tap_reset();
    shift_dr(32, data, sampled);
    if (data !== IDCODE_VALUE) begin
      $display("ERROR IDCODE: read 0x%08x, expected 0x%08x", data, IDCODE_VALUE);
      errors++;
    end
    shift_ir(MBIST_STATUS);

    // idle and running
    read_status(status, expected);
    check("idle", status, IDLE);
    mbist_running = 1'b1;
    repeat (4) @(negedge tck);
    read_status(status, expected);
    check("running", status, RUNNING);

    // done 100 ps before the edge, running gone 50 ps after it
    run_end("fault case", -100, 50, 0);

    // Both arrivals are swept across the edge in 50 ps steps, kept 25 ps off it so that the sampled value is
    // never decided by event order.
    for (int done_ps = -1975; done_ps <= 1975; done_ps += 50) begin
      for (int running_ps = -1975; running_ps <= 1975; running_ps += 50) begin
        for (int edges = 0; edges < 4; edges++) begin
          run_end($sformatf("done %0d ps, running %0d ps, read %0d edges later", done_ps, running_ps, edges),
                  done_ps, running_ps, edges);
        end
      end
    end

    $display("%0d reads, %0d errors", reads, errors);
    if (errors == 0) begin
      $display("STATUS PASS");
    end else begin
      $display("STATUS FAIL");
    end
    $finish;
  end

endmodule
