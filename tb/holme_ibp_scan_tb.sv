`timescale 1ns / 1ps

module holme_ibp_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam real AT_SPEED_PERIOD_NS = 1.111;

  // The flow times scan_en with a multicycle of setup 9 and hold 8 against
  // clk_core, which puts its setup check nine at-speed periods after the
  // launch edge and its hold check on that edge. Every change must therefore
  // come after the launch edge has reached the registers, about 0.42 ns after
  // the port in run r13 at SS, and nine periods before the next rising edge.
  localparam real SETUP_WINDOW_NS = 9 * AT_SPEED_PERIOD_NS;
  localparam real HOLD_WINDOW_NS = 0.5;

  logic clock;
  logic ring_clock;
  logic scan_enable;
  real scan_enable_lead;
  realtime last_edge;
  realtime last_change;
  logic change_pending;
  int timing_errors;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [31:0] chain_entry [CHAINS];
  int length [CHAINS];
  logic inversion [CHAINS];
  int longest;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];
  int captured [CHAINS];
  int captured_total;
  int errors;
  string chain_file;

  holme_ibp dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .ring_clk(ring_clock),
    .ring_rst_n(1'b1),
    .fe_valid(1'b0),
    .fe_ready(),
    .fe_redirect_ready(),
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
    .rt_ready(),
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
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_en(scan_enable),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_en against the multicycle
  always @(posedge clock) begin
    if (change_pending && $realtime - last_change < SETUP_WINDOW_NS) begin
      $display("scan_en timing: changed at %0.3f ns, %0.3f ns before the rising edge at %0.3f ns, under nine clk_core periods (%0.3f ns)",
               last_change, $realtime - last_change, $realtime, SETUP_WINDOW_NS);
      timing_errors++;
    end
    change_pending = 1'b0;
    last_edge = $realtime;
  end

  always @(scan_enable) begin
    if ($realtime > 0 && $realtime - last_edge < HOLD_WINDOW_NS) begin
      $display("scan_en timing: changed at %0.3f ns, %0.3f ns after the rising edge at %0.3f ns, inside the hold window (%0.3f ns)",
               $realtime, $realtime - last_edge, last_edge, HOLD_WINDOW_NS);
      timing_errors++;
    end
    last_change = $realtime;
    change_pending = $realtime > 0;
  end

  // Stream bit k of a chain: alternating bits with the phase set by the chain
  // number, then a single one walking through zeros, then a single zero
  // through ones, then alternating pairs. The walking bit sits at a different
  // offset in every chain, so a short between chains shows as a mismatch.
  function automatic logic pattern(int chain, int k);
    int segment;
    int offset;
    segment = k / longest;
    offset = k % longest;
    case (segment)
      0: return (k + chain) % 2 == 1;
      1: return offset % 64 == chain * 4;
      2: return offset % 64 != chain * 4;
      default: return ((k + chain) / 2) % 2 == 1;
    endcase
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // Inputs change 1 ns after the falling edge and outputs are sampled 1 ns
  // before the rising edge, so the sample of cycle j shows stream bit
  // j - length. In the first cycles of the unload a difference from that bit
  // is a captured value, counted and not judged. The last load cycle drops
  // scan_en 1 ns after its rising edge.
  task automatic shift_cycle(int j, bit unload, bit end_load);
    #1.0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern(c, j);
    end
    #(PERIOD_NS / 2 - 2.0);
    for (int c = 0; c < CHAINS; c++) begin
      if (j >= length[c]) begin
        if (unload && j < cycles / 2 + length[c]) begin
          if (scan_out[c] !== (pattern(c, j - length[c]) ^ inversion[c])) begin
            captured[c]++;
          end
        end else begin
          checked[c]++;
          if (scan_out[c] !== (pattern(c, j - length[c]) ^ inversion[c])) begin
            mismatches[c]++;
            errors++;
            if (mismatches[c] <= 5) begin
              $display("mismatch: chain %0d cycle %0d scan_out %b, expected %b", c, j, scan_out[c],
                       pattern(c, j - length[c]) ^ inversion[c]);
            end
          end
        end
      end
    end
    #1.0;
    clock = 1'b1;
    ring_clock = 1'b1;
    if (end_load) begin
      #1.0;
      scan_enable = 1'b0;
      #(PERIOD_NS / 2 - 1.0);
    end else begin
      #(PERIOD_NS / 2);
    end
    clock = 1'b0;
    ring_clock = 1'b0;
  endtask

  // One clk_core pulse, scan_enable_lead after scan_en fell. scan_en rises
  // 1 ns after the capture edge, and the first unload edge comes
  // scan_enable_lead after that.
  task automatic capture_cycle();
    wait_until(last_change + scan_enable_lead);
    clock = 1'b1;
    #1.0;
    scan_enable = 1'b1;
    #(PERIOD_NS / 2 - 1.0);
    clock = 1'b0;
    wait_until(last_change + scan_enable_lead - PERIOD_NS / 2);
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    scan_enable_lead = PERIOD_NS;
    void'($value$plusargs("scan_en_lead_ns=%f", scan_enable_lead));
    for (int c = 0; c < CHAINS; c++) begin
      chain_entry[c] = '1;
      mismatches[c] = 0;
      checked[c] = 0;
      captured[c] = 0;
    end
    $readmemh(chain_file, chain_entry);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_entry[c][31:29] !== 3'b000 || chain_entry[c][27:0] == 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", c, chain_file);
      end
      length[c] = chain_entry[c][27:0];
      inversion[c] = chain_entry[c][28];
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = 4 * longest;

    clock = 1'b0;
    ring_clock = 1'b0;
    scan_enable = 1'b1;
    scan_in = '0;
    errors = 0;
    timing_errors = 0;
    last_edge = 0;
    change_pending = 1'b0;

    // load
    for (int j = 0; j < cycles / 2; j++) begin
      shift_cycle(j, 1'b0, j == cycles / 2 - 1);
    end

    // capture
    capture_cycle();

    // unload and the next load
    for (int j = cycles / 2; j < cycles; j++) begin
      shift_cycle(j, 1'b1, 1'b0);
    end

    captured_total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d mismatches, %0d captured bits changed", c, length[c],
               checked[c], mismatches[c], captured[c]);
      if (checked[c] < 2 * longest) begin
        $display("chain %0d: too few bits checked", c);
        errors++;
      end
      captured_total += captured[c];
    end
    $display("%0d shift cycles, one capture, %0d captured bits changed", cycles, captured_total);
    if (captured_total == 0) begin
      $display("the capture pulse changed no scan flop");
      errors++;
    end
    if (timing_errors > 0) begin
      $display("SCAN FAIL: %0d changes of scan_en break the multicycle", timing_errors);
    end else if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
