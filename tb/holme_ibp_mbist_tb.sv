`timescale 1ns / 1ps

module holme_ibp_mbist_tb;

  localparam int MACROS = 10;
  localparam int WORDS = 256;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

  // clk_core just under 900 MHz, ring_clk 200 MHz, tck 50 MHz
  localparam real CORE_HALF_NS = 0.556;
  localparam real RING_HALF_NS = 2.5;
  localparam real TCK_HALF_NS = 10.0;

  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  wire  tdo;
  wire  fe_ready;
  wire  fe_redirect_ready;
  wire  rt_ready;

  logic counting;
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [7:0] address [MACROS];
  int reads [MACROS][WORDS];
  int writes [MACROS][WORDS];
  int errors;

  logic [31:0] idcode;
  logic [23:0] status;
  logic [0:0] start;

  always #(CORE_HALF_NS) clk_core = !clk_core;
  always #(RING_HALF_NS) ring_clk = !ring_clk;

  holme_ibp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fe_valid(1'b0),
    .fe_ready(fe_ready),
    .fe_redirect_ready(fe_redirect_ready),
    .fe_pc(46'b0),
    .fe_kind(3'b0),
    .fe_redirect(1'b0),
    .fe_ckpt(8'b0),
    .fe_record(5'b0),
    .pr_valid(),
    .pr_hit(),
    .pr_target(),
    .pr_conf(),
    .pr_ckpt(),
    .pr_record(),
    .rt_valid(1'b0),
    .rt_ready(rt_ready),
    .rt_record(5'b0),
    .rt_target(46'b0),
    .pf_valid(),
    .pf_ready(1'b0),
    .pf_line(),
    .fill_in_valid(1'b0),
    .fill_in_data(528'b0),
    .fill_out_valid(),
    .fill_out_data(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_ack(1'b0),
    .ring_in_addr(16'b0),
    .ring_in_data(32'b0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_ack(),
    .ring_out_addr(),
    .ring_out_data(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out()
  );

  // macro pins, numbered as the MBIST status numbers them
  assign enable[0] = dut.\u_bank_t0.u_way0.u_sram.u_macro .ce_in;
  assign enable[1] = dut.\u_bank_t0.u_way1.u_sram.u_macro .ce_in;
  assign enable[2] = dut.\u_bank_t1.u_way0.u_sram.u_macro .ce_in;
  assign enable[3] = dut.\u_bank_t1.u_way1.u_sram.u_macro .ce_in;
  assign enable[4] = dut.\u_bank_t2.u_way0.u_sram.u_macro .ce_in;
  assign enable[5] = dut.\u_bank_t2.u_way1.u_sram.u_macro .ce_in;
  assign enable[6] = dut.\u_bank_t3.u_way0.u_sram.u_macro .ce_in;
  assign enable[7] = dut.\u_bank_t3.u_way1.u_sram.u_macro .ce_in;
  assign enable[8] = dut.\u_bank_t4.u_way0.u_sram.u_macro .ce_in;
  assign enable[9] = dut.\u_bank_t4.u_way1.u_sram.u_macro .ce_in;
  assign write[0] = dut.\u_bank_t0.u_way0.u_sram.u_macro .we_in;
  assign write[1] = dut.\u_bank_t0.u_way1.u_sram.u_macro .we_in;
  assign write[2] = dut.\u_bank_t1.u_way0.u_sram.u_macro .we_in;
  assign write[3] = dut.\u_bank_t1.u_way1.u_sram.u_macro .we_in;
  assign write[4] = dut.\u_bank_t2.u_way0.u_sram.u_macro .we_in;
  assign write[5] = dut.\u_bank_t2.u_way1.u_sram.u_macro .we_in;
  assign write[6] = dut.\u_bank_t3.u_way0.u_sram.u_macro .we_in;
  assign write[7] = dut.\u_bank_t3.u_way1.u_sram.u_macro .we_in;
  assign write[8] = dut.\u_bank_t4.u_way0.u_sram.u_macro .we_in;
  assign write[9] = dut.\u_bank_t4.u_way1.u_sram.u_macro .we_in;
  assign address[0] = dut.\u_bank_t0.u_way0.u_sram.u_macro .addr_in;
  assign address[1] = dut.\u_bank_t0.u_way1.u_sram.u_macro .addr_in;
  assign address[2] = dut.\u_bank_t1.u_way0.u_sram.u_macro .addr_in;
  assign address[3] = dut.\u_bank_t1.u_way1.u_sram.u_macro .addr_in;
  assign address[4] = dut.\u_bank_t2.u_way0.u_sram.u_macro .addr_in;
  assign address[5] = dut.\u_bank_t2.u_way1.u_sram.u_macro .addr_in;
  assign address[6] = dut.\u_bank_t3.u_way0.u_sram.u_macro .addr_in;
  assign address[7] = dut.\u_bank_t3.u_way1.u_sram.u_macro .addr_in;
  assign address[8] = dut.\u_bank_t4.u_way0.u_sram.u_macro .addr_in;
  assign address[9] = dut.\u_bank_t4.u_way1.u_sram.u_macro .addr_in;

  // accesses counted mid-cycle, where the macro pins are settled
  always @(negedge clk_core) begin
    if (counting) begin
      for (int m = 0; m < MACROS; m++) begin
        if (enable[m] === 1'b1 && write[m] === 1'b1) begin
          writes[m][address[m]]++;
        end else if (enable[m] === 1'b1 && write[m] === 1'b0) begin
          reads[m][address[m]]++;
        end else if (enable[m] !== 1'b0) begin
          $display("macro %0d: enable %b, write %b", m, enable[m], write[m]);
          errors++;
        end
      end
    end
  end

  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF_NS);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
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

  // tdo is launched on the rising edge, so each bit is read before the next one
  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      data_out[i] = tdo;
      tap_step(i == length - 1, data_in[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic wait_ready(input string when);
    int cycles;
    cycles = 0;
    while (fe_ready !== 1'b1 || fe_redirect_ready !== 1'b1 || rt_ready !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "MBIST FAIL: readies not high %s", when);
      end
    end
    $display("readies high %s after %0d cycles", when, cycles);
  endtask

  initial begin
    logic [31:0] captured;
    int polls;

    errors = 0;
    counting = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < WORDS; a++) begin
        reads[m][a] = 0;
        writes[m][a] = 0;
      end
    end

    // The resets fall after time zero, so that the asynchronous clears see an
    // edge whatever state the registers start in.
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #0.2;
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_ready("after reset");

    // Test-Logic-Reset selects IDCODE
    tap_reset();
    shift_dr(32, 32'b0, captured);
    idcode = captured;
    $display("IDCODE 0x%08x", idcode);
    if (idcode !== 32'h1B1D_0001) begin
      $display("IDCODE differs from 0x1b1d0001");
      errors++;
    end

    // start, then poll the status until done
    counting = 1'b1;
    shift_ir(MBIST_CTRL);
    shift_dr(1, 32'b1, captured);
    shift_ir(MBIST_STATUS);
    polls = 0;
    do begin
      shift_dr(24, 32'b0, captured);
      status = captured[23:0];
      polls++;
      if (polls > 100) begin
        $fatal(1, "MBIST FAIL: done not seen after %0d status reads, status 0x%06x", polls, status);
      end
    end while (status[0] !== 1'b1);
    counting = 1'b0;
    $display("status after %0d reads: done %b fail 0x%03x address 0x%02x macro %0d running %b", polls, status[0],
             status[10:1], status[18:11], status[22:19], status[23]);
    if (status !== 24'h000001) begin
      $display("status differs from a clean pass (0x000001)");
      errors++;
    end

    // March C- makes five reads and five writes of every word
    for (int m = 0; m < MACROS; m++) begin
      int total_reads;
      int total_writes;
      int uneven;
      total_reads = 0;
      total_writes = 0;
      uneven = 0;
      for (int a = 0; a < WORDS; a++) begin
        total_reads += reads[m][a];
        total_writes += writes[m][a];
        if (reads[m][a] != 5 || writes[m][a] != 5) begin
          uneven++;
        end
      end
      $display("macro %0d: %0d reads, %0d writes, %0d words not read and written five times", m, total_reads,
               total_writes, uneven);
      if (uneven != 0) begin
        errors++;
      end
    end

    // clearing start runs the sweep and returns to normal operation
    shift_ir(MBIST_CTRL);
    shift_dr(1, 32'b0, captured);
    start = captured[0];
    if (start !== 1'b1) begin
      $display("MBIST_CTRL read back %b", start);
      errors++;
    end
    wait_ready("after MBIST");

    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "MBIST FAIL: time-out");
  end

endmodule
