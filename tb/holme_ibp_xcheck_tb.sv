`timescale 1ns/1ps

module holme_ibp_xcheck_tb;

  localparam [31:0] ID_VALUE = 32'h1b1d_0001;
  localparam [15:0] RING_BASE = 16'h1c00;

  // clocks
  reg clk_core = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;

  initial begin
    forever begin
      #0.556 clk_core = 1'b1;
      #0.555 clk_core = 1'b0;
    end
  end

  always #2.5 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  // every input known from the start, resets asserted
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg trst_n = 1'b0;
  reg fe_valid = 1'b0;
  reg [47:2] fe_pc = 46'b0;
  reg [2:0] fe_kind = 3'd0;
  reg fe_redirect = 1'b0;
  reg [7:0] fe_ckpt = 8'd0;
  reg [4:0] fe_record = 5'd0;
  reg rt_valid = 1'b0;
  reg [4:0] rt_record = 5'd0;
  reg [47:2] rt_target = 46'b0;
  reg pf_ready = 1'b0;
  reg fill_in_valid = 1'b0;
  reg [527:0] fill_in_data = 528'b0;
  reg ring_in_valid = 1'b0;
  reg ring_in_write = 1'b0;
  reg ring_in_ack = 1'b0;
  reg [15:0] ring_in_addr = 16'b0;
  reg [31:0] ring_in_data = 32'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'b0;

  wire fe_ready;
  wire fe_redirect_ready;
  wire pr_valid;
  wire pr_hit;
  wire [47:2] pr_target;
  wire [1:0] pr_conf;
  wire [7:0] pr_ckpt;
  wire [4:0] pr_record;
  wire rt_ready;
  wire pf_valid;
  wire [47:6] pf_line;
  wire fill_out_valid;
  wire [527:0] fill_out_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire tdo;
  wire [15:0] scan_out;

  holme_ibp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_redirect_ready(fe_redirect_ready),
    .fe_pc(fe_pc),
    .fe_kind(fe_kind),
    .fe_redirect(fe_redirect),
    .fe_ckpt(fe_ckpt),
    .fe_record(fe_record),
    .pr_valid(pr_valid),
    .pr_hit(pr_hit),
    .pr_target(pr_target),
    .pr_conf(pr_conf),
    .pr_ckpt(pr_ckpt),
    .pr_record(pr_record),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_record(rt_record),
    .rt_target(rt_target),
    .pf_valid(pf_valid),
    .pf_ready(pf_ready),
    .pf_line(pf_line),
    .fill_in_valid(fill_in_valid),
    .fill_in_data(fill_in_data),
    .fill_out_valid(fill_out_valid),
    .fill_out_data(fill_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer unknowns = 0;
  reg judging = 1'b0;

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0.3f ns: %0s", $realtime, message);
    end
  endtask

  task unknown(input string name);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("ERROR %0.3f ns: %0s is unknown", $realtime, name);
    end
  endtask

  // control outputs, judged in the middle of every cycle of their clock from the release of the resets on
  always @(negedge clk_core)
    if (judging) begin
      if (fe_ready !== 1'b0 && fe_ready !== 1'b1)
        unknown("fe_ready");
      if (fe_redirect_ready !== 1'b0 && fe_redirect_ready !== 1'b1)
        unknown("fe_redirect_ready");
      if (rt_ready !== 1'b0 && rt_ready !== 1'b1)
        unknown("rt_ready");
      if (pr_valid !== 1'b0 && pr_valid !== 1'b1)
        unknown("pr_valid");
      if (pf_valid !== 1'b0 && pf_valid !== 1'b1)
        unknown("pf_valid");
      if (fill_out_valid !== 1'b0 && fill_out_valid !== 1'b1)
        unknown("fill_out_valid");
      if (pr_valid === 1'b1 && ^{pr_hit, pr_target, pr_conf, pr_ckpt, pr_record} === 1'bx)
        unknown("answer with pr_valid");
      if (pf_valid === 1'b1 && ^pf_line === 1'bx)
        unknown("pf_line with pf_valid");
    end

  always @(negedge ring_clk)
    if (judging) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
        unknown("ring_out_valid");
      if (ring_out_write !== 1'b0 && ring_out_write !== 1'b1)
        unknown("ring_out_write");
      if (ring_out_ack !== 1'b0 && ring_out_ack !== 1'b1)
        unknown("ring_out_ack");
      if (ring_out_valid === 1'b1 && ^{ring_out_addr, ring_out_data} === 1'bx)
        unknown("ring packet with valid");
    end

  // pr_hit is a field of the answer, so it is judged with pr_valid above and only counted here
  integer hit_unknown = 0;

  always @(negedge clk_core)
    if (judging && pr_valid === 1'b0 && pr_hit !== 1'b0 && pr_hit !== 1'b1)
      hit_unknown = hit_unknown + 1;

  always @(negedge tck)
    if (judging && tdo !== 1'b0 && tdo !== 1'b1)
      unknown("tdo");

  // traffic on the fetch, retire and prefetch ports
  function is_indirect(input [2:0] kind);
    is_indirect = kind == 3'd4 || kind == 3'd5;
  endfunction

  function [45:0] target_of(input [45:0] pc);
    target_of = {pc[22:0], pc[45:23]} ^ 46'h155_5555_5555;
  endfunction

  reg offering = 1'b0;
  reg retiring = 1'b0;
  reg [45:0] pcs [0:15];
  reg [2:0] kinds [0:63];
  reg [45:0] record_pc [0:31];
  integer kind_head = 0;
  integer kind_tail = 0;
  integer live = 0;
  integer retire_next = 0;
  integer record_tail = 0;
  integer answers = 0;
  integer hits = 0;
  integer retires = 0;
  integer prefetches = 0;
  integer redirects = 0;
  reg [2:0] answered_kind;
  reg [7:0] last_ckpt = 8'd0;
  reg [7:0] previous_ckpt = 8'd0;
  reg [4:0] last_record = 5'd0;
  reg jump_wanted = 1'b0;
  reg redirect_wanted = 1'b0;
  integer pick;
  integer i;

  always @(posedge clk_core) begin
    if (pr_valid === 1'b1) begin
      answered_kind = kinds[kind_head % 64];
      kind_head = kind_head + 1;
      answers = answers + 1;
      hits = hits + (pr_hit === 1'b1);
      if (is_indirect(answered_kind))
        live = live + 1;
      previous_ckpt = last_ckpt;
      last_ckpt = pr_ckpt;
      last_record = pr_record;
    end
    if (rt_valid === 1'b1 && rt_ready === 1'b1) begin
      live = live - 1;
      retire_next = retire_next + 1;
      retires = retires + 1;
    end
    if (fe_valid === 1'b1 && fe_redirect === 1'b0 && fe_ready === 1'b1) begin
      kinds[kind_tail % 64] = fe_kind;
      kind_tail = kind_tail + 1;
      jump_wanted = 1'b0;
      if (is_indirect(fe_kind)) begin
        record_pc[record_tail % 32] = fe_pc;
        record_tail = record_tail + 1;
      end
    end
    if (fe_valid === 1'b1 && fe_redirect === 1'b1 && fe_redirect_ready === 1'b1) begin
      kinds[kind_tail % 64] = fe_kind;
      kind_tail = kind_tail + 1;
      redirects = redirects + 1;
      redirect_wanted = 1'b0;
    end
    if (pf_valid === 1'b1 && pf_ready === 1'b1)
      prefetches = prefetches + 1;

    #0.1;

    fill_in_valid = $random;
    for (i = 0; i < 16; i = i + 1)
      fill_in_data[i * 32 +: 32] = $random;
    fill_in_data[527:512] = $random;
    pf_ready = ($random & 3) != 0;

    fe_valid = 1'b0;
    fe_redirect = 1'b0;
    if (redirect_wanted) begin
      fe_valid = 1'b1;
      fe_redirect = 1'b1;
      fe_pc = pcs[3];
      fe_kind = 3'd2;
      fe_ckpt = previous_ckpt;
      fe_record = last_record;
    end
    else if (jump_wanted) begin
      fe_valid = 1'b1;
      fe_pc = pcs[2];
      fe_kind = 3'd1;
    end
    else if (offering && ($random & 7) != 0) begin
      pick = $random & 15;
      fe_valid = 1'b1;
      fe_pc = pcs[pick];
      fe_kind = (pick < 8) ? 3'd4 + (pick & 1) : pick - 8;
    end

    rt_valid = 1'b0;
    if (retiring && live > 0 && ($random & 3) != 0) begin
      rt_valid = 1'b1;
      rt_record = retire_next % 32;
      rt_target = target_of(record_pc[retire_next % 32]) ^ (46'($random & 7) << 10);
    end
  end

  // register ring, returning the data that left the node
  task ring_packet(input write, input [15:0] address, input [31:0] data, output [31:0] result);
    begin
      @(posedge ring_clk);
      #0.3;
      ring_in_valid = 1'b1;
      ring_in_write = write;
      ring_in_addr = address;
      ring_in_data = data;
      @(posedge ring_clk);
      #0.3;
      result = ring_out_data;
      ring_in_valid = 1'b0;
      ring_in_write = 1'b0;
      ring_in_addr = 16'h0;
      ring_in_data = 32'h0;
    end
  endtask

  // test access port, tms and tdi set on the falling edge
  task tap_step(input mode, input data, output out);
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      out = tdo;
    end
  endtask

  task tap_ir(input [3:0] code);
    reg out;
    integer n;
    begin
      tap_step(1, 0, out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (n = 0; n < 4; n = n + 1)
        tap_step(n == 3, code[n], out);
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    end
  endtask

  task tap_dr(input integer length, input [31:0] data, output [31:0] captured);
    reg out;
    integer n;
    begin
      captured = 32'h0;
      tap_step(1, 0, out);
      tap_step(0, 0, out);
      tap_step(0, 0, out);
      for (n = 0; n < length; n = n + 1) begin
        tap_step(n == length - 1, data[n], out);
        captured[n] = out;
      end
      tap_step(1, 0, out);
      tap_step(0, 0, out);
    end
  endtask

  task wait_core(input integer count);
    begin
      repeat (count) @(posedge clk_core);
    end
  endtask

  reg [31:0] value;
  reg [31:0] ring_value;
  reg out;
  integer polls;
  integer guard;

  // watchdog
  initial begin
    #40_000;
    fail("watchdog: the run did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    for (i = 0; i < 16; i = i + 1)
      pcs[i] = {$random, $random} & 46'h3fff_ffff_ffff;

    // no register has a value before the first edge
    #0.3;
    if (fill_out_valid !== 1'bx)
      fail("fill_out_valid is known before any clock edge, so the run does not start from unknown registers");

    // the three resets held over several edges of every clock, and released between edges
    #39.9;
    trst_n = 1'b1;
    #0.4;
    ring_rst_n = 1'b1;
    #0.3;
    rst_n = 1'b1;
    judging = 1'b1;

    // idle through the initialization sweep
    guard = 0;
    while (fe_ready !== 1'b1 && guard < 400) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    if (fe_ready !== 1'b1)
      fail("fe_ready did not rise after the sweep");
    wait_core(20);

    // lookups of every kind and retires, with ring and TAP accesses beside them
    offering = 1'b1;
    retiring = 1'b1;
    fork
      wait_core(1500);
      begin
        ring_packet(1'b0, RING_BASE, 32'h0, ring_value);
        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_0847, ring_value);
        ring_packet(1'b0, 16'h3300, 32'h1234_5678, ring_value);
        ring_packet(1'b1, RING_BASE | 16'h02, 32'h1, ring_value);
        repeat (20) @(posedge ring_clk);
        ring_packet(1'b0, RING_BASE | 16'h10, 32'h0, ring_value);

        // prefetch_conf0_only set under traffic, read back, and cleared
        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_18c7, ring_value);
        ring_packet(1'b0, RING_BASE | 16'h01, 32'h0, ring_value);
        if (ring_value !== 32'h0000_18c7)
          fail("CONTROL did not read back 0x000018c7");
        repeat (60) @(posedge ring_clk);
        ring_packet(1'b1, RING_BASE | 16'h01, 32'h0000_08c7, ring_value);
      end
      begin
        tap_step(0, 0, out);
        tap_ir(4'h1);
        tap_dr(32, 32'h0, value);
        if (value !== ID_VALUE)
          fail("IDCODE did not read back");
        tap_ir(4'hf);
        tap_dr(4, 32'h5, value);
      end
    join

    // a redirect of the last block, a jump, once every answer is in
    offering = 1'b0;
    jump_wanted = 1'b1;
    guard = 0;
    while (!(jump_wanted === 1'b0 && kind_head == kind_tail) && guard < 100) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    redirect_wanted = 1'b1;
    wait_core(20);
    offering = 1'b1;
    wait_core(300);

    // MBIST through the TAP under traffic, then back to lookups
    tap_ir(4'h8);
    tap_dr(1, 32'h1, value);
    polls = 0;
    value = 32'h0;
    while (value[0] !== 1'b1 && polls < 20) begin
      tap_ir(4'h9);
      tap_dr(24, 32'h0, value);
      polls = polls + 1;
    end
    if (value[23:0] !== 24'h000001)
      fail("MBIST did not end done and without failures");
    tap_ir(4'h8);
    tap_dr(1, 32'h0, value);
    guard = 0;
    while (fe_ready !== 1'b1 && guard < 1000) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    if (fe_ready !== 1'b1)
      fail("fe_ready did not rise after MBIST");
    wait_core(600);

    offering = 1'b0;
    wait_core(40);
    retiring = 1'b0;
    wait_core(20);

    $display("cycles with pr_valid low and pr_hit unknown: %0d", hit_unknown);
    $display("answers %0d hits %0d retires %0d redirects %0d prefetches %0d unknown outputs %0d", answers, hits, retires,
             redirects, prefetches, unknowns);
    if (answers < 500 || retires < 100 || redirects != 1)
      fail("too little traffic reached the ports");
    if (errors == 0 && unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
