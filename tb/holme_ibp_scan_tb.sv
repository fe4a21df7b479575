`timescale 1ns / 1ps

module holme_ibp_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic clock;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  logic [31:0] chain_entry [CHAINS];
  int length [CHAINS];
  logic inversion [CHAINS];
  int longest;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];
  int errors;
  string chain_file;

  holme_ibp dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .ring_clk(clock),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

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

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_entry[c] = '1;
      mismatches[c] = 0;
      checked[c] = 0;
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

    // Inputs change 1 ns after the falling edge and outputs are sampled 1 ns
    // before the rising edge, so the sample of cycle j shows stream bit
    // j - length.
    clock = 1'b0;
    scan_in = '0;
    errors = 0;
    for (int j = 0; j < cycles; j++) begin
      #1.0;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, j);
      end
      #(PERIOD_NS / 2 - 2.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= length[c]) begin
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
      #1.0;
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d mismatches", c, length[c], checked[c], mismatches[c]);
      if (checked[c] < 2 * longest) begin
        $display("chain %0d: too few bits checked", c);
        errors++;
      end
    end
    $display("%0d shift cycles", cycles);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
